# ==========================================================================
# layout_settings.tcl: settings of laypnr's own for the top's stages
# ==========================================================================

# laypnr buffers nets into and over hardened blocks against crosstalk, which
# no limit of the design asks for. At the top's global route that took 5,981
# buffers in 4,895 nets, a fifth of the top's cell area, so those cures are
# turned off. The setting is kept in the database.
set_signoff_parts -noise_cures 0
