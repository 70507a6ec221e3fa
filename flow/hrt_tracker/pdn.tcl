# Tracker partition power grid: M1 and M2 rails, M5 straps as the supply pins

source [file join [file dirname [info script]] setup.tcl]

block_open 1_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
# The rails follow the rows, and the M5 straps are the partition's supply
# pins, which the via stacks from the top's M8 and M9 mesh reach. A strap
# pair every 5.4 um keeps the rails short: at a generous 3 W/mm2, a VDD rail
# between two straps feeds two rows of 5.4 um, about 14 uA, and with the
# kit's 46 ohm/um on M2 it drops under 0.5 mV, against the 1% (6.3 mV at SS)
# that the partition is given.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# header memories
# Their VDD and VSS are M4 bars across the whole macro, which the M5 straps
# cross, so a via from M4 to M5 at each crossing joins them.
set memory_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $memory_masters} {
    lappend memory_masters [$master getName]
  }
}
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memory_masters \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

flow_check_supplies {VDD VSS}
flow_write_stage $block_dir 2_pdn
