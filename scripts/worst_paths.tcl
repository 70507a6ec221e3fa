# Worst setup paths of a routed level under a given set of constraints, one
# path per endpoint, as JSON for scripts/worst_paths.py and as a full report

proc paths_fail {message} {
  puts "WORST PATHS FAILED: $message"
  exit 1
}

set root [file normalize [file join [file dirname [info script]] ..]]

if {[catch {
  foreach name {PATHS_DB PATHS_SPEF PATHS_SDC PATHS_MODE PATHS_CORNER PATHS_OUT} {
    if {![info exists ::env($name)]} { error "$name is not set" }
  }
  source [file join $root flow platform.tcl]
  source [file join $root flow lib checks.tcl]

  set corner $::env(PATHS_CORNER)
  set out_dir $::env(PATHS_OUT)
  set count [expr {[info exists ::env(PATHS_COUNT)] ? $::env(PATHS_COUNT) : 10}]
  set views [expr {[info exists ::env(PATHS_VIEWS)] ? $::env(PATHS_VIEWS) : ""}]
  file mkdir $out_dir

  foreach lib [concat $platform_cell_libs($corner) $platform_macro_libs $views] {
    read_liberty $lib
  }
  read_db $::env(PATHS_DB)
  read_spef $::env(PATHS_SPEF)

  set ::SIGNOFF_MODE $::env(PATHS_MODE)
  set ::clock_tree_built 1
  flow_read_sdc $::env(PATHS_SDC)

  set failing 0
  foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    incr failing
  }
  set summary [open [file join $out_dir summary.txt] w]
  puts $summary [format "setup WNS %.1f ps" [worst_slack -max]]
  puts $summary [format "setup TNS %.1f ps" [total_negative_slack -max]]
  puts $summary "failing endpoints $failing"
  close $summary

  # worst slack by class of path
  # Memories and partitions are the cells with a block master; the top
  # sees a partition through its timing view, so its pins end paths.
  set blocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend blocks [$inst getName] }
  }
  set block_inputs [get_pins -quiet [lmap name $blocks { string cat $name /* }] -filter "direction == input"]
  set block_outputs [get_pins -quiet [lmap name $blocks { string cat $name /* }] -filter "direction == output"]
  set classes [list \
    "from input ports" [list -from [all_inputs -no_clocks]] \
    "to output ports" [list -to [all_outputs]] \
    "into memories and partitions" [list -to $block_inputs] \
    "out of memories and partitions" [list -from $block_outputs] \
    "between registers" [list -from [all_registers -clock_pins] -to [all_registers -data_pins]]]
  # Groups of the caller's own, each a label and patterns of launching and
  # capturing registers; a pattern that matches nothing fails the run.
  set groups [expr {[info exists ::env(PATHS_GROUPS)] ? $::env(PATHS_GROUPS) : ""}]
  foreach {label from to} $groups {
    set launch [get_cells -quiet -hierarchical $from]
    set capture [get_cells -quiet -hierarchical $to]
    if {![llength $launch] || ![llength $capture]} {
      error "group \"$label\": $from or $to matches no cell"
    }
    lappend classes $label [list -from $launch -to $capture]
  }

  set summary [open [file join $out_dir summary.txt] a]
  foreach {label selection} $classes {
    set ends [find_timing_paths -path_delay max {*}$selection -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    set slack [expr {[llength $ends] ? [format %.1f [get_property [lindex $ends 0] slack]] : "none"}]
    puts $summary [format "worst %-32s %s" $label $slack]
  }
  close $summary

  report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {fanout cap slew} -digits 1 > [file join $out_dir paths.rpt]
  report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
    -format json > [file join $out_dir paths.json]
} message]} {
  paths_fail $message
}
puts "worst paths written to $out_dir"
