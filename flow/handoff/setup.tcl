# Hand-off views: settings and steps shared by the sessions

set handoff_root [file normalize [file join [file dirname [info script]] .. ..]]
source $handoff_root/flow/platform.tcl
foreach part {tech checks} {
  source $handoff_root/flow/lib/$part.tcl
}

set handoff_corners {SS TT FF}
set handoff_modes {func shift}

proc handoff_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  flow_fail "$name is not set"
}

# A list setting, where "none" or nothing stands for the empty list.
proc handoff_env_list {name} {
  set value [handoff_env $name none]
  expr {$value eq "none" ? {} : $value}
}

# Files named BLOCK_CORNER.lib among the hardened blocks' views.
proc handoff_block_libs {corner views} {
  set found {}
  foreach view $views {
    if {[string match *_$corner.lib [file tail $view]]} {
      lappend found $view
    }
  }
  if {[llength $views] && ![llength $found]} {
    flow_fail "no view of corner $corner among $views"
  }
  return $found
}

# The first Liberty file sets the units, so the kit's cells go first.
proc handoff_corner_libs {corner views} {
  concat $::platform_cell_libs($corner) $::platform_macro_libs [handoff_block_libs $corner $views]
}

proc handoff_read_libs {corner views} {
  foreach lib [handoff_corner_libs $corner $views] {
    read_liberty $lib
  }
}

proc handoff_read_all_corners {views} {
  define_corners {*}$::handoff_corners
  foreach corner $::handoff_corners {
    foreach lib [handoff_corner_libs $corner $views] {
      read_liberty -corner $corner $lib
    }
  }
}

proc handoff_check_routed {source} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      return
    }
  }
  flow_fail "$source has no routed wires"
}

# Masters without a signal pin: fillers, taps, decaps, end caps.
proc handoff_physical_masters {} {
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {!$signals} {
        lappend masters [$master getName]
      }
    }
  }
  return [lsort $masters]
}

# The kit's extraction rules hold one process corner. Each further corner
# would need a SPEF of its own, which the hand-off does not write.
proc handoff_rules_corners {} {
  set rules [open $::platform_rcx_rules]
  set count [regexp -all -line {^DensityModel\s+\d+} [read $rules]]
  close $rules
  if {$count != 1} {
    flow_fail "$::platform_rcx_rules holds $count rules corners, not one"
  }
  return $count
}

# Messages of the timer while a command runs; any STA warning fails, since
# each one names an object that the constraints or the netlist miss.
proc handoff_quiet_timer {label script} {
  tee -variable printed [list uplevel 1 $script]
  set warnings [regexp -all -inline -line {^.*\[WARNING STA-\d+\].*$} $printed]
  if {[llength $warnings]} {
    flow_fail "$label: [llength $warnings] timer warnings\n  [join [lrange $warnings 0 19] "\n  "]"
  }
}

# Lines of a level's SDC, with each file that it sources beside itself put
# in place, so that a copy written elsewhere still reads them. Sources named
# by an absolute path stay as they are.
proc handoff_sdc_lines {sdc} {
  set source [open $sdc]
  set lines [split [read $source] \n]
  close $source
  set expanded {}
  foreach line $lines {
    if {[regexp {^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$} $line -> name]} {
      set included [file join [file dirname $sdc] $name]
      if {![file exists $included]} {
        flow_fail "$sdc sources $included, which does not exist"
      }
      lappend expanded "# $name, as sourced by [file tail $sdc]"
      lappend expanded {*}[handoff_sdc_lines $included]
    } elseif {[regexp {^\s*source\s} $line] && ![regexp {^\s*source\s+/} $line]} {
      flow_fail "$sdc sources a file by a path that a copy cannot follow: $line"
    } else {
      lappend expanded $line
    }
  }
  return $expanded
}
