# Hand-off netlists and parasitics of one level

source [file join [file dirname [file normalize [info script]]] setup.tcl]

set source_db [handoff_env HANDOFF_DB]
set out [handoff_env HANDOFF_OUT]
file mkdir $out

read_db $source_db
handoff_check_routed $source_db
set design [[ord::get_db_block] getName]

# netlists
# The logical netlist leaves out every cell without a signal pin. The
# physical one keeps them and the supply connections, for LVS.
set physical [handoff_physical_masters]
set used {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $physical} {
    dict incr used $master
  }
}
write_verilog -remove_cells $physical [file join $out $design.v]
write_verilog -include_pwr_gnd [file join $out ${design}_physical.v]
puts "physical cells left out of $design.v:"
dict for {master count} $used {
  puts [format "  %-28s %7d" $master $count]
}

# parasitics
# Extraction can drop the router's patches from the database, so it comes
# after the netlists.
handoff_rules_corners
extract_parasitics -ext_model_file $platform_rcx_rules
write_spef [file join $out $design.spef]
