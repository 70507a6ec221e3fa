# Top level power grid

source [file join [file dirname [file normalize [info script]]] setup.tcl]

top_open 1_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M8 and M9 have no resistance in the kit's values, and the drop analysis
# stops without one (PSM-0021). These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Straps of one layer, at the layer's width and spacing unless given.
proc grid_stripe {grid layer args} {
  set values [set ::grid_[string tolower $layer]]
  set options [dict create -width [dict get $values width] -spacing [dict get $values spacing]]
  foreach {key value} $args {
    dict set options $key $value
  }
  add_pdn_stripe -grid $grid -layer $layer {*}$options
}

# Offset of a strap run whose VSS and VDD pair straddles the middle of a
# span, for a grid whose offsets count from the span's start.
proc centred_offset {span width spacing pitch} {
  set first [expr {$span / 2.0 - ($width + $spacing) / 2.0}]
  expr {$first - floor($first / $pitch) * $pitch}
}

# standard cell grid
# Rails in every row outside the macros, and from them up through straps of
# every layer: M5 and M7 run north to south in the middle region and in the
# middle of each channel and end, M6 and M8 east to west over the whole
# strip, and M9 north to south over the whole strip. Each connection joins
# two neighbouring layers where their straps cross, so every via is a plain
# array between two straps.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach layer {M5 M7} {
  foreach run [top_vertical_runs $layer] {
    lassign $run offset pitch count
    grid_stripe core $layer -pitch $pitch -offset $offset -number_of_straps $count
  }
}
foreach layer {M6 M8 M9} {
  grid_stripe core $layer -pitch [dict get [set grid_[string tolower $layer]] pitch] \
    -offset [dict get [set grid_[string tolower $layer]] offset]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts at the default pitch stand 34 nm apart, under the 45 nm rule (V6.S.1-2-3).
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# The default V8 array breaks the spacing rule in the GDS.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions
# Their supply pins are M5 straps every 5.4 um. M6 straps cross them and M7
# straps over the partition take them up to M8. Each partition's current is
# drawn at the middle of its pins, so one wide M6 pair stands there and
# carries all of it along the partition, to M7 straps twice as dense as
# elsewhere.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_master -halo {0 0 0 0}
set partition_height [top_microns [[[lindex [top_find_instances $partition_master] 0] getMaster] getHeight]]
grid_stripe partitions M6 -width $partition_m6_width -spacing $partition_m6_spacing -pitch [dict get $grid_m6 pitch] \
  -offset [centred_offset $partition_height $partition_m6_width $partition_m6_spacing [dict get $grid_m6 pitch]]
grid_stripe partitions M7 -pitch $partition_m7_pitch -offset 5.0
add_pdn_connect -grid partitions -layers {M5 M6}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid partitions -layers {M7 M8}

# home map and queue macros
# Their supply pins are M4 bars 0.096 um tall across the macro, every
# 0.768 or 1.536 um, which drop 5 ohm/um. Wide M5 straps cross the bars at
# the middle of the macro and every 1.08 um beside it, M6 pairs cross them
# at the middle and every 5.4 um, and an M7 pair over the middle takes the
# current to M8.
foreach master {fakeram7_256x32 fakeregfile_64x64} {
  set cell [[ord::get_db] findMaster $master]
  set grid memories_$master
  define_pdn_grid -name $grid -voltage_domains CORE -macro -cells $master -halo {0.5 0.5 0.5 0.5}
  grid_stripe $grid M5 -width $memory_m5_width -pitch $memory_m5_pitch \
    -offset [centred_offset [top_microns [$cell getWidth]] $memory_m5_width [dict get $grid_m5 spacing] $memory_m5_pitch]
  grid_stripe $grid M6 -width $partition_m6_width -spacing $partition_m6_spacing -pitch $memory_m6_pitch \
    -offset [centred_offset [top_microns [$cell getHeight]] $partition_m6_width $partition_m6_spacing $memory_m6_pitch]
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  grid_stripe $grid M7 -pitch [dict get $grid_m7 pitch] \
    -offset [centred_offset [top_microns [$cell getWidth]] [dict get $grid_m7 width] [dict get $grid_m7 spacing] [dict get $grid_m7 pitch]]
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid $grid -layers {M7 M8}
}

pdngen

# pins against the grid
# The floorplan placed the pins clear of the straps it expected. A pin that
# still lies within the clearance of supply metal on its layer stops here.
set block [ord::get_db_block]
set clearance [expr {round($pin_strap_clearance * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set supply_boxes {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict lappend supply_boxes [[$wire getTechLayer] getName] [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
}
set crowded 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {![dict exists $supply_boxes $layer]} continue
      foreach supply [dict get $supply_boxes $layer] {
        lassign $supply x0 y0 x1 y1
        if {[$box xMin] < $x1 + $clearance && $x0 < [$box xMax] + $clearance &&
            [$box yMin] < $y1 + $clearance && $y0 < [$box yMax] + $clearance} {
          puts "  [$bterm getName] on $layer lies within [top_microns $clearance] um of a supply strap"
          incr crowded
          break
        }
      }
    }
  }
}
if {$crowded} {
  flow_fail "$crowded pins crowd the supply straps"
}
puts "pins against the grid: none within [top_microns $clearance] um of a strap"

flow_check_supplies {VDD VSS}
flow_write_stage $build_dir 2_pdn
