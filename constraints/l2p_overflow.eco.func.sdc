# l2p_overflow, functional mode of the second stepping (ps, fF)
source constraints/l2p_overflow.func.sdc

# Hold uncertainty
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Transition limits
# Data nets tighten from 160 ps to 120 ps, and clock paths keep 80 ps.
set_max_transition 120 [current_design]
set_max_transition -clock_path 80 [all_clocks]
