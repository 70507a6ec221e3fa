# Tracker partition: names and inputs shared by its layout stages

set flow_root [file normalize [file join [file dirname [info script]] .. ..]]
source $flow_root/flow/platform.tcl
foreach part {tech checks reports scan} {
  source $flow_root/flow/lib/$part.tcl
}

set block_name hrt_tracker
set block_dir $::env(BLOCK_DIR)
set block_sdc $flow_root/constraints/hrt_tracker.sdc
set block_report_dir $block_dir/reports
file mkdir $block_report_dir

# repair margins in ps over the constraints, at the tree stage, on global
# routes and in the ECO
set setup_margin_tree 20
set hold_margin_tree 12
set setup_margin_route 15
set hold_margin_route 10
set setup_margin_eco 5
set hold_margin_eco 5

# A derived flow (the 950 MHz grade) names a script of its own settings,
# which may change the constraints and the margins above.
if {[info exists ::env(BLOCK_SETTINGS)] && $::env(BLOCK_SETTINGS) ne ""} {
  source $::env(BLOCK_SETTINGS)
}

# Signals route on M2 to M5 (M1 stays inside the cells), so that the top
# can cross on M6 and M7.
set block_signal_layers M2-M5
set block_clock_layers M4-M5

# Open the previous stage's database with its timing.
proc block_open {stage} {
  foreach lib [concat $::platform_cell_libs(SS) $::platform_macro_libs] {
    read_liberty $lib
  }
  read_db $::block_dir/$stage.odb
  block_constrain
  block_layers
}

proc block_constrain {} {
  flow_read_sdc $::block_sdc
  flow_set_wire_rc
  flow_set_dont_use
}

proc block_layers {} {
  set_routing_layers -signal $::block_signal_layers -clock $::block_clock_layers
}
