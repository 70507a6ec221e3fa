# LEF abstract of a level for the chip: signal pins, the supply pins on the
# top layers, and the layers below them closed

source [file join [file dirname [file normalize [info script]]] setup.tcl]

set source_db [handoff_env HANDOFF_DB]
set supply_layers [handoff_env HANDOFF_SUPPLY_LAYERS]
set lef_file [handoff_env HANDOFF_OUT]
file mkdir [file dirname $lef_file]

read_db $source_db
handoff_check_routed $source_db
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set design [$block getName]
set units [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set x0 [$die xMin]
set y0 [$die yMin]

# Database units to microns, exactly, without trailing zeros.
proc microns {value} {
  set digits [expr {int(ceil(log10($::units)))}]
  set text [format %.${digits}f [expr {double($value) / $::units}]]
  string trimright [string trimright $text 0] .
}

proc lef_rect {rect} {
  lassign $rect xl yl xh yh
  format "RECT %s %s %s %s ;" [microns [expr {$xl - $::x0}]] [microns [expr {$yl - $::y0}]] \
    [microns [expr {$xh - $::x0}]] [microns [expr {$yh - $::y0}]]
}

proc box_rect {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# How far a box reaches past the outer one, in database units.
proc overhang {box outer} {
  expr {max(0, [$outer xMin] - [$box xMin], [$outer yMin] - [$box yMin],
            [$box xMax] - [$outer xMax], [$box yMax] - [$outer yMax])}
}

# Pieces of the rectangles left after cutting one out of them.
proc subtract {rects cut} {
  lassign $cut cxl cyl cxh cyh
  set left {}
  foreach rect $rects {
    lassign $rect xl yl xh yh
    if {$cxl >= $xh || $cxh <= $xl || $cyl >= $yh || $cyh <= $yl} {
      lappend left $rect
      continue
    }
    if {$xl < $cxl} { lappend left [list $xl $yl $cxl $yh] }
    if {$cxh < $xh} { lappend left [list $cxh $yl $xh $yh] }
    set mxl [expr {max($xl, $cxl)}]
    set mxh [expr {min($xh, $cxh)}]
    if {$yl < $cyl} { lappend left [list $mxl $yl $mxh $cyl] }
    if {$cyh < $yh} { lappend left [list $mxl $cyh $mxh $yh] }
  }
  return $left
}


# supply layers
# Everything below the lowest of them is closed; nothing on them is, except
# metal that no supply pin covers.
set supply_levels {}
foreach name $supply_layers {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} {
    flow_fail "$name is not a routing layer"
  }
  lappend supply_levels [$layer getRoutingLevel]
}
set lowest_supply [tcl::mathfunc::min {*}$supply_levels]
set closed_layers {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level > 0 && $level < $lowest_supply} {
    lappend closed_layers [$layer getName]
  }
}

# pins
# Supply pins keep only their shapes on the supply layers; a supply net
# without one there fails, because the chip's grid could not reach it.
set pins {}
set supply_shapes {}
set dropped 0
set outside 0
set reach 0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set name [$bterm getName]
  set kind [$bterm getSigType]
  set ports {}
  foreach bpin [$bterm getBPins] {
    set shapes {}
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        flow_fail "$name has a shape without a layer"
      }
      if {$kind in {POWER GROUND} && [$layer getName] ni $supply_layers} {
        incr dropped
        continue
      }
      if {[overhang $box $die]} {
        incr outside
        set reach [expr {max($reach, [overhang $box $die])}]
      }
      if {$kind in {POWER GROUND}} {
        lappend supply_shapes [list [$layer getName] {*}[box_rect $box]]
      }
      dict lappend shapes [$layer getName] [lef_rect [box_rect $box]]
    }
    if {[dict size $shapes]} {
      lappend ports $shapes
    }
  }
  if {![llength $ports]} {
    flow_fail "$name has no pin shape[expr {$kind in {POWER GROUND} ? " on $supply_layers" : ""}]"
  }
  lappend pins [list $name [$bterm getIoType] $kind $ports]
}

set pin_names [lmap pin $pins { lindex $pin 0 }]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set found 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in $pin_names} {
      set found 1
    }
  }
  if {!$found} {
    flow_fail "supply net [$net getName] has no pin on $supply_layers"
  }
}

# Metal on the supply layers outside the supply pins, such as a strap of
# the grid that is not a pin, becomes an obstruction of its own shape with
# the pins cut out of it.
set blocked_shapes {}
set wire_shapes [odb::dbWireShapeItr]
set wire_shape [odb::dbShape]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer ni $supply_layers} continue
      set pieces [list [box_rect $box]]
      foreach shape $supply_shapes {
        if {[lindex $shape 0] eq $layer} {
          set pieces [subtract $pieces [lrange $shape 1 end]]
        }
      }
      foreach piece $pieces {
        dict lappend blocked_shapes $layer $piece
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $wire_shapes begin $wire
    while {[$wire_shapes next $wire_shape]} {
      if {[$wire_shape isVia]} continue
      set layer [[$wire_shape getTechLayer] getName]
      if {$layer in $supply_layers} {
        flow_fail "signal net [$net getName] is routed on $layer, a supply pin layer"
      }
    }
  }
}

# LEF
set lef [open $lef_file w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\nUNITS\n  DATABASE MICRONS $units ;\nEND UNITS\n"
puts $lef "MACRO $design"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN $design 0 0 ;"
puts $lef "  SIZE [microns [$die dx]] BY [microns [$die dy]] ;"
foreach pin $pins {
  lassign $pin name direction kind ports
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION $direction ;"
  puts $lef "    USE $kind ;"
  foreach shapes $ports {
    puts $lef "    PORT"
    dict for {layer rects} $shapes {
      puts $lef "      LAYER $layer ;"
      foreach rect $rects {
        puts $lef "        $rect"
      }
    }
    puts $lef "    END"
  }
  puts $lef "  END $name"
}
puts $lef "  OBS"
foreach layer $closed_layers {
  puts $lef "    LAYER $layer ;"
  puts $lef "      RECT 0 0 [microns [$die dx]] [microns [$die dy]] ;"
}
dict for {layer rects} $blocked_shapes {
  puts $lef "    LAYER $layer ;"
  foreach rect $rects {
    puts $lef "      [lef_rect $rect]"
  }
}
puts $lef "  END"
puts $lef "END $design\n\nEND LIBRARY"
close $lef

puts "abstract of $design: [llength $pins] pins, closed [join $closed_layers {, }],\
  supply pins on [join $supply_layers {, }]"
puts "  supply pin shapes on other layers, left under the obstruction: $dropped"
puts "  obstructions on [join $supply_layers {, }], clear of the supply pins: [llength [concat {*}[dict values $blocked_shapes]]] shapes"
if {$outside} {
  puts "  note: $outside pin shapes reach up to [microns $reach] um past the die edge"
}
