# Top level settings shared by the stages

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source [file join $flow_dir platform.tcl]
foreach part {tech checks reports scan} {
  source [file join $flow_dir lib $part.tcl]
}

set design knifefish_hrt
set build_dir $::env(TOP_BUILD)
set top_sdc $::env(TOP_SDC)
set report_dir [file join $build_dir reports]
file mkdir $report_dir

# partition views
set partition_master hrt_tracker
set partition_lef [file join $::env(TOP_VIEWS) $partition_master.lef]
set partition_lib [file join $::env(TOP_VIEWS) ${partition_master}_SS.lib]

# strip floorplan
# Sizes in um. The partitions come from their LEF, and the die is worked out
# from them in the floorplan stage.
set channel_width 10.0
set middle_width 70.0
set edge_margin 2.16
set end_margin 2.16
set partition_halo {1.0 2.16}
set macro_gap 6.0
# A level laid out again may set these in a file of its own, named by
# TOP_FLOORPLAN_SETTINGS, which is read over them.
if {[info exists ::env(TOP_FLOORPLAN_SETTINGS)] && $::env(TOP_FLOORPLAN_SETTINGS) ne ""} {
  source $::env(TOP_FLOORPLAN_SETTINGS)
}

# power grid
# Widths, spacings and pitches in um, derived in the specification (Power
# grid). Each strap pair starts with VSS, and an offset names the centre of
# its first strap. M6 and M8 run east to west, M5, M7 and M9 north to south.
set grid_m5 {width 0.12 spacing 0.072 pitch 5.4}
set grid_m6 {width 0.288 spacing 0.096 pitch 10.8 offset 1.0}
set grid_m7 {width 0.544 spacing 0.32 pitch 10.8}
set grid_m8 {width 2.0 spacing 1.0 pitch 6.0 offset 5.43}
set grid_m9 {width 2.0 spacing 1.0 pitch 6.0 offset 3.6}
set partition_m6_width 0.544
set partition_m6_spacing 0.256
set partition_m7_pitch 5.4
set memory_m5_width 0.312
set memory_m5_pitch 1.08
set memory_m6_pitch 5.4

# Pins keep this far from a strap's edge, for the wide-metal spacing and a
# free track beside it.
set pin_strap_clearance 0.25

# routing
# The partitions hold M1 to M5, so the top crosses them on M6 and M7 only.
set signal_layers M2-M7
set clock_layers M4-M7
set supply_top_layer M9

# pins
# North and south edges take vertical M7, west and east edges horizontal M6.
set vertical_pin_layer M7
set horizontal_pin_layer M6

# scan
set scan_enable_port scan_en

# placement
set place_density 0.65

# One stage: the kit, the partition's views, the database of the stage
# before, the constraints and the wire values.
proc top_open {stage} {
  global platform_cell_libs platform_macro_libs partition_lib build_dir top_sdc
  foreach lib [concat $platform_cell_libs(SS) $platform_macro_libs [list $partition_lib]] {
    read_liberty $lib
  }
  read_db [file join $build_dir $stage.odb]
  top_tool_settings
  flow_read_sdc $top_sdc
  flow_set_wire_rc
  flow_set_dont_use
  top_layers
}

# Settings of the layout tool itself, kept with the tool's other files. A
# tool without them runs the stages as written.
proc top_tool_settings {} {
  if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    source $::env(LAYOUT_HOOKS)
    layout_hook_settings $::design
  }
}

# Electrical repair with the test controls let go. Case analysis holds
# scan_en and test_mode still in both modes, so the timer sees no slew on
# their trees and the repair leaves them as they are, while the sign-off
# judges their slew: an INVx1 on the scan_en tree drove eight loads over
# 70 um at 436 ps (run T4). The constraints are read again afterwards.
proc top_repair_design {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design
  flow_read_sdc $::top_sdc
}

# Port buffers kept through the repairs. Setup repair takes out buffers that
# do not pay, port buffers among them, and the sign-off wants a buffer at
# every port: three register-port inputs lost theirs in run T4.
proc top_keep_port_buffers {} {
  set kept 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        incr kept
      }
    }
  }
  puts "port buffers kept: $kept"
}

