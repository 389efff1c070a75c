# ==========================================================================
# layout_settings.tcl: settings of laypnr's own for the top's stages
# ==========================================================================

# laypnr buffers long nets against crosstalk, which sign-off does not
# analyse, so the cures stay on as the tool sets them. A double-spacing
# rule or an upper layer range on the long nets took off at most 5% of
# their buffers (run T9).
set_signoff_parts -reset
