# ASAP7 views of both levels, from the kit in $FLOW_HOME

set platform_dir [file join $::env(FLOW_HOME) platforms asap7]

# threshold voltages
# Placed with ideal clocks at SS, the tracker had 23 ps of setup slack in RVT
# alone, 80 ps with LVT beside it and 88 ps with SLVT as well, which then took
# 2.6% of the instances. We keep SLVT for the repairs after the clock tree and
# routing, and the flow stops if it passes 35% of the instances.
set platform_vts {L R SL}

# macros of the design
# fakeregfile_128x64 is withdrawn: it is kept out of every list, so that an
# instance of it fails synthesis and linking instead of reaching the layout.
set platform_macros {fakeregfile_64x64 fakeram7_256x32}
set platform_withdrawn {fakeregfile_128x64}
foreach macro $platform_withdrawn {
  if {$macro in $platform_macros} {
    error "platform.tcl: $macro is withdrawn and must not be listed"
  }
}

# technology and cell LEF
set platform_tech_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
set platform_cell_lefs {}
foreach vt $platform_vts {
  lappend platform_cell_lefs [file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
set platform_macro_lefs {}
foreach macro $platform_macros {
  lappend platform_macro_lefs [file join $platform_dir lef $macro.lef]
}

# Liberty by corner: SS for synthesis and placement, TT and FF for sign-off.
# The macros have a typical view only, which serves every corner.
set platform_lib_groups {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz SEQ 220123 .lib SIMPLE 211120 .lib.gz}
foreach corner {SS TT FF} {
  set files {}
  foreach vt $platform_vts {
    foreach {group date suffix} $platform_lib_groups {
      lappend files [file join $platform_dir lib NLDM asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${date}${suffix}]
    }
  }
  set platform_cell_libs($corner) $files
}
set platform_macro_libs {}
foreach macro $platform_macros {
  lappend platform_macro_libs [file join $platform_dir lib NLDM $macro.lib]
}

# cells that neither synthesis nor repair may use
# The thin *xp* and *x1p* cells crowd the pins, DFFHQx4 and the other
# flops listed have no scan twin, and the latches are not wanted.
# ICG cells stay usable, unlike in the kit's own list.
set platform_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDFL*}

# scan flops come from the swap after the floorplan, never from synthesis
set platform_synthesis_dont_use [concat $platform_dont_use {SDFH*}]

set platform_site asap7sc7p5t
set platform_tap_cell TAPCELL_ASAP7_75t_R
set platform_tie_low {TIELOx1_ASAP7_75t_R L}
set platform_tie_high {TIEHIx1_ASAP7_75t_R H}
set platform_tap_distance 25
set platform_rc_script [file join $platform_dir setRC.tcl]
set platform_tracks_script [file join $platform_dir openRoad make_tracks.tcl]
set platform_rcx_rules [file join $platform_dir rcx_patterns.rules]

# make reads the lists through tclsh: tclsh platform.tcl NAME [CORNER]
if {[info exists ::argv0] && [file tail $::argv0] eq "platform.tcl"} {
  lassign $::argv name corner
  if {$corner ne ""} {
    puts [join [set platform_${name}($corner)]]
  } else {
    puts [join [set platform_$name]]
  }
}
