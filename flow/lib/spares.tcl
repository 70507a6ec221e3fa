# Spare cells for fixes in metal alone: clusters placed after global
# placement, so that legalization, the clock tree, repair and fill see them

# cluster mix
# Master and count of one cluster, derived in the specification (Release
# 1.4, Spare cells). Gates are LVT, so that a fix that reaches across a
# cluster keeps its setup slack, and the flops are the design's own RVT scan
# flop, so that a later fix can also put one on a chain.
set spare_mix {
  INVx2_ASAP7_75t_L 2
  NAND2x1_ASAP7_75t_L 1
  NOR2x1_ASAP7_75t_L 2
  AND2x2_ASAP7_75t_L 1
  OR2x2_ASAP7_75t_L 2
  AND3x1_ASAP7_75t_L 1
  AND4x1_ASAP7_75t_L 2
  OR4x1_ASAP7_75t_L 1
  AND5x1_ASAP7_75t_L 1
  AO21x1_ASAP7_75t_L 1
  OAI21x1_ASAP7_75t_L 1
  XNOR2x2_ASAP7_75t_L 1
  SDFHx1_ASAP7_75t_R 2
}
set spare_tie_loads 16

# cells are laid in rows of about this width (um) around the site
set spare_row_width 3.5

# Short lower-case name of a master, such as nand2 for NAND2x1_ASAP7_75t_L.
proc spare_kind {master} {
  regexp {^([A-Z0-9]+?)x} $master -> kind
  return [string tolower $kind]
}

proc spare_is_flop {master} {
  return [string match SDFH* $master]
}

# Nearest scan flop outside the spares, for its scan enable net.
proc spare_nearest_scan_enable {x y} {
  set best {}
  foreach inst [[ord::get_db_block] getInsts] {
    set se [$inst findITerm SE]
    if {$se eq "NULL" || [$se getNet] eq "NULL" || [string match spare_* [$inst getName]]} continue
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance [$se getNet]]
    }
  }
  if {![llength $best]} {
    flow_fail "spares: no scan flop to take a scan enable net from"
  }
  return [lindex $best 1]
}

# Places one cluster of the mix at each site and ties its inputs low. A site
# is {x y} in um, or {x y width} for a narrow place, where the width stands
# in for spare_row_width, or {x y width gates} for a place too narrow for a
# flop, which gets the mix without its flops. Flops take the clock port's
# net, on which the tree builder will balance them, and the scan enable net
# of the nearest scan flop.
proc spare_place_clusters {sites clock_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [[$db getTech] getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set clock_term [$block findBTerm $clock_port]
  if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} {
    flow_fail "spares: no net on clock port $clock_port"
  }
  set clock_net [$clock_term getNet]
  lassign $::platform_tie_low tie_name tie_pin
  set tie_master [$db findMaster $tie_name]
  if {$tie_master eq "NULL"} {
    flow_fail "spares: no cell $tie_name"
  }

  set cluster 0
  set total 0
  foreach site $sites {
    lassign $site site_x site_y row_width contents
    if {$row_width eq ""} {
      set row_width $::spare_row_width
    }
    set prefix [format spare_c%02d $cluster]

    # cells of the mix
    set cells {}
    foreach {master_name count} $::spare_mix {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        flow_fail "spares: no cell $master_name"
      }
      if {$contents eq "gates" && [spare_is_flop $master_name]} continue
      for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block $master ${prefix}_[spare_kind $master_name]_$index]
        lappend cells $inst
      }
    }

    # tie cells, each with at most spare_tie_loads inputs
    set inputs {}
    foreach inst $cells {
      set flop [spare_is_flop [[$inst getMaster] getName]]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
        if {$flop && [$mterm getName] in {CLK SE}} continue
        lappend inputs $iterm
      }
    }
    # A tie net is not named after its cell, since the sign-off's netlist
    # reader refuses a cell and a net of one name.
    set tie_nets {}
    set tie_count [expr {([llength $inputs] + $::spare_tie_loads - 1) / $::spare_tie_loads}]
    for {set index 0} {$index < $tie_count} {incr index} {
      set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_$index]
      set net [odb::dbNet_create $block ${prefix}_low_$index]
      [$tie findITerm $tie_pin] connect $net
      lappend tie_nets $net
      lappend cells $tie
    }
    set position 0
    foreach iterm $inputs {
      $iterm connect [lindex $tie_nets [expr {$position / $::spare_tie_loads}]]
      incr position
    }
    foreach net $tie_nets {
      $net setDoNotTouch 1
    }

    # flop clock and scan enable
    set x_dbu [expr {round($site_x * $dbu)}]
    set y_dbu [expr {round($site_y * $dbu)}]
    foreach inst $cells {
      if {[spare_is_flop [[$inst getMaster] getName]]} {
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SE] connect [spare_nearest_scan_enable $x_dbu $y_dbu]
      } else {
        $inst setDoNotTouch 1
      }
    }

    # Rows of about the site's width around it; legalization moves them
    # onto free sites.
    set width_limit [expr {round($row_width * $dbu)}]
    set rows 1
    set run 0
    foreach inst $cells {
      set width [[$inst getMaster] getWidth]
      if {$run > 0 && $run + $width > $width_limit} {
        incr rows
        set run 0
      }
      incr run $width
    }
    set x0 [expr {($x_dbu - $width_limit / 2) / $site_width * $site_width}]
    set y0 [expr {max(0, ($y_dbu - $rows * $row_height / 2) / $row_height * $row_height)}]
    set x $x0
    set y $y0
    foreach inst $cells {
      set width [[$inst getMaster] getWidth]
      if {$x > $x0 && $x + $width > $x0 + $width_limit} {
        set x $x0
        incr y $row_height
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x $width
    }

    incr total [llength $cells]
    incr cluster
  }
  puts "spares: $cluster clusters, $total cells, inputs tied low, flops on $clock_port and the\
    nearest scan enable net"
}
