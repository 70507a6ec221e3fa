# Tracker partition ECO on the routed layout: last timing and router markers

source [file join [file dirname [info script]] setup.tcl]

# both corners, propagated clocks
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [concat $platform_cell_libs($corner) $platform_macro_libs] {
    read_liberty -corner $corner $lib
  }
}
read_db $block_dir/5_route.odb
set ::clock_tree_built 1
block_constrain
block_layers

# Router markers, counted from the checker's report.
proc eco_count_markers {report} {
  drt::check_drc -output_file $report
  set in [open $report]
  set count [regexp -all -line {^violation type:} [read $in]]
  close $in
  return $count
}

# A level may hold every end to a floor of hold (ECO_HOLD_FLOOR, in ps).
set ::eco_hold_floor 0
if {[info exists ::env(ECO_HOLD_FLOOR)] && $::env(ECO_HOLD_FLOOR) ne ""} {
  set ::eco_hold_floor $::env(ECO_HOLD_FLOOR)
}

# Slack of each corner on freshly extracted wires, written to a report;
# returns 1 where setup is negative or hold is under the floor.
proc eco_timing {report markers} {
  extract_parasitics -ext_model_file $::platform_rcx_rules
  write_spef $::block_dir/6_eco.spef
  read_spef $::block_dir/6_eco.spef
  set late 0
  set out [open $report w]
  foreach corner {SS FF} {
    set setup [worst_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    puts $out [format "%s setup WNS %.1f ps, hold WNS %.1f ps" $corner $setup $hold]
    if {$setup < 0 || $hold < $::eco_hold_floor} { set late 1 }
  }
  puts $out "router markers $markers"
  close $out
  flow_print_file $report
  return $late
}

set fillers {}
foreach vt $platform_vts {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

set markers [eco_count_markers $block_report_dir/6_eco.drc_before.rpt]
set late [eco_timing $block_report_dir/6_eco.before.rpt $markers]

# timing
# The repair works on the extracted wires, and only the nets it touches are
# routed again.
if {$late} {
  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin_eco
  repair_timing -hold -hold_margin [expr {max($hold_margin_eco, $::eco_hold_floor)}]
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $block_report_dir/6_eco.route_drc.rpt
  filler_placement $fillers
  set markers [eco_count_markers $block_report_dir/6_eco.drc_repair.rpt]
}

# router markers
if {$markers > 0} {
  detailed_route -output_drc $block_report_dir/6_eco.route_drc.rpt
  set markers [eco_count_markers $block_report_dir/6_eco.drc_after.rpt]
}

check_placement -verbose
global_connect
flow_check_supplies {VDD VSS}
flow_write_stage $block_dir 6_eco

eco_timing $block_report_dir/6_eco.after.rpt $markers
