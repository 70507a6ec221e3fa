# Instance count of a layout by kind, and its hold buffers by the path they
# sit on. Reads CENSUS_DB; writes CENSUS_REPORT.

read_db $::env(CENSUS_DB)
set block [ord::get_db_block]

proc is_buffer {inst} {
  regexp {^(BUF|HB|DLY)} [[$inst getMaster] getName]
}

# The names that the layout steps give to the cells that they add.
proc kind_of {inst} {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} { return macro }
  if {[regexp {^FILLER|^DECAP} $master]} { return filler }
  if {[regexp {^TAPCELL} $master]} { return tap }
  if {[regexp {^hold} $name]} { return hold }
  if {[regexp {^clk(buf|inv)} $name]} { return clock }
  if {[regexp {^(rebuffer|load_slew|wire|split|input|output|scan_in_buffer)} $name]} { return repair }
  return logic
}

# First pin beyond a run of buffers, forward to the loads or back to the driver.
proc beyond_buffers {inst direction} {
  set found {}
  set pending [list $inst]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending cell]
    if {[dict exists $seen [$cell getName]]} continue
    dict set seen [$cell getName] 1
    set pin [expr {$direction eq "forward" ? [$cell findITerm Y] : [$cell findITerm A]}]
    set net [$pin getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {$direction eq "forward" ? [$iterm isOutputSignal] : ![$iterm isOutputSignal]} continue
      set other [$iterm getInst]
      if {[is_buffer $other]} {
        lappend pending $other
      } else {
        lappend found [list [$other getName] [[$iterm getMTerm] getName] [[$other getMaster] isBlock]]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend found [list PORT [$bterm getName] 0]
    }
  }
  return $found
}

set kinds {}
set classes {}
foreach inst [$block getInsts] {
  set kind [kind_of $inst]
  dict incr kinds $kind
  if {$kind ne "hold"} continue

  set loads [beyond_buffers $inst forward]
  set drivers [beyond_buffers $inst back]
  set class "inside the top"
  foreach load $loads {
    lassign $load name pin block_pin
    if {$pin eq "SI" || [string match scan_out* $pin]} { set class scan }
  }
  if {$class ne "scan"} {
    foreach driver $drivers {
      lassign $driver name pin block_pin
      if {$block_pin} { set class "partition to top" }
      if {$name eq "PORT"} { set class "port to top" }
    }
    foreach load $loads {
      lassign $load name pin block_pin
      if {$block_pin && $class eq "inside the top"} { set class "top to partition" }
      if {$name eq "PORT" && $class eq "inside the top"} { set class "top to port" }
    }
  }
  dict incr classes $class
}

set out [open $::env(CENSUS_REPORT) w]
puts $out "instances of $::env(CENSUS_DB) by kind"
foreach kind {logic clock hold repair tap filler macro} {
  puts $out [format "  %-8s %7d" $kind [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]]
}
puts $out [format "  %-8s %7d" total [tcl::mathop::+ {*}[dict values $kinds]]]
puts $out "hold buffers by the path they sit on"
foreach class {scan "inside the top" "partition to top" "top to partition" "port to top" "top to port"} {
  puts $out [format "  %-18s %6d" $class [expr {[dict exists $classes $class] ? [dict get $classes $class] : 0}]]
}
close $out
set in [open $::env(CENSUS_REPORT)]
puts [read $in]
close $in
