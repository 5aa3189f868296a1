# Engine constraints, functional mode, B0

# A0 constraints of this mode
source constraints/kva_engine_func.sdc

# Hold uncertainty
# Fast-corner correlation of first silicon widens the hold margin to 10 ps at every corner
set_clock_uncertainty -hold 10 [all_clocks]

# Data-net transition
# The revised reliability limit takes data nets to 80 ps, and clock paths keep 60 ps
set_max_transition 80 [current_design]
set_max_transition -clock_path 60 [all_clocks]
