# Second implementation of the top: the released set-up, and the settings
# that the recovery changes

source [file join [file dirname [file dirname [file normalize [info script]]]] knifefish_hrt setup.tcl]

# setup repair
# Margins in ps over the constraints' 35 ps. The first routed trial met the
# tree stage's 20 ps on placement estimates and lost 14 ps of it by the
# flat timing on extracted wires (run I2a), where the range compare into
# the ingress buffer ended at +34.2 ps against the +40 ps that release 1.2
# keeps. The margins carry that loss.
set setup_margin_tree 40
set setup_margin_route 30

# hold repair
# Margins in ps on top of the constraints' 8 ps, derived in the specification
# (Release 1.2, Hold budget). The router's own options for the repair come
# from tools/tools.mk; in the released flow they padded ends that already
# met hold, which set most of the 3,176 hold buffers (run C1).
set hold_margin_tree 2
set hold_margin_route 2
set hold_margin_eco 1
set hold_repair_options [expr {[info exists ::env(HOLD_REPAIR_OPTIONS)] ? $::env(HOLD_REPAIR_OPTIONS) : ""}]

# The kit's delay cells give three to four times the delay of a BUFx2 in the
# same area, so a port input that needs 30 ps at FF takes one cell, not
# three. The released list bars them with every thin cell; they are let go
# for hold repair alone.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

proc impl2_repair_hold {margin} {
  unset_dont_use [get_lib_cells $::hold_cells]
  repair_timing -hold -hold_margin $margin {*}$::hold_repair_options
  set_dont_use [get_lib_cells $::hold_cells]
}
