# Scan chains ordered by clock branch with short walks, once the tree stands
#
# As in release 1.2, the flops of each clock are grouped by the leaf net that
# clocks them and the groups are walked in a serpentine over their centres,
# so that only the links between groups see the tree's skew. Release 1.2
# walked each group in a serpentine of its own, which ends at a corner of the
# group whatever lies next, and doubled the chains' wire. Here each group is
# entered at the flop nearest the end of the group before and left at the
# flop nearest the next group, and the walk between the two is a nearest
# neighbour path shortened by 2-opt.

source [file join [file dirname [file dirname [file normalize [info script]]]] knifefish_hrt_impl2 scan_order.tcl]

# Open path through the flops from the one at index first to the one at
# index last: nearest neighbour, then 2-opt with both ends held.
proc order_group_path {flops first last} {
  set path [list [lindex $flops $first]]
  set left {}
  for {set index 0} {$index < [llength $flops]} {incr index} {
    if {$index != $first && $index != $last} { lappend left [lindex $flops $index] }
  }
  while {[llength $left]} {
    set at [lrange [lindex $path end] 1 2]
    set best 0
    set best_distance [flow_scan_distance $at [lrange [lindex $left 0] 1 2]]
    for {set index 1} {$index < [llength $left]} {incr index} {
      set distance [flow_scan_distance $at [lrange [lindex $left $index] 1 2]]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    lappend path [lindex $left $best]
    set left [lreplace $left $best $best]
  }
  if {$last != $first} { lappend path [lindex $flops $last] }

  # 2-opt: reverse the stretch i..j where that shortens the links at its ends.
  set count [llength $path]
  set points [lmap flop $path { lrange $flop 1 2 }]
  set better 1
  while {$better} {
    set better 0
    for {set i 1} {$i < $count - 2} {incr i} {
      for {set j [expr {$i + 1}]} {$j < $count - 1} {incr j} {
        set a [lindex $points $i-1]
        set b [lindex $points $i]
        set c [lindex $points $j]
        set d [lindex $points $j+1]
        if {[flow_scan_distance $a $c] + [flow_scan_distance $b $d] <
            [flow_scan_distance $a $b] + [flow_scan_distance $c $d]} {
          set path [concat [lrange $path 0 $i-1] [lreverse [lrange $path $i $j]] [lrange $path $j+1 end]]
          set points [concat [lrange $points 0 $i-1] [lreverse [lrange $points $i $j]] [lrange $points $j+1 end]]
          set better 1
        }
      }
    }
  }
  return $path
}

proc order_nearest {flops point} {
  set best 0
  set best_distance [flow_scan_distance $point [lrange [lindex $flops 0] 1 2]]
  for {set index 1} {$index < [llength $flops]} {incr index} {
    set distance [flow_scan_distance $point [lrange [lindex $flops $index] 1 2]]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  return $best
}

# Walk of one clock's groups for impl2_order_scan_chains: a serpentine over
# the group centres, each group from the flop nearest where the walk stands
# to the flop nearest the next group's centre.
proc order_walk_short {groups row_height} {
  set centres [lmap {leaf flops} $groups {
    concat [list $leaf] [order_centre_of $flops]
  }]
  set order [flow_scan_serpentine $centres $row_height]
  set walk {}
  set at {}
  for {set index 0} {$index < [llength $order]} {incr index} {
    set flops [dict get $groups [lindex $order $index 0]]
    set next [lindex $order $index+1]
    if {[llength $next]} {
      set last [order_nearest $flops [lrange $next 1 2]]
    } else {
      set last -1
    }
    if {[llength $at]} {
      set first [order_nearest $flops $at]
    } elseif {[llength $next]} {
      # the walk's start: the flop farthest from the next group
      set first 0
      set far -1
      for {set flop 0} {$flop < [llength $flops]} {incr flop} {
        set distance [flow_scan_distance [lrange $next 1 2] [lrange [lindex $flops $flop] 1 2]]
        if {$distance > $far} {
          set first $flop
          set far $distance
        }
      }
    } else {
      set first 0
    }
    # At the walk's end, or where one flop is nearest to both sides, the
    # path ends wherever its own walk leaves it.
    if {$last < 0 || $last == $first} {
      set last $first
    }
    set path [order_group_path $flops $first $last]
    lappend walk {*}$path
    set at [lrange [lindex $walk end] 1 2]
  }
  return $walk
}

