# Metal-only ECO 2 on release 1.5's routed top: STATUS.INGRESS_BUSY from spare
# gates. Cells, fill and taps keep their places; only the spares' pins move
# from their tie nets to the fix's nets, and only the nets whose pins changed
# are routed again.

source [file join [file dirname [file normalize [info script]]] .. knifefish_hrt setup.tcl]
source [file join [file dirname [file normalize [info script]]] settings.tcl]

set eco_dir $::env(ECO_BUILD)
set eco_report_dir [file join $eco_dir reports]
file mkdir $eco_report_dir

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

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  expr {double($value) / $::dbu}
}

# start state
# Every instance with its master and place, to prove afterwards that no cell
# moved or changed.
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# registers by their RTL names
# Synthesis keeps a register's name up to the "$" that it appends.
set registers {}
set spares {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^spare_c([0-9]+)_([a-z0-9]+)_([0-9]+)$} $name -> cluster kind index]} {
    dict lappend spares $cluster [list $kind $index $inst]
    continue
  }
  set end [string first \$ $name]
  if {$end > 0} {
    dict lappend registers [string range $name 0 $end-1] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name] || [llength [dict get $::registers $name]] != 1} {
    flow_fail "no single register $name in the start database"
  }
  dict get $::registers $name
}

proc register_qn {name} {
  set pin [[register $name] findITerm QN]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    flow_fail "register $name has no QN net"
  }
  return $pin
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    flow_fail "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
  }
  list $x $y
}

