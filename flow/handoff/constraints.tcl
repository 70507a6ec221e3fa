# Constraints of a level in one mode, as the timer holds them after reading
# the level's SDC against its routed layout

source [file join [file dirname [file normalize [info script]]] setup.tcl]

set source_db [handoff_env HANDOFF_DB]
set level_sdc [handoff_env HANDOFF_SDC]
set spef [handoff_env HANDOFF_SPEF]
set mode [handoff_env HANDOFF_MODE]
set block_views [handoff_env_list HANDOFF_BLOCK_VIEWS]
set sdc_file [handoff_env HANDOFF_OUT]
file mkdir [file dirname $sdc_file]
if {$mode ni $handoff_modes} {
  flow_fail "unknown mode $mode"
}

# All three corners, as at the final stage: the port budgets take as their
# reference the register that is nearest the mean clock arrival at every
# corner, which needs the routed parasitics in place first.
handoff_read_all_corners $block_views
read_db $source_db
handoff_check_routed $source_db
read_spef $spef
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
flow_read_sdc $level_sdc

write_sdc -digits 4 $sdc_file

# write_sdc names the slow corner's library in every set_driving_cell, and
# a session with the typical or fast libraries alone then cannot read the
# file. The cell's name alone finds it at any corner.
set written [open $sdc_file]
set text [read $written]
close $written
set dropped [regsub -all -line {^set_driving_cell -library [^ ]+ } $text {set_driving_cell } text]
set written [open $sdc_file w]
puts -nonewline $written $text
close $written
puts "set_driving_cell lines without their library: $dropped"
if {[regexp -line {^set_driving_cell.* -library } $text]} {
  flow_fail "$sdc_file still names a library in set_driving_cell"
}

# The written file must stand alone, without the helpers that the level's
# SDC sources.
set commands [join [lsearch -all -inline -not -regexp [split $text \n] {^\s*(#|$)}] \n]
foreach word {source SIGNOFF_MODE clock_tree_built at_mean_arrival} {
  if {[regexp "\\m${word}\\M" $commands]} {
    flow_fail "$sdc_file still holds '$word'"
  }
}
set counts {}
foreach command {create_clock set_case_analysis set_input_delay set_output_delay set_false_path set_max_delay} {
  lappend counts "$command [regexp -all -line "^$command\\s" $commands]"
}
puts "constraints of mode $mode: [join $counts {, }]"
