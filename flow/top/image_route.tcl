read_db $::env(TOP_IMAGE_INPUT)

# cells and signal wires, without the supply straps that would cover them
save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(TOP_IMAGE_OUTPUT)
