# Routing of the second implementation: global route with repair, detailed
# route, filler

source [file join [file dirname [file normalize [info script]]] setup.tcl]

# both corners, each with its partition view
set corners {SS FF}
define_corners {*}$corners
foreach corner $corners {
  set view [file join $::env(TOP_VIEWS) ${partition_master}_$corner.lib]
  foreach lib [concat $platform_cell_libs($corner) $platform_macro_libs [list $view]] {
    read_liberty -corner $corner $lib
  }
}
read_db [file join $build_dir 4_cts.odb]
top_tool_settings
set ::clock_tree_built 1
flow_read_sdc $top_sdc
flow_set_wire_rc
flow_set_dont_use
top_layers

# Worst and total slack of each corner, for the run records.
proc stage_corners {file} {
  set out [open $file w]
  puts $out [format "%-6s %10s %10s %10s %10s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
  foreach corner $::corners {
    puts $out [format "%-6s %10.1f %10.1f %10.1f %10.1f" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  close $out
  flow_print_file $file
}

# global route
# M2 and M3 keep the kit's 25% cut for pin access, and M4 and M5 take 15% as
# in the partition. M6 and M7 hold no cell pins and cross the partitions
# alone: with 15% there too, 44 gcell edges on M6 stood one track over the
# cut capacity across the middle region, where the buses of all four
# partitions pass, while the real tracks had room. The route stops on any
# overflow of the real tracks.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.05
global_route -congestion_report_file [file join $report_dir 5_route.congestion.rpt] -verbose

estimate_parasitics -global_routing
flow_report_timing $report_dir 5_route.groute
stage_corners [file join $report_dir 5_route.groute.corners.rpt]

# repair on global routes
global_route -start_incremental
top_repair_design
repair_timing -setup -setup_margin $setup_margin_route
impl2_repair_hold $hold_margin_route
detailed_placement
global_route -end_incremental -congestion_report_file [file join $report_dir 5_route.congestion_repair.rpt]

estimate_parasitics -global_routing
flow_report_timing $report_dir 5_route.repaired
stage_corners [file join $report_dir 5_route.repaired.corners.rpt]

# detailed route
detailed_route -output_drc [file join $report_dir 5_route.drc.rpt] -verbose 1

# The kit's LEF states no antenna rules, so this only confirms a count of 0.
set antenna_violations [check_antennas -report_file [file join $report_dir 5_route.antenna.rpt]]
puts "antenna violations: $antenna_violations"

flow_report_cells [file join $report_dir 5_route.cells.rpt]

# filler
set fillers {}
foreach vt $platform_vts {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

flow_check_supplies {VDD VSS}
flow_write_stage $build_dir 5_route
