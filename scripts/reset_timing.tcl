# Recovery and removal of the reset registers' asynchronous pins on the
# routed top's extracted wires, one mode and one corner a session

set root [file dirname [file dirname [file normalize [info script]]]]
source [file join $root flow platform.tcl]
source [file join $root flow lib checks.tcl]
source [file join $root flow lib tech.tcl]

foreach name {RESET_DB RESET_SPEF RESET_SDC RESET_VIEWS RESET_MODE RESET_CORNER RESET_REPORT} {
  if {![info exists ::env($name)]} { flow_fail "$name is not set" }
}
set mode $::env(RESET_MODE)
set corner $::env(RESET_CORNER)

foreach lib [concat $platform_cell_libs($corner) $platform_macro_libs \
    [file join $::env(RESET_VIEWS) hrt_tracker_$corner.lib]] {
  read_liberty $lib
}
read_db $::env(RESET_DB)
read_spef $::env(RESET_SPEF)
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
flow_read_sdc $::env(RESET_SDC)

# the set and clear pins of every flop that has them, those tied off left out
set async_pins {}
foreach cell [get_cells -filter "ref_name =~ DFFASRHQN*"] {
  foreach name {SETN RESETN} {
    set pin [get_pins [get_full_name $cell]/$name]
    set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set tied 0
    foreach driver $drivers {
      if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} { set tied 1 }
    }
    if {!$tied} { lappend async_pins $pin }
  }
}
if {![llength $async_pins]} { flow_fail "reset timing: no flop with a set or clear pin" }

set out [open $::env(RESET_REPORT) a]
set failed 0
foreach pin $async_pins {
  foreach {kind delay} {recovery max removal min} {
    set paths [find_timing_paths -to $pin -path_delay $delay]
    if {![llength $paths]} {
      puts $out [format "%-5s %s %-8s %-42s untimed" $mode $corner $kind [get_full_name $pin]]
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    puts $out [format "%-5s %s %-8s %-42s %8.1f ps  from %s" $mode $corner $kind [get_full_name $pin] \
      $slack [get_full_name [get_property $path startpoint]]]
    if {$slack < 0} { set failed 1 }
  }
}
close $out
if {$failed} {
  puts "RESET TIMING FAILED: negative recovery or removal slack in $mode at $corner"
  exit 1
}
puts "reset timing: $mode at $corner met"
