# Tracker partition placement: port buffers, timing-driven global placement,
# electrical repair and legal rows

source [file join [file dirname [info script]] setup.tcl]

block_open 2_pdn

# port buffers
# The sign-off wants a buffer at every port that switches, and one at the
# pin keeps the outside load off the port register.
buffer_ports -inputs -outputs

# A target density a little above the utilization spreads the cells evenly.
global_placement -timing_driven -density 0.6

# scan chains
flow_stitch_scan_chains {clk {0 1 2 3 4 5 6 7}} BUFx2_ASAP7_75t_R $block_report_dir/3_place.scan_chains.rpt

# A derived flow (the spare cells of release 1.4) names a script of further
# steps on the global placement.
if {[info exists ::env(PLACE_STEPS)] && $::env(PLACE_STEPS) ne ""} {
  source $::env(PLACE_STEPS)
}

estimate_parasitics -placement
repair_design
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
flow_check_constraints
flow_check_supplies {VDD VSS}
flow_check_vt_share SL 35
flow_report_timing $block_report_dir 3_place
flow_report_cells $block_report_dir/3_place.cells.rpt
flow_write_stage $block_dir 3_place 1
