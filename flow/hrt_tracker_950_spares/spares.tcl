# Spare clusters of the partition, placed on the global placement

source [file join $flow_root flow lib spares.tcl]

# Four columns by four rows over the core, in um. The east column stands
# clear of the macros' keep-out, and no cell of the core is farther than
# 22.4 um from a site (Release 1.4, Spare cells).
set spare_sites {}
foreach y {10.5 30.5 50.5 70.5} {
  foreach x {12 37 62 86} {
    lappend spare_sites [list $x $y]
  }
}
spare_place_clusters $spare_sites clk
