# Spare clusters of the top, placed on the global placement

source [file join $flow_dir lib spares.tcl]

# Sites in um, derived from the floorplan (Release 1.4, Spare cells): two in
# each edge margin and each channel that holds top cells, and fourteen over
# the middle region, two of them beside the range compares' gates, whose
# fix takes 16 OR gates. The 6 um gaps between the memories take narrower
# rows.
# The margins' rows leave 0.918 um between their end caps, too little for a
# flop, so the clusters there hold the mix without its flops.
set spare_sites {
  {0.57 21 0.9 gates} {0.57 64 0.9 gates}
  {107.6 21} {107.6 64}
  {226 14} {246 14} {267.3 14 2.4} {281.7 14 2.4} {298 16}
  {226 43} {250 43} {271 40} {290 48}
  {226 72} {242 67} {258 67} {275 72} {298 72}
  {408.5 21} {408.5 64}
  {515.5 21 0.9 gates} {515.5 64 0.9 gates}
}
spare_place_clusters $spare_sites clk
