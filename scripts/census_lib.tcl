# Kinds of the top's instances and the paths that hold buffers sit on

proc census_is_buffer {inst} {
  regexp {^(BUF|HB|DLY)} [[$inst getMaster] getName]
}

# A spare gate or flop is in use once its output drives a load. Tie cells
# always drive the spares' inputs and stay spares.
proc census_spare_used {inst} {
  if {[regexp {^TIE} [[$inst getMaster] getName]]} { return 0 }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      return 1
    }
  }
  return 0
}

# The names that the layout steps give to the cells that they add.
proc census_kind {inst} {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} { return macro }
  # A spare that a fix has put to use counts as logic.
  if {[regexp {^spare_} $name]} {
    return [expr {[census_spare_used $inst] ? "logic" : "spare"}]
  }
  if {[regexp {^FILLER|^DECAP} $master]} { return filler }
  if {[regexp {^TAPCELL} $master]} { return tap }
  if {[regexp {^hold} $name]} { return hold }
  if {[regexp {^clk(buf|inv)} $name]} { return clock }
  if {[regexp {^(rebuffer|load_slew|wire|split|input|output|scan_in_buffer|scan_out_buffer)} $name]} { return repair }
  # registers off the scan chains, such as release 1.5's reset registers
  if {[regexp {^DFF} $master]} { return unscanned }
  return logic
}

proc census_block_kind {inst} {
  if {![[$inst getMaster] isBlock]} { return {} }
  expr {[[$inst getMaster] getName] eq "hrt_tracker" ? "partition" : "memory"}
}

# First pins beyond a run of buffers, forward to the loads or back to the
# driver, each as {instance pin block}, where block is partition, memory or
# empty; a port is {PORT name {}}.
proc census_beyond_buffers {inst direction} {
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
      if {[census_is_buffer $other]} {
        lappend pending $other
      } else {
        lappend found [list [$other getName] [[$iterm getMTerm] getName] [census_block_kind $other]]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend found [list PORT [$bterm getName] {}]
    }
  }
  return $found
}

proc census_hold_classes {} {
  list scan "inside the top" "partition to top" "top to partition" "memory to top" "top to memory" \
    "port to top" "top to port"
}

# The path a hold buffer sits on, from the pins beyond its run of buffers.
proc census_hold_class {inst} {
  set loads [census_beyond_buffers $inst forward]
  foreach load $loads {
    lassign $load name pin block
    if {$pin eq "SI" || [string match scan_out* $pin]} { return scan }
  }
  set class "inside the top"
  foreach driver [census_beyond_buffers $inst back] {
    lassign $driver name pin block
    if {$block ne ""} { set class "$block to top" }
    if {$name eq "PORT"} { set class "port to top" }
  }
  foreach load $loads {
    lassign $load name pin block
    if {$block ne "" && $class eq "inside the top"} { set class "top to $block" }
    if {$name eq "PORT" && $class eq "inside the top"} { set class "top to port" }
  }
  return $class
}
