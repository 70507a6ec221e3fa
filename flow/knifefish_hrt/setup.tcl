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
set partition_halo {1.0 0.54}
set macro_gap 6.0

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
  flow_read_sdc $top_sdc
  flow_set_wire_rc
  flow_set_dont_use
  top_layers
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

proc top_microns {value} {
  expr {double($value) / [[[ord::get_db] getTech] getDbUnitsPerMicron]}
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
