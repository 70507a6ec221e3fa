# Instance count of a layout by kind, and its hold buffers by the path they
# sit on. Reads CENSUS_DB; writes CENSUS_REPORT. CENSUS_LIMITS, where given,
# holds upper bounds such as "scan 300 hold 900 instances 18000" and fails
# the run on any figure above its bound.

read_db $::env(CENSUS_DB)
set block [ord::get_db_block]

source [file join [file dirname [file normalize [info script]]] census_lib.tcl]

set kinds {}
set classes {}
set used_spares 0
foreach inst [$block getInsts] {
  set kind [census_kind $inst]
  dict incr kinds $kind
  if {$kind eq "logic" && [string match spare_* [$inst getName]]} { incr used_spares }
  if {$kind ne "hold"} continue

  set class [census_hold_class $inst]
  dict incr classes $class
}

set out [open $::env(CENSUS_REPORT) w]
puts $out "instances of $::env(CENSUS_DB) by kind"
foreach kind {logic unscanned clock hold repair spare tap filler macro} {
  puts $out [format "  %-8s %7d" $kind [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]]
}
puts $out [format "  %-8s %7d" total [tcl::mathop::+ {*}[dict values $kinds]]]
set instances 0
dict for {kind count} $kinds {
  if {$kind ni {tap filler spare}} { incr instances $count }
}
puts $out [format "  %-8s %7d  (without fillers, taps and spares)" instances $instances]
puts $out [format "  logic includes %d spares in use" $used_spares]
puts $out "hold buffers by the path they sit on"
foreach class [census_hold_classes] {
  puts $out [format "  %-18s %6d" $class [expr {[dict exists $classes $class] ? [dict get $classes $class] : 0}]]
}
close $out
set in [open $::env(CENSUS_REPORT)]
puts [read $in]
close $in

# limits
# A bound on a figure that this script does not give is an error, not a pass.
set figures [dict create instances $instances \
  spare [expr {[dict exists $kinds spare] ? [dict get $kinds spare] : 0}] \
  hold [expr {[dict exists $kinds hold] ? [dict get $kinds hold] : 0}] \
  unscanned [expr {[dict exists $kinds unscanned] ? [dict get $kinds unscanned] : 0}] \
  scan [expr {[dict exists $classes scan] ? [dict get $classes scan] : 0}]]
set failed 0
if {[info exists ::env(CENSUS_LIMITS)] && $::env(CENSUS_LIMITS) ne ""} {
  foreach {figure bound} $::env(CENSUS_LIMITS) {
    if {![dict exists $figures $figure]} {
      puts "CENSUS FAILED: no figure $figure"
      set failed 1
      continue
    }
    set value [dict get $figures $figure]
    set verdict [expr {$value <= $bound ? "met" : "missed"}]
    puts "census: $figure $value, at most $bound, $verdict"
    if {$value > $bound} { set failed 1 }
  }
  if {$failed} {
    puts "CENSUS FAILED"
    exit 1
  }
  puts "census: every limit met"
}
