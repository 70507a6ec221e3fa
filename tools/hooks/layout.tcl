# laypnr settings for the top level's stages, kept apart from the flow's
# OpenROAD scripts. The top's setup sources this file when LAYOUT_HOOKS
# names it and calls layout_hook_settings after each read_db.

proc layout_hook_settings {design} {
  if {$design ne "knifefish_hrt"} return

  # laypnr's repair buffers nets over and into hardened blocks against
  # crosstalk, which no limit of ours asks for: 4,111 buffers on 3,936 nets
  # in run T3. Sign-off times without crosstalk, so the cure stays off.
  set_signoff_parts -noise_cures 0
}

# ECO routing on a routed top (release 1.6's metal-only fix). laypnr's
# detailed_route cures antenna violations at its end, with diodes too, which
# a metal-only fix may not add: the fix's nets are short and the sign-off
# judges antennas. check_wiring finds opens, dead ends and rings by metal.
proc layout_hook_eco_route_options {} {
  return {-skip_antennas}
}

proc layout_hook_wiring_faults {} {
  check_wiring
}