proc inst_point {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# cluster centres
set centres {}
dict for {cluster members} $spares {
  set sum_x 0
  set sum_y 0
  foreach member $members {
    lassign [inst_point [lindex $member 2]] x y
    incr sum_x $x
    incr sum_y $y
  }
  dict set centres $cluster [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}

# the fix
# Each gate is {label kind inputs}, an input being {pin ITERM} (the net of a
# register's QN or of another pin) or {gate LABEL}. Every register is an
# SDFH scan flop with QN alone, so each term reads the complement.
set read_hold_d [[register u_regport.read_hold\[1\]] findITerm D]
set old_d_net [$read_hold_d getNet]
if {$old_d_net eq "NULL"} {
  flow_fail "u_regport.read_hold\[1\]/D has no net"
}
set old_d_driver {}
foreach iterm [$old_d_net getITerms] {
  if {[$iterm getIoType] eq "OUTPUT"} {
    set old_d_driver $iterm
  }
}
if {$old_d_driver eq ""} {
  flow_fail "the net of u_regport.read_hold\[1\]/D has no driver"
}

proc address_qn {bits} {
  lmap bit $bits { list pin [register_qn u_regport.command_addr\[$bit\]] }
}

set gates [list \
  [list g1 and4 [address_qn {9 7 5 4}]] \
  [list g2 and4 [concat [address_qn {3 2 0}] [list [list pin [register_qn u_regport.command_we]]]]] \
  [list g3 or4 [concat [address_qn {8 6 1}] [list [list pin [register_qn u_regport.busy]]]]] \
  [list g4 and5 [concat [list [list pin [register_qn u_ingress.in_valid]]] \
    [lmap bit {0 1 2 3} { list pin [register_qn u_ingress.u_buffer.count\[$bit\]] }]]] \
  [list g8 and3 [list {gate g4} [list pin [register_qn u_decode.i2_valid]] \
    [list pin [register_qn u_decode.mesh_bnc_valid]]]] \
  [list g7 or2 [list {gate g6} [list pin $old_d_driver]]] \
  [list g6 and3 {{gate g1} {gate g2} {gate g5}}] \
  [list g5 nor2 {{gate g3} {gate g8}}]]
set gate_output {g7 {pin read_hold_d}}

# input pins of each spare kind, in the order of the gate's inputs
set kind_pins {
  and3 {A B C}
  and4 {A B C D}
  and5 {A B C D E}
  or2 {A B}
  or4 {A B C D}
  nor2 {A B}
}

# spare choice
# Each gate takes a free spare of its kind from the cluster nearest its own
# pins: the registers' QN pins that it reads, the pin that it drives, and the
# spares already chosen for the gates that it joins. Nearest is the least
# sum of Manhattan distances from the cluster's centre. The gates with pins
# of the design go first, in the order listed.
set chosen {}
proc gate_points {label} {
  set points {}
  foreach gate $::gates {
    lassign $gate other kind inputs
    if {$other eq $label} {
      foreach input $inputs {
        lassign $input type item
        if {$type eq "pin"} {
          lappend points [pin_point $item]
        } elseif {[dict exists $::chosen $item]} {
          lappend points [inst_point [lindex [dict get $::chosen $item] 2]]
        }
      }
    } elseif {[lsearch -exact $inputs [list gate $label]] >= 0 && [dict exists $::chosen $other]} {
      lappend points [inst_point [lindex [dict get $::chosen $other] 2]]
    }
  }
  if {$label eq "g7"} {
    lappend points [pin_point $::read_hold_d]
  }
  return $points
}

proc cluster_distance {cluster points} {
  lassign [dict get $::centres $cluster] cx cy
  set sum 0
  foreach point $points {
    lassign $point x y
    incr sum [expr {abs($cx - $x) + abs($cy - $y)}]
  }
  return $sum
}

set taken {}
foreach gate $gates {
  lassign $gate label kind
  set points [gate_points $label]
  set ranked [lsort -integer -index 1 [lmap cluster [dict keys $centres] {
    list $cluster [cluster_distance $cluster $points]
  }]]
  set pick {}
  foreach entry $ranked {
    set cluster [lindex $entry 0]
    foreach member [lsort -integer -index 1 [lsearch -all -inline -index 0 [dict get $spares $cluster] $kind]] {
      set inst [lindex $member 2]
      if {![dict exists $taken [$inst getName]]} {
        set pick [list $cluster $kind $inst]
        break
      }
    }
    if {[llength $pick]} break
  }
  if {![llength $pick]} {
    flow_fail "no free $kind spare for $label"
  }
  dict set taken [[lindex $pick 2] getName] $label
  dict set chosen $label $pick
}

# nets of the fix
# The nets that the rewiring below touches: the registers' QN nets, the old
# D net and the tie nets of the chosen spares' inputs.
set fix_nets {}
dict set fix_nets [$old_d_net getName] 1
foreach gate $gates {
  lassign $gate label kind inputs
  set inst [lindex [dict get $chosen $label] 2]
  foreach input $inputs name [dict get $kind_pins $kind] {
    if {[lindex $input 0] eq "pin"} {
      dict set fix_nets [[[lindex $input 1] getNet] getName] 1
    }
    set tie [[$inst findITerm $name] getNet]
    if {$tie ne "NULL"} {
      dict set fix_nets [$tie getName] 1
    }
  }
}

# held wires
# The router moves other nets' wires to make way where it likes, near the
# fix and far from it, and dont_touch does not stop it. So every routed net
# but the fix's is held for the routing as a special net: its wire is
# detached and its shapes are drawn as special wiring, which the router keeps
# as it is. The wires go back afterwards unchanged. They are held before the
# routing session opens, so that the global router does not take them for
# edits.
set held {}
set held_shapes 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $fix_nets [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set swire [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      # The kit's vias are drawn symmetric about their origin.
      odb::dbSBox_create $swire $via [expr {([$shape xMin] + [$shape xMax]) / 2}] \
        [expr {([$shape yMin] + [$shape yMax]) / 2}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr held_shapes
  }
  $wire detach
  $net setSpecial
  lappend held [list $net $wire $swire]
}
puts "nets held: [llength $held], with $held_shapes shapes"

# rewiring
# The spare's inputs leave their tie nets, its output gets a net of its own,
# and read_hold[1]/D moves from its old net to the last gate's output.
set touched {}
proc touch {net} {
  if {$net ne "NULL" && [$net getName] ni $::touched} {
    lappend ::touched [$net getName]
  }
}

global_route -start_incremental

set outputs {}
foreach gate $gates {
  lassign $gate label
  set inst [lindex [dict get $chosen $label] 2]
  set pin [$inst findITerm Y]
  if {[$pin getNet] ne "NULL" && [llength [[$pin getNet] getITerms]] > 1} {
    flow_fail "[$inst getName]/Y is not free"
  }
  set net [odb::dbNet_create $block eco2_busy_$label]
  if {$net eq "NULL"} {
    flow_fail "net eco2_busy_$label can't be made"
  }
  $net setSigType SIGNAL
  $inst setDoNotTouch 0
  if {[$pin getNet] ne "NULL"} {
    $pin disconnect
  }
  $pin connect $net
  dict set outputs $label $net
  touch $net
}

set mapping {}
foreach gate $gates {
  lassign $gate label kind inputs
  lassign [dict get $chosen $label] cluster - inst
  set row [list $label [[$inst getMaster] getName] [$inst getName] $cluster]
  foreach input $inputs name [dict get $kind_pins $kind] {
    lassign $input type item
    set pin [$inst findITerm $name]
    set tie [$pin getNet]
    if {$tie eq "NULL" || ![string match spare_c*_low_* [$tie getName]]} {
      flow_fail "[$inst getName]/$name is not on a tie net"
    }
    $tie setDoNotTouch 0
    touch $tie
    if {$type eq "pin"} {
      set net [$item getNet]
      set source "[string map {\\ {}} [[$item getInst] getName]]/[[$item getMTerm] getName]"
      set source_pin $item
    } else {
      set net [dict get $outputs $item]
      set source $item
      set source_pin [[lindex [dict get $chosen $item] 2] findITerm Y]
    }
    lassign [pin_point $pin] x y
    lassign [pin_point $source_pin] source_x source_y
    set distance [um [expr {abs($x - $source_x) + abs($y - $source_y)}]]
    $net setDoNotTouch 0
    $pin disconnect
    $pin connect $net
    touch $net
    lappend row [list $name $source [$net getName] [format %.1f $distance]]
  }
  lappend mapping $row
}

$read_hold_d disconnect
$read_hold_d connect [dict get $outputs g7]
touch $old_d_net

# The fix's nets lose their wires and keep to M2 to M5 (settings.tcl), so
# that M6 and M7 stay as released.
set touched_nets [lmap name $touched { $block findNet $name }]
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# Every other net is held, so the layer range binds the fix's nets alone.
# The layout tool may add its own routing options and wiring check (the
# layout hooks); a tool without them routes and checks as written, and the
# sign-off's routing check judges the wiring.
set_routing_layers -signal $eco_layers -clock $::clock_layers
global_route -end_incremental -congestion_report_file [file join $eco_report_dir eco.congestion.rpt]
set route_options {}
if {[info procs layout_hook_eco_route_options] ne ""} {
  set route_options [layout_hook_eco_route_options]
}
detailed_route -output_drc [file join $eco_report_dir eco.route_drc.rpt] -verbose 1 {*}$route_options
top_layers

foreach entry $held {
  lassign $entry net wire swire
  odb::dbSWire_destroy $swire
  $net clearSpecial
  $wire attach $net
}

if {[info procs layout_hook_wiring_faults] ne ""} {
  set opens [layout_hook_wiring_faults]
  if {$opens > 0} {
    flow_fail "$opens wiring faults after the ECO's routing"
  }
}
set drc_report [file join $eco_report_dir eco.drc.rpt]
drt::check_drc -output_file $drc_report
set in [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $in]]
close $in
if {$violations > 0} {
  flow_fail "$violations rule violations with the held wires back in place, see $drc_report"
}

# what changed
# Every cell must keep its master and place, and no net but the fix's may
# lose or gain a wire.
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    flow_fail "the ECO added cell $name"
  }
  lassign [dict get $start_cells $name] master x y orient
  if {$master ne [[$inst getMaster] getName]} { incr resized }
  lassign [$inst getLocation] new_x new_y
  if {$new_x != $x || $new_y != $y || $orient ne [$inst getOrient]} { incr moved }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
  flow_fail "the ECO removed cells"
}

