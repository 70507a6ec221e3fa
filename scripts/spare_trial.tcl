# Trial of release 1.4's worked spare fixes on the final top, in memory

proc trial_fail {message} {
  puts "SPARE TRIAL FAILED: $message"
  exit 1
}

set root [file normalize [file join [file dirname [info script]] ..]]

# spare roles
# Each role lists the master that the fix names and then its substitutes,
# each with its input pins grouped by the fix's inputs (the pins of a group
# are joined) and its output pin.
set roles {
  inv  {{INVx2 {A} Y}}
  nor2 {{NOR2x1 {A B} Y}}
  and3 {{AND3x1 {A B C} Y}}
  and4 {{AND4x1 {A B C D} Y}}
  and5 {{AND5x1 {A B C D E} Y}}
  or4  {{OR4x1 {A B C D} Y}}
  or2  {{OR2x2 {A B} Y} {OR4x1 {{A B} {C D}} Y} {AO21x1 {{A1 A2} B} Y}}
  flop {{SDFHx1 {D} QN}}
}

# AND pairs of the compare's AND-OR gates
set and_pairs {
  AO32 {{A1 A2 A3} {B1 B2}}
  AO22 {{A1 A2} {B1 B2}}
}

proc plain {name} {
  string map {\\ {}} $name
}

# Registers keep their RTL names, with a suffix from synthesis after "$".
proc register {name} {
  if {![dict exists $::registers $name]} {
    error "no register $name"
  }
  set found [dict get $::registers $name]
  if {[llength $found] != 1} {
    error "register $name matches [llength $found] cells"
  }
  return $found
}

proc register_qn {name} {
  set pin [[register $name] findITerm QN]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "register $name has no QN net"
  }
  $pin getNet
}

proc um {dbu} {
  expr {double($dbu) / $::dbu}
}

# locations, in DBU
proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  list $x $y
}

proc inst_point {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_points {net} {
  set points [lmap iterm [$net getITerms] { pin_point $iterm }]
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}

# A spare must reach each of its targets, taking a target at its nearest
# point (an existing net at its nearest pin).
proc reach_distance {point targets} {
  lassign $point x y
  set farthest 0
  foreach target $targets {
    set nearest {}
    foreach other $target {
      lassign $other ox oy
      set distance [expr {abs($x - $ox) + abs($y - $oy)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    set farthest [expr {max($farthest, $nearest)}]
  }
  return $farthest
}

proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      return 0
    }
  }
  return 1
}

proc free_spares {} {
  set count 0
  dict for {kind insts} $::spares {
    foreach inst $insts {
      incr count [is_free $inst]
    }
  }
  return $count
}

# Targets of a gate: {existing neighbours}, the design's pins that it joins
# (an existing net at each of its pins) and the spares already picked for
# the gates next to it.
proc gate_targets {gates gate} {
  lassign $gate label role inputs drives
  set existing {}
  set neighbours {}
  foreach input $inputs {
    lassign $input kind item
    if {$kind eq "net"} {
      lappend existing [net_points $item]
    } elseif {[dict exists $::assigned $item]} {
      lappend neighbours [list [inst_point [lindex [dict get $::assigned $item] 0]]]
    }
  }
  foreach pin $drives {
    lappend existing [list [pin_point $pin]]
  }
  foreach other $gates {
    lassign $other other_label - other_inputs
    if {[list gate $label] in $other_inputs && [dict exists $::assigned $other_label]} {
      lappend neighbours [list [inst_point [lindex [dict get $::assigned $other_label] 0]]]
    }
  }
  list $existing $neighbours
}

# Free spares of a role, {inst kind groups output distance}, the named master
# first and then by distance. A substitute comes after every OR2x2 in reach
# because it is slower: on the limit compare a joined OR4x1 took 70 ps of a
# range's setup slack and an AO21x1 52 ps, where an OR2x2 took 32 to 51 ps.
proc spare_candidates {role targets {limit ""}} {
  set candidates {}
  set rank 0
  foreach option [dict get $::roles $role] {
    lassign $option kind groups output
    incr rank
    if {![dict exists $::spares $kind]} continue
    foreach inst [dict get $::spares $kind] {
      if {![is_free $inst]} continue
      set distance [reach_distance [inst_point $inst] $targets]
      if {$limit eq "" || $distance <= $limit} {
        lappend candidates [list $inst $kind $groups $output $distance [expr {$rank > 1}]]
      }
    }
  }
  lmap candidate [lsort -integer -index 5 [lsort -integer -index 4 $candidates]] { lrange $candidate 0 4 }
}

# augmenting paths over the spares that no gate holds yet
proc match_gate {label visited_name held_name} {
  upvar $visited_name visited $held_name held
  foreach candidate [dict get $::within $label] {
    set inst [lindex $candidate 0]
    if {[dict exists $::owner $inst] || [dict exists $visited $inst]} continue
    dict set visited $inst 1
    if {![dict exists $held $inst] || [match_gate [dict get $held $inst] visited held]} {
      dict set held $inst $label
      return 1
    }
  }
  return 0
}

# 1 when each of the gates can still have a spare of its own within reach
proc can_complete {labels} {
  set held {}
  foreach label $labels {
    set visited {}
    if {![match_gate $label visited held]} {
      return 0
    }
  }
  return 1
}

# journal
# Every change goes into the journal, so that each fix is undone before the
# next one is tried on the same database.
proc unprotect {object} {
  if {[$object isDoNotTouch]} {
    lappend ::journal [list touch $object]
    $object setDoNotTouch 0
  }
}

proc rewire {iterm net} {
  unprotect [$iterm getInst]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    unprotect $old
  }
  unprotect $net
  lappend ::journal [list pin $iterm $old]
  $iterm disconnect
  $iterm connect $net
}

