# Read back a level's LEF abstract and one of its Liberty views: the level
# is placed as a macro in a small wrapper die and checked there

source [file join [file dirname [file normalize [info script]]] setup.tcl]

set design [handoff_env READBACK_DESIGN]
set level_lef [handoff_env READBACK_LEF]
set level_lib [handoff_env READBACK_LIB]
set netlist [handoff_env READBACK_NETLIST]
set supply_layers [handoff_env READBACK_SUPPLY_LAYERS none]
set work [handoff_env READBACK_WORK]
file mkdir $work

# ports of the level's netlist
# They are the reference that the abstract and every view must match.
set source [open $netlist]
set text [read $source]
close $source
if {![regexp -indices "(?n)^module $design \\(" $text header]} {
  flow_fail "$netlist has no module $design"
}
set text [string range $text [lindex $header 0] [string first endmodule $text [lindex $header 0]]]
set ports {}
set declarations {}
foreach {line direction msb lsb name} [regexp -all -inline -line \
    {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $text] {
  lappend declarations [list $direction $msb $lsb $name]
  if {$msb eq ""} {
    dict set ports $name $direction
    continue
  }
  for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
    dict set ports "$name\[$bit\]" $direction
  }
}
if {![dict size $ports]} {
  flow_fail "$netlist declares no port of $design"
}

# Pins of a view against the netlist's ports, by name and direction.
proc compare_pins {what found} {
  set missing {}
  set wrong {}
  set extra {}
  dict for {name direction} $::ports {
    if {![dict exists $found $name]} {
      lappend missing $name
    } elseif {[string tolower [dict get $found $name]] ne $direction} {
      lappend wrong "$name ([string tolower [dict get $found $name]], not $direction)"
    }
  }
  foreach name [dict keys $found] {
    if {![dict exists $::ports $name]} {
      lappend extra $name
    }
  }
  set faults {}
  if {[llength $missing]} { lappend faults "[llength $missing] pins missing: [lrange $missing 0 9]" }
  if {[llength $extra]} { lappend faults "[llength $extra] pins not in the netlist: [lrange $extra 0 9]" }
  if {[llength $wrong]} { lappend faults "[llength $wrong] pins of another direction: [lrange $wrong 0 9]" }
  if {[llength $faults]} {
    flow_fail "$what:\n  [join $faults "\n  "]"
  }
  puts "$what: [dict size $found] signal pins, as in the netlist"
}

# abstract
read_lef $platform_tech_lef
foreach lef $platform_cell_lefs {
  read_lef $lef
}
read_lef $level_lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  flow_fail "$level_lef has no macro $design"
}
if {![$master isBlock]} {
  flow_fail "$design in $level_lef is not of class BLOCK"
}

set lef_pins {}
set supply_kinds {}
set supply_shapes {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set kind [$mterm getSigType]
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} continue
      incr shapes
      if {$kind in {POWER GROUND}} {
        lappend supply_shapes [list $name [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {!$shapes} {
    flow_fail "pin $name of $design has no shape on a routing layer"
  }
  if {$kind in {POWER GROUND}} {
    lappend supply_kinds $kind
  } else {
    dict set lef_pins $name [$mterm getIoType]
  }
}
compare_pins "abstract $level_lef" $lef_pins
foreach kind {POWER GROUND} {
  if {$kind ni $supply_kinds} {
    flow_fail "$level_lef has no $kind pin"
  }
}

# Supply pins for the chip's grid: each supply pin must have a shape on the
# supply layers, and no obstruction there may cover one.
if {$supply_layers ne "none"} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    set name [$mterm getName]
    set found 0
    foreach shape $supply_shapes {
      if {[lindex $shape 0] eq $name && [lindex $shape 1] in $supply_layers} {
        incr found
      }
    }
    if {!$found} {
      flow_fail "supply pin $name has no shape on [join $supply_layers {, }]"
    }
  }
  set covering 0
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ni $supply_layers} continue
    foreach shape $supply_shapes {
      lassign $shape name pin_layer xl yl xh yh
      if {$pin_layer eq [$layer getName] && [$box xMin] < $xh && $xl < [$box xMax] &&
          [$box yMin] < $yh && $yl < [$box yMax]} {
        incr covering
      }
    }
  }
  if {$covering} {
    flow_fail "$covering obstructions on [join $supply_layers {, }] cover supply pins"
  }
  puts "supply pins: [join [lsort -unique $supply_kinds] { and }] on [join $supply_layers {, }], no obstruction over them"
}

