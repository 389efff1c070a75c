# ==========================================================================
# rect_result_pin_east.sed: one result pin on the east edge
# ==========================================================================

# An M4 stub, as on either vertical edge
/^ *- result_tdata\[5\] + NET /,/;$/{
  s/+ LAYER M5 ( -12 -180 ) ( 12 180 )/+ LAYER M4 ( -180 -12 ) ( 180 12 )/
  s/+ FIXED ( [0-9]* 360060 ) N ;/+ FIXED ( 214056 300012 ) N ;/
}
