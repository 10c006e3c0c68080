# Layout picture

source flow/common.tcl

set def $::env(PICTURE_DEF)
set image $::env(PICTURE_PNG)
read_physical $::env(PICTURE_MACROS) $::env(PICTURE_LEFS)
read_def $def

# draw cells and macros without wires and tracks
save_image -width 600 -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Tracks/Pref false} -display_option {{Tracks/Non Pref} false} $image
puts "wrote $image"
