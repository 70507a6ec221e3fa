# Scan flop swap and chain stitching by odb

# Swap every DFFHQN flop for the SDFH of the same drive and threshold.
# dbInst swapMaster refuses masters with more pins, so each flop is made
# again under its own name and its nets are moved over. SE goes to the scan
# enable port and SI to one tie-low net until the chains are stitched.
proc flow_swap_scan_flops {scan_enable tie_cell} {
  set db [ord::get_db]
  set block [ord::get_db_block]

  set enable_term [$block findBTerm $scan_enable]
  if {$enable_term eq "NULL" || [$enable_term getNet] eq "NULL"} {
    flow_fail "scan swap: no net on port $scan_enable"
  }
  set enable_net [$enable_term getNet]

  lassign $tie_cell tie_master_name tie_pin
  set tie_net [odb::dbNet_create $block scan_tie_low]
  set tie [odb::dbInst_create $block [$db findMaster $tie_master_name] scan_tie_low]
  [$tie findITerm $tie_pin] connect $tie_net

  set swapped 0
  foreach inst [$block getInsts] {
    set old_master [$inst getMaster]
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(L|R|SL)$} [$old_master getName] -> drive vt]} continue
    set new_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$new_master eq "NULL"} {
      flow_fail "scan swap: no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $new_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $enable_net
    [$flop findITerm SI] connect $tie_net
    incr swapped
  }

  # A release may keep named flops off the chains (scan_kept_cells, by
  # master pattern), and must list them with their reason.
  set kept_patterns [expr {[info exists ::scan_kept_cells] ? $::scan_kept_cells : {}}]
  set left 0
  set kept 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match DFF* $master_name]} continue
    set is_kept 0
    foreach pattern $kept_patterns {
      if {[string match $pattern $master_name]} { set is_kept 1 }
    }
    if {$is_kept} { incr kept } else { incr left }
  }
  if {$left} {
    flow_fail "scan swap: $left flops without a scan twin remain"
  }
  if {$kept} {
    puts "scan swap: $kept flops kept off the chains ($kept_patterns)"
  }
  puts "scan swap: $swapped flops now SDFH, SE on $scan_enable, SI on scan_tie_low"
  return $swapped
}

# Scan chain stitching by placement

# Clock port and sense that reach a clock pin through buffers, inverters and
# clock gates, as {port inverted}, or {} where the clock comes from logic.
proc flow_scan_clock_source {iterm} {
  set net [$iterm getNet]
  set inverted 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $inverted] }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL"} break
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set input CLK
    } elseif {[regexp {^(BUF|HB|CKBUF)} $master]} {
      set input A
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      set input A
      set inverted [expr {!$inverted}]
    } else {
      break
    }
    set net [[[$driver getInst] findITerm $input] getNet]
  }
  return {}
}

# Centre of an instance or a port, in database units.
proc flow_scan_centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc flow_scan_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Serpentine through bands that run along the shorter side of the flops'
# bounding box, so that a cut of the walk gives compact slabs. The band width
# sqrt(3A/n) is about the best for a serpentine through points spread evenly.
proc flow_scan_serpentine {flops min_band} {
  set xs [lmap flop $flops { lindex $flop 1 }]
  set ys [lmap flop $flops { lindex $flop 2 }]
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x0)}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - $y0)}]
  set band [expr {max($min_band, sqrt(3.0 * $width * $height / [llength $flops]))}]

  set keys {}
  foreach flop $flops {
    lassign $flop inst x y
    if {$width >= $height} {
      set index [expr {int(($x - $x0) / $band)}]
      set along $y
    } else {
      set index [expr {int(($y - $y0) / $band)}]
      set along $x
    }
    if {$index % 2} { set along [expr {-$along}] }
    lappend keys [list $index $along $flop]
  }
  set keys [lsort -integer -index 0 [lsort -integer -index 1 $keys]]
  lmap key $keys { lindex $key 2 }
}

