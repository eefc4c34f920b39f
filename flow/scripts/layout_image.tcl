foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# cells, memories and pins; the grid would hide them, and with
# IMAGE_NETS=clock the signal wires too, leaving the clock trees
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Blockages false}]
if { [info exists ::env(IMAGE_NETS)] && $::env(IMAGE_NETS) eq "clock" } {
  lappend options -display_option {Nets/Signal false}
}
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(IMAGE_PNG)
