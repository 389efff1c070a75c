# ==========================================================================
# fetch_pin_moved.sed: one fetch pin one M5 track east
# ==========================================================================

# The shape is moved against the pin's location, which stays as it is,
# because sed cannot add to the location itself
/^ *- fetch_tdata\[100\] + NET /,/;$/s/+ LAYER M5 ( -12 -180 ) ( 12 180 )/+ LAYER M5 ( 36 -180 ) ( 60 180 )/
