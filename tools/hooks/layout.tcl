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
