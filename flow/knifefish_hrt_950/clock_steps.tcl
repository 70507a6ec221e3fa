# Steps of the 950 MHz top's clock stage on the standing tree, sourced by
# release 1.2's clock stage: the range registers' clock gates moved ahead,
# and the shorter walk of the scan chains

source [file join [file dirname [file normalize [info script]]] scan_order.tcl]
set scan_walk order_walk_short

# range registers ahead of the rest
# The range registers launch the range compare into the ingress buffer, the
# top's worst class of path, and the paths into them come from the register
# port with over 200 ps to spare (Release 1.3). Each of their clock gates is
# hung from the register tree net within reach whose arrival brings the
# gate's registers nearest range_advance ps ahead of the registers' mean at
# SS, and as much ahead in proportion at FF. The gates move one at a time,
# each against the tree as the moves before left it, and a net takes at most
# gates_per_net of them: moved all at once, 24 gates landed on one net and
# slowed it by 70 ps.
set range_advance 20
set gates_per_net 2
set targets [lmap corner $corners { expr {-$range_advance * $register_mean($corner) / $register_mean(SS)} }]

proc clock_gate_registers {gate} {
  set registers {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers "[$inst getName]/CLK"
      }
    }
  }
  return $registers
}

proc clock_branch_gaps {registers} {
  lmap corner $::corners {
    set sum 0.0
    foreach pin $registers { set sum [expr {$sum + [clock_arrival $pin $corner]}] }
    expr {$sum / [llength $registers] - $::register_mean($corner)}
  }
}

proc clock_net_arrivals {net} {
  set driver [clock_driver $net]
  set pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  lmap corner $::corners { clock_arrival $pin $corner }
}

set range_gates {}
foreach gate [$block getInsts] {
  if {![regexp {^ICG} [[$gate getMaster] getName]] || ![string match {u_regport.g_range*} [$gate getName]]} continue
  set registers [clock_gate_registers $gate]
  if {![llength $registers]} continue
  set net [[$gate findITerm CLK] getNet]
  lappend range_gates [list $gate $registers $net [clock_branch_gaps $registers]]
}
set moved 0
set taken {}
foreach entry $range_gates {
  lassign $entry gate registers start_net
  set clock_pin [$gate findITerm CLK]
  set gaps_now [clock_branch_gaps $registers]
  set arrivals_now [clock_net_arrivals $start_net]
  set box [$gate getBBox]
  set best {}
  foreach net $register_nets {
    set driver [clock_driver $net]
    if {$driver eq "NULL"} continue
    if {$net ne $start_net && [dict exists $taken $net] && [dict get $taken $net] >= $gates_per_net} continue
    set driver_box [[$driver getInst] getBBox]
    if {$net ne $start_net && abs([$driver_box xMin] - [$box xMin]) + abs([$driver_box yMin] - [$box yMin]) > $reach} continue
    set gaps [lmap gap $gaps_now from $arrivals_now to [clock_net_arrivals $net] { expr {$gap + $to - $from} }]
    set score [tcl::mathfunc::max {*}[lmap gap $gaps target $targets { expr {abs($gap - $target)} }]]
    if {![llength $best] || $score < [lindex $best 0]} {
      set best [list $score $net]
    }
  }
  set net [lindex $best 1]
  if {$net eq $start_net} continue
  $clock_pin disconnect
  $clock_pin connect $net
  dict incr taken $net
  incr moved
  estimate_parasitics -placement
}

set range_report [file join $report_dir 4_cts.range_gates.rpt]
set out [open $range_report w]
puts $out "range register gates: registers, gap to the registers' mean before and after at SS and FF (ps), tree net"
foreach entry $range_gates {
  lassign $entry gate registers start_net before
  set after [clock_branch_gaps $registers]
  puts $out [format "  %-52s %3d  %s   %s  %s" [$gate getName] [llength $registers] \
    [join [lmap gap $before { format %+6.1f $gap }]] [join [lmap gap $after { format %+6.1f $gap }]] \
    [[[$gate findITerm CLK] getNet] getName]]
}
close $out
puts "range register gates: $moved of [llength $range_gates] moved, report in $range_report"
