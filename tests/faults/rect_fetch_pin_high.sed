# ==========================================================================
# rect_fetch_pin_high.sed: one fetch pin above the lowest bank's bottom
# ==========================================================================

# At 160.044 um, above the lowest banks' bottom at 155.664 um and clear of
# the scan pins below it
/^ *- fetch_tdata\[0\] + NET /,/;$/s/+ FIXED ( 180 [0-9]* ) N ;/+ FIXED ( 180 160044 ) N ;/
