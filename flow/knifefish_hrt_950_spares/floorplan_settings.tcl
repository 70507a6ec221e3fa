# Floorplan settings of release 1.4's top, read over release 1.3's
#
# The end margins grow from 2.16 to 2.70 um, and the middle region gives up
# the same width twice, so the outline, the channels and the middle
# region's centre stay where release 1.3 has them. The two western
# partitions move 0.54 um east and the two eastern ones 0.54 um west.
# The margin rows then run 1.674 um in place of 1.134 um, and leave 1.458 um
# between their end caps, so that an SDFHx1 (1.35 um) fits and the margin
# clusters hold the whole mix (Release 1.4, Spare cells; review row R4-1).
set end_margin 2.70
set middle_width 68.92

# release 1.5's cells
source [file join [file dirname [file normalize [info script]]] cells.tcl]
