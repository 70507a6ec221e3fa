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

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_width [top_microns [$core dx]]
set core_height [top_microns [$core dy]]

# Middle region and channels from the partitions' places: each gap between
# neighbouring partitions, and between the outer ones and the die edges.
set partitions [lsort -real -index 0 [lmap inst [top_find_instances $partition_master] {
  list [top_microns [[$inst getBBox] xMin]] [top_microns [[$inst getBBox] xMax]]
}]]
set gaps {}
set x 0.0
foreach span $partitions {
  lappend gaps [list $x [lindex $span 0]]
  set x [lindex $span 1]
}
lappend gaps [list $x $core_width]
set middle [lindex $gaps 2]
set channels [lreplace $gaps 2 2]

# standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins $supply_top_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 and M7 straps over the middle region and the channels beside it, and
# one M5 pair in each outer channel and at each end. Straps are placed by
# count from an offset, so that none runs over a partition.
set middle_pitch 5.4
set middle_x0 [lindex $middle 0]
set middle_straps [expr {int(([lindex $middle 1] - $middle_x0 - 1.0) / $middle_pitch)}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $middle_pitch \
  -offset [expr {$middle_x0 + 0.6}] -number_of_straps $middle_straps
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch [expr {2 * $middle_pitch}] \
  -offset [expr {$middle_x0 + 2.0}] -number_of_straps [expr {$middle_straps / 2}]
foreach channel $channels {
  set centre [expr {([lindex $channel 0] + [lindex $channel 1]) / 2.0}]
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $middle_pitch \
    -offset [expr {$centre - 0.16}] -number_of_straps 1
}

# M6 straps cross the whole strip, and over the partitions they also join
# the partitions' M5 straps.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.0

# M8 and M9 mesh
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 1.2
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts at the default pitch stand 34 nm apart, under the 45 nm rule (V6.S.1-2-3).
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M5 M8}
# The default V8 array breaks the spacing rule in the GDS.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions
# Their supply pins are M5 straps; M6 and M8 cross them.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_master -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M5 M6}
add_pdn_connect -grid partitions -layers {M5 M8}

# home map and queue macros
# Their supply pins are M4 bars across the macro, which the middle region's
# M5 straps cross.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram7_256x32 fakeregfile_64x64} \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

flow_check_supplies {VDD VSS}
flow_write_stage $build_dir 2_pdn