proc make_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "net $name can't be made"
  }
  lappend ::journal [list net $net]
  return $net
}

proc undo_journal {} {
  foreach entry [lreverse $::journal] {
    lassign $entry kind object old
    switch $kind {
      pin {
        $object disconnect
        if {$old ne "NULL"} {
          $object connect $old
        }
      }
      net {
        odb::dbNet_destroy $object
      }
      touch {
        $object setDoNotTouch 1
      }
    }
  }
  set ::journal {}
}

proc abandon_fix {fix message} {
  if {[llength $::journal]} {
    undo_journal
    estimate_parasitics -placement
  }
  dict lappend ::failures $fix $message
}

# timing
proc sta_pins {iterms} {
  lmap iterm $iterms { sta::db_to_sta_pin $iterm }
}

# Worst slack of the paths through any of the pins, or "" when none is timed.
proc slack_through {iterms delay scene} {
  set ends [find_timing_paths -path_delay $delay -through [sta_pins $iterms] -scenes $scene \
    -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return ""
  }
  get_property [lindex $ends 0] slack
}

proc slack_text {slack} {
  expr {$slack eq "" ? "none" : [format %.1f $slack]}
}

proc report_through {iterms delay scene file} {
  report_checks -path_delay $delay -through [sta_pins $iterms] -scenes $scene -group_path_count 1 \
    -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $file
}

# Total capacitance of a net, the larger of its range, in fF
proc net_load {net} {
  with_output_to_variable text { report_net -digits 1 [$net getName] }
  if {![regexp {Total capacitance: [0-9.]+-([0-9.]+)} $text - load]} {
    error "no capacitance in the report of net [$net getName]"
  }
  return $load
}

proc note {line} {
  puts $line
  lappend ::summary $line
}

