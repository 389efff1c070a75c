# ==========================================================================
# se_tied_off.sed: first clock gate's scan enable tied low
# ==========================================================================

# The hold space remembers the edit, so that later gates keep their SE
/^ *ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]* /,/\.SE(/{
    x
    /^planted$/{
        x
        b
    }
    x
    s/\.SE([^)]*)/.SE(1'b0)/
    T
    x
    s/.*/planted/
    x
}
