# Why the top's hold and repair buffers are there, from a routed database.
# One mode and one corner a session, as the sign-off times them. Reads
# CAUSE_DB, CAUSE_SPEF, CAUSE_VIEWS, CAUSE_SDC, CAUSE_MODE and CAUSE_CORNER;
# writes its reports into CAUSE_OUT.

set script_dir [file dirname [file normalize [info script]]]
set flow_dir [file join [file dirname $script_dir] flow]
source [file join $flow_dir platform.tcl]
foreach part {tech checks reports} {
  source [file join $flow_dir lib $part.tcl]
}
source [file join $script_dir census_lib.tcl]

set corner $::env(CAUSE_CORNER)
set mode $::env(CAUSE_MODE)
set out_dir $::env(CAUSE_OUT)
file mkdir $out_dir
set tag ${mode}_$corner

foreach lib [concat $platform_cell_libs($corner) $platform_macro_libs \
    [list [file join $::env(CAUSE_VIEWS) hrt_tracker_$corner.lib]]] {
  read_liberty $lib
}
read_db $::env(CAUSE_DB)
read_spef $::env(CAUSE_SPEF)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
flow_read_sdc $::env(CAUSE_SDC)

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set clock_mean [mean_clock_arrival clk $corner]

proc microns {value} {
  expr {double($value) / $::dbu}
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  lassign [centre $a] xa ya
  lassign [centre $b] xb yb
  microns [expr {abs($xa - $xb) + abs($ya - $yb)}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Mean of the early and late rising arrival at a clock pin, in ps.
proc clock_pin_arrival {name} {
  set pin [get_pins $name]
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

# The leaf net that clocks a register, and the clock gate above it, if any.
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  set leaf [$net getName]
  set gate ungated
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    if {[regexp {^ICG} [[$cell getMaster] getName]]} {
      set gate [$cell getName]
      break
    }
    set input [$cell findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  list $leaf $gate
}

# Worst min-delay path to a pin: {slack start points}, where points is a
# list of {pin arrival}.
proc hold_path {args} {
  set ends [find_timing_paths -path_delay min {*}$args]
  if {![llength $ends]} { return {} }
  set end [lindex $ends 0]
  set points {}
  foreach point [get_property $end points] {
    lappend points [list [get_full_name [get_property $point pin]] [get_property $point arrival]]
  }
  list [get_property $end slack] [get_full_name [get_property $end startpoint]] $points
}

# Cell delay of the hold buffers along a path, in ps.
proc hold_buffer_delay {points} {
  set delay 0.0
  set previous {}
  foreach point $points {
    lassign $point pin arrival
    if {[regexp {^(hold[0-9]+)/Y$} $pin -> cell] && [lindex $previous 0] eq "$cell/A"} {
      set delay [expr {$delay + $arrival - [lindex $previous 1]}]
    }
    set previous $point
  }
  return $delay
}

proc hold_buffer_count {points} {
  llength [lsearch -all -regexp [lmap point $points { lindex $point 0 }] {^hold[0-9]+/Y$}]
}

# scan links
# Each SI pin and the QN pin or scan_in port behind it, through buffers.
set links {}
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL"} continue
  set net [$si getNet]
  set launch NULL
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    if {[census_is_buffer $cell]} {
      set net [[$cell findITerm A] getNet]
      continue
    }
    if {[$cell findITerm SI] ne "NULL"} { set launch $cell }
    break
  }
  if {$launch eq "NULL"} continue
  lappend links [list $launch $inst]
}

set relations {same-leaf same-gate ungated-to-gated gated-to-ungated gated-to-other-gate}
set rows {}
foreach link $links {
  lassign $link launch capture
  set path [hold_path -to [get_pins [$capture getName]/SI]]
  if {![llength $path]} continue
  lassign $path slack start points
  lassign [clock_branch $launch] launch_leaf launch_gate
  lassign [clock_branch $capture] capture_leaf capture_gate
  if {$launch_leaf eq $capture_leaf} {
    set relation same-leaf
  } elseif {$launch_gate eq $capture_gate} {
    set relation same-gate
  } elseif {$launch_gate eq "ungated"} {
    set relation ungated-to-gated
  } elseif {$capture_gate eq "ungated"} {
    set relation gated-to-ungated
  } else {
    set relation gated-to-other-gate
  }
  set skew [expr {[clock_pin_arrival [$capture getName]/CLK] - [clock_pin_arrival [$launch getName]/CLK]}]
  set buffers [hold_buffer_count $points]
  set delay [hold_buffer_delay $points]
  lappend rows [list [$launch getName] [$capture getName] $relation $launch_gate $capture_gate \
    $skew [distance $launch $capture] $buffers $delay $slack [expr {$slack - $delay}]]
}

set out [open [file join $out_dir scan_links_$tag.rpt] w]
puts $out "scan links of $::env(CAUSE_DB), mode $mode, corner $corner"
puts $out "skew is the capture flop's clock arrival less the launch flop's (mean of early and late, ps);"
puts $out "slack without is the hold slack less the hold buffers' cell delays"
puts $out [format "%-20s %6s %8s %8s %10s %10s %12s %12s" relation links buffered buffers "mean skew" "max skew" \
  "slack w/o" "w/o < 0"]
foreach relation $relations {
  set selected [lsearch -all -inline -index 2 $rows $relation]
  if {![llength $selected]} {
    puts $out [format "%-20s %6d" $relation 0]
    continue
  }
  set skews [lmap row $selected { lindex $row 5 }]
  set buffered [llength [lsearch -all -inline -regexp [lmap row $selected { lindex $row 7 }] {^[1-9]}]]
  set buffers [tcl::mathop::+ {*}[lmap row $selected { lindex $row 7 }]]
  set without [lmap row $selected { lindex $row 10 }]
  set needed [llength [lmap value $without { if {$value < 0} { set value } else continue }]]
  puts $out [format "%-20s %6d %8d %8d %10.1f %10.1f %12.1f %12d" $relation [llength $selected] $buffered $buffers \
    [expr {[tcl::mathop::+ {*}$skews] / [llength $skews]}] [tcl::mathfunc::max {*}$skews] \
    [expr {[tcl::mathop::+ {*}$without] / [llength $without]}] $needed]
}
set all_buffers [tcl::mathop::+ {*}[lmap row $rows { lindex $row 7 }]]
puts $out "links [llength $rows], hold buffers on them $all_buffers"

# Skew bins of the links: how many need a buffer without one.
puts $out "\nlinks by skew (ps): count, buffered, slack without buffers below 0"
foreach {low high} {-1000 -10 -10 0 0 10 10 20 20 30 30 1000} {
  set count 0
  set buffered 0
  set needed 0
  foreach row $rows {
    set skew [lindex $row 5]
    if {$skew < $low || $skew >= $high} continue
    incr count
    if {[lindex $row 7]} { incr buffered }
    if {[lindex $row 10] < 0} { incr needed }
  }
  puts $out [format "  %6s to %-6s %6d %8d %8d" $low $high $count $buffered $needed]
}

puts $out "\nevery link"
puts $out [format "%-44s %-44s %-20s %7s %7s %5s %7s %8s %8s" launch capture relation skew um buffers "delay" slack without]
foreach row [lsort -real -decreasing -index 5 $rows] {
  lassign $row launch capture relation launch_gate capture_gate skew length buffers delay slack without
  puts $out [format "%-44s %-44s %-20s %7.1f %7.1f %5d %7.1f %8.1f %8.1f" $launch $capture $relation \
    $skew $length $buffers $delay $slack $without]
}
close $out
puts "scan links: [llength $rows], report in [file join $out_dir scan_links_$tag.rpt]"

# hold buffers off the chains
# Each run of hold buffers by the path it sits on, with the worst hold
# path through its first buffer.
set runs {}
foreach inst [$block getInsts] {
  if {[census_kind $inst] ne "hold"} continue
  set class [census_hold_class $inst]
  if {$class eq "scan"} continue
  set driver [driver_of [[$inst findITerm A] getNet]]
  if {$driver ne "NULL" && [census_kind [$driver getInst]] eq "hold"} continue
  lappend runs [list $class $inst]
}

set out [open [file join $out_dir hold_paths_$tag.rpt] w]
puts $out "hold buffer runs off the scan chains in $::env(CAUSE_DB), mode $mode, corner $corner"
puts $out "mean register clock arrival [format %.1f $clock_mean] ps; capture is the endpoint's clock arrival"
puts $out "against that mean (a partition pin: its clock pin's); hold is the library's hold time, which for a"
puts $out "partition pin includes the partition's own tree"
set by_class {}
set lines {}
foreach run $runs {
  lassign $run class inst
  set path [hold_path -through [get_pins [$inst getName]/A]]
  if {![llength $path]} continue
  lassign $path slack start points
  set end [lindex $points end 0]
  set end_inst [lindex [split $end /] 0]
  set end_cell [get_cells -quiet $end_inst]
  set capture {}
  if {[llength $end_cell]} {
    if {[string match u_bank* $end_inst]} {
      set capture [expr {[clock_pin_arrival $end_inst/clk] - $clock_mean}]
    } else {
      set clock_pins [get_pins -quiet -of_objects $end_cell -filter "is_register_clock == 1"]
      if {[llength $clock_pins]} {
        set capture [expr {[clock_pin_arrival [get_full_name [lindex $clock_pins 0]]] - $clock_mean}]
      }
    }
  }
  set delay [hold_buffer_delay $points]
  set count [hold_buffer_count $points]
  dict lappend by_class $class [list $count $delay $slack $capture]
  lappend lines [format "%-18s %-36s %-40s %8s %5d %7.1f %8.1f %8.1f" $class $start $end \
    [expr {$capture eq "" ? "-" : [format %.1f $capture]}] $count $delay $slack [expr {$slack - $delay}]]
}
puts $out [format "\n%-18s %6s %8s %14s %12s %12s" class runs buffers "mean capture" "slack w/o" "w/o < 0"]
foreach class [census_hold_classes] {
  if {$class eq "scan" || ![dict exists $by_class $class]} continue
  set entries [dict get $by_class $class]
  set captures [lmap entry $entries { set value [lindex $entry 3]; if {$value eq ""} continue; set value }]
  set without [lmap entry $entries { expr {[lindex $entry 2] - [lindex $entry 1]} }]
  set needed [llength [lmap value $without { if {$value < 0} { set value } else continue }]]
  puts $out [format "%-18s %6d %8d %14s %12.1f %12d" $class [llength $entries] \
    [tcl::mathop::+ {*}[lmap entry $entries { lindex $entry 0 }]] \
    [expr {[llength $captures] ? [format %.1f [expr {[tcl::mathop::+ {*}$captures] / [llength $captures]}]] : "-"}] \
    [expr {[tcl::mathop::+ {*}$without] / [llength $without]}] $needed]
}
puts $out [format "\n%-18s %-36s %-40s %8s %5s %7s %8s %8s" class start end capture count delay slack without]
foreach line [lsort $lines] {
  puts $out $line
}
close $out
puts "hold runs off the chains: [llength $runs], report in [file join $out_dir hold_paths_$tag.rpt]"

# repair buffers by cause
# Only in one session, since it reads names and places alone.

# The partition bus a run of buffers serves, from the partition pins
# beyond it, or none.
proc bus_of {inst} {
  foreach direction {forward back} {
    foreach end [census_beyond_buffers $inst $direction] {
      lassign $end name pin block
      if {$block ne "partition"} continue
      set prefix {}
      regexp {^([a-z]+)_} $pin -> prefix
      switch -- $prefix {
        disp { return dispatch }
        cpl { return completion }
        rsp { return return }
        iss { return issue }
        scan { return scan }
        default { return other-partition }
      }
    }
  }
  return none
}

# The net a run of buffers serves: a partition bus, from the partition pins
# beyond it, or else the port or reset register that drives it.
proc served_by {inst} {
  set bus [bus_of $inst]
  if {$bus ne "none"} { return $bus }
  foreach end [census_beyond_buffers $inst back] {
    lassign $end name pin block
    if {$name eq "PORT" && $pin in {scan_en test_mode}} { return "$pin tree" }
    if {$name eq "PORT"} { return "input port" }
    if {[string match u_reset.* $name]} { return "reset tree" }
  }
  foreach end [census_beyond_buffers $inst forward] {
    lassign $end name pin block
    if {$name eq "PORT"} { return "output port" }
  }
  return "top logic"
}

# The middle region lies between the second and third partition.
set partition_boxes [lsort -integer -index 0 [lmap inst [$block getInsts] {
  if {![string match u_bank* [$inst getName]]} continue
  list [[$inst getBBox] xMin] [[$inst getBBox] xMax]
}]]
set middle_region [list [lindex $partition_boxes 1 1] [lindex $partition_boxes 2 0]]

proc place_of {inst} {
  lassign [centre $inst] x y
  lassign $::middle_region x0 x1
  expr {$x >= $x0 && $x <= $x1 ? "middle region" : "channel or end"}
}

if {$mode eq "func" && $corner eq "SS"} {
  set causes {}
  foreach inst [$block getInsts] {
    if {[census_kind $inst] ne "repair"} continue
    set name [$inst getName]
    if {[regexp {^(input|output|scan_in_buffer|scan_out_buffer)} $name]} {
      set step port
    } elseif {[regexp {^(load_slew|wire)} $name]} {
      set step electrical
    } else {
      set step timing
    }
    dict incr causes [list $step [served_by $inst] [place_of $inst]]
  }
  set out [open [file join $out_dir repair_buffers.rpt] w]
  puts $out "repair buffers of $::env(CAUSE_DB) by step, the net they serve, and place"
  puts $out "port: buffer_ports and the scan port buffers; electrical: slew, capacitance and wire length repair"
  puts $out "(load_slew*, wire*); timing: setup repair (rebuffer*, split*)"
  puts $out [format "%-12s %-18s %-18s %7s" step net place cells]
  foreach key [lsort [dict keys $causes]] {
    lassign $key step bus place
    puts $out [format "%-12s %-18s %-18s %7d" $step $bus $place [dict get $causes $key]]
  }
  puts $out [format "%-50s %7d" total [tcl::mathop::+ {*}[dict values $causes]]]
  close $out
  flow_print_file [file join $out_dir repair_buffers.rpt]
}

# without the hold buffers
# Every hold buffer is taken out and the layout timed again on placement
# estimates, with and without them, so that both counts rest on the same
# wire model. The endpoints that then miss hold are what the buffers had to
# mend in this placement and tree.
proc hold_misses {} {
  set misses {}
  foreach end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $end endpoint]]
    if {[string match */SI $pin] || [string match scan_out* $pin]} {
      dict incr misses scan
    } elseif {[string match u_bank*/* $pin]} {
      dict incr misses "top to partition"
    } elseif {[string match */u_macro/* $pin]} {
      dict incr misses "top to memory"
    } else {
      dict incr misses other
    }
  }
  return $misses
}

estimate_parasitics -placement
set with [hold_misses]
set hold_names [lmap inst [$block getInsts] {
  if {[census_kind $inst] ne "hold"} continue
  $inst getName
}]
if {![llength $hold_names]} {
  flow_fail "no hold buffers to take out"
}
remove_buffers {*}$hold_names
estimate_parasitics -placement
set without [hold_misses]
set out [open [file join $out_dir without_hold_$tag.rpt] w]
puts $out "hold misses of $::env(CAUSE_DB) on placement estimates, mode $mode, corner $corner,"
puts $out "with its [llength $hold_names] hold buffers and with all of them taken out"
foreach class {scan "top to partition" "top to memory" other} {
  puts $out [format "  %-18s %7d %7d" $class [expr {[dict exists $with $class] ? [dict get $with $class] : 0}] \
    [expr {[dict exists $without $class] ? [dict get $without $class] : 0}]]
}
puts $out [format "  worst hold slack without them: %.1f ps" [worst_slack -min]]
close $out
flow_print_file [file join $out_dir without_hold_$tag.rpt]
