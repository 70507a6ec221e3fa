# Kit views and wire values for the router

# The cell libraries go first, since the first Liberty file sets the units.
proc flow_read_technology {{extra_lefs {}} {extra_libs {}}} {
  global platform_tech_lef platform_cell_lefs platform_macro_lefs
  global platform_cell_libs platform_macro_libs
  read_lef $platform_tech_lef
  foreach lef [concat $platform_cell_lefs $platform_macro_lefs $extra_lefs] {
    read_lef $lef
  }
  foreach lib [concat $platform_cell_libs(SS) $platform_macro_libs $extra_libs] {
    read_liberty $lib
  }
}

proc flow_set_dont_use {} {
  set_dont_use $::platform_dont_use
}

# The kit's values, but clock wires as on M5, where the tree will run; the
# kit's clock value (51 ohm/um) is about M2's.
proc flow_set_wire_rc {} {
  source $::platform_rc_script
  set_wire_rc -clock -layer M5
}

proc flow_make_tracks {} {
  source $::platform_tracks_script
}