# One fix on the database as it stands: the spares picked in the order
# given, wired, timed and taken out again. A gate is {label role inputs
# drives ?moves?}: inputs are {net NET} or {gate LABEL}, drives are the pins
# cut from their nets and joined to the gate's output, and moves are
# {pin NET} pairs of the design's pins that go to another existing net.
proc trial_fix {fix gates} {
  set ::owner {}
  set ::assigned {}
  set ::within {}
  set ::journal {}
  set limit [expr {$::reach * $::dbu}]

  # Each gate takes the first spare in its order that still leaves every
  # later gate a spare within reach, so that an early gate does not take
  # the last spare that a later one can reach.
  set reaching {}
  foreach gate $gates {
    lassign $gate label role
    lassign [gate_targets $gates $gate] existing
    if {[llength $existing]} {
      dict set ::within $label [spare_candidates $role $existing $limit]
      lappend reaching $label
    }
  }
  set cut {}
  set joined_only {}
  foreach gate $gates {
    lassign $gate label role inputs drives
    lappend cut {*}$drives
    set reaching [lsearch -all -inline -exact -not $reaching $label]
    lassign [gate_targets $gates $gate] existing neighbours
    # A gate joined only to other spares has no pin of the design to
    # reach, so it takes the free spare nearest to them.
    if {![llength $existing]} {
      lappend joined_only $label
      set candidates [spare_candidates $role $neighbours]
    } else {
      set candidates [spare_candidates $role [concat $existing $neighbours] $limit]
    }
    foreach candidate $candidates {
      set inst [lindex $candidate 0]
      if {[dict exists $::owner $inst]} continue
      dict set ::owner $inst $label
      if {[can_complete $reaching]} {
        dict set ::assigned $label $candidate
        break
      }
      dict unset ::owner $inst
    }
    if {[dict exists $::assigned $label]} continue

    set nearest [lindex [lsort -integer -index 4 [spare_candidates $role [concat $existing $neighbours]]] 0]
    if {![llength $nearest]} {
      error "$fix $label: no free $role spare"
    }
    lassign $nearest inst kind - - distance
    if {$distance <= $limit} {
      error [format "%s %s: the %s spares within %.1f um are needed by the fix's other gates" \
        $fix $label $role $::reach]
    }
    error [format "%s %s: no %s spare within %.1f um (nearest %s %s at %.1f um)" \
      $fix $label $role $::reach $kind [$inst getName] [um $distance]]
  }
  set gate_before {}
  foreach gate $gates {
    lassign $gate label role inputs drives
    dict set gate_before $label [expr {[llength $drives] ? [slack_text [slack_through $drives max SS]] : "-"}]
  }
  set loads_before [lmap net $::watch_nets { net_load $net }]
  set before_setup [slack_through $cut max SS]
  set before_hold [expr {$::hold ? [slack_through $cut min FF] : ""}]
  report_through $cut max SS [file join $::out_dir ${fix}_before.rpt]
  if {$::hold} {
    report_through $cut min FF [file join $::out_dir ${fix}_before_hold.rpt]
  }

  # output nets first, since a gate's input may be another gate's output
  set outputs {}
  foreach gate $gates {
    lassign $gate label
    lassign [dict get $::assigned $label] inst kind groups output
    unprotect $inst
    dict set outputs $label [make_net eco_${fix}_$label]
    set pin [$inst findITerm $output]
    if {[$pin getNet] ne "NULL"} {
      error "$fix $label: [$inst getName]/$output already drives [[$pin getNet] getName]"
    }
    lappend ::journal [list pin $pin NULL]
    $pin connect [dict get $outputs $label]
  }

  set new_pins {}
  foreach gate $gates {
    lassign $gate label role inputs drives
    lassign [dict get $::assigned $label] inst kind groups output
    if {[llength $inputs] != [llength $groups]} {
      error "$fix $label: [llength $inputs] inputs for $kind"
    }
    foreach input $inputs group $groups {
      lassign $input source item
      set net [expr {$source eq "net" ? $item : [dict get $outputs $item]}]
      foreach name $group {
        set pin [$inst findITerm $name]
        set tie [$pin getNet]
        if {$tie eq "NULL" || ![string match spare_c*_low_* [$tie getName]]} {
          error "$fix $label: [$inst getName]/$name is not on a tie net"
        }
        rewire $pin $net
        lappend new_pins $pin
      }
    }
    foreach pin $drives {
      rewire $pin [dict get $outputs $label]
    }
    # pins of the design moved from one existing net to another
    foreach move [lindex $gate 4] {
      lassign $move pin net
      rewire $pin $net
    }
    lappend new_pins [$inst findITerm $output]
  }

  estimate_parasitics -placement
  set loads [lmap net $::watch_nets before $loads_before {
    format "%s %.1f to %.1f fF" [$net getName] $before [net_load $net]
  }]
  set after_setup [slack_through $new_pins max SS]
  set after_hold [expr {$::hold ? [slack_through $new_pins min FF] : ""}]
  set after_wns [worst_slack -max -scene SS]
  set after_whs [expr {$::hold ? [worst_slack -min -scene FF] : ""}]
  report_through $new_pins max SS [file join $::out_dir ${fix}_after.rpt]
  if {$::hold} {
    report_through $new_pins min FF [file join $::out_dir ${fix}_after_hold.rpt]
  }

  set rows {}
  foreach gate $gates {
    lassign $gate label role inputs drives
    lassign [dict get $::assigned $label] inst kind groups output
    set gate_after [slack_through [list [$inst findITerm $output]] max SS]
    lappend rows [list $label $kind [$inst getName] [um [lindex [dict get $::assigned $label] 4]] \
      [expr {$label in $joined_only ? "to its gates" : "to the design"}] [dict get $gate_before $label] $gate_after]
  }

  undo_journal
  estimate_parasitics -placement
  set undone_wns [worst_slack -max -scene SS]
  if {abs($undone_wns - $::base_wns) > 0.05} {
    error [format "%s: the design's WNS is %.1f ps after the undo, not %.1f ps" $fix $undone_wns $::base_wns]
  }
  if {[free_spares] != $::base_free} {
    error "$fix: [free_spares] spares are free after the undo, not $::base_free"
  }

  dict create rows $rows loads $loads before_setup $before_setup after_setup $after_setup \
    before_hold $before_hold after_hold $after_hold after_wns $after_wns after_whs $after_whs
}