set out [open [file join $eco_report_dir eco.mapping.rpt] w]
puts $out "gate master spare cluster cluster_centre_um inputs {pin source net distance_um} load_distance_um"
foreach row $mapping {
  lassign $row label master name cluster
  lassign [dict get $centres $cluster] cx cy
  set output [[$block findInst $name] findITerm Y]
  lassign [pin_point $output] x y
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm eq $output} continue
    lassign [pin_point $iterm] load_x load_y
    lappend loads [format %.1f [um [expr {abs($x - $load_x) + abs($y - $load_y)}]]]
  }
  puts $out [format "%s %s %s c%s (%.2f, %.2f) %s load %s" $label $master $name $cluster [um $cx] [um $cy] \
    [lrange $row 4 end] $loads]
}
puts $out "output g7 drives u_regport.read_hold\[1\]/D, cut from [$old_d_net getName]"
puts $out "touched nets [llength $touched]: [join $touched { }]"
close $out
flow_print_file [file join $eco_report_dir eco.mapping.rpt]

set summary [format "cells added 0, removed 0, resized %d, moved %d; nets routed again %d" \
  $resized $moved [llength $touched]]
set out [open [file join $eco_report_dir eco.summary.rpt] w]
puts $out $summary
close $out
puts $summary
if {$moved > 0 || $resized > 0} {
  flow_fail "$moved cells moved and $resized resized"
}

