# Liberty timing view of a level at one corner

source [file join [file dirname [file normalize [info script]]] setup.tcl]

set source_db [handoff_env HANDOFF_DB]
set level_sdc [handoff_env HANDOFF_SDC]
set spef [handoff_env HANDOFF_SPEF]
set corner [handoff_env HANDOFF_CORNER]
set mode [handoff_env HANDOFF_MODE func]
set block_views [handoff_env_list HANDOFF_BLOCK_VIEWS]
set lib_file [handoff_env HANDOFF_OUT]
set work [handoff_env HANDOFF_WORK]
file mkdir $work [file dirname $lib_file]

# One corner a session: with several loaded, every model takes the slow
# corner's clock to output, and the fast view then hides hold above.
handoff_read_libs $corner $block_views
read_db $source_db
handoff_check_routed $source_db
set design [[ord::get_db_block] getName]

# constraints without the port drivers
# The model would count the driving cell into every arc, which hides that
# much hold at the level above.
set lines [handoff_sdc_lines $level_sdc]
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $kept] == [llength $lines]} {
  flow_fail "$level_sdc has no set_driving_cell line to drop"
}
# A shift-mode view carries the mode in its names, so that both kinds can
# stand side by side.
set view_name [expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}]
set model_sdc [file join $work ${view_name}_model.sdc]
set target [open $model_sdc w]
puts $target [join $kept \n]
close $target

# The parasitics come first, since the port budgets count from the routed
# clock tree's mean arrival, and again after the constraints, since a load
# set after them is timed wrongly until they are read again.
read_spef $spef
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
flow_read_sdc $model_sdc
read_spef $spef

write_timing_model -library_name $view_name -cell_name $design $lib_file
puts [format "timing view %s (%s): setup WNS %.1f ps, hold WNS %.1f ps inside" $corner $mode \
  [worst_slack -max] [worst_slack -min]]
