# Top level routing: global route with repair, detailed route, filler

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

# port pins clear of the supply straps
# The floorplan places the pins before the grid exists, and the M6 straps
# run out to the west and east edges. There 12 of the register port's and
# test pins lay under one strap pair and two more stood too close: shorts
# and spacing faults that no routing clears. Each such pin moves along its
# edge to the nearest track that keeps a track and a spacing from supply
# metal (wide straps ask 0.072 um, and line ends 0.05 um more), and a
# spacing from the other pins.
proc route_boxes_overlap {a b gap} {
  expr {[lindex $a 0] < [lindex $b 2] + $gap && [lindex $b 0] < [lindex $a 2] + $gap &&
        [lindex $a 1] < [lindex $b 3] + $gap && [lindex $b 1] < [lindex $a 3] + $gap}
}

set block [ord::get_db_block]
set supply_boxes {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      dict lappend supply_boxes [[$wire getTechLayer] getName] \
        [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    }
  }
}
set pin_boxes {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pin_boxes [list [$bterm getName] [[$box getTechLayer] getName] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }
}
set moved 0
foreach pin $pin_boxes {
  lassign $pin name layer_name box
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set gap [expr {[$layer getPitch] + [$layer getSpacing]}]
  if {![dict exists $supply_boxes $layer_name]} continue
  set clash 0
  foreach supply [dict get $supply_boxes $layer_name] {
    if {[route_boxes_overlap $box $supply $gap]} { set clash 1; break }
  }
  if {!$clash} continue
  set across [expr {[$layer getDirection] eq "HORIZONTAL" ? 1 : 0}]
  set grid [$block findTrackGrid $layer]
  set tracks [expr {$across ? [$grid getGridY] : [$grid getGridX]}]
  set centre [expr {([lindex $box $across] + [lindex $box $across+2]) / 2}]
  set others [lmap other $pin_boxes {
    expr {[lindex $other 0] ne $name && [lindex $other 1] eq $layer_name ? [lindex $other 2] : [continue]}
  }]
  set free 0
  foreach track [lsort -command [list apply {{centre a b} {
      expr {abs($a - $centre) - abs($b - $centre)}}} $centre] $tracks] {
    set shift [expr {$track - $centre}]
    set trial $box
    lset trial $across [expr {[lindex $box $across] + $shift}]
    lset trial $across+2 [expr {[lindex $box $across+2] + $shift}]
    set free 1
    foreach other [dict get $supply_boxes $layer_name] {
      if {[route_boxes_overlap $trial $other $gap]} { set free 0; break }
    }
    foreach other $others {
      if {[route_boxes_overlap $trial $other [$layer getSpacing]]} { set free 0; break }
    }
    if {$free} break
  }
  if {!$free} {
    flow_fail "no free track for port $name beside the supply straps"
  }
  set width [top_microns [expr {[lindex $box 2] - [lindex $box 0]}]]
  set height [top_microns [expr {[lindex $box 3] - [lindex $box 1]}]]
  set x [top_microns [expr {([lindex $trial 0] + [lindex $trial 2]) / 2.0}]]
  set y [top_microns [expr {([lindex $trial 1] + [lindex $trial 3]) / 2.0}]]
  place_pin -pin_name $name -layer $layer_name -location [list $x $y] -pin_size [list $width $height]
  set pin_boxes [lmap other $pin_boxes {
    expr {[lindex $other 0] eq $name ? [list $name $layer_name $trial] : $other}
  }]
  puts [format "port %s moved %+.3f um along its edge, clear of the supply straps" $name [top_microns $shift]]
  incr moved
}
puts "ports moved off supply straps: $moved"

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
repair_design
repair_timing -setup -setup_margin 15
repair_timing -hold -hold_margin 10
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
