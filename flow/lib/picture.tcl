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

# A whole layout at a tenth of a micron a pixel, about 1,200 pixels across
# a partition, without its supply nets. A window of it (PICTURE_AREA, x0 y0
# x1 y1 in um) shows the supply nets alone, for a look at the grid.
# PICTURE_HIDDEN names layers left out of the window, such as the wide
# straps above the ones of interest.
if {[info exists ::env(PICTURE_AREA)]} {
  set options {-display_option {Nets/Signal false} -display_option {Nets/Clock false}}
  if {[info exists ::env(PICTURE_HIDDEN)]} {
    foreach layer $::env(PICTURE_HIDDEN) {
      lappend options -display_option [list Layers/$layer false]
    }
  }
  save_image -area $::env(PICTURE_AREA) -resolution $::env(PICTURE_RESOLUTION) {*}$options \
    $::env(PICTURE_FILE)
} else {
  set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.1}]
  set options {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
  if {[info exists ::env(PICTURE_HIDDEN)]} {
    foreach layer $::env(PICTURE_HIDDEN) {
      lappend options -display_option [list Layers/$layer false]
    }
  }
  save_image -resolution $resolution {*}$options $::env(PICTURE_FILE)
}
