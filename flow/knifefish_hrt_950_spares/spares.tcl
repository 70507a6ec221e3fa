# Spare clusters of the top, placed on the global placement

source [file join $flow_dir lib spares.tcl]

# Sites in um, derived from the floorplan (Release 1.4, Spare cells): two in
# each edge margin and each channel that holds top cells, and fifteen over
# the middle region, three of them beside the range compares' gates (x about
# 244 um, y 54 to 69 um), whose fix takes 16 OR gates. Release 1.4 had two
# there, and the fix reached OR gates up to 30 um away (run W1). A fourth
# would take the spares over 3% of the top's instances (run X2). The 6 um gaps between the memories take narrower
# rows. Sites in the channels, the memories' gaps and at the middle
# region's ends follow the partitions and memories, which sit 0.54 um nearer
# the centre than in release 1.3 (floorplan_settings.tcl).
# The margins' rows (floorplan_settings.tcl) leave 1.458 um between their
# end caps in the west and 1.512 um in the east: one cell a row, the
# SDFHx1 included.
set spare_sites {
  {0.837 21 1.45} {0.837 64 1.45}
  {108.14 21} {108.14 64}
  {226.54 14} {246 14} {266.76 14 2.4} {281.16 14 2.4} {297.46 16}
  {226.54 43} {250 43} {271 40} {290 48}
  {226.54 72} {242 67} {258 67} {275 72} {297.46 72}
  {247 57}
  {407.96 21} {407.96 64}
  {515.268 21 1.5} {515.268 64 1.5}
}
spare_place_clusters $spare_sites clk
