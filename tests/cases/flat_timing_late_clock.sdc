# Top constraints with one channel clocked 3 ns late

# Read the top's own constraints
source flow/constraints/vortex_pat.sdc

# Delay the clock of u_ch0 so that paths into and out of it break hold and setup
set_clock_latency 3.0 [get_pins u_ch0/core_clk]
