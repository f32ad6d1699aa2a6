read_db $::env(PORT_INPUT)

# cells and pins, without the supply straps that would cover them
save_image -width 700 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PORT_OUTPUT)
