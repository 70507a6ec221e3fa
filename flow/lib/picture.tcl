# Picture of a saved layout, drawn by OpenROAD from its DEF

source [file join [file dirname [file normalize [info script]]] .. platform.tcl]

read_lef $platform_tech_lef
foreach lef [concat $platform_cell_lefs $platform_macro_lefs] {
  read_lef $lef
}

# hardened partitions
if {[info exists ::env(PICTURE_LEFS)]} {
  foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
  }
}
read_def $::env(PICTURE_DEF)

# a tenth of a micron a pixel, about 1,200 pixels across a partition
save_image -resolution 0.1 -display_option {Nets/Power false} $::env(PICTURE_FILE)
