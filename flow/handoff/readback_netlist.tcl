# Read back a hand-off netlist against the Liberty views of one corner, and
# its parasitics and a mode's constraints against the netlist

source [file join [file dirname [file normalize [info script]]] setup.tcl]

set netlist [handoff_env READBACK_NETLIST]
set design [handoff_env READBACK_DESIGN]
set corner [handoff_env READBACK_CORNER]
set block_views [handoff_env_list READBACK_BLOCK_VIEWS]
set sdc [handoff_env READBACK_SDC none]
set spef [handoff_env READBACK_SPEF none]
set logical [handoff_env READBACK_LOGICAL none]

# The physical netlist holds fillers and taps, which only LEF describes, so
# it links against the kit's LEF and the blocks' abstracts as well, and its
# other instances must be those of the logical netlist.
set physical [expr {$logical ne "none"}]
set block_lefs [handoff_env_list READBACK_BLOCK_LEFS]
if {$physical} {
  read_lef $platform_tech_lef
  foreach lef [concat $platform_cell_lefs $platform_macro_lefs $block_lefs] {
    read_lef $lef
  }
}
handoff_read_libs $corner $block_views
read_verilog $netlist
handoff_quiet_timer "link of $netlist" {
  if {![link_design -no_black_boxes $design]} {
    flow_fail "$netlist does not link at $corner"
  }
}

# Every instance must have a Liberty cell, except cells without a signal
# pin in the physical netlist.
set skipped {}
if {$physical} {
  set skipped [handoff_physical_masters]
}
set count 0
set boxes {}
set left_out 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {$master in $skipped} {
    incr left_out
    continue
  }
  incr count
  if {![llength [get_lib_cells -quiet -of_objects $cell]]} {
    lappend boxes "[get_full_name $cell] ($master)"
  }
}
if {[llength $boxes]} {
  flow_fail "[llength $boxes] instances of $netlist have no Liberty cell at $corner, such as\n  [join [lrange $boxes 0 9] "\n  "]"
}
if {!$count} {
  flow_fail "$netlist holds no instance"
}
if {$physical} {
  set source [open $logical]
  set expected [regexp -all -line {^ \S+ \S+ +\(} [read $source]]
  close $source
  if {$count != $expected} {
    flow_fail "$netlist has $count instances besides the physical cells, $logical has $expected"
  }
}
puts "netlist $netlist at $corner: $count instances linked to Liberty cells, $left_out physical cells"

# parasitics
# Every driver with a load must be annotated in full, and no name of the
# file may miss. Outputs that drive nothing have no wire to extract.
if {$spef ne "none"} {
  handoff_quiet_timer "parasitics $spef" {
    read_spef $spef
  }
  tee -variable annotation -quiet {report_parasitic_annotation -report_unannotated}
  foreach kind {unannotated {partially unannotated}} {
    if {![regexp "Found (\\d+) $kind drivers" $annotation]} {
      flow_fail "no count of $kind drivers after reading $spef"
    }
  }
  set loaded {}
  set dangling 0
  foreach name [regexp -all -inline -line {^ +\S+$} $annotation] {
    set pin [get_pins -quiet [string trim $name]]
    if {![llength $pin]} {
      set pin [get_ports -quiet [string trim $name]]
    }
    if {![llength $pin]} {
      flow_fail "[string trim $name], named by the annotation report, is no pin"
    }
    set net [get_nets -quiet -of_objects $pin]
    set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
      [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] : 0}]
    if {$loads} {
      lappend loaded [string trim $name]
    } else {
      incr dangling
    }
  }
  if {[llength $loaded]} {
    flow_fail "[llength $loaded] drivers with loads have no parasitics from $spef, such as\n  [join [lrange $loaded 0 9] "\n  "]"
  }
  puts "parasitics $spef: every driver of $netlist with a load annotated ($dangling drive nothing)"
}

# constraints
# A query that matches nothing fails in flow_read_sdc; any timer warning
# while the file is read fails here.
if {$sdc ne "none"} {
  handoff_quiet_timer "constraints $sdc" {
    flow_read_sdc $sdc
  }
  if {![llength [all_clocks]]} {
    flow_fail "$sdc defines no clock"
  }
  puts "constraints $sdc read against $netlist: [llength [all_clocks]] clocks, no unmatched name"
}
