# Picture of the fix's area: the wires of the nets that the fix routed again,
# over the cells, with every other signal wire, the supplies and M6 and up
# left out. This session's database is thrown away.

source [file join [file dirname [file normalize [info script]]] .. platform.tcl]

read_lef $platform_tech_lef
foreach lef [concat $platform_cell_lefs $platform_macro_lefs $::env(PICTURE_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set kept 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} continue
  if {[$net getName] in $::env(PICTURE_NETS)} {
    incr kept
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
if {$kept != [llength $::env(PICTURE_NETS)]} {
  puts stderr "picture: $kept of [llength $::env(PICTURE_NETS)] nets found"
  exit 1
}

set options {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
foreach layer {M6 V6 M7 V7 M8 V8 M9} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -area $::env(PICTURE_AREA) -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_FILE)