# timing view
# One file a session: with several views of one cell read, the timer takes
# the pins from the first.
read_liberty $level_lib
set libraries [get_libs -quiet *]
if {[llength $libraries] != 1} {
  flow_fail "$level_lib holds [llength $libraries] libraries, not one"
}
set cell [get_lib_cells -quiet [get_name [lindex $libraries 0]]/$design]
if {![llength $cell]} {
  flow_fail "$level_lib has no cell $design"
}
# A bus stands in the view beside its bits; only the bits count.
set lib_pins {}
foreach pin [get_lib_pins -of_objects $cell] {
  set name [get_name $pin]
  if {![dict exists $ports $name] && [llength [dict filter $ports key "$name\\\[*"]]} continue
  dict set lib_pins $name [get_property $pin direction]
}
compare_pins "timing view $level_lib" $lib_pins

# wrapper
# One instance of the level, every pin on a port of the same name.
set wrapper ${design}_wrapper
set wrapper_file [file join $work $wrapper.v]
set out [open $wrapper_file w]
puts $out "module $wrapper ([join [lmap declaration $declarations { lindex $declaration 3 }] {, }]);"
foreach declaration $declarations {
  lassign $declaration direction msb lsb name
  puts $out "  $direction [expr {$msb eq "" ? "" : "\[$msb:$lsb\] "}]$name;"
}
puts $out "  $design u_block ("
puts $out "    [join [lmap declaration $declarations { format ".%s(%s)" [lindex $declaration 3] [lindex $declaration 3] }] ",\n    "]"
puts $out "  );"
puts $out "endmodule"
close $out

read_verilog $wrapper_file
link_design $wrapper

# die
# The macro sits one margin in from each edge. The margin is a multiple of
# every track pitch and of the row height, so the pins keep their place on
# the tracks.
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
set margin 8.64
set width [expr {[$master getWidth] / double($units)}]
set height [expr {[$master getHeight] / double($units)}]
set die_width [expr {ceil(($width + 2 * $margin) / $margin) * $margin}]
set die_height [expr {ceil(($height + 2 * $margin) / $margin) * $margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site $platform_site
flow_make_tracks
place_macro -macro_name u_block -location [list $margin $margin] -orientation R0 -exact

set block [ord::get_db_block]
set inst [$block findInst u_block]
if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
  $inst setPlacementStatus FIRM
}

# checks of the placed macro
flow_check_macros
if {[catch {check_placement -verbose} message]} {
  flow_fail "check_placement: $message"
}
set die [$block getDieArea]
set unplaced {}
set open {}
foreach iterm [$inst getITerms] {
  set name [[$iterm getMTerm] getName]
  set box [$iterm getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] || [$box dx] == 0 || [$box dy] == 0} {
    lappend unplaced $name
  }
  if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
    lappend open $name
  }
}
if {[llength $unplaced]} {
  flow_fail "[llength $unplaced] pins of u_block lie outside the die or have no shape: [lrange $unplaced 0 9]"
}
if {[llength $open]} {
  flow_fail "[llength $open] signal pins of u_block are left open in the wrapper: [lrange $open 0 9]"
}
if {![llength [get_lib_cells -quiet -of_objects [get_cells u_block]]]} {
  flow_fail "u_block has no Liberty cell"
}
puts [format "wrapper %s: %s placed at (%.2f %.2f) in a %.2f x %.2f um die, %d pins inside it, placement legal" \
  $wrapper $design $margin $margin $die_width $die_height [llength [$inst getITerms]]]
