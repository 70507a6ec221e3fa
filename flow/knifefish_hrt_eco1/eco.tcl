# Functional ECO 1 on the released top's routed database
#
# The cells come from the patch that scripts/eco_patch.py works out from the
# released and the patched synthesis. Released cells keep their places: they
# are locked while the new cells are legalized, and held untouched through
# the repairs, which may only size and buffer the new logic.

source [file join [file dirname [file normalize [info script]]] .. knifefish_hrt setup.tcl]

set eco_dir $::env(ECO_BUILD)
set eco_report_dir [file join $eco_dir reports]
file mkdir $eco_report_dir

# both corners, each with its partition view
set corners {SS FF}
define_corners {*}$corners
foreach corner $corners {
  set view [file join $::env(TOP_VIEWS) ${partition_master}_$corner.lib]
  foreach lib [concat $platform_cell_libs($corner) $platform_macro_libs [list $view]] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_START)
top_tool_settings
set ::clock_tree_built 1
flow_read_sdc $top_sdc
flow_set_wire_rc
flow_set_dont_use
top_layers

source $::env(ECO_PATCH)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]

set fillers {}
foreach vt $platform_vts {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# start state
# Every released instance with its master, place and status, for the
# report and for the lock around legalization.
set released {}
foreach inst [$block getInsts] {
  dict set released [$inst getName] [list [[$inst getMaster] getName] \
    {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
puts "released instances: [dict size $released]"

proc eco_is_output {iterm} {
  expr {[$iterm getIoType] eq "OUTPUT"}
}

proc eco_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![eco_is_output $iterm]} { incr loads }
  }
  incr loads [llength [$net getBTerms]]
  return $loads
}

# The net that an existing pin drives; one is made where the pin drove
# nothing before.
proc eco_pin_net {inst_name pin_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} { flow_fail "the database has no instance $inst_name" }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} { flow_fail "$inst_name has no pin $pin_name" }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block eco1_net_[incr ::eco_net_count]]
    $iterm connect $net
    puts "new net on $inst_name/$pin_name, which drove nothing"
  }
  return $net
}

# An input port's net after its port buffer, where it has one.
proc eco_port_net {bit} {
  set bterm [$::block findBTerm $bit]
  if {$bterm eq "NULL"} { flow_fail "the database has no port $bit" }
  set net [$bterm getNet]
  set buffers [lmap iterm [$net getITerms] { $iterm getInst }]
  if {[llength $buffers] == 1 && [regexp {^BUF} [[lindex $buffers 0] getMaster] getName]]} {
    return [[[lindex $buffers 0] findITerm Y] getNet]
  }
  return $net
}

set eco_net_count 0
set new_nets {}
set touched_nets {}

# The net named by a reference of the patch: a new cell's output, an
# existing pin or a port.
proc eco_net {reference} {
  lassign $reference kind name pin
  if {$kind eq "port"} {
    return [eco_port_net $name]
  }
  if {[dict exists $::new_cells $name]} {
    set key $name/$pin
    if {![dict exists $::new_nets $key]} {
      set net [odb::dbNet_create $::block eco1_net_[incr ::eco_net_count]]
      [[$::block findInst $name] findITerm $pin] connect $net
      dict set ::new_nets $key $net
    }
    return [dict get $::new_nets $key]
  }
  set net [eco_pin_net $name $pin]
  dict set ::touched_nets [$net getName] $net
  return $net
}

# cut the changed registers from their old cones
global_route -start_incremental
set old_nets {}
foreach target $eco_targets {
  lassign $target register pin
  set inst [$block findInst $register]
  if {$inst eq "NULL"} { flow_fail "the database has no register $register" }
  set iterm [$inst findITerm $pin]
  lappend old_nets [[$iterm getNet] getName]
  $iterm disconnect
}