proc flow_scan_first_stage {flop patterns} {
  set name [[lindex $flop 0] getName]
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

proc flow_scan_swap {items first second} {
  set kept [lindex $items $first]
  lset items $first [lindex $items $second]
  lset items $second $kept
  return $items
}

# A synchronizer's first stage at the end of a chain would drive the scan
# output, and at its start take a scan input, so it trades places with the
# nearest flop that is no first stage.
proc flow_scan_keep_off_ends {chain patterns} {
  set last [expr {[llength $chain] - 1}]
  set index $last
  while {$index > 0 && [flow_scan_first_stage [lindex $chain $index] $patterns]} { incr index -1 }
  set chain [flow_scan_swap $chain $index $last]

  set index 0
  while {$index < $last && [flow_scan_first_stage [lindex $chain $index] $patterns]} { incr index }
  if {$index < $last} {
    set chain [flow_scan_swap $chain 0 $index]
  }

  if {[flow_scan_first_stage [lindex $chain end] $patterns]} {
    flow_fail "scan stitch: a chain of [llength $chain] flops holds only synchronizer first stages"
  }
  if {[flow_scan_first_stage [lindex $chain 0] $patterns]} {
    puts "scan stitch: [[lindex $chain 0 0] getName] starts a chain"
  }
  return $chain
}

# A port buffer of the chains, placed at the port inside the core, for the
# detailed placement to legalize.
proc flow_scan_port_buffer {master name port} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    flow_fail "scan stitch: cannot create $name"
  }
  set core [$block getCoreArea]
  lassign [flow_scan_centre $port] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc flow_scan_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    flow_fail "scan stitch: net $name exists already"
  }
  return $net
}

