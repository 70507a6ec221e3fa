# Picture of the ECO's area: the middle region with the new cells highlighted

source [file join [file dirname [file normalize [info script]]] .. platform.tcl]

read_lef $platform_tech_lef
foreach lef [concat $platform_cell_lefs $platform_macro_lefs $::env(PICTURE_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# New cells and their fill in the first highlight group, over the cells
# alone: wires and the wide straps are left out.
select -type Inst -name eco1_* -highlight 0
set options {-display_option {Nets/Power false} -display_option {Nets/Ground false}
  -display_option {Nets/Signal false} -display_option {Nets/Clock false}}
foreach layer {M8 V8 M9 V7} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -area $::env(PICTURE_AREA) -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_FILE)
