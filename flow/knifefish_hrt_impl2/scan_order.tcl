# Scan chains ordered by clock branch, once the tree stands
#
# The chains of the placement stage are taken apart and stitched again. The
# flops of each clock are grouped by the leaf net that clocks them, the
# groups are walked in a serpentine over their centres, and each group's
# flops in a serpentine of their own, entered at the end nearer the group
# before. A link inside a group then has no skew at all, and only the links
# between groups see the tree's skew. The scan ports, their buffers and the
# chain lengths stay as they were.

proc order_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc order_is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# The pin that takes a chain's last QN: the input of the first buffer
# behind the scan_out port's buffer run. The run ends at a net with other
# loads: repair can buffer a flop's QN for its functional loads and the
# port together, and that buffer must keep its input.
proc order_out_pin {port} {
  set pin NULL
  set net [$port getNet]
  while {1} {
    set driver [order_driver $net]
    if {$driver eq "NULL" || ![order_is_buffer [$driver getInst]]} break
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] != 2} break
    set pin [[$driver getInst] findITerm A]
    set net [$pin getNet]
  }
  if {$pin eq "NULL"} {
    flow_fail "scan order: [$port getName] has no buffer in front"
  }
  return $pin
}

# Buffers whose output reaches nothing once the old links are gone.
proc order_remove_dead_buffers {} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![order_is_buffer $inst] || [string match scan_in_buffer_* [$inst getName]]} continue
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} { odb::dbNet_destroy $net }
      incr removed
      set again 1
    }
  }
  return $removed
}

proc order_centre_of {flops} {
  set count [llength $flops]
  set x [expr {[tcl::mathop::+ {*}[lmap flop $flops { lindex $flop 1 }]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap flop $flops { lindex $flop 2 }]] / $count}]
  list $x $y
}

# Release 1.2's walk of one clock's groups: a serpentine over the group
# centres, each group in a serpentine of its own entered at the end nearer
# the group before.
proc order_walk_serpentine {groups row_height} {
  set centres [lmap {leaf flops} $groups {
    concat [list $leaf] [order_centre_of $flops]
  }]
  set walk {}
  set at {}
  foreach centre [flow_scan_serpentine $centres $row_height] {
    set inner [flow_scan_serpentine [dict get $groups [lindex $centre 0]] $row_height]
    if {[llength $at] && [flow_scan_distance $at [lrange [lindex $inner end] 1 2]] <
        [flow_scan_distance $at [lrange [lindex $inner 0] 1 2]]} {
      set inner [lreverse $inner]
    }
    lappend walk {*}$inner
    set at [lrange [lindex $walk end] 1 2]
  }
  return $walk
}

# chains maps each clock port to its chain numbers, as for the first stitch;
# walk_proc orders the flops of one clock.
proc impl2_order_scan_chains {chains report_file first_stages {walk_proc order_walk_serpentine}} {
  set block [ord::get_db_block]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  # scan ports and the nets and pins at their buffers
  set ports {}
  set numbers [concat {*}[dict values $chains]]
  foreach number $numbers {
    set in_port [$block findBTerm scan_in\[$number\]]
    set out_port [$block findBTerm scan_out\[$number\]]
    set in_buffer [$block findInst scan_in_buffer_$number]
    if {$in_port eq "NULL" || $out_port eq "NULL" || $in_buffer eq "NULL"} {
      flow_fail "scan order: chain $number has no ports or no input buffer"
    }
    dict set ports $number in $in_port
    dict set ports $number out $out_port
    dict set ports $number in_net [[$in_buffer findITerm Y] getNet]
    dict set ports $number out_pin [order_out_pin $out_port]
  }

  # flops by clock and leaf net
  set domains {}
  # Spare flops (spare_*) stay off the chains.
  foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL" || [string match spare_* [$inst getName]]} continue
    set source [flow_scan_clock_source [$inst findITerm CLK]]
    if {![llength $source]} {
      flow_fail "scan order: [$inst getName] has no clock port behind it"
    }
    set domain [lindex $source 0]
    set leaf [[[$inst findITerm CLK] getNet] getName]
    lassign [flow_scan_centre $inst] x y
    dict lappend domains $domain $leaf [list $inst $x $y]
    if {[$si getNet] ne "NULL"} { $si disconnect }
  }
  foreach number $numbers {
    [dict get $ports $number out_pin] disconnect
  }
  set removed [order_remove_dead_buffers]

  set stitched {}
  dict for {domain numbers} $chains {
    # Each domain lists leaf net and flop in turn.
    set groups {}
    foreach {leaf flop} [dict get $domains $domain] {
      dict lappend groups $leaf $flop
    }
    set walk [$walk_proc $groups $row_height]

    set count [llength $numbers]
    set start 0
    set index 0
    foreach number [lsort -integer $numbers] {
      set length [expr {[llength $walk] / $count + ($index < [llength $walk] % $count)}]
      set chain [lrange $walk $start [expr {$start + $length - 1}]]
      incr start $length
      incr index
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

  # connect scan_in, QN to SI in turn, the last QN to the scan_out buffer
  set link 0
  set crossings 0
  dict for {number entry} $stitched {
    lassign $entry domain chain
    set previous [dict get $ports $number in_net]
    set previous_leaf {}
    foreach flop $chain {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $previous
      set qn [$inst findITerm QN]
      if {[$qn getNet] eq "NULL"} {
        set net [odb::dbNet_create $block scan_order_link_[incr link]]
        $qn connect $net
      }
      set previous [$qn getNet]
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {$previous_leaf ne "" && $leaf ne $previous_leaf} { incr crossings }
      set previous_leaf $leaf
    }
    [dict get $ports $number out_pin] connect $previous
  }

  flow_write_scan_chains $report_file $stitched $ports $dbu
  set total [tcl::mathop::+ {*}[lmap {number entry} $stitched { llength [lindex $entry 1] }]]
  puts "scan order: [dict size $stitched] chains of $total flops by clock branch, $crossings links between\
    leaf nets, $removed buffers of the old links removed, chains in $report_file"
}
