source [file join [file dirname [info script]] setup.tcl]

foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells, macros, blockages and pins; the supply grid, taps and names would hide them
set resolution 0.25
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {Misc/Instances/Pins false} \
  -display_option {Blockages/* true} \
  -display_option {{Shape Types/Pins} true} \
  -display_option {{Misc/Scale bar} true} \
  $::env(PICTURE_PNG)
