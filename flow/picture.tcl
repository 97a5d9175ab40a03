source $::env(FLOW_DIR)/technology.tcl
read_def $::env(DEF)

# cells, macros, regions and pins, without the supply grid and the lower metals
set hidden {Layers/M1 Layers/M2 Layers/M3 Layers/M6 Layers/M7 Nets/Power Nets/Ground}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
lappend options -display_option {Misc/Regions true}
save_image -resolution $::env(RESOLUTION) {*}$options $::env(IMAGE)
