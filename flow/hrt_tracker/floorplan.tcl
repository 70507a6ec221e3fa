# Tracker partition floorplan: die, header memories, taps, ports and scan flops

source [file join [file dirname [info script]] setup.tcl]

flow_read_technology
read_verilog $::env(SYNTH_NETLIST)
link_design $block_name
block_constrain

# die
# The core is 298 rows (80.46 um) tall. That height keeps the top's strip
# near 6:1 with partitions of this area: four partitions of about 100 um,
# four 10 um channels and a 70 um middle region make about 510 um, against a
# strip height of about 85 um with the top's margins. The width gives 52% of
# the core less the macros to cells and taps. Synthesis with 128 entries
# gives 20,998 cells, 3,881 um2 once the flops are scan flops, and the taps
# take 32 um2: (3,881 + 32) / 0.52 + 468 um2 of macros = 7,993 um2, or
# 99.36 um across (1,840 sites). The tie cells on SI go when the chains are
# stitched, so they are left out.
set core_width 99.36
set core_height 80.46
set margin 0.54
initialize_floorplan -site $platform_site \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
flow_make_tracks
block_layers

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# header memories
# Both stand flush against the east edge of the core, half 0 below half 1,
# so that no short row is left east of them. R0 puts their pins (all on the
# left edge, M4) towards the entry array. The pair is centred on the core,
# and each macro's origin sits on the M4 pitch, which puts its pins on the
# kit's M4 tracks (offset 0.012, pitch 0.048).
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend memories [$inst getName]
  }
}
set memories [lsort $memories]
set memory_master [[ord::get_db] findMaster fakeregfile_64x64]
set memory_width [expr {double([$memory_master getWidth]) / $dbu}]
set memory_height [expr {double([$memory_master getHeight]) / $dbu}]
set m4_pitch 0.048
# One M4 pitch more than the height keeps the two macros' M4 obstructions
# 80 nm apart, over the 72 nm that wide M4 needs.
set memory_step [expr {(ceil($memory_height / $m4_pitch) + 1) * $m4_pitch}]
set stack_height [expr {[llength $memories] * $memory_step}]
set memory_x [expr {$core_right - $memory_width}]
set memory_y [expr {round(($core_top + $core_bottom - $stack_height) / 2 / $m4_pitch) * $m4_pitch}]
foreach name $memories {
  place_macro -macro_name $name -location [list $memory_x $memory_y] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
  set memory_y [expr {$memory_y + $memory_step}]
}
flow_check_macros

# taps
# The halo keeps rows 2 um clear of the memories for their pin wires and
# the hold buffers on their inputs.
tapcell -distance $platform_tap_distance \
  -tapcell_master $platform_tap_cell -endcap_master $platform_tap_cell \
  -halo_width_x 2 -halo_width_y 2

# ports
# Every port is on the west edge on M4, grouped by interface, a bus from
# bit 0 down. The mesh-side groups (dispatch and return) face the top's north
# half and the link-side groups (completion and issue) its south half, each
# credit beside the bus it belongs to. The clock takes the middle of the edge,
# and two empty slots part the groups.
set port_groups {
  dispatch   {disp_valid disp_header* disp_tag* disp_credit}
  return     {rsp_valid rsp_drop rsp_data*}
  test       {rst scan_en scan_in* scan_out*}
  completion {cpl_valid cpl_entry* cpl_resp*}
  issue      {iss_valid iss_header* iss_entry* iss_credit}
}
set slots {}
set placed {clk}
foreach {group patterns} $port_groups {
  if {[llength $slots]} { lappend slots {} {} }
  set order 0
  set members {}
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {$name in $placed || ![string match $pattern $name]} continue
      set index 0
      regexp {\[([0-9]+)\]$} $name -> index
      lappend members [list $order $index $name]
      lappend placed $name
    }
    incr order
  }
  foreach member [lsort -integer -index 0 [lsort -integer -index 1 $members]] {
    lappend slots [lindex $member 2]
  }
}
set left_out {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $placed} { lappend left_out [$bterm getName] }
}
if {[llength $left_out]} {
  flow_fail "ports in no group: $left_out"
}
set middle [expr {[llength $slots] / 2}]
set slots [linsert $slots $middle clk]

set track_offset 0.012
set track_pitch $m4_pitch
set pin_length 0.192
set pin_width 0.024
set edge_clearance 2.0
set usable [expr {$core_top - $core_bottom - 2 * $edge_clearance}]
set pitch [expr {floor($usable / [llength $slots] / $track_pitch) * $track_pitch}]
set centre_track [expr {round(($core_top + $core_bottom) / 2 / $track_pitch)}]
for {set slot 0} {$slot < [llength $slots]} {incr slot} {
  set name [lindex $slots $slot]
  if {$name eq ""} continue
  set y [expr {$track_offset + $centre_track * $track_pitch - ($slot - $middle) * $pitch}]
  place_pin -pin_name $name -layer M4 -location [list [expr {$pin_length / 2}] $y] \
    -pin_size [list $pin_length $pin_width]
}
puts [format "ports: %d on the west edge, %.3f um apart" [expr {[llength $placed]}] $pitch]

# scan flops
flow_swap_scan_flops scan_en $platform_tie_low

flow_check_constraints
flow_report_cells $block_report_dir/1_floorplan.cells.rpt
flow_write_stage $block_dir 1_floorplan
