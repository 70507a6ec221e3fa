# Top level placement

source [file join [file dirname [file normalize [info script]]] setup.tcl]

top_open 2_pdn

# port buffers
# The sign-off wants a buffer at every port that switches.
buffer_ports -inputs -outputs

global_placement -timing_driven -density $place_density

# scan chains
# The cfg_clk flops take chain 7 alone, and the synchronizers' first stages
# are kept off the chains' ends.
flow_stitch_scan_chains {clk {0 1 2 3 4 5 6} cfg_clk {7}} BUFx2_ASAP7_75t_R \
  [file join $report_dir 3_place.scan_chains.rpt] {*_sync.meta*}

# electrical repair
# The scan enable, with some 6,000 loads, gets its buffer tree here.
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