# new cells
set new_cells {}
foreach cell $eco_cells {
  lassign $cell name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { flow_fail "no master $master_name" }
  if {[$block findInst $name] ne "NULL"} { flow_fail "$name is already in the database" }
  dict set new_cells $name [odb::dbInst_create $block $master $name]
}
foreach cell $eco_cells {
  lassign $cell name master_name connections
  set inst [dict get $new_cells $name]
  foreach connection $connections {
    set pin [lindex $connection 0]
    [$inst findITerm $pin] connect [eco_net [lrange $connection 1 end]]
  }
}
foreach target $eco_targets {
  lassign $target register pin
  [[$block findInst $register] findITerm $pin] connect [eco_net [lrange $target 2 end]]
}
puts "new cells: [dict size $new_cells], new nets: [dict size $new_nets], released nets with new loads: [dict size $touched_nets]"

# sweep
# Once the new cones are in, a logic cell whose outputs drive nothing is
# removed, and its input nets are looked at in turn. Registers, memories,
# partitions, clock gates and physical cells are never removed.
proc eco_sweepable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} { return 0 }
  if {[regexp {^(DFF|SDF|ICG|TAPCELL|FILLER|DECAP|DLL|DHL)} [$master getName]]} { return 0 }
  if {[$inst isDoNotTouch]} { return 0 }
  return 1
}

proc eco_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set swept {}
set swept_places {}
set swept_by_net {}
set work $old_nets
while {[llength $work]} {
  set net [$block findNet [lindex $work end]]
  set work [lrange $work 0 end-1]
  if {$net eq "NULL" || [eco_loads $net] > 0} continue
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[eco_is_output $iterm]} { lappend drivers [$iterm getInst] }
  }
  foreach inst $drivers {
    if {![eco_sweepable $inst]} continue
    set dead 1
    foreach iterm [$inst getITerms] {
      if {[eco_is_output $iterm] && [$iterm getNet] ne "NULL" && [eco_loads [$iterm getNet]] > 0} { set dead 0 }
    }
    if {!$dead} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [$other getSigType] ne "SIGNAL"} continue
      if {![eco_is_output $iterm]} { lappend inputs $other }
    }
    lappend swept [$inst getName]
    set place [llength $swept_places]
    lappend swept_places [eco_centre $inst]
    foreach other $inputs { dict lappend swept_by_net [$other getName] $place }
    odb::dbInst_destroy $inst
    foreach other $inputs {
      dict set touched_nets [$other getName] $other
      lappend work [$other getName]
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched_nets [$net getName]
    odb::dbNet_destroy $net
  }
}
# Input nets left with no pin at all are gone too.
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched_nets $name
    odb::dbNet_destroy $net
  }
}
puts "swept cells: [llength $swept]"

# Every new cell input must be driven.
foreach name [dict keys $new_cells] {
  foreach iterm [[dict get $new_cells $name] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      flow_fail "$name/[[$iterm getMTerm] getName] is left open"
    }
  }
}

# placement
# Each new cell first goes to the mean of the pins that it connects to,
# found by repeated averaging with the released pins fixed. That packs a
# multiplexer tree into a few um and leaves more nets than tracks there, so
# each cell then takes the nearest free place of a swept gate, which held
# the old multiplexer and was routable, and is legalized from there with
# every released cell locked.
proc eco_pin_centre {iterm} {
  eco_centre [$iterm getInst]
}

# Mean place of the pins of each new cell that is not in fixed, repeated
# so that chains of new cells settle between their released ends.
proc eco_average_places {fixed} {
  for {set round 0} {$round < 30} {incr round} {
    foreach name [dict keys $::new_cells] {
      if {[dict exists $fixed $name]} continue
      set inst [dict get $::new_cells $name]
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst} continue
          set other_name [$other_inst getName]
          if {[dict exists $::position $other_name]} {
            lassign [dict get $::position $other_name] x y
          } else {
            lassign [eco_pin_centre $other] x y
          }
          lappend xs $x
          lappend ys $y
        }
      }
      if {[llength $xs]} {
        dict set ::position $name [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
          [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
      }
    }
  }
}

set position {}
set start_place [eco_pin_centre [[$block findInst [lindex [lindex $eco_targets 0] 0]] findITerm D]]
foreach cell $eco_cells {
  dict set position [lindex $cell 0] $start_place
}
eco_average_places {}

