# Recovery and removal of the reset registers' asynchronous pins on the
# routed top's extracted wires, one mode and one corner a session

set root [file dirname [file dirname [file normalize [info script]]]]
source [file join $root flow platform.tcl]
source [file join $root flow lib checks.tcl]
source [file join $root flow lib tech.tcl]

foreach name {RESET_DB RESET_SPEF RESET_SDC RESET_VIEWS RESET_MODE RESET_CORNER RESET_REPORT \
    RESET_REQUIRED RESET_UNTIMED} {
  if {![info exists ::env($name)]} { flow_fail "$name is not set" }
}
set mode $::env(RESET_MODE)
set corner $::env(RESET_CORNER)

# RESET_REQUIRED lists the flops, by pattern, whose set or clear pin must be
# found. RESET_UNTIMED lists the checks that a stated exception lifts, each
# as mode:check:flop pattern. Any other check without a path fails.
set required $::env(RESET_REQUIRED)
set exceptions {}
foreach item $::env(RESET_UNTIMED) {
  set fields [split $item :]
  if {[llength $fields] != 3} { flow_fail "reset timing: bad exception '$item'" }
  lappend exceptions $fields
}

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

set failed 0
foreach pattern $required {
  set found 0
  foreach pin $async_pins {
    if {[string match $pattern [get_full_name [get_cells -of_objects $pin]]]} { set found 1 }
  }
  if {!$found} {
    puts "reset timing: no set or clear pin on a flop matching $pattern"
    set failed 1
  }
}

set out [open $::env(RESET_REPORT) a]
foreach pin $async_pins {
  set cell_name [get_full_name [get_cells -of_objects $pin]]
  foreach {kind delay} {recovery max removal min} {
    set paths [find_timing_paths -to $pin -path_delay $delay]
    if {![llength $paths]} {
      set lifted 0
      foreach exception $exceptions {
        lassign $exception exception_mode exception_kind pattern
        if {$exception_mode eq $mode && $exception_kind eq $kind && [string match $pattern $cell_name]} {
          set lifted 1
        }
      }
      if {$lifted} {
        puts $out [format "%-5s %s %-8s %-42s untimed, lifted by its stated exception" $mode $corner $kind \
          [get_full_name $pin]]
      } else {
        puts $out [format "%-5s %s %-8s %-42s untimed, no exception: FAIL" $mode $corner $kind [get_full_name $pin]]
        set failed 1
      }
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
  puts "RESET TIMING FAILED: a negative slack, an untimed check without an exception or a missing pin in $mode at $corner"
  exit 1
}
puts "reset timing: $mode at $corner met"
