# Top level knifefish_hrt, release 1.7, for the layout stages only: release
# 1.5's constraints, and the range compares held to the room that a metal
# fix of the limit compare needs

source [file join [file dirname [info script]] knifefish_hrt_1_5.sdc]

# range compares into the ingress buffer
# The worked fix of the limit compare (specification, Release 1.4) puts an
# OR gate from a spare cluster into each compare and loads the line address
# bit's nets, which costs up to about 100 ps at SS. The layout therefore
# times these paths 90 ps short of the period, so that the fix keeps its
# margin. The sign-off reads release 1.5's constraints without this.
if {$top_mode eq "func"} {
  set compare_bound [expr {$core_period - 90}]
  set_max_delay -from [get_cells {u_regport.g_range*}] -to [get_cells {u_ingress.u_buffer.g_entry*}] $compare_bound
  set_max_delay -from [get_cells {u_ingress.in_flit*}] -to [get_cells {u_ingress.u_buffer.g_entry*}] $compare_bound
}
