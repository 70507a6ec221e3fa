# Tracker partition at 950 MHz: the released set-up, the speed grade's
# constraints and its repair margins

source [file join [file dirname [file dirname [file normalize [info script]]]] hrt_tracker setup.tcl]

set block_sdc $flow_root/constraints/hrt_tracker_950.sdc

# setup repair
# Margins in ps over the constraints' 35 ps, at the tree stage, on global
# routes and in the ECO.
set setup_margin_tree 30
set setup_margin_route 20
set setup_margin_eco 5

# hold repair, as released
set hold_margin_tree 12
set hold_margin_route 10
set hold_margin_eco 5
