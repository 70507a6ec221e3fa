# Checks that stop the flow

proc flow_fail {message} {
  puts "FLOW CHECK FAILED: $message"
  error $message
}

# constraints
# Each query of the SDC must find something, unless it says -quiet, so that a
# renamed port or cell can't drop a constraint without a word.
set flow_sdc_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

# A query with several patterns only warns when one of them misses, so each
# pattern is tried alone as well.
proc flow_query_found {command code result operation} {
  if {$code != 0 || "-quiet" in $command} {
    return
  }
  if {![llength $result]} {
    error "[join $command] matches nothing"
  }
  set query [lindex $command 0]
  set options {}
  set patterns {}
  set words [lrange $command 1 end]
  for {set position 0} {$position < [llength $words]} {incr position} {
    set word [lindex $words $position]
    if {$word in {-filter -of_objects -hsc}} {
      lappend options $word [lindex $words [incr position]]
    } elseif {[string index $word 0] eq "-"} {
      lappend options $word
    } else {
      lappend patterns {*}$word
    }
  }
  if {[llength $patterns] < 2} {
    return
  }
  foreach pattern $patterns {
    if {![llength [$query -quiet {*}$options $pattern]]} {
      error "$query $pattern matches nothing"
    }
  }
}

proc flow_read_sdc {file} {
  foreach query $::flow_sdc_queries {
    trace add execution $query leave flow_query_found
  }
  set failed [catch {read_sdc $file} message]
  foreach query $::flow_sdc_queries {
    trace remove execution $query leave flow_query_found
  }
  if {$failed} {
    flow_fail "$file: $message"
  }
}

# Every endpoint timed, every port with a delay, every register clocked.
proc flow_check_constraints {} {
  if {![check_setup -verbose]} {
    flow_fail "check_setup found endpoints or ports without constraints"
  }
}

# macros
# Fixed, inside the core, clear of each other, on the manufacturing grid, and
# with every signal pin centred on a routing track of its layer.
proc flow_check_macros {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set grid [expr {[$tech getManufacturingGrid] > 0 ? [$tech getManufacturingGrid] : 1}]
  set core [$block getCoreArea]

  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }

  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name at ($x $y) is off the manufacturing grid of $grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name reaches outside the core"
    }
    set off_track [flow_pins_off_track $inst]
    if {[llength $off_track]} {
      lappend faults "$name has [llength $off_track] pins off the tracks, such as [lindex $off_track 0]"
    }
  }
  foreach first $macros {
    foreach second [lrange $macros [lsearch -exact $macros $first]+1 end] {
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
          [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[$first getName] overlaps [$second getName]"
      }
    }
  }
  if {[llength $faults]} {
    flow_fail "illegal macro placement:\n  [join $faults "\n  "]"
  }
  puts "macro check: [llength $macros] macros legal"
}

# Signal pins of an instance whose centre misses the tracks of its layer,
# across the layer's direction.
proc flow_pins_off_track {inst} {
  set block [ord::get_db_block]
  set missed {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
      lappend missed "[$mterm getName] (no tracks on [$layer getName])"
      continue
    }
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      set tracks [$grid getGridY]
    } else {
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      set tracks [$grid getGridX]
    }
    if {$centre ni $tracks} {
      lappend missed [$mterm getName]
    }
  }
  return $missed
}

# supplies
# Each supply pin on a supply net of its own kind, then each net's shapes
# joined up.
proc flow_check_supplies {nets} {
  set block [ord::get_db_block]
  set faults 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        if {$faults < 20} {
          puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
        }
        incr faults
      }
    }
  }
  if {$faults} {
    flow_fail "$faults supply pins unconnected"
  }
  foreach net $nets {
    if {[catch {check_power_grid -net $net} message]} {
      flow_fail "grid of $net: $message"
    }
  }
  puts "supply check: every supply pin connected, grids of [join $nets {, }] whole"
}

# threshold mix
# Low-threshold cells leak most, so their share of the instances is capped.
proc flow_check_vt_share {vt limit_pct} {
  set total 0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} continue
    incr total
    if {$flavour eq $vt} { incr count }
  }
  set share [expr {$total ? 100.0 * $count / $total : 0}]
  if {$share > $limit_pct} {
    flow_fail [format "%s cells are %.1f%% of the instances, over %s%%" $vt $share $limit_pct]
  }
  puts [format "threshold check: %s cells %.1f%% of %d instances" $vt $share $total]
}
