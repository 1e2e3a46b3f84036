# A data transition limit of 20 ps, which many nets of the routed design exceed
set_max_transition 20 [current_design]
