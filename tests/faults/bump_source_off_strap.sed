# ==========================================================================
# bump_source_off_strap.sed: first VSS source onto the VDD strap
# ==========================================================================

# VSS straps on M9 are centred on x = 3 + 10k um and VDD straps 5 um east
# of them, so the x that ends in 3 becomes one that ends in 8
/^sources\.VSS = \[/,/^\]/{
    0,/^ *\["M9", [0-9]*3\.000, /s/^\( *\["M9", [0-9]*\)3\.000, /\18.000, /
}