# A cell that reads released nets takes the swept place that read the most
# of the same nets, which puts the leaves of the new multiplexer where the
# old one had them. The other cells take the nearest free place, those with
# the most released pins first.
set taken {}
foreach cell $eco_cells {
  set name [lindex $cell 0]
  set votes {}
  foreach connection [lindex $cell 2] {
    lassign $connection pin kind other
    if {$kind eq "pin" && [dict exists $new_cells $other]} continue
    set net [eco_net [lrange $connection 1 end]]
    if {[dict exists $swept_by_net [$net getName]]} {
      foreach place [dict get $swept_by_net [$net getName]] { dict incr votes $place }
    }
  }
  set best -1
  set best_votes 0
  dict for {place count} $votes {
    if {[dict exists $taken $place]} continue
    if {$count > $best_votes} {
      set best $place
      set best_votes $count
    }
  }
  if {$best >= 0} {
    dict set taken $best $name
    dict set position $name [lindex $swept_places $best]
  }
}
puts "new cells on the place of a swept cell that read the same nets: [dict size $taken]"

# The others settle again between the cells placed so far.
set voted {}
dict for {place name} $taken { dict set voted $name 1 }
eco_average_places $voted

set order [lsort -integer -decreasing -index 1 [lmap cell $eco_cells {
  set fixed 0
  foreach connection [lindex $cell 2] {
    if {[lindex $connection 1] eq "pin" && ![dict exists $new_cells [lindex $connection 2]]} { incr fixed }
  }
  list [lindex $cell 0] $fixed
}]]
set free {}
set index 0
foreach place $swept_places {
  if {![dict exists $taken $index]} { lappend free $place }
  incr index
}
set placed_by_vote [dict values $taken]
foreach pair $order {
  set name [lindex $pair 0]
  if {$name in $placed_by_vote} continue
  if {![llength $free]} break
  lassign [dict get $position $name] x y
  set best -1
  set best_distance 0
  set index 0
  foreach place $free {
    lassign $place px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  dict set position $name [lindex $free $best]
  set free [lreplace $free $best $best]
}

# Fill is taken out for legalization. The released fill cells that no new
# cell overlaps go back afterwards under their own names.
set released_fill {}
foreach inst [$block getInsts] {
  if {[regexp {^FILLER} [[$inst getMaster] getName]]} {
    lappend released_fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
}
remove_fillers
foreach inst [$block getInsts] {
  if {![dict exists $new_cells [$inst getName]] && [$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}
# One free site on each side of every new cell: on the first trial without
# it, the router left 1,892 markers where more nets than tracks met over the
# new multiplexer, on the places where the old one had routed.
set_placement_padding -instances [lmap name [dict keys $new_cells] { get_cells $name }] -left 1 -right 1
dict for {name inst} $new_cells {
  lassign [dict get $position $name] x y
  set master [$inst getMaster]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}
set out [open [file join $eco_report_dir eco.places.rpt] w]
dict for {name inst} $new_cells {
  puts $out "$name [lmap value [$inst getLocation] { format %.3f [expr {double($value) / $dbu}] }]"
}
close $out
detailed_placement -max_displacement {40 20}
check_placement -verbose

# repair
# Released cells, and the released nets that connect to no new cell, stay
# as they are; the repairs size the new cells and buffer the nets of the
# change. The estimate before routing stood 95 ps better than the extracted
# wires in the first trial, on released flops whose nets took new loads, so
# a second round on the extracted wires mends what the first leaves. A wide
# margin in the first round only made more cells, and the router then left
# markers.
proc eco_hold_released {} {
  set held {}
  foreach inst [$::block getInsts] {
    if {![dict exists $::released [$inst getName]] || [$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend held $inst
  }
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    if {[eco_net_changed $net]} continue
    $net setDoNotTouch 1
    lappend held $net
  }
  return $held
}

proc eco_net_changed {net} {
  set name [$net getName]
  if {[string match eco1_* $name] || [dict exists $::touched_nets $name]} { return 1 }
  foreach iterm [$net getITerms] {
    if {![dict exists $::released [[$iterm getInst] getName]]} { return 1 }
  }
  return 0
}

proc eco_lock_released {status} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::released $name] || ![$inst isPlaced]} continue
    $inst setPlacementStatus [expr {$status eq "released" ? [lindex [dict get $::released $name] 4] : $status}]
  }
}

proc eco_count_markers {report} {
  drt::check_drc -output_file $report
  set in [open $report]
  set count [regexp -all -line {^violation type:} [read $in]]
  close $in
  return $count
}

# Where the router leaves markers, the signal nets that it names lose their
# wires and are routed again from the global route, up to three times. The
# router alone moves the wires of its neighbours only a little, and
# markers stood where more nets than tracks met.
proc eco_detailed_route {tag} {
  detailed_route -output_drc [file join $::eco_report_dir eco.$tag.route_drc.rpt] -verbose 1
  set report [file join $::eco_report_dir eco.$tag.drc.rpt]
  set markers [eco_count_markers $report]
  for {set round 1} {$markers > 0 && $round <= 3} {incr round} {
    set in [open $report]
    set names {}
    foreach {-> name} [regexp -all -inline {net:(\S+)} [read $in]] { dict set names $name 1 }
    close $in
    global_route -start_incremental
    set ripped 0
    foreach name [dict keys $names] {
      set net [$::block findNet $name]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      if {$name ni $::rerouted} { lappend ::rerouted $name }
      incr ripped
    }
    puts "router markers $markers; nets routed again from the global route: $ripped"
    global_route -end_incremental
    detailed_route -output_drc [file join $::eco_report_dir eco.$tag.route_drc$round.rpt] -verbose 1
    set report [file join $::eco_report_dir eco.$tag.drc$round.rpt]
    set markers [eco_count_markers $report]
  }
  if {$markers > 0} {
    flow_fail "$markers router markers are left after the ECO's routing ($tag)"
  }
}

# Slack of each corner on freshly extracted wires; returns 1 where any is
# negative. The SDC is read again, since the port budgets count from the
# mean clock arrival on the extracted tree.
proc eco_extracted_timing {tag} {
  set spef [file join $::eco_dir 6_final.spef]
  extract_parasitics -ext_model_file $::platform_rcx_rules
  write_spef $spef
  read_spef $spef
  flow_read_sdc $::top_sdc
  set late 0
  set out [open [file join $::eco_report_dir eco.$tag.corners.rpt] w]
  foreach corner $::corners {
    set setup [worst_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    puts $out [format "%s %s setup WNS %.1f ps, hold WNS %.1f ps" $tag $corner $setup $hold]
    if {$setup < 0 || $hold < 0} { set late 1 }
  }
  set slews [sta::max_slew_violation_count]
  puts $out "$tag slew violations $slews"
  if {$slews > 0} { set late 1 }
  close $out
  flow_print_file [file join $::eco_report_dir eco.$tag.corners.rpt]
  return $late
}

set held [eco_hold_released]
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_design
repair_timing -setup -setup_margin 15
repair_timing -hold -hold_margin 4
detailed_placement -max_displacement {40 20}
foreach object $held { $object setDoNotTouch 0 }

# routing
# Every net whose pins changed loses its wires and is routed again.
eco_lock_released released
set rerouted {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || ![eco_net_changed $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  lappend rerouted [$net getName]
}
puts "nets routed again: [llength $rerouted]"
global_route -end_incremental -congestion_report_file [file join $eco_report_dir eco.congestion.rpt]
eco_detailed_route first

# second round on the extracted wires
# The first round's estimate also missed slew: in the first whole run five
# pins, one of them on a released gate whose net took a new load, stood at
# 347 ps against the 320 ps limit, so the round repairs slew as well.
if {[eco_extracted_timing routed]} {
  set held [eco_hold_released]
  eco_lock_released LOCKED
  global_route -start_incremental
  top_repair_design
  repair_timing -setup -setup_margin 10
  repair_timing -hold -hold_margin 4
  detailed_placement -max_displacement {40 20}
  eco_lock_released released
  foreach object $held { $object setDoNotTouch 0 }
  global_route -end_incremental -congestion_report_file [file join $eco_report_dir eco.congestion2.rpt]
  eco_detailed_route second
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [eco_net_changed $net] && [$net getName] ni $rerouted} {
      lappend rerouted [$net getName]
    }
  }
}

# filler
set occupied {}
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]]} {
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set fill_back 0
set fill_gone {}
foreach fill $released_fill {
  lassign $fill name master_name x y orient status
  set master [$db findMaster $master_name]
  set x1 [expr {$x + [$master getWidth]}]
  set clear 1
  if {[dict exists $occupied $y]} {
    foreach span [dict get $occupied $y] {
      lassign $span a b
      if {$a < $x1 && $b > $x} { set clear 0; break }
    }
  }
  if {!$clear} {
    lappend fill_gone $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  incr fill_back
}
puts "released fill cells put back: $fill_back, taken by new cells: [llength $fill_gone]"
filler_placement $fillers
set fill_count 0
foreach inst [$block getInsts] {
  if {[regexp {^FILLER} [[$inst getMaster] getName]] && ![dict exists $released [$inst getName]]} {
    $inst rename eco1_fill_[incr fill_count]
  }
}
puts "new fill cells: $fill_count"
global_connect
check_placement -verbose
flow_check_supplies {VDD VSS}

# record of the change
set out [open [file join $eco_report_dir eco.changes.rpt] w]
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^FILLER} $master]} continue
  if {![dict exists $released $name]} {
    incr added
    puts $out "added $name $master"
    continue
  }
  lassign [dict get $released $name] old_master x y orient
  if {$old_master ne $master} { incr resized; puts $out "resized $name $old_master $master" }
  lassign [$inst getLocation] new_x new_y
  if {$new_x != $x || $new_y != $y || [$inst getOrient] ne $orient} {
    incr moved
    puts $out "moved $name"
  }
}
foreach name $swept { puts $out "removed $name" }
foreach name $fill_gone { puts $out "removed fill $name" }
foreach name $rerouted { puts $out "rerouted $name" }
close $out
set summary [format "cells added %d, removed %d, resized %d, moved %d; nets routed again %d" \
  $added [llength $swept] $resized $moved [llength $rerouted]]