proc flow_scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Stitch the scan flops into chains by their places after global placement.
# chains maps each clock port to the chain numbers of its domain, and chain n
# runs from scan_in[n] to scan_out[n]. first_stages holds name patterns of
# the synchronizers' first stages.
proc flow_stitch_scan_chains {chains port_buffer report_file {first_stages {}} {max_length 1000}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [[$db getTech] getDbUnitsPerMicron]
  set buffer_master [$db findMaster $port_buffer]
  if {$buffer_master eq "NULL"} {
    flow_fail "scan stitch: no cell $port_buffer"
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  # flops by clock domain
  set domains {}
  set untraced {}
  foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL"} continue
    set source [flow_scan_clock_source [$inst findITerm CLK]]
    if {![llength $source]} {
      lappend untraced [$inst getName]
      continue
    }
    lassign $source port inverted
    if {$inverted} {
      flow_fail "scan stitch: [$inst getName] takes the falling edge of $port"
    }
    lassign [flow_scan_centre $inst] x y
    dict lappend domains $port [list $inst $x $y]
  }
  if {[llength $untraced]} {
    flow_fail "scan stitch: [llength $untraced] flops with no clock port behind them, such as [lindex $untraced 0]"
  }
  dict for {domain flops} $domains {
    if {![dict exists $chains $domain]} {
      flow_fail "scan stitch: no chains for the [llength $flops] flops on $domain"
    }
  }
  set numbers [concat {*}[dict values $chains]]
  if {[llength [lsort -unique $numbers]] != [llength $numbers]} {
    flow_fail "scan stitch: a chain number is given twice in $chains"
  }

  # ports
  set ports {}
  foreach number $numbers {
    foreach side {in out} {
      set port [$block findBTerm scan_${side}\[$number\]]
      if {$port eq "NULL"} {
        flow_fail "scan stitch: no port scan_${side}\[$number\]"
      }
      dict set ports $number $side $port
    }
    set in_net [[dict get $ports $number in] getNet]
    if {[llength [$in_net getITerms]]} {
      flow_fail "scan stitch: scan_in\[$number\] drives logic already"
    }
  }

  # order, cut and orient
  set stitched {}
  dict for {domain numbers} $chains {
    if {![dict exists $domains $domain]} {
      flow_fail "scan stitch: no flops on $domain for chains $numbers"
    }
    set walk [flow_scan_serpentine [dict get $domains $domain] $row_height]
    set count [llength $numbers]
    set start 0
    set index 0
    foreach number [lsort -integer $numbers] {
      set length [expr {[llength $walk] / $count + ($index < [llength $walk] % $count)}]
      set chain [lrange $walk $start [expr {$start + $length - 1}]]
      incr start $length
      incr index
      if {$length > $max_length} {
        flow_fail "scan stitch: chain $number on $domain would hold $length flops, over $max_length"
      }

      set in_at [flow_scan_centre [dict get $ports $number in]]
      set out_at [flow_scan_centre [dict get $ports $number out]]
      set head [lrange [lindex $chain 0] 1 2]
      set tail [lrange [lindex $chain end] 1 2]
      if {[flow_scan_distance $in_at $tail] + [flow_scan_distance $head $out_at] <
          [flow_scan_distance $in_at $head] + [flow_scan_distance $tail $out_at]} {
        set chain [lreverse $chain]
      }
      dict set stitched $number [list $domain [flow_scan_keep_off_ends $chain $first_stages]]
    }
  }

  # connect scan_in, QN to SI in turn, the last QN to scan_out
  set tie_nets {}
  set link 0
  dict for {number entry} $stitched {
    lassign $entry domain chain
    set in_port [dict get $ports $number in]
    set buffer [flow_scan_port_buffer $buffer_master scan_in_buffer_$number $in_port]
    [$buffer findITerm A] connect [$in_port getNet]
    set previous [flow_scan_net scan_in_buffered_$number]
    [$buffer findITerm Y] connect $previous

    foreach flop $chain {
      set inst [lindex $flop 0]
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        dict set tie_nets [$si getNet] 1
        $si disconnect
      }
      $si connect $previous
      set qn [$inst findITerm QN]
      if {[$qn getNet] eq "NULL"} {
        $qn connect [flow_scan_net scan_link_[incr link]]
      }
      set previous [$qn getNet]
    }

    # scan_out is held low until now, mostly by a buffer behind a tie cell,
    # which then becomes the port buffer.
    set out_port [dict get $ports $number out]
    set out_net [$out_port getNet]
    set driver [flow_scan_driver $out_net]
    set driver_master [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
    if {[regexp {^(BUF|HB)} $driver_master]} {
      set input [[$driver getInst] findITerm A]
      set held [flow_scan_driver [$input getNet]]
      if {$held eq "NULL" || ![regexp {^TIE} [[[$held getInst] getMaster] getName]]} {
        flow_fail "scan stitch: scan_out\[$number\] is driven by logic, not held low"
      }
      dict set tie_nets [$input getNet] 1
      $input disconnect
      $input connect $previous
    } elseif {$driver_master eq "" || [regexp {^TIE} $driver_master]} {
      if {$driver ne "NULL"} {
        dict set tie_nets $out_net 1
        $driver disconnect
      }
      set buffer [flow_scan_port_buffer $buffer_master scan_out_buffer_$number $out_port]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $out_net
    } else {
      flow_fail "scan stitch: scan_out\[$number\] is driven by $driver_master"
    }
  }

  # tie cells left without loads
  set removed 0
  foreach net [dict keys $tie_nets] {
    set driver [flow_scan_driver $net]
    if {$driver eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
    if {![regexp {^TIE} [[[$driver getInst] getMaster] getName]]} continue
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
    incr removed
  }

  # Every SI must now be on a chain, and no scan_out be left held low.
  foreach port [$block getBTerms] {
    if {![regexp {^scan_out\[[0-9]+\]$} [$port getName]]} continue
    set driver [flow_scan_driver [$port getNet]]
    while {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      set driver [flow_scan_driver [[[$driver getInst] findITerm A] getNet]]
    }
    if {$driver eq "NULL" || [regexp {^TIE} [[[$driver getInst] getMaster] getName]]} {
      flow_fail "scan stitch: [$port getName] is on no chain"
    }
  }
  set loose 0
  foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL"} continue
    set driver [expr {[$si getNet] eq "NULL" ? "NULL" : [flow_scan_driver [$si getNet]]}]
    if {$driver eq "NULL" || [regexp {^TIE} [[[$driver getInst] getMaster] getName]]} { incr loose }
  }
  if {$loose} {
    flow_fail "scan stitch: $loose SI pins are still tied or open"
  }

  flow_write_scan_chains $report_file $stitched $ports $dbu
  set total [tcl::mathop::+ {*}[lmap {number entry} $stitched { llength [lindex $entry 1] }]]
  puts "scan stitch: [dict size $stitched] chains of $total flops, $removed tie cells removed, chains in $report_file"
}

proc flow_write_scan_chains {file stitched ports dbu} {
  set out [open $file w]
  puts $out [format "%-6s %-8s %7s %9s  %-40s %s" chain domain length "wire um" first last]
  dict for {number entry} $stitched {
    lassign $entry domain chain
    set at [flow_scan_centre [dict get $ports $number in]]
    set wire 0
    foreach flop $chain {
      set next [lrange $flop 1 2]
      incr wire [flow_scan_distance $at $next]
      set at $next
    }
    incr wire [flow_scan_distance $at [flow_scan_centre [dict get $ports $number out]]]
    puts $out [format "%-6d %-8s %7d %9.1f  %-40s %s" $number $domain [llength $chain] \
      [expr {double($wire) / $dbu}] [[lindex $chain 0 0] getName] [[lindex $chain end 0] getName]]
  }
  dict for {number entry} $stitched {
    lassign $entry domain chain
    puts $out "\nchain $number domain $domain length [llength $chain]"
    set position 0
    foreach flop $chain {
      lassign $flop inst x y
      puts $out [format "%6d %9.3f %9.3f  %s" [incr position] [expr {double($x) / $dbu}] \
        [expr {double($y) / $dbu}] [$inst getName]]
    }
  }
  close $out
}
