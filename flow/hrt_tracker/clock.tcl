# Tracker partition clock tree, then timing and hold repair at SS and FF

source [file join [file dirname [info script]] setup.tcl]

# both corners
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [concat $platform_cell_libs($corner) $platform_macro_libs] {
    read_liberty -corner $corner $lib
  }
}
read_db $block_dir/3_place.odb
block_constrain
block_layers

# tree
# LVT buffers keep the insertion delay short. The slew limit on the clock
# path, set for this session alone, keeps the clock pins under the 60 ps
# allowed at the typical corner.
# The memories stay on the tree. Taken off it and hung on beside a leaf
# buffer afterwards, they were clocked 30 ps after the last register, with
# 89 ps of slew at SS. Left on it, they come within 8 ps of the registers'
# spread, and hold repair needs a quarter fewer buffers.
# CLOCK_TREE_OPTIONS carries what the router adds of its own, such as a
# bound on skew.
set_max_transition 55 -clock_path [get_clocks clk]
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L \
  -sink_clustering_size 24 -sink_clustering_max_diameter 25 {*}$::env(CLOCK_TREE_OPTIONS)
detailed_placement

# timing after the tree
# The port budgets count from the mean clock arrival, so the SDC is read
# again now that the tree gives one.
set ::clock_tree_built 1
block_constrain
estimate_parasitics -placement
flow_report_timing $block_report_dir 4_cts.tree

# repair at SS and FF
# The hold margin leaves room for the wires still to come, and covers the
# memories' inputs, which ask 55 ps of hold with the macro derate.
repair_design
repair_timing -setup -setup_margin $setup_margin_tree
repair_timing -hold -hold_margin $hold_margin_tree
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_cts -out_file $block_report_dir/4_cts.tree.rpt
report_clock_skew -digits 1 > $block_report_dir/4_cts.skew.rpt

# memory clock arrival
report_checks -path_delay min -to [get_pins {u_store_half*.u_macro/wen_in u_store_half*.u_macro/ren_in}] \
  -group_path_count 4 -format full_clock_expanded -digits 1 >> $block_report_dir/4_cts.skew.rpt

flow_check_constraints
flow_check_supplies {VDD VSS}
flow_check_vt_share SL 35
flow_report_timing $block_report_dir 4_cts
flow_report_cells $block_report_dir/4_cts.cells.rpt
flow_write_stage $block_dir 4_cts
