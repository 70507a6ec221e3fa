# Top level at 950 MHz: the second implementation's set-up

source [file join [file dirname [file dirname [file normalize [info script]]]] knifefish_hrt_impl2 setup.tcl]
