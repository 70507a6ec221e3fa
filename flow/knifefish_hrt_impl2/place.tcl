# Placement of the second implementation

source [file join [file dirname [file normalize [info script]]] setup.tcl]

top_open 2_pdn

# port buffers
# The sign-off wants a buffer at every port that switches.
buffer_ports -inputs -outputs

# Timing still weights the nets, but the placer keeps none of the buffers of
# its passes at overflow 0.3 and 0.18, when the cells are still spread out
# and every wire is long: those made 2,311 of the released top's buffers, and
# the clock tree stage took 761 of them out again (run C1). The repairs
# below buffer what the legal placement needs.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density

# scan chains
# A first stitch by place, so that the stages up to the tree time real
# scan paths; the clock stage orders the chains again by clock branch.
flow_stitch_scan_chains {clk {0 1 2 3 4 5 6} cfg_clk {7}} BUFx2_ASAP7_75t_R \
  [file join $report_dir 3_place.scan_chains.rpt] {*_sync.meta*}

# A derived flow (the spare cells of release 1.4) names a script of further
# steps on the global placement.
if {[info exists ::env(PLACE_STEPS)] && $::env(PLACE_STEPS) ne ""} {
  source $::env(PLACE_STEPS)
}

# electrical repair
estimate_parasitics -placement
top_repair_design
top_keep_port_buffers
global_connect

detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
flow_check_constraints
flow_check_macros
flow_check_supplies {VDD VSS}
flow_report_timing $report_dir 3_place
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end > [file join $report_dir 3_place.endpoints.rpt]
flow_report_cells [file join $report_dir 3_place.cells.rpt]
flow_write_stage $build_dir 3_place 1
