# Clock tree of the second implementation, chains ordered by clock branch,
# then timing and hold repair at SS and FF

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join [file dirname [file normalize [info script]]] scan_order.tcl]

# both corners, each with its partition view
set corners {SS FF}
define_corners {*}$corners
foreach corner $corners {
  set view [file join $::env(TOP_VIEWS) ${partition_master}_$corner.lib]
  foreach lib [concat $platform_cell_libs($corner) $platform_macro_libs [list $view]] {
    read_liberty -corner $corner $lib
  }
}
read_db [file join $build_dir 3_place.odb]
top_tool_settings
flow_read_sdc $top_sdc
flow_set_wire_rc
flow_set_dont_use
top_layers
set block [ord::get_db_block]

# memory clock pins off the net
# The memories stay off the clock net while the tree is built, so that it is
# balanced over the registers and the partitions alone, and go back on the
# register tree once it stands.
set memory_clock_pins {}
foreach master {fakeram7_256x32 fakeregfile_64x64} {
  foreach inst [top_find_instances $master] {
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
        lappend pins $iterm
      }
    }
    lappend memory_clock_pins [list $inst [[lindex $pins 0] getNet] $pins]
    foreach iterm $pins { $iterm disconnect }
  }
}

# tree
# LVT buffers keep the insertion delay short, and the slew limit on the
# clock path keeps the clock pins under the 60 ps allowed at the typical
# corner. Each partition's clock pin is a sink whose insertion delay comes
# from its view's clock tree paths, so the tree clocks the partitions early
# by that much.
set_max_transition 55 -clock_path [get_clocks {clk cfg_clk}]
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L \
  -sink_clustering_size 24 -sink_clustering_max_diameter 25 {*}$::env(CLOCK_TREE_OPTIONS)