set out [open [file join $eco_report_dir eco.summary.rpt] w]
puts $out $summary
close $out
puts $summary
if {$moved > 0 || $resized > 0} {
  flow_fail "$moved released cells moved and $resized resized"
}

# final database and netlist
write_db [file join $eco_dir 6_final.odb]
write_def [file join $eco_dir 6_final.def]
set netlist_skip [list $platform_tap_cell]
foreach vt $platform_vts {
  lappend netlist_skip FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
write_verilog -remove_cells $netlist_skip [file join $eco_dir 6_final.v]

# parasitics and timing
set spef [file join $eco_dir 6_final.spef]
extract_parasitics -ext_model_file $platform_rcx_rules
write_spef $spef
read_spef $spef
flow_read_sdc $top_sdc
check_antennas -report_file [file join $eco_report_dir eco.antenna.rpt]
flow_report_timing $eco_report_dir 6_final
set out [open [file join $eco_report_dir 6_final.corners.rpt] w]
puts $out [format "%-6s %10s %10s %10s %10s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
set late 0
foreach corner $corners {
  set setup [worst_slack -max -corner $corner]
  set hold [worst_slack -min -corner $corner]
  if {$setup < 0 || $hold < 0} { set late 1 }
  puts $out [format "%-6s %10.1f %10.1f %10.1f %10.1f" $corner $setup \
    [total_negative_slack -max -corner $corner] $hold [total_negative_slack -min -corner $corner]]
}
close $out
flow_print_file [file join $eco_report_dir 6_final.corners.rpt]
set slews [sta::max_slew_violation_count]
puts "slew violations: $slews"
if {$late || $slews > 0} {
  flow_fail "the ECO leaves negative slack or $slews slew violations"
}
