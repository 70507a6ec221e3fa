# Top level floorplan

source [file join [file dirname [file normalize [info script]]] setup.tcl]

flow_read_technology [list $partition_lef] [list $partition_lib]
read_verilog $::env(TOP_NETLIST)
link_design $design
flow_read_sdc $top_sdc
flow_check_constraints
flow_set_wire_rc
flow_set_dont_use

set block [ord::get_db_block]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $platform_site]
  if {$site ne "NULL"} break
}
set site_width [top_microns [$site getWidth]]
set row_height [top_microns [$site getHeight]]

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

# outline
# West to east: two partitions, the middle region, two partitions, with one
# channel between neighbours. A margin on every side keeps the edges free
# for pins and their buffers.
set partitions [top_find_instances $partition_master]
if {[llength $partitions] != 4} {
  flow_fail "expected four $partition_master instances, found [llength $partitions]"
}
set partition_cell [[lindex $partitions 0] getMaster]
set partition_width [top_microns [$partition_cell getWidth]]
set partition_height [top_microns [$partition_cell getHeight]]

set core_height [snap_up [expr {$partition_height + 2 * $edge_margin}] $row_height]
set core_width [snap_up [expr {4 * $partition_width + 4 * $channel_width + $middle_width + 2 * $end_margin}] $site_width]
initialize_floorplan -die_area [list 0 0 $core_width $core_height] \
  -core_area [list 0 0 $core_width $core_height] -site $platform_site
flow_make_tracks
puts [format "strip %.3f x %.3f um (%.2f:1), partitions %.3f x %.3f um" \
  $core_width $core_height [expr {$core_width / $core_height}] $partition_width $partition_height]

# partitions
# Each partition's port edge is its west edge in R0. The two western ones
# are mirrored so that every port edge faces the middle region.
set partition_y [snap_up $edge_margin $row_height]
set middle_x0 [expr {$end_margin + 2 * $partition_width + 2 * $channel_width}]
set partition_x [list $end_margin \
  [expr {$end_margin + $partition_width + $channel_width}] \
  [expr {$middle_x0 + $middle_width + $channel_width}] \
  [expr {$middle_x0 + $middle_width + 2 * $channel_width + $partition_width}]]
set partition_orient {MY MY R0 R0}
foreach inst $partitions x $partition_x orient $partition_orient {
  place_macro -macro_name [$inst getName] -location [list $x $partition_y] -orientation $orient
}
set middle_x1 [expr {$middle_x0 + $middle_width}]

# middle region macros
# The home map stands against the south edge at the east end of the middle
# region, pins facing west, and the two queue macros stand west of it in the
# south half, with a gap before each for pin access and hold buffers.
set home_maps [top_find_instances fakeram7_256x32]
set queues [top_find_instances fakeregfile_64x64]
if {[llength $home_maps] != 1 || [llength $queues] != 2} {
  flow_fail "expected one fakeram7_256x32 and two fakeregfile_64x64, found [llength $home_maps] and [llength $queues]"
}
set x [expr {$middle_x1 - [top_microns [[[lindex $home_maps 0] getMaster] getWidth]]}]
place_macro -macro_name [[lindex $home_maps 0] getName] -location [list $x 0] -orientation R0
foreach inst [lreverse $queues] {
  set x [expr {$x - $macro_gap - [top_microns [[$inst getMaster] getWidth]]}]
  place_macro -macro_name [$inst getName] -location [list $x 0] -orientation R0
}
flow_check_macros

# rows and taps
# One halo for every macro. It keeps the rows clear of the partitions' sides,
# and it is as tall as the margins, so no row runs along a partition: the
# margin rails there would meet an M5 strap only in the channels, up to 50 um
# away, and a clock buffer on them stood 28 mV down on VDD in run T4.
tapcell -distance $platform_tap_distance -tapcell_master $platform_tap_cell \
  -endcap_master $platform_tap_cell \
  -halo_width_x [lindex $partition_halo 0] -halo_width_y [lindex $partition_halo 1]

# pins
# clk and rst_n sit at the centre of the north edge, between the two mesh
# groups, which share the middle third of that edge.
set third [expr {$core_width / 3.0}]
set centre [expr {$core_width / 2.0}]
set centre_gap 2.0
place_pin -pin_name clk -layer $vertical_pin_layer -location [list [expr {$centre - 0.5}] $core_height] -force_to_die_boundary
place_pin -pin_name rst_n -layer $vertical_pin_layer -location [list [expr {$centre + 0.5}] $core_height] -force_to_die_boundary

set mesh_west [get_ports {mesh_req_valid mesh_req_flit[*] mesh_req_credit mesh_bnc_valid mesh_bnc_flit[*] mesh_bnc_credit}]
set mesh_east [get_ports {mesh_rsp_valid mesh_rsp_data[*] mesh_rsp_credit}]
set_io_pin_constraint -region top:[format %.3f-%.3f $third [expr {$centre - $centre_gap}]] -pin_names $mesh_west
set_io_pin_constraint -region top:[format %.3f-%.3f [expr {$centre + $centre_gap}] [expr {2 * $third}]] -pin_names $mesh_east
set_io_pin_constraint -region bottom:[format %.3f-%.3f $third [expr {2 * $third}]] -pin_names [get_ports {link_*}]
set_io_pin_constraint -region left:* -pin_names [get_ports {cfg_*}]
set_io_pin_constraint -region right:* -pin_names [get_ports {test_mode scan_en scan_in[*] scan_out[*]}]


# pins clear of the grid
# The power grid comes in the next stage, but its straps are known now: the
# M6 straps reach the west and east edges, and the M7 straps of the middle
# region and the channels the north and south edges. Pins on those layers
# keep off them. A bus can then no longer stand in one ordered group, since
# no gap between straps holds one, so the placer orders pins by their loads.
set excludes {}
foreach {layer edges} {M6 {left right} M7 {top bottom}} {
  set pin_width [top_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
  set reach [expr {[dict get [set grid_[string tolower $layer]] width] / 2.0 + $pin_strap_clearance + $pin_width}]
  foreach centre [top_strap_centres $layer] {
    foreach edge $edges {
      lappend excludes -exclude [format "%s:%.3f-%.3f" $edge [expr {$centre - $reach}] [expr {$centre + $reach}]]
    }
  }
}
place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer {*}$excludes

# scan swap
flow_swap_scan_flops $scan_enable_port $platform_tie_low

top_layers
flow_check_constraints
flow_report_cells [file join $report_dir 1_floorplan.cells.rpt]
top_write_settings [file join $build_dir settings.txt]
flow_write_stage $build_dir 1_floorplan