# final database and netlist
# They are written ahead of the extraction, which may drop the router's
# patches from the database.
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

# the new bit's paths
# Setup at SS and hold at FF through each gate's output, on the extracted
# wires. Each must be timed and meet the specification's margins.
set out [open [file join $eco_report_dir eco.paths.rpt] w]
puts $out [format "%-5s %-22s %10s %10s" gate spare "setup SS" "hold FF"]
set worst_setup {}
set worst_hold {}
foreach gate $gates {
  lassign $gate label
  set inst [lindex [dict get $chosen $label] 2]
  set pin [sta::db_to_sta_pin [$inst findITerm Y]]
  set setup_paths [find_timing_paths -path_delay max -through $pin -corner SS -group_path_count 1]
  set hold_paths [find_timing_paths -path_delay min -through $pin -corner FF -group_path_count 1]
  if {![llength $setup_paths] || ![llength $hold_paths]} {
    flow_fail "no timed path through [$inst getName]/Y"
  }
  set setup [expr {[get_property [lindex $setup_paths 0] slack] * 1.0}]
  set hold [expr {[get_property [lindex $hold_paths 0] slack] * 1.0}]
  puts $out [format "%-5s %-22s %10.1f %10.1f" $label [$inst getName] $setup $hold]
  if {$worst_setup eq "" || $setup < $worst_setup} { set worst_setup $setup }
  if {$worst_hold eq "" || $hold < $worst_hold} { set worst_hold $hold }
}
puts $out [format "worst: setup %.1f ps at SS, hold %.1f ps at FF" $worst_setup $worst_hold]
close $out
set g7_pin [sta::db_to_sta_pin [[lindex [dict get $chosen g7] 2] findITerm Y]]
report_checks -path_delay max -through $g7_pin -corner SS -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 >> [file join $eco_report_dir eco.paths.rpt]
report_checks -path_delay min -through $g7_pin -corner FF -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 >> [file join $eco_report_dir eco.paths.rpt]
flow_print_file [file join $eco_report_dir eco.paths.rpt]

set slews [sta::max_slew_violation_count]
puts "slew violations: $slews"
if {$late || $slews > 0} {
  flow_fail "the ECO leaves negative slack or $slews slew violations"
}
if {$worst_setup < $eco_setup_floor || $worst_hold < 0} {
  flow_fail [format "the new bit's paths keep %.1f ps of setup at SS (at least %s) and %.1f ps of hold at FF" \
    $worst_setup $eco_setup_floor $worst_hold]
}
