# Top level knifefish_hrt, release 1.5 timed at 850 MHz: release 1.2's
# constraints and the core reset synchronizer's clear

source [file join [file dirname [info script]] knifefish_hrt.sdc]

# core reset synchronizer
# The same exception as at 950 MHz. The tester holds rst_n at one level in
# scan shift (Knifefish-HRT interface, Test ports), so the pin never
# releases the clear against a shift edge.
if {$top_mode eq "shift"} {
  # rst_n: no removal check at the synchronizer's clear in scan shift, where the pin is held.
  set_false_path -hold -from [get_ports rst_n] -to [get_pins {u_reset.u_core_sync.*/RESETN}]
}
