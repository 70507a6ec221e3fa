# Top level knifefish_hrt, release 1.5: the 950 MHz constraints and the core
# reset synchronizer's clear

source [file join [file dirname [info script]] knifefish_hrt_950.sdc]

# core reset synchronizer
# rst_n clears both flops of its synchronizer at once. In functional mode
# the 950 MHz constraints bound the pin's paths and lift their hold and
# removal checks. In scan shift the tester holds rst_n at one level
# (Knifefish-HRT interface, Test ports; the scan shift simulation holds it
# low), so the pin never releases the clear against a shift edge.
if {$top_mode eq "shift"} {
  # rst_n: no removal check at the synchronizer's clear in scan shift, where the pin is held.
  set_false_path -hold -from [get_ports rst_n] -to [get_pins {u_reset.u_core_sync.*/RESETN}]
}
