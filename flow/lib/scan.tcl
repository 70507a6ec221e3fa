# Scan flop swap by odb

# Swap every DFFHQN flop for the SDFH of the same drive and threshold.
# dbInst swapMaster refuses masters with more pins, so each flop is made
# again under its own name and its nets are moved over. SE goes to the scan
# enable port and SI to one tie-low net until the chains are stitched.
proc flow_swap_scan_flops {scan_enable tie_cell} {
  set db [ord::get_db]
  set block [ord::get_db_block]

  set enable_term [$block findBTerm $scan_enable]
  if {$enable_term eq "NULL" || [$enable_term getNet] eq "NULL"} {
    flow_fail "scan swap: no net on port $scan_enable"
  }
  set enable_net [$enable_term getNet]

  lassign $tie_cell tie_master_name tie_pin
  set tie_net [odb::dbNet_create $block scan_tie_low]
  set tie [odb::dbInst_create $block [$db findMaster $tie_master_name] scan_tie_low]
  [$tie findITerm $tie_pin] connect $tie_net

  set swapped 0
  foreach inst [$block getInsts] {
    set old_master [$inst getMaster]
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(L|R|SL)$} [$old_master getName] -> drive vt]} continue
    set new_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$new_master eq "NULL"} {
      flow_fail "scan swap: no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $new_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $enable_net
    [$flop findITerm SI] connect $tie_net
    incr swapped
  }

  set left 0
  foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} { incr left }
  }
  if {$left} {
    flow_fail "scan swap: $left flops without a scan twin remain"
  }
  puts "scan swap: $swapped flops now SDFH, SE on $scan_enable, SI on scan_tie_low"
  return $swapped
}
