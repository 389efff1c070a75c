# ==========================================================================
# periods.sdc: the clock periods, in ps, that every constraint file takes
# ==========================================================================

# Each constraint file of both levels sources this file, and every bound
# below derives from these values. The sign-off design files and the own
# checks read core_period from here (make's CORE_PERIOD_PS).

# Functional clocks: clk_core at 1.1 GHz (revision C), clk_fab as before
set core_period   909
set fabric_period 1333

# Scan shift: every clock at 10 ns
set shift_period  10000

# Crossings between clk_core and clk_fab: bounded by the shorter functional
# period, so that two Gray bits launched one core cycle apart land in order,
# whichever clock samples them
set crossing_bound [expr {min($core_period, $fabric_period)}]

# Reset ports into their synchronizers' first stages: two core periods. The
# port's arrival already holds its 500 ps budget after the mean clock
# arrival (about 380 ps at the top), so one period would leave no time for
# the wire. A reset level is held for at least 16 ns.
set reset_bound [expr {2 * $core_period}]
