# Tracker partition routing: global route with repair, detailed route, filler

source [file join [file dirname [info script]] setup.tcl]

# both corners, propagated clocks
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [concat $platform_cell_libs($corner) $platform_macro_libs] {
    read_liberty -corner $corner $lib
  }
}
read_db $block_dir/4_cts.odb
set ::clock_tree_built 1
block_constrain
block_layers

# global route
# M2 and M3 keep the kit's 25% cut for pin access. M4 and M5 take 15%: with
# 25% there, 40 gcell edges at the supply strap columns stood over the cut
# capacity, yet detailed routing closed in five iterations. The route stops
# on any overflow of the real tracks.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M5 0.15
global_route -congestion_report_file $block_report_dir/5_route.congestion.rpt -verbose

estimate_parasitics -global_routing
flow_report_timing $block_report_dir 5_route.groute

# repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin_route
repair_timing -hold -hold_margin $hold_margin_route
detailed_placement
global_route -end_incremental -congestion_report_file $block_report_dir/5_route.congestion_repair.rpt

estimate_parasitics -global_routing
flow_report_timing $block_report_dir 5_route.repaired

# detailed route
detailed_route -output_drc $block_report_dir/5_route.drc.rpt -verbose 1

# antennas
# The kit's LEF states no antenna rules, so this only confirms a count of 0.
set antenna_violations [check_antennas -report_file $block_report_dir/5_route.antenna.rpt]
puts "antenna violations: $antenna_violations"

flow_report_cells $block_report_dir/5_route.cells.rpt

# filler
set fillers {}
foreach vt $platform_vts {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

flow_check_supplies {VDD VSS}
flow_write_stage $block_dir 5_route