proc top_layers {} {
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc top_find_instances {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}

# The strip's gaps between the partitions, west to east: the west end, a
# channel, the middle region, a channel, the east end. Each is {x0 x1}.
proc top_strip_gaps {} {
  set block [ord::get_db_block]
  set core_width [top_microns [[$block getCoreArea] dx]]
  set spans [lsort -real -index 0 [lmap inst [top_find_instances $::partition_master] {
    list [top_microns [[$inst getBBox] xMin]] [top_microns [[$inst getBBox] xMax]]
  }]]
  set gaps {}
  set x 0.0
  foreach span $spans {
    lappend gaps [list $x [lindex $span 0]]
    set x [lindex $span 1]
  }
  lappend gaps [list $x $core_width]
  return $gaps
}

# Core grid straps on M5 and M7 outside the partitions: a run at the strap
# pitch across the middle region and one pair in the middle of every other
# gap. Each run is {offset pitch count}, offsets as the grid takes them.
proc top_vertical_runs {layer} {
  set grid [set ::grid_[string tolower $layer]]
  set pitch [dict get $grid pitch]
  set pair [expr {[dict get $grid width] + [dict get $grid spacing]}]
  set gaps [top_strip_gaps]
  set runs {}
  foreach gap $gaps index {0 1 2 3 4} {
    lassign $gap x0 x1
    if {$index == 2} {
      set count [expr {int(($x1 - $x0 - $pair) / $pitch)}]
      set first [expr {$x0 + ($x1 - $x0 - ($count - 1) * $pitch - $pair) / 2.0}]
      lappend runs [list $first $pitch $count]
    } else {
      lappend runs [list [expr {($x0 + $x1 - $pair) / 2.0}] $pitch 1]
    }
  }
  return $runs
}

# Centres of the core grid's straps of one layer, for the pin placement.
proc top_strap_centres {layer} {
  set grid [set ::grid_[string tolower $layer]]
  set pair [expr {[dict get $grid width] + [dict get $grid spacing]}]
  set centres {}
  if {$layer in {M5 M7}} {
    foreach run [top_vertical_runs $layer] {
      lassign $run first pitch count
      for {set strap 0} {$strap < $count} {incr strap} {
        set centre [expr {$first + $strap * $pitch}]
        lappend centres $centre [expr {$centre + $pair}]
      }
    }
    # the pair over the middle of each memory, which stands at the south edge
    foreach master {fakeram7_256x32 fakeregfile_64x64} {
      foreach inst [top_find_instances $master] {
        set box [$inst getBBox]
        set middle [top_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        lappend centres [expr {$middle - $pair / 2.0}] [expr {$middle + $pair / 2.0}]
      }
    }
  } else {
    set block [ord::get_db_block]
    set extent [top_microns [expr {$layer in {M6 M8} ? [[$block getCoreArea] dy] : [[$block getCoreArea] dx]}]]
    for {set centre [dict get $grid offset]} {$centre < $extent} {set centre [expr {$centre + [dict get $grid pitch]}]} {
      lappend centres $centre [expr {$centre + $pair}]
    }
  }
  return $centres
}

proc top_microns {value} {
  expr {double($value) / [[[ord::get_db] getTech] getDbUnitsPerMicron]}
}

# clock balance
# Rising-edge arrival at a pin, midway between early and late, in ps.
proc clock_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    flow_fail "no rising clk arrival at $pin"
  }
  expr {($early + $late) / 2.0}
}

# Mean of a view's shortest and longest clock tree path at a slew on its
# clock pin, from the Liberty tables of rising edges, in ps.
proc clock_view_latency {file slew} {
  set in [open $file]
  set text [read $in]
  close $in
  set sum 0.0
  foreach kind {min max} {
    set table [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"} $kind]
    if {![regexp $table $text -> template values] ||
        ![regexp [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"} $template] $text -> index]} {
      flow_fail "$file has no ${kind}_clock_tree_path table"
    }
    set slews [split $index ,]
    set delays [split $values ,]
    set at 1
    while {$at < [llength $slews] - 1 && [lindex $slews $at] < $slew} { incr at }
    set x0 [lindex $slews $at-1]
    set x1 [lindex $slews $at]
    set y0 [lindex $delays $at-1]
    set y1 [lindex $delays $at]
    set sum [expr {$sum + $y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
  }
  expr {$sum / 2.0}
}

# Clock pins of the registers on either side of a partition's ports.
proc clock_boundary_registers {partition} {
  set ends [concat \
    [find_timing_paths -from [get_pins $partition/clk] -path_delay max \
      -group_path_count 10000 -endpoint_path_count 1] \
    [find_timing_paths -to [get_pins -of_objects [get_cells $partition] -filter "direction == input"] \
      -path_delay max -group_path_count 10000 -endpoint_path_count 100]]
  set found {}
  foreach end $ends {
    foreach side {startpoint endpoint} {
      set pin [get_property $end $side]
      set name [get_full_name $pin]
      if {[string first / $name] < 0 || [string match $partition/* $name]} continue
      foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"] {
        dict set found [get_full_name $clock_pin] 1
      }
    }
  }
  dict keys $found
}

# Each partition's mean register arrival, its clock pin's arrival and the
# mean of its view's clock tree paths, against the top's registers that
# face it, and the memories against the top's mean.
proc clock_balance_report {file} {
  set out [open $file w]
  puts $out "partitions (ps): clock pin, view's mean latency, partition mean, mean of the facing registers"
  foreach corner $::corners {
    set view [file join $::env(TOP_VIEWS) ${::partition_master}_$corner.lib]
    foreach inst [top_find_instances $::partition_master] {
      set name [$inst getName]
      set pin_arrival [clock_arrival $name/clk $corner]
      set slew [get_property -object_type pin $name/clk slew_max_rise]
      set partition [expr {$pin_arrival + [clock_view_latency $view $slew]}]
      set registers [clock_boundary_registers $name]
      set mean [expr {[tcl::mathop::+ {*}[lmap pin $registers { clock_arrival $pin $corner }]] / [llength $registers]}]
      puts $out [format "  %-3s %-8s %7.1f %7.1f %7.1f %7.1f  gap %+6.1f  (%d registers)" $corner $name $pin_arrival \
        [expr {$partition - $pin_arrival}] $partition $mean [expr {$partition - $mean}] [llength $registers]]
    }
  }
  puts $out "memories (ps): clock pin against the mean of the top's registers"
  foreach corner $::corners {
    set mean [mean_clock_arrival clk $corner]
    foreach inst [concat [top_find_instances fakeram7_256x32] [top_find_instances fakeregfile_64x64]] {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} continue
        set pin [$inst getName]/[[$iterm getMTerm] getName]
        set arrival [clock_arrival $pin $corner]
        puts $out [format "  %-3s %-38s %7.1f %7.1f  gap %+6.1f" $corner $pin $arrival $mean [expr {$arrival - $mean}]]
      }
    }
  }
  close $out
  flow_print_file $file
}

# The flow's own settings, for the floorplan check.
proc top_write_settings {file} {
  set out [open $file w]
  foreach name {signal_layers clock_layers supply_top_layer channel_width middle_width
      edge_margin end_margin partition_halo macro_gap place_density} {
    puts $out "$name [set ::$name]"
  }
  close $out
}
