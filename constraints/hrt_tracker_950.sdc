# Tracker partition hrt_tracker, 950 MHz speed grade, times in ps and loads in fF

# mode
# The sign-off sets SIGNOFF_MODE to func or shift, and the flow runs func.
set tracker_mode func
if {[info exists ::SIGNOFF_MODE]} {
  set tracker_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set tracker_mode $::env(SIGNOFF_MODE)
}
if {$tracker_mode ni {func shift}} {
  error "hrt_tracker_950.sdc: unknown mode $tracker_mode"
}

# core clock
# 950 MHz (1,052 ps, rounded down) in functional mode, 100 MHz while the
# scan chains shift
if {$tracker_mode eq "shift"} {
  set tracker_period 10000
} else {
  set tracker_period 1052
}
create_clock -name clk -period $tracker_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The header memories have a typical view only, so their delays get 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# scan shift
# Shift mode holds the scan enable high, so that the flops take SI and the
# clock gates stay open.
if {$tracker_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets
# Every port is registered inside the partition and again in the top, so a
# port path has one cycle of 1,052 ps. The top's side keeps the share of the
# cycle that it has at 850 MHz (700 of 1,176 ps), rounded up to the ps as the
# top's mesh and link budgets are: 627 ps for the wire across up to two
# partitions and a channel, plus its register's setup. The 425 ps left inside
# cover the port register's clock to output, the port buffer and the wire
# across up to half the partition. The budgets count from the mean clock
# arrival, so our own insertion delay is not charged to them. The reset rst
# is registered once inside and takes the same budget. In shift mode each
# side has 4 ns of the 10 ns period.
if {$tracker_mode eq "shift"} {
  set tracker_outside 4000
} else {
  set tracker_outside 627
}
source /opt/signoff/sdc.tcl
set tracker_reference [at_mean_arrival clk]
set_input_delay {*}$tracker_reference -max $tracker_outside [all_inputs -no_clocks]
set_input_delay {*}$tracker_reference -min 0 [all_inputs -no_clocks]
set_output_delay {*}$tracker_reference -max $tracker_outside [all_outputs]
set_output_delay {*}$tracker_reference -min 0 [all_outputs]
