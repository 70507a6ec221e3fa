# Flat timing of the top with its four partitions, one mode and corner a run

set root [file normalize [file join [file dirname [info script]] ..]]

# Everything runs under one catch, so that a file that can't be read, a
# cell that doesn't link or a constraint that matches nothing ends the run
# with a failure instead of a report of what was left.
proc flat_fail {message} {
  puts "FLAT TIMING FAILED: $message"
  exit 1
}

if {[catch {
  foreach name {FLAT_MODE FLAT_CORNER FLAT_REPORT TOP_NETLIST TOP_SPEF PARTITION_NETLIST PARTITION_SPEF TOP_SDC} {
    if {![info exists ::env($name)]} { error "$name is not set" }
  }
  source [file join $root flow platform.tcl]
  source [file join $root flow lib checks.tcl]

  # The platform's lists leave their loop variable behind, so the run's own
  # names are set after them.
  set mode $::env(FLAT_MODE)
  set corner $::env(FLAT_CORNER)
  set report $::env(FLAT_REPORT)
  set partitions {u_bank0 u_bank1 u_bank2 u_bank3}

  # libraries and netlists
  foreach lib [concat $platform_cell_libs($corner) $platform_macro_libs] {
    read_liberty $lib
  }
  read_verilog $::env(PARTITION_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design knifefish_hrt
  foreach name $partitions {
    if {![llength [get_cells -quiet $name/*]]} {
      error "$name did not link to the partition's netlist"
    }
  }

  # parasitics
  # The top's SPEF ends at the partitions' pins, and each copy's SPEF is the
  # partition's own under the copy's name.
  read_spef $::env(TOP_SPEF)
  foreach name $partitions {
    read_spef -path $name $::env(PARTITION_SPEF)
  }

  # constraints
  # The sign-off's mode variable picks the mode, and the clocks are
  # propagated through the built trees at both levels.
  set ::SIGNOFF_MODE $mode
  set ::clock_tree_built 1

  # Shift mode holds scan_en at 1, and the kit's clock gates (ICG*) then
  # meet the condition ENA + SE of their fall-only CLK to GCLK arc. The timer
  # drops the unconditional arc, the only one with a rising edge, so no
  # register behind a gate would be clocked. We move the constant from the
  # port to the SE pins of the flops it reached, so the flops still shift and
  # the gates pass the clock. The move is made as soon as the constraints set
  # scan_en, because they then measure the mean clock arrival that the port
  # budgets count from, and that mean must see the gated registers too. The
  # gates' own SE and ENA checks become timed, which only adds checks.
  # FLAT_SCAN_EN_AT_PORT=1 keeps the old behaviour, to see the count fail.
  set ::flat_held_se_pins {}
  proc flat_move_scan_en {command code result operation} {
    set port [lindex [get_ports -quiet scan_en] 0]
    if {$code != 0 || $port eq "" || $port ni [lindex $command end] || [lindex $command 1] ni {1 one}} {
      return
    }
    foreach pin [get_pins -quiet -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == SE"] {
      if {[sta::pin_sim_logic_value $pin] eq "1"} {
        lappend ::flat_held_se_pins $pin
      }
    }
    if {![llength $::flat_held_se_pins]} {
      error "scan_en at 1 reaches no flop's SE pin"
    }
    unset_case_analysis $port
    set_case_analysis 1 $::flat_held_se_pins
  }
  set move_scan_en [expr {$mode eq "shift" &&
    !([info exists ::env(FLAT_SCAN_EN_AT_PORT)] && $::env(FLAT_SCAN_EN_AT_PORT) eq "1")}]
  if {$move_scan_en} {
    trace add execution set_case_analysis leave flat_move_scan_en
  }
  flow_read_sdc $::env(TOP_SDC)
  if {$move_scan_en} {
    trace remove execution set_case_analysis leave flat_move_scan_en
    if {![llength $::flat_held_se_pins]} {
      error "shift mode: the constraints never set scan_en to 1"
    }
    puts "shift mode: scan_en held at 1 on [llength $::flat_held_se_pins] flop SE pins instead of its port"
  } elseif {$mode eq "shift"} {
    puts "shift mode: scan_en left at 1 on its port (FLAT_SCAN_EN_AT_PORT)"
  }

  # Every driver with a load must carry parasitics. Outputs that drive
  # nothing, such as unused carry outputs and memory data bits, have no net
  # in the SPEF and are left out.
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially} $annotation -> count listed partial]} {
    error "no annotation count in:\n$annotation"
  }
  set bare {}
  foreach name [split [string trim $listed] \n] {
    set pin [get_pins -quiet [string trim $name]]
    if {![llength $pin]} {
      set pin [get_ports -quiet [string trim $name]]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $pin] || ([llength $net] &&
        [llength [get_pins -quiet -of_objects $net -filter "direction == input"]])} {
      lappend bare [string trim $name]
    }
  }
  if {[llength $bare] || $partial > 0} {
    error "[llength $bare] loaded drivers and $partial partly annotated ones lack parasitics: [lrange $bare 0 9]"
  }
  puts "parasitics: every loaded driver annotated, $count drivers of no load left out"

  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set setup_tns [total_negative_slack -max]
  set hold_tns [total_negative_slack -min]

  # registers timed
  # Every register instance of both levels and all four copies counts, as
  # the timer lists them: the flops and the memory macros. Clock gates are
  # not counted, in either mode. A register is timed when a clock reaches
  # each of its clock pins with the edge that clocks it.
  set register_count 0
  set timed_count 0
  set unclocked {}
  set region_counts {}
  set clock_pins {}
  foreach pin [all_registers -clock_pins] {
    dict lappend clock_pins [get_full_name [$pin instance]] $pin
  }
  foreach register [all_registers] {
    set name [get_full_name $register]
    set region [expr {[regexp {^(u_bank[0-3])/} $name -> bank] ? $bank : "top"}]
    if {![dict exists $clock_pins $name]} {
      error "register $name has no clock pin"
    }
    set clocked 1
    foreach pin [dict get $clock_pins $name] {
      set vertex [lindex [$pin vertices] 0]
      set active {}
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] in {"Reg Clk to Q" "Latch En to Q" setup}} {
          foreach arc [$edge timing_arcs] {
            lappend active [$arc from_edge_name]
          }
        }
      }
      $edges finish
      if {![llength $active]} {
        error "no clocked arc at [get_full_name $pin]"
      }
      foreach transition [lsort -unique $active] {
        set found 0
        set paths [$vertex path_iterator $transition max]
        while {[$paths has_next]} {
          if {[regexp {\(clock (prop|ideal)\)} [[$paths next] tag]]} {
            set found 1
          }
        }
        $paths finish
        set clocked [expr {$clocked && $found}]
      }
    }
    incr register_count
    dict incr region_counts $region,all
    if {$clocked} {
      incr timed_count
      dict incr region_counts $region,timed
    } else {
      lappend unclocked $name
    }
  }
  if {$register_count == 0} {
    error "the netlist has no registers"
  }
  set register_table {}
  foreach region [concat $partitions top] {
    set all [expr {[dict exists $region_counts $region,all] ? [dict get $region_counts $region,all] : 0}]
    set timed [expr {[dict exists $region_counts $region,timed] ? [dict get $region_counts $region,timed] : 0}]
    lappend register_table [format "  %-8s %6d of %6d" $region $timed $all]
  }
  puts "registers timed by region (flops and memories, clock gates not counted):\n[join $register_table \n]"
  puts "registers timed: $timed_count of $register_count"
  if {$timed_count < $register_count} {
    puts "REGISTERS UNTIMED: [expr {$register_count - $timed_count}] of $register_count get no clock at their active edge, such as [join [lrange $unclocked 0 4] {, }]"
  }

  # reports
  # The worst endpoint of each partition and of the top's own logic, and
  # the worst paths into and out of each partition, since the top's own
  # sign-off sees the partitions through their views alone.
  set out [open $report w]
  puts $out "flat timing, mode $mode, corner $corner"
  puts $out [format "setup WNS %.1f ps, TNS %.1f ps" $setup $setup_tns]
  puts $out [format "hold WNS %.1f ps, TNS %.1f ps" $hold $hold_tns]
  puts $out "\nregisters timed by region (flops and memories, clock gates not counted):"
  puts $out [join $register_table \n]
  foreach delay {max min} {
    set worst {}
    foreach end [find_timing_paths -path_delay $delay -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack] {
      set pin [get_full_name [get_property $end endpoint]]
      set region [expr {[regexp {^(u_bank[0-3])/} $pin -> bank] ? $bank : "top"}]
      if {![dict exists $worst $region]} {
        dict set worst $region [list [get_property $end slack] $pin]
      }
    }
    puts $out "\nworst [expr {$delay eq "max" ? "setup" : "hold"}] endpoint by region, ps:"
    foreach region [concat $partitions top] {
      if {[dict exists $worst $region]} {
        lassign [dict get $worst $region] slack pin
        puts $out [format "  %-8s %8.1f  %s" $region $slack $pin]
      } else {
        puts $out [format "  %-8s %8s" $region "-"]
      }
    }
  }

  # clock arrival by region
  # Every fifth register, midway between early and late. The arrival report
  # goes through the timer's own redirection, since with_output_to_variable
  # catches nothing of it here.
  set arrivals {}
  set index 0
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {[incr index] % 5} continue
    set name [get_full_name $pin]
    sta::redirect_string_begin
    report_arrival -digits 3 $pin
    set text [sta::redirect_string_end]
    if {![regexp {\(clk \^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> early late]} continue
    set region [expr {[regexp {^(u_bank[0-3])/} $name -> bank] ? $bank : "top"}]
    dict lappend arrivals $region [expr {($early + $late) / 2.0}]
  }
  puts $out "\nclk arrival at registers by region (every fifth register), ps:"
  foreach region [concat $partitions top] {
    if {![dict exists $arrivals $region]} continue
    set values [dict get $arrivals $region]
    puts $out [format "  %-8s mean %7.1f  from %7.1f to %7.1f  (%d registers)" $region \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
  }

  puts $out "\nworst paths at the partitions' ports (setup, hold), ps:"
  foreach name $partitions {
    set row [format "  %-8s" $name]
    foreach {label direction} {into input out output} {
      set pins [get_pins $name/* -filter "direction == $direction"]
      set cells {}
      foreach delay {max min} {
        set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        lappend cells [expr {[llength $ends] ? [format %.1f [get_property [lindex $ends 0] slack]] : "-"}]
      }
      append row [format "  %s %s" $label [join $cells " / "]]
    }
    puts $out $row
  }
  close $out
  report_checks -path_delay max -group_path_count 10 -digits 1 -fields {slew cap fanout} >> $report
  report_checks -path_delay min -group_path_count 10 -digits 1 -fields {slew cap fanout} >> $report
} message]} {
  flat_fail $message
}

# FLAT_MIN_SETUP, where given, raises the setup bound above 0 (ps).
set setup_bound [expr {[info exists ::env(FLAT_MIN_SETUP)] && $::env(FLAT_MIN_SETUP) ne "" ? $::env(FLAT_MIN_SETUP) : 0}]
set verdict [expr {$setup < $setup_bound || $hold < 0 || $timed_count < $register_count ? "FAIL" : "PASS"}]
puts [format "flat timing %s %s: registers %d of %d timed, setup %.1f ps (at least %s), hold %.1f ps: %s" \
  $mode $corner $timed_count $register_count $setup $setup_bound $hold $verdict]
if {$verdict ne "PASS"} {
  exit 1
}