set ::clock_tree_built 1

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Nets of the clk tree that reach registers through buffers alone, leaving
# out those on the way to a partition.
proc clock_register_nets {} {
  set block [ord::get_db_block]
  set partition_nets {}
  foreach inst [top_find_instances $::partition_master] {
    set net [[$inst findITerm clk] getNet]
    while {$net ne "NULL"} {
      lappend partition_nets $net
      set driver [clock_driver $net]
      if {$driver eq "NULL"} break
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  set found {}
  set pending [list [[$block findBTerm clk] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net ni $partition_nets} { lappend found $net }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# memory clock pins back on the register tree
# Each memory gets a buffer of its own beside its clock pins. Its input goes
# to whichever register tree net within reach brings the pins nearest the
# registers' mean arrival at both corners. A leaf net alone would be late:
# each pin loads it with 25 fF, as much as 50 flops.
set memory_buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set reach [expr {30.0 * [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
set register_nets [clock_register_nets]
estimate_parasitics -placement
foreach corner $corners {
  set register_mean($corner) [mean_clock_arrival clk $corner]
}
set index 0
foreach memory $memory_clock_pins {
  lassign $memory inst root_net pins
  set pin_box [[lindex $pins 0] getBBox]
  set x [expr {[$pin_box xMin] - 2 * [$memory_buffer_master getWidth]}]
  set y [expr {max([$pin_box yMin] - [$memory_buffer_master getHeight] / 2, 0)}]

  set buffer [odb::dbInst_create $block $memory_buffer_master clkbuf_memory_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set memory_net [odb::dbNet_create $block clknet_memory_$index]
  $memory_net setSigType CLOCK
  [$buffer findITerm Y] connect $memory_net
  foreach iterm $pins { $iterm connect $memory_net }
  set probe "[$inst getName]/[[[lindex $pins 0] getMTerm] getName]"

  set best {}
  foreach net $register_nets {
    set driver [clock_driver $net]
    if {$driver eq "NULL"} continue
    set box [[$driver getInst] getBBox]
    if {abs([$box xMin] - $x) + abs([$box yMin] - $y) > $reach} continue
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    set gaps [lmap corner $corners { expr {[clock_arrival $probe $corner] - $register_mean($corner)} }]
    set score [tcl::mathfunc::max {*}[lmap gap $gaps { expr {abs($gap)} }]]
    if {![llength $best] || $score < [lindex $best 0]} {
      set best [list $score $net $gaps]
    }
    [$buffer findITerm A] disconnect
  }
  if {![llength $best]} {
    flow_fail "no register tree net within reach of [$inst getName]"
  }
  lassign $best score net gaps
  [$buffer findITerm A] connect $net
  puts [format "memory clock: %s from %s, %s ps from the registers' mean (SS FF)" \
    [$inst getName] [$net getName] [join [lmap gap $gaps { format %+.1f $gap }]]]
  incr index
}

# partition clock pins
# The tree builder leaves the partitions' means, as their views give them, a
# few ps off the registers that face them, and the partitions' own trees
# scale from SS to FF a little differently from the top's. A short chain of
# buffers may go in front of each clock pin: of the chains below, the one
# that leaves the smaller gap at the worse corner. Balancing FF alone moved
# hold buffers from one side of the boundary to the other (run T4).
set delay_chains {{} {BUFx2_ASAP7_75t_L} {BUFx2_ASAP7_75t_R} {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L}
  {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R} {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R}}

proc clock_partition_gaps {name boundary_mean} {
  lmap corner $::corners {
    set view [file join $::env(TOP_VIEWS) ${::partition_master}_$corner.lib]
    set slew [get_property -object_type pin $name/clk slew_max_rise]
    expr {[clock_arrival $name/clk $corner] + [clock_view_latency $view $slew] - [dict get $boundary_mean $corner]}
  }
}

# Puts the chain between the pin and its net, and returns its cells.
proc clock_insert_chain {pin chain prefix} {
  set block [ord::get_db_block]
  set net [$pin getNet]
  set box [$pin getBBox]
  set cells {}
  foreach master_name $chain {
    set master [[ord::get_db] findMaster $master_name]
    set cell [odb::dbInst_create $block $master ${prefix}_[llength $cells]]
    $cell setLocation [$box xMin] [$box yMin]
    $cell setPlacementStatus PLACED
    set output [odb::dbNet_create $block clknet_[$cell getName]]
    $output setSigType CLOCK
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $output
    set net $output
    lappend cells $cell
  }
  $pin disconnect
  $pin connect $net
  return $cells
}

proc clock_remove_chain {pin cells} {
  if {![llength $cells]} return
  set net [[[lindex $cells 0] findITerm A] getNet]
  $pin disconnect
  foreach cell $cells {
    set output [[$cell findITerm Y] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
  }
  $pin connect $net
}

foreach inst [top_find_instances $partition_master] {
  set name [$inst getName]
  set pin [$inst findITerm clk]
  set registers [clock_boundary_registers $name]
  set boundary_mean {}
  foreach corner $corners {
    dict set boundary_mean $corner [expr {[tcl::mathop::+ {*}[lmap register $registers {
      clock_arrival $register $corner }]] / [llength $registers]}]
  }
  set best {}
  foreach chain $delay_chains {
    set cells [clock_insert_chain $pin $chain clkbuf_${name}_delay]
    estimate_parasitics -placement
    set gaps [clock_partition_gaps $name $boundary_mean]
    set score [tcl::mathfunc::max {*}[lmap gap $gaps { expr {abs($gap)} }]]
    if {![llength $best] || $score < [lindex $best 0]} {
      set best [list $score $chain $gaps]
    }
    clock_remove_chain $pin $cells
  }
  lassign $best score chain gaps
  clock_insert_chain $pin $chain clkbuf_${name}_delay
  puts [format "partition clock: %s behind {%s}, %s ps from its facing registers (SS FF)" \
    $name [join $chain] [join [lmap gap $gaps { format %+.1f $gap }]]]
}

# steps of a derived flow
# CLOCK_STEPS names a script of further steps on the standing tree, run
# before the cells are legalized; it may also name the walk of the scan
# chains below.
set scan_walk order_walk_serpentine
if {[info exists ::env(CLOCK_STEPS)] && $::env(CLOCK_STEPS) ne ""} {
  source $::env(CLOCK_STEPS)
}
detailed_placement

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

# timing after the tree
# The port budgets count from the mean clock arrival, so the SDC is read
# again now that the tree gives one.
flow_read_sdc $top_sdc
flow_set_wire_rc
estimate_parasitics -placement
flow_report_timing $report_dir 4_cts.tree
stage_corners [file join $report_dir 4_cts.tree.corners.rpt]
clock_balance_report [file join $report_dir 4_cts.tree.balance.rpt]

# scan chains by clock branch
impl2_order_scan_chains {clk {0 1 2 3 4 5 6} cfg_clk {7}} [file join $report_dir 4_cts.scan_chains.rpt] {*_sync.meta*} \
  $scan_walk
estimate_parasitics -placement

# repair at SS and FF
# Hold is mended only where it misses the tree stage's margin: routing moves
# each slack by a few ps either way, and the route and ECO stages mend what
# is then left.
top_repair_design
repair_timing -setup -setup_margin $setup_margin_tree
impl2_repair_hold $hold_margin_tree

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_cts -out_file [file join $report_dir 4_cts.tree.rpt]
report_clock_skew -digits 1 > [file join $report_dir 4_cts.skew.rpt]
clock_balance_report [file join $report_dir 4_cts.balance.rpt]

flow_check_constraints
flow_check_supplies {VDD VSS}
flow_check_vt_share SL 35
flow_report_timing $report_dir 4_cts
stage_corners [file join $report_dir 4_cts.corners.rpt]
flow_report_cells [file join $report_dir 4_cts.cells.rpt]
flow_write_stage $build_dir 4_cts 1