if {[catch {
  foreach name {TRIAL_DB TRIAL_VIEWS TRIAL_SDC TRIAL_OUT} {
    if {![info exists ::env($name)]} { error "$name is not set" }
  }
  source [file join $root flow platform.tcl]
  source [file join $root flow lib checks.tcl]
  source [file join $root flow lib tech.tcl]

  set reach [expr {[info exists ::env(TRIAL_REACH)] ? double($::env(TRIAL_REACH)) : 30.0}]
  set out_dir $::env(TRIAL_OUT)
  file mkdir $out_dir
  set summary {}

  # corners
  # Hold at FF is timed only when the partition's FF view is given.
  set hold [info exists ::env(TRIAL_HOLD_VIEWS)]
  if {$hold} {
    define_corners SS FF
    foreach lib [concat $platform_cell_libs(FF) $platform_macro_libs $::env(TRIAL_HOLD_VIEWS)] {
      read_liberty -corner FF $lib
    }
  } else {
    define_corners SS
  }
  foreach lib [concat $platform_cell_libs(SS) $platform_macro_libs $::env(TRIAL_VIEWS)] {
    read_liberty -corner SS $lib
  }
  read_db $::env(TRIAL_DB)
  set block [ord::get_db_block]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

  # The port budgets count from the mean clock arrival, so the parasitics
  # come before the constraints as well as after them.
  flow_set_wire_rc
  estimate_parasitics -placement
  set ::SIGNOFF_MODE func
  set ::clock_tree_built 1
  flow_read_sdc $::env(TRIAL_SDC)
  estimate_parasitics -placement
  set base_wns [worst_slack -max -scene SS]
  set base_whs [expr {$hold ? [worst_slack -min -scene FF] : ""}]

  # registers by their RTL names, and the spares
  set registers {}
  set spares {}
  foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {[string match spare_c* $name]} {
      regexp {^[^_]+} [[$inst getMaster] getName] kind
      dict lappend spares $kind $inst
      continue
    }
    set end [string first \$ $name]
    if {$end > 0} {
      dict lappend registers [string range $name 0 $end-1] $inst
    }
  }

  set base_free [free_spares]
  note [format "spare trial of %s: reach %.1f um, setup at SS in func%s" \
    [file tail $::env(TRIAL_DB)] $reach [expr {$hold ? ", hold at FF" : ", hold not timed"}]]
  note [format "design before the fixes: setup WNS %.1f ps%s, %d free spares" $base_wns \
    [expr {$hold ? [format ", hold WNS at FF %.1f ps" $base_whs] : ""}] $base_free]
  set failures {}
  set fixes {}
  # nets whose load each fix reports
  set watch_nets {}

  # fix a: ingress busy
  if {[catch {
    set hold_d [[register u_regport.read_hold\[1\]] findITerm D]
    if {[$hold_d getNet] eq "NULL"} {
      error "u_regport.read_hold\[1\]/D has no net"
    }
    set address {}
    foreach bit {0 1 2 3 4 5 6 7 8 9} {
      dict set address $bit [list net [register_qn u_regport.command_addr\[$bit\]]]
    }
    set busy_gates [list \
      [list g1 and4 [lmap bit {9 7 5 4} { dict get $address $bit }] {}] \
      [list g2 and4 [concat [lmap bit {3 2 0} { dict get $address $bit }] \
        [list [list net [register_qn u_regport.command_we]]]] {}] \
      [list g3 or4 [concat [lmap bit {8 6 1} { dict get $address $bit }] \
        [list [list net [register_qn u_regport.busy]]]] {}] \
      [list g4 and5 [concat [list [list net [register_qn u_ingress.in_valid]]] \
        [lmap bit {0 1 2 3} { list net [register_qn u_ingress.u_buffer.count\[$bit\]] }]] {}] \
      [list g7 or2 [list {gate g6} [list net [$hold_d getNet]]] [list $hold_d]] \
      [list g5 nor2 {{gate g3} {gate g4}} {}] \
      [list g6 and3 {{gate g1} {gate g2} {gate g5}} {}]]
    dict set fixes busy [trial_fix busy $busy_gates]
  } message]} {
    abandon_fix busy $message
  }

  # fix b: limit compare
  # The nets that carry in_flit[0] are the outputs of the inverters on its
  # register's QN, and of any buffers behind them.
  if {[catch {
    set flit_nets {}
    foreach pin [[register_qn u_ingress.in_flit\[0\]] getITerms] {
      if {[[$pin getMTerm] getIoType] ne "INPUT" || ![string match INV* [[[$pin getInst] getMaster] getName]]} continue
      set net [[[$pin getInst] findITerm Y] getNet]
      if {$net ne "NULL"} {
        lappend flit_nets $net
      }
    }
    for {set index 0} {$index < [llength $flit_nets]} {incr index} {
      foreach pin [[lindex $flit_nets $index] getITerms] {
        if {[[$pin getMTerm] getIoType] ne "INPUT" || ![string match BUF* [[[$pin getInst] getMaster] getName]]} continue
        set net [[[$pin getInst] findITerm Y] getNet]
        if {$net ne "NULL" && $net ni $flit_nets} {
          lappend flit_nets $net
        }
      }
    }
    if {![llength $flit_nets]} {
      error "no inverter on the QN of u_ingress.in_flit\[0\]"
    }

    set limit_gates {}
    set limit_out_gates {}
    for {set range 0} {$range < 16} {incr range} {
      set limit [register_qn u_regport.g_range\[$range\].limit_low_word\[0\]]
      set found {}
      set split {}
      set seen {}
      foreach pin [$limit getITerms] {
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        if {[[$pin getMTerm] getIoType] ne "INPUT" || ![regexp {^[A-Z]+[0-9]*} $master function] ||
            ![dict exists $and_pairs $function]} continue
        if {[dict exists $seen $inst]} continue
        dict set seen $inst 1
        set limit_pairs {}
        set flit_pairs {}
        foreach pair [dict get $and_pairs $function] {
          set on_limit {}
          set on_flit {}
          foreach name $pair {
            set net [[$inst findITerm $name] getNet]
            if {$net eq $limit} {
              lappend on_limit $name
            } elseif {$net in $flit_nets} {
              lappend on_flit $name
              set flit_net $net
            }
          }
          if {[llength $on_limit] && [llength $on_flit]} {
            lappend found [list $inst $master $pair $on_limit $on_flit $flit_net]
          } elseif {[llength $on_limit]} {
            lappend limit_pairs $pair
          } elseif {[llength $on_flit]} {
            lappend flit_pairs $pair
          }
        }
        if {[llength $limit_pairs] && [llength $flit_pairs]} {
          lappend split "[$inst getName] ($master) has them in different pairs"
        }
      }
      if {[llength $found] != 1} {
        error "range $range: [llength $found] AO32/AO22 gates with limit_low_word\[0\] and in_flit\[0\] in one AND pair[expr {[llength $split] ? ", [join $split {, }]" : ""}]"
      }
      lassign [lindex $found 0] inst master pair on_limit on_flit flit_net
      note [format "limit range %2d: %s %s, pair %s, limit_low_word\[0\] on %s, in_flit\[0\] on %s (%s)" \
        $range [$inst getName] $master [join $pair ""] [join $on_limit ,] [join $on_flit ,] [$flit_net getName]]
      set drives [lmap name [concat $on_limit $on_flit] { $inst findITerm $name }]
      lappend limit_gates [list r$range or2 [list [list net $limit] [list net $flit_net]] $drives]

      # The second mapping keeps the term's group on the gate: the group's
      # pins on line[0] move to the limit's net, so the group gives
      # !limit[0] alone, and an OR gate behind the gate's output adds
      # line[0]. The gate's loads are cut from its output and joined to the
      # OR's. The same function, with line[0] through the OR alone.
      set output_net [[$inst findITerm Y] getNet]
      if {$output_net eq "NULL"} {
        error "range $range: [$inst getName]/Y has no net"
      }
      set loads {}
      foreach pin [$output_net getITerms] {
        if {[[$pin getMTerm] getIoType] eq "INPUT"} {
          lappend loads $pin
        }
      }
      if {![llength $loads] || [llength [$output_net getBTerms]]} {
        error "range $range: [$inst getName]/Y drives [llength $loads] pins and [llength [$output_net getBTerms]] ports"
      }
      set moved [lmap name $on_flit { list [$inst findITerm $name] $limit }]
      lappend limit_out_gates [list o$range or2 [list [list net $output_net] [list net $flit_net]] $loads $moved]
    }
    # The ranges with the least slack pick their OR gates first.
    set ranked [lmap gate $limit_gates { list [slack_through [lindex $gate 3] max SS] $gate }]
    set limit_gates [lmap entry [lsort -real -index 0 $ranked] { lindex $entry 1 }]
    set ranked [lmap gate $limit_out_gates { list [slack_through [lindex $gate 3] max SS] $gate }]
    set limit_out_gates [lmap entry [lsort -real -index 0 $ranked] { lindex $entry 1 }]
    set watch_nets $flit_nets
    dict set fixes limit [trial_fix limit $limit_gates]
  } message]} {
    abandon_fix limit $message
  }
  if {[catch {
    if {![info exists limit_out_gates] || [llength $limit_out_gates] != 16} {
      error "the limit compare's gates were not found"
    }
    dict set fixes limit_out [trial_fix limit_out $limit_out_gates]
  } message]} {
    abandon_fix limit_out $message
  }

  set watch_nets {}

  # fix c: delayed credit
  if {[catch {
    set port [$block findBTerm mesh_req_credit]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      error "no net on port mesh_req_credit"
    }
    set buffer {}
    foreach pin [[$port getNet] getITerms] {
      if {[[$pin getMTerm] getIoType] eq "OUTPUT"} {
        set buffer [$pin getInst]
      }
    }
    if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
      error "mesh_req_credit is not driven by a buffer"
    }
    set buffer_in [$buffer findITerm A]
    set credit_net [$buffer_in getNet]
    set inverter {}
    foreach pin [$credit_net getITerms] {
      if {[[$pin getMTerm] getIoType] eq "OUTPUT"} {
        set inverter [$pin getInst]
      }
    }
    set credit_qn [register_qn u_ingress.mesh_req_credit]
    if {$inverter eq "" || ![string match INV* [[$inverter getMaster] getName]] ||
        [[$inverter findITerm A] getNet] ne $credit_qn} {
      error "[$buffer getName] is not driven by an inverter on the QN of u_ingress.mesh_req_credit"
    }
    note "credit: [$inverter getName] ([[$inverter getMaster] getName]) drives [$credit_net getName] into [$buffer getName]/A ([[$buffer getMaster] getName])"
    set credit_gates [list \
      [list flop flop [list [list net $credit_net]] {}] \
      [list out inv {{gate flop}} [list $buffer_in]]]
    dict set fixes credit [trial_fix credit $credit_gates]
  } message]} {
    abandon_fix credit $message
  }

  # summary
  foreach fix {busy limit limit_out credit} {
    if {![dict exists $fixes $fix]} {
      note "fix $fix: not timed, [join [dict get $failures $fix] {, }]"
      continue
    }
    set result [dict get $fixes $fix]
    note "fix $fix"
    foreach row [dict get $result rows] {
      lassign $row label kind name distance reached before after
      note [format "  %-5s %-7s %-20s %5.1f um %-14s setup %6s ps before, %6s ps after" \
        $label $kind $name $distance $reached $before [slack_text $after]]
    }
    if {[llength [dict get $result loads]]} {
      note "  load of line\[0\]'s nets: [join [dict get $result loads] {, }]"
    }
    note [format "  setup at SS through the fix: before %s ps, after %s ps" \
      [slack_text [dict get $result before_setup]] [slack_text [dict get $result after_setup]]]
    note [format "  design setup WNS: before %.1f ps, after %.1f ps" $base_wns [dict get $result after_wns]]
    if {$hold} {
      note [format "  hold at FF through the fix: before %s ps, after %s ps" \
        [slack_text [dict get $result before_hold]] [slack_text [dict get $result after_hold]]]
      note [format "  design hold WNS at FF: before %.1f ps, after %.1f ps" $base_whs [dict get $result after_whs]]
    }
    if {[dict get $result after_setup] eq ""} {
      dict lappend failures $fix "no timed path through the new nets"
    } elseif {[dict get $result after_setup] < 0 || [dict get $result after_wns] < 0} {
      dict lappend failures $fix [format "negative setup slack (%.1f ps through the fix, WNS %.1f ps)" \
        [dict get $result after_setup] [dict get $result after_wns]]
    }
    if {$hold && ([dict get $result after_hold] eq "" || [dict get $result after_hold] < 0)} {
      dict lappend failures $fix "hold at FF through the fix is [slack_text [dict get $result after_hold]] ps"
    }
  }

  set file [open [file join $out_dir summary.txt] w]
  puts $file [join $summary \n]
  set reasons [lmap {fix messages} $failures { string cat "$fix: " [join $messages ", "] }]
  if {[llength $reasons]} {
    puts $file "SPARE TRIAL FAILED: [join $reasons {; }]"
  } else {
    puts $file "spare trial passed"
  }
  close $file
  if {[llength $reasons]} {
    error [join $reasons "; "]
  }
} message]} {
  trial_fail $message
}
puts "spare trial passed: three fixes, the limit compare in two mappings, each alone, with setup slack at SS"
