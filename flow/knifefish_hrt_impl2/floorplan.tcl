# Floorplan of the second implementation: the released floorplan, with every
# pin put back where release 1.1 has it

source [file join [file dirname [file dirname [file normalize [info script]]]] knifefish_hrt floorplan.tcl]

# pins as released
# The pin placer follows the netlist, and the patched netlist moved 479 of
# the 570 pins, so each pin takes the shape and place that release 1.1 has,
# from a table written from its routed DEF. Chip integration then takes the
# same abstract.
set pin_table $::env(PINS_FROM)
set in [open $pin_table]
set lines [split [read $in] "\n"]
close $in
if {![regexp {^# units (\d+)$} [lindex $lines 1] -> table_units] ||
    $table_units != [[ord::get_db_tech] getDbUnitsPerMicron]} {
  flow_fail "$pin_table is not in the database's units"
}

set placed 0
foreach line $lines {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[llength $line] != 9} {
    flow_fail "$pin_table: cannot read \"$line\""
  }
  lassign $line name layer_name x0 y0 x1 y1 status x y
  set bterm [$block findBTerm $name]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  if {$bterm eq "NULL" || $layer eq "NULL"} {
    flow_fail "$pin_table: no port $name or no layer $layer_name"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
  $bpin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : "PLACED"}]
  incr placed
}
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr ports
}
if {$placed != $ports} {
  flow_fail "$pin_table gives $placed pins for $ports ports"
}
puts "pins as released: $placed pins from $pin_table"

flow_write_stage $build_dir 1_floorplan
