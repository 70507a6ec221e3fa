# ECO of the second implementation, one mode a session: last timing and
# router markers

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

# The constraints take their mode from SIGNOFF_MODE, as in the sign-off.
set eco_mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
set eco_from $::env(ECO_FROM)
set eco_to $::env(ECO_TO)
read_db [file join $build_dir $eco_from.odb]
top_tool_settings
set ::clock_tree_built 1
flow_read_sdc $top_sdc
flow_set_wire_rc
flow_set_dont_use
top_layers
puts "ECO from $eco_from to $eco_to in mode $eco_mode"

# Hold slack in ps that the session holds every end to on its own
# extraction, where the sign-off's reads less; release 1.2 takes 0.
set eco_hold_floor [expr {[info exists ::env(ECO_HOLD_FLOOR)] ? $::env(ECO_HOLD_FLOOR) : 0}]

proc eco_count_markers {report} {
  drt::check_drc -output_file $report
  set in [open $report]
  set count [regexp -all -line {^violation type:} [read $in]]
  close $in
  return $count
}

# Slack of each corner on freshly extracted wires, written to a report;
# returns 1 where any is negative.
proc eco_timing {report markers} {
  set spef [file join $::build_dir $::eco_to.spef]
  extract_parasitics -ext_model_file $::platform_rcx_rules
  write_spef $spef
  read_spef $spef
  # The port budgets count from the mean clock arrival, which the SDC reads
  # when it is sourced, so it is read again on the extracted clock tree. On
  # the arrivals of the session's start the mean stood 33 ps late, and a
  # false 93 ps setup miss on the ports led to an ECO whose routing left
  # shorts.
  flow_read_sdc $::top_sdc
  set late 0
  set out [open $report w]
  foreach corner $::corners {
    set setup [worst_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    puts $out [format "%s %s setup WNS %.1f ps, hold WNS %.1f ps" $::eco_mode $corner $setup $hold]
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

set markers [eco_count_markers [file join $report_dir $eco_to.drc_before.rpt]]
set late [eco_timing [file join $report_dir $eco_to.before.rpt] $markers]

# timing
# The repair works on the extracted wires, and only the nets it touches are
# routed again.
if {$late} {
  remove_fillers
  global_route -start_incremental
  top_repair_design
  repair_timing -setup -setup_margin 5
  impl2_repair_hold [expr {max($hold_margin_eco, $eco_hold_floor)}]
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc [file join $report_dir $eco_to.route_drc.rpt]
  filler_placement $fillers
  set markers [eco_count_markers [file join $report_dir $eco_to.drc_repair.rpt]]
}

# router markers
if {$markers > 0} {
  detailed_route -output_drc [file join $report_dir $eco_to.route_drc.rpt]
  set markers [eco_count_markers [file join $report_dir $eco_to.drc_after.rpt]]
}

# A layout with router markers left cannot be extracted.
if {$markers > 0} {
  flow_fail "$markers router markers are left after the ECO's routing"
}

check_placement -verbose
global_connect
flow_check_supplies {VDD VSS}
flow_write_stage $build_dir $eco_to

eco_timing [file join $report_dir $eco_to.after.rpt] $markers
