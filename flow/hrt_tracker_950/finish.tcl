# Tracker partition at 950 MHz: final database, netlist, parasitics and reports

source [file join [file dirname [info script]] setup.tcl]

# three corners, propagated clocks
set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat $platform_cell_libs($corner) $platform_macro_libs] {
    read_liberty -corner $corner $lib
  }
}
read_db $block_dir/6_eco.odb
set ::clock_tree_built 1
block_constrain
block_layers

# final database and netlist
# They are written ahead of the extraction, which may drop the router's
# patches from the database.
write_db $block_dir/6_final.odb
write_def $block_dir/6_final.def
set netlist_skip [list $platform_tap_cell]
foreach vt $platform_vts {
  lappend netlist_skip FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
write_verilog -remove_cells $netlist_skip $block_dir/6_final.v

# parasitics
# The kit has one set of extraction rules, so one SPEF serves every corner.
extract_parasitics -ext_model_file $platform_rcx_rules
write_spef $block_dir/6_final.spef
read_spef $block_dir/6_final.spef

# reports
drt::check_drc -output_file $block_report_dir/6_final.drc.rpt
check_antennas -report_file $block_report_dir/6_final.antenna.rpt
flow_report_timing $block_report_dir 6_final

set out [open $block_report_dir/6_final.corners.rpt w]
puts $out [format "%-6s %10s %10s %10s %10s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach corner $corners {
  puts $out [format "%-6s %10.1f %10.1f %10.1f %10.1f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $out
flow_print_file $block_report_dir/6_final.corners.rpt

set clock_report $block_report_dir/6_final.clock.rpt
file delete $clock_report
foreach corner $corners {
  report_clock_skew -scenes $corner -digits 1 >> $clock_report
  report_clock_skew -hold -scenes $corner -digits 1 >> $clock_report
}
flow_print_file $clock_report
