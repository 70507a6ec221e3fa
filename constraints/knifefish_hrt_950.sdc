# Top level knifefish_hrt, 950 MHz speed grade, times in ps and loads in fF

# mode
# The sign-off sets SIGNOFF_MODE to func or shift; the flow runs func.
set top_mode func
if {[info exists ::SIGNOFF_MODE]} {
  set top_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set top_mode $::env(SIGNOFF_MODE)
}
if {$top_mode ni {func shift}} {
  error "knifefish_hrt_950.sdc: unknown mode $top_mode"
}

# clocks
# clk runs at 950 MHz (1,052 ps, rounded down) in functional mode, and
# both clocks at 100 MHz in scan shift.
if {$top_mode eq "shift"} {
  set core_period 10000
} else {
  set core_period 1052
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 35 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk cfg_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk cfg_clk}]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The home map and the link queue have a typical view only, so their delays get 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeregfile_64x64}]

# test controls
# Both are tied low in functional use, which keeps the reset bypass and the
# scan enable nets out of the 950 MHz paths. Shift mode holds them high, so
# the flops take SI, the clock gates stay open and the resets come straight
# from their pins.
if {$top_mode eq "shift"} {
  set test_level 1
} else {
  set test_level 0
}
# Functional or scan shift use, as the mode says.
set_case_analysis $test_level [get_ports test_mode]
# Scan enable follows test_mode in both modes.
set_case_analysis $test_level [get_ports scan_en]

# port electrical environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port groups
set mesh_inputs [get_ports {mesh_req_valid mesh_req_flit[*] mesh_bnc_credit mesh_rsp_credit}]
set mesh_outputs [get_ports {mesh_req_credit mesh_bnc_valid mesh_bnc_flit[*] mesh_rsp_valid mesh_rsp_data[*]}]
set link_inputs [get_ports {link_req_ready link_cpl_valid link_cpl_tag[*] link_cpl_resp[*]}]
set link_outputs [get_ports {link_req_valid link_req_flit[*] link_cpl_ready}]
set cfg_inputs [get_ports {cfg_rst_n cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
# Chain 7 holds the register port's cfg_clk flops, so its scan ports belong
# to cfg_clk, and every other chain to clk.
set cfg_chain 7
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < [llength [get_ports {scan_in[*]}]]} {incr chain} {
  if {$chain != $cfg_chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
  }
}
set cfg_scan_in [get_ports "scan_in\[$cfg_chain\]"]
set cfg_scan_out [get_ports "scan_out\[$cfg_chain\]"]
set other_inputs [get_ports [concat {rst_n test_mode scan_en} $core_scan_in]]
set other_outputs [get_ports $core_scan_out]

# port budgets
# The outside world's share of each cycle, counted from the mean clock
# arrival at our registers. The mesh and link budgets keep the share of the
# cycle that they have at 850 MHz (470 and 590 of 1,176 ps), rounded up to
# the ps. In shift mode every port has 4 ns of the 10 ns.
if {$top_mode eq "shift"} {
  set mesh_budget 4000
  set link_budget 4000
  set other_budget 4000
} else {
  set mesh_budget 421
  set link_budget 528
  set other_budget 421
}
set cfg_budget 4000

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set cfg_reference [at_mean_arrival cfg_clk]

foreach {ports budget} [list $mesh_inputs $mesh_budget $link_inputs $link_budget $other_inputs $other_budget] {
  set_input_delay {*}$core_reference -max $budget $ports
  set_input_delay {*}$core_reference -min 0 $ports
}
foreach {ports budget} [list $mesh_outputs $mesh_budget $link_outputs $link_budget $other_outputs $other_budget] {
  set_output_delay {*}$core_reference -max $budget $ports
  set_output_delay {*}$core_reference -min 0 $ports
}
set_input_delay {*}$cfg_reference -max $cfg_budget $cfg_inputs
set_input_delay {*}$cfg_reference -min 0 $cfg_inputs
set_output_delay {*}$cfg_reference -max $cfg_budget $cfg_outputs
set_output_delay {*}$cfg_reference -min 0 $cfg_outputs
set_input_delay {*}$cfg_reference -max $other_budget $cfg_scan_in
set_input_delay {*}$cfg_reference -min 0 $cfg_scan_in
set_output_delay {*}$cfg_reference -max $other_budget $cfg_scan_out
set_output_delay {*}$cfg_reference -min 0 $cfg_scan_out

# In shift mode cfg_rst_n also resets the clk half of the register port
# straight from its pin, so it is timed against clk as well.
if {$top_mode eq "shift"} {
  set_input_delay {*}$core_reference -max $cfg_budget -add_delay [get_ports cfg_rst_n]
  set_input_delay {*}$core_reference -min 0 -add_delay [get_ports cfg_rst_n]
}

# clock domain crossings
# The register port's request and done levels cross through two-flop
# synchronizers, and its address, write data and read data are held for at
# least two cycles of the receiving clock before the synchronized level
# selects them. So every path between the two clocks is bounded by one clk
# period of data delay, and has no hold check.
set crossing_bound $core_period
# Register port crossing, cfg_clk to clk: synchronized request and qualified address and write data.
set_max_delay -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk] $crossing_bound
# Register port crossing, cfg_clk to clk: no hold check across asynchronous clocks.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
# Register port crossing, clk to cfg_clk: synchronized done level and qualified read data.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk] $crossing_bound
# Register port crossing, clk to cfg_clk: no hold check across asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# scan ports in functional mode
# Functional mode never reads scan_in and leaves scan_out unspecified
# (Knifefish-HRT interface, Ports). The chains run from the east edge to
# partitions across the whole strip, which only the 10 ns shift clock covers,
# so only setup is lifted and the ports keep their hold checks. The proof is
# the equivalence check of the placed netlist with the RTL, run with scan_en
# held at 0: the RTL reads no scan_in, so no scan path reaches a register's
# functional value.
if {$top_mode eq "func"} {
  # scan_in is not read in functional mode.
  set_false_path -setup -from [get_ports {scan_in[*]}]
  # scan_out is not specified in functional mode.
  set_false_path -setup -to [get_ports {scan_out[*]}]
}

# asynchronous reset inputs
# In functional mode both resets go only into their two-flop synchronizers.
# The bound is the pin's outside budget and one clk period.
if {$top_mode eq "func"} {
  # rst_n is asynchronous at the pin and meets only its synchronizer.
  set_max_delay -ignore_clock_latency -from [get_ports rst_n] [expr {$other_budget + $core_period}]
  # rst_n: no hold check into its synchronizer.
  set_false_path -hold -from [get_ports rst_n]
  # cfg_rst_n is asynchronous at the pin and meets only its two synchronizers.
  set_max_delay -ignore_clock_latency -from [get_ports cfg_rst_n] [expr {$cfg_budget + $core_period}]
  # cfg_rst_n: no hold check into its synchronizers.
  set_false_path -hold -from [get_ports cfg_rst_n]
}
