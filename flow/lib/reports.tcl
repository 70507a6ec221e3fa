# Stage results and reports

proc flow_write_stage {directory name {netlist 0}} {
  write_db $directory/$name.odb
  write_def $directory/$name.def
  if {$netlist} {
    write_verilog -remove_cells $::platform_tap_cell $directory/$name.v
  }
}

# Cell counts by kind and threshold, and the utilization as the sign-off
# counts it: cells, taps and macros over the core.
proc flow_report_cells {file} {
  set block [ord::get_db_block]
  set kinds {flops 0 clock_gates 0 buffers 0 inverters 0 ties 0 taps 0 macros 0 logic 0}
  set flavours {L 0 R 0 SL 0}
  set area {cells 0 taps 0 macros 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set cell_area [expr {[$master getWidth] * [$master getHeight]}]
    if {[$master isBlock]} {
      set kind macros
    } elseif {[regexp {^(DFF|SDF)} $name]} {
      set kind flops
    } elseif {[regexp {^ICG} $name]} {
      set kind clock_gates
    } elseif {[regexp {^(BUF|HB)} $name]} {
      set kind buffers
    } elseif {[regexp {^INV} $name]} {
      set kind inverters
    } elseif {[regexp {^TIE} $name]} {
      set kind ties
    } elseif {[regexp {^TAPCELL} $name]} {
      set kind taps
    } else {
      set kind logic
    }
    dict incr kinds $kind
    set share [expr {$kind in {macros taps} ? $kind : "cells"}]
    dict set area $share [expr {[dict get $area $share] + $cell_area}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
      dict incr flavours $flavour
    }
  }

  set dbu [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
  dict for {key value} $area { dict set area $key [expr {$value / $dbu / $dbu}] }
  set total [expr {[tcl::mathop::+ {*}[dict values $kinds]]}]
  set free [expr {$core_area - [dict get $area macros]}]

  set out [open $file w]
  puts $out "instances $total"
  dict for {kind count} $kinds { puts $out [format "  %-12s %7d" $kind $count] }
  puts $out "threshold (cells of the kit)"
  set cells [expr {max(1, [tcl::mathop::+ {*}[dict values $flavours]])}]
  dict for {flavour count} $flavours {
    puts $out [format "  %-12s %7d %5.1f%%" ${flavour}VT $count [expr {100.0 * $count / $cells}]]
  }
  puts $out [format "core %.1f x %.1f um, %.1f um2" [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}] $core_area]
  puts $out [format "area um2: cells %.1f taps %.1f macros %.1f" \
    [dict get $area cells] [dict get $area taps] [dict get $area macros]]
  puts $out [format "utilization: %.1f%% of the core less macros, %.1f%% with macros" \
    [expr {100.0 * ([dict get $area cells] + [dict get $area taps]) / $free}] \
    [expr {100.0 * ([dict get $area cells] + [dict get $area taps] + [dict get $area macros]) / $core_area}]]
  close $out
  flow_print_file $file
}

proc flow_report_timing {directory stage} {
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $directory/$stage.setup.rpt
  report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $directory/$stage.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $directory/$stage.electrical.rpt
  set out [open $directory/$stage.summary.rpt w]
  puts $out [format "setup WNS %.1f ps" [worst_slack -max]]
  puts $out [format "setup TNS %.1f ps" [total_negative_slack -max]]
  puts $out [format "hold WNS %.1f ps" [worst_slack -min]]
  puts $out [format "hold TNS %.1f ps" [total_negative_slack -min]]
  close $out
  flow_print_file $directory/$stage.summary.rpt
}

proc flow_print_file {file} {
  set in [open $file]
  puts -nonewline [read $in]
  close $in
}
