# Settings of the ECO stage

# The fix's nets route on M2 to M5, so that M6 and M7 stay as released
# beside M8 and M9.
set eco_layers M2-M5

# setup margin at SS that the new bit's paths must keep, in ps
# (specification, Release 1.6, Targets)
set eco_setup_floor 20
