# Layout picture

source flow/common.tcl

set def $::env(PICTURE_DEF)
set image $::env(PICTURE_PNG)
read_physical $::env(PICTURE_MACROS) $::env(PICTURE_LEFS)
read_def $def

# Draw cells and macros without wires, tracks, pins and cell names, which
# only add noise at this scale and make the file large.
save_image -width 320 -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Tracks/Pref false} -display_option {{Tracks/Non Pref} false} \
  -display_option {Misc/Instances/Pins false} -display_option {Misc/Instances/Names false} $image
puts "wrote $image"
