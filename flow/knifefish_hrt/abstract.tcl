# Abstract of the tracker partition for the top

source [file join [file dirname [file normalize [info script]]] .. platform.tcl]
foreach part {tech checks} {
  source [file join [file dirname [file normalize [info script]]] .. lib $part.tcl]
}

set partition_db $::env(PARTITION_DB)
set partition_sdc $::env(PARTITION_SDC)
set corner $::env(ABSTRACT_CORNER)
set out $::env(ABSTRACT_OUT)
file mkdir $out

read_db $partition_db
foreach lib [concat $platform_cell_libs($corner) $platform_macro_libs] {
  read_liberty $lib
}
set design [[ord::get_db_block] getName]

# constraints without the port drivers
# The model would count the driving cell into every arc (about 25 ps at the
# clock port), which hides that much hold at the top.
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

# A partition whose clock port drives a buffer has its tree, and is timed
# with propagated clocks, as the top will see it.
set has_tree 0
foreach iterm [[[[ord::get_db_block] findBTerm clk] getNet] getITerms] {
  if {[regexp {^(BUF|INV|CLKBUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
    set has_tree 1
  }
}
set ::clock_tree_built $has_tree
flow_read_sdc $model_sdc

# parasitics
flow_set_wire_rc
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  extract_parasitics -ext_model_file $platform_rcx_rules
  set spef [file join $out ${design}_$corner.spef]
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner -cell_name $design [file join $out ${design}_$corner.lib]
puts "timing view $corner: tree [expr {$has_tree ? {propagated} : {ideal}}], parasitics [expr {$routed ? {extracted} : {estimated}}]"

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers [file join $out $design.lef]
}
