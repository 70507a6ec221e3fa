# Cells of release 1.5's top, read over the platform's lists by synthesis
# and by every layout stage

# reset registers
# The core reset's synchronizer and its two pipeline registers are cleared
# or set at once by the reset (Release 1.5: reset fix). The kit's only flop
# with an asynchronous set and clear has no scan twin, so these four stay
# off the chains.
set platform_dont_use [lsearch -all -inline -not -exact $platform_dont_use DFFASRHQN*]
set platform_synthesis_dont_use [lsearch -all -inline -not -exact $platform_synthesis_dont_use DFFASRHQN*]
set scan_kept_cells {DFFASRHQNx1_ASAP7_75t_*}
