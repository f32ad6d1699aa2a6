# klayout -z -r flow/top/draw.py -rd shapes=FILE -rd image=FILE.png, with QT_QPA_PLATFORM=offscreen
# each input line: a category and a box in um; heat lines carry a level 0-9 as well
import pya

colors = {
    'die': (0xffffff, 0x404040), 'notch': (0xd0d0d0, 0x808080), 'row': (0xf4f4ec, 0xf4f4ec),
    'port': (0xa0c4e8, 0x2060a0), 'sram': (0xe8c090, 0x905010), 'cell': (0x70a070, 0x70a070),
    'flop': (0x306030, 0x306030), 'buffer': (0xb05050, 0xb05050), 'pin': (0x000000, 0x000000),
}
heat = [0x2040ff, 0x2090ff, 0x20d0d0, 0x40d040, 0xa0e020, 0xf0e020, 0xf0a020, 0xf06020, 0xe02020, 0x900000]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell('picture')
layers = {}
order = ['die', 'row', 'notch', 'port', 'sram', 'cell', 'flop', 'buffer', 'pin'] + [f'heat{i}' for i in range(10)]
for number, name in enumerate(order):
    layers[name] = layout.layer(number + 1, 0, name)

for line in open(shapes):
    parts = line.split()
    if not parts:
        continue
    name = parts[0]
    x0, y0, x1, y1 = (float(value) for value in parts[1:5])
    if name == 'heat':
        name = f'heat{min(9, max(0, int(parts[5])))}'
    top.shapes(layers[name]).insert(pya.DBox(x0, y0, x1, y1))

view = pya.LayoutView()
index = view.show_layout(layout, False)
view.set_config('background-color', '#ffffff')
view.set_config('grid-visible', 'false')
view.set_config('text-visible', 'false')
view.clear_layers()
for number, name in enumerate(order):
    props = pya.LayerPropertiesNode()
    props.source = f'{number + 1}/0@1'
    if name.startswith('heat'):
        fill = frame = heat[int(name[4:])]
    else:
        fill, frame = colors[name]
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = 0
    props.transparent = False
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(image, int(width) if 'width' in globals() else 900, int(height) if 'height' in globals() else 620)
