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

  # PICTURE_GROUPS frames sets of instances, such as the spare-cell clusters
  # (^(spare_c[0-9]+)_, whose first group names the set). The picture then
  # covers the die box alone, so that pixel (0, 0) is the die's top left
  # corner at 1/resolution pixels a micron. Without -area save_image adds a
  # margin around the block, and the frames could not be placed.
  if {[info exists ::env(PICTURE_GROUPS)]} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    lappend options -area [list [expr {[$die xMin] / $units}] [expr {[$die yMin] / $units}] \
      [expr {[$die xMax] / $units}] [expr {[$die yMax] / $units}]]
  }
  save_image -resolution $resolution {*}$options $::env(PICTURE_FILE)

  # Frames are drawn on the saved picture. A picture left without them is
  # removed, so that make does not take it for a finished one.
  if {[info exists ::env(PICTURE_GROUPS)]} {
    set marker [file join [file dirname [file normalize [info script]]] .. .. scripts mark_picture.py]
    set lef_options {}
    foreach lef $platform_cell_lefs {
      lappend lef_options --lef $lef
    }
    if {[catch {exec python3 $marker --def $::env(PICTURE_DEF) --resolution $resolution \
        --groups $::env(PICTURE_GROUPS) {*}$lef_options $::env(PICTURE_FILE) $::env(PICTURE_FILE) \
        >@ stdout 2>@ stderr}]} {
      file delete $::env(PICTURE_FILE)
      puts stderr "picture: no frames could be drawn, $::env(PICTURE_FILE) removed"
      exit 1
    }
  }
}
