# Channel constraints with a clock-path slew limit

# Read the channel's own constraints
source flow/constraints/pat_channel.sdc

# Limit the clock-path slew below what an unbuffered clock net reaches
set_max_transition 0.15 -clock_path [all_clocks]
