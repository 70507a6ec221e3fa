# Tracker partition at 950 MHz: the speed grade's constraints and repair
# margins, sourced by the released set-up

set block_sdc $flow_root/constraints/hrt_tracker_950.sdc

# Setup margins in ps over the constraints' 35 ps, at the tree stage, on
# global routes and in the ECO; hold keeps the released margins.
set setup_margin_tree 30
set setup_margin_route 20
set setup_margin_eco 5
