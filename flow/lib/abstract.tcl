# LEF abstract and one corner's timing model of a routed partition

set flow_lib [file dirname [file normalize [info script]]]
source [file join $flow_lib .. platform.tcl]
foreach part {tech checks} {
  source [file join $flow_lib $part.tcl]
}

set partition_db $::env(PARTITION_DB)
set partition_sdc $::env(PARTITION_SDC)
set corner $::env(ABSTRACT_CORNER)
set out $::env(ABSTRACT_OUT)
file mkdir $out

# One corner a session: with several loaded, every model takes the slow
# corner's clock to output.
foreach lib [concat $platform_cell_libs($corner) $platform_macro_libs] {
  read_liberty $lib
}
read_db $partition_db
set block [ord::get_db_block]
set design [$block getName]

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  flow_fail "$partition_db has no routed wires"
}

# constraints without the port drivers
# The model would count the driving cell into every arc (about 25 ps at the
# clock port), which hides that much hold at the level above.
set source [open $partition_sdc]
set lines [split [read $source] \n]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $kept] == [llength $lines]} {
  flow_fail "$partition_sdc has no set_driving_cell line to drop"
}
set model_sdc [file join $out ${design}_$corner.sdc]
set target [open $model_sdc w]
puts $target [join $kept \n]
close $target

set ::clock_tree_built 1
flow_read_sdc $model_sdc

# parasitics
# The kit has one set of extraction rules, which serves every corner.
flow_set_wire_rc
extract_parasitics -ext_model_file $platform_rcx_rules
set spef [file join $out ${design}_$corner.spef]
write_spef $spef
read_spef $spef

write_timing_model -library_name ${design}_$corner -cell_name $design [file join $out ${design}_$corner.lib]
puts [format "timing view %s: setup WNS %.1f ps, hold WNS %.1f ps inside" $corner [worst_slack -max] [worst_slack -min]]

# The abstract is the same at every corner, so the slow session writes it.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers [file join $out $design.lef]
}
