# Top level final database, netlist, parasitics and reports

source [file join [file dirname [file normalize [info script]]] setup.tcl]

# three corners, each with its partition view
set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
  set view [file join $::env(TOP_VIEWS) ${partition_master}_$corner.lib]
  foreach lib [concat $platform_cell_libs($corner) $platform_macro_libs [list $view]] {
    read_liberty -corner $corner $lib
  }
}
read_db [file join $build_dir 6_eco.odb]
top_tool_settings
set ::clock_tree_built 1
flow_read_sdc $top_sdc
flow_set_wire_rc
flow_set_dont_use
top_layers

# final database and netlist
# They are written ahead of the extraction, which may drop the router's
# patches from the database.
write_db [file join $build_dir 6_final.odb]
write_def [file join $build_dir 6_final.def]
set netlist_skip [list $platform_tap_cell]
foreach vt $platform_vts {
  lappend netlist_skip FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
write_verilog -remove_cells $netlist_skip [file join $build_dir 6_final.v]

# parasitics
# The kit has one set of extraction rules, so one SPEF serves every corner.
set spef [file join $build_dir 6_final.spef]
extract_parasitics -ext_model_file $platform_rcx_rules
write_spef $spef
read_spef $spef
# The port budgets count from the mean arrival on the extracted tree.
flow_read_sdc $top_sdc

# reports
drt::check_drc -output_file [file join $report_dir 6_final.drc.rpt]
check_antennas -report_file [file join $report_dir 6_final.antenna.rpt]
flow_report_timing $report_dir 6_final

set out [open [file join $report_dir 6_final.corners.rpt] w]
puts $out [format "%-6s %10s %10s %10s %10s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach corner $corners {
  puts $out [format "%-6s %10.1f %10.1f %10.1f %10.1f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $out
flow_print_file [file join $report_dir 6_final.corners.rpt]

# clocks
# Skew of the top's own registers, and where the partitions' clock pins and
# the memories stand against the registers' mean arrival.
set clock_report [file join $report_dir 6_final.clock.rpt]
file delete $clock_report
foreach corner $corners {
  report_clock_skew -scenes $corner -digits 1 >> $clock_report
  report_clock_skew -hold -scenes $corner -digits 1 >> $clock_report
}
set out [open $clock_report a]
foreach corner $corners {
  set mean [mean_clock_arrival clk $corner]
  puts $out [format "%s: mean register arrival %.1f ps" $corner $mean]
  foreach pin [get_pins {u_bank*/clk *u_macro/clk *u_macro/rclk *u_macro/wclk}] {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      puts $out [format "  %-40s %7.1f ps" [get_full_name $pin] [expr {($early + $late) / 2.0}]]
    }
  }
}
close $out
flow_print_file $clock_report
clock_balance_report [file join $report_dir 6_final.balance.rpt]
