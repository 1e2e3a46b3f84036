source flow/lib.tcl
source flow/$::env(LEVEL)/setup.tcl
open_corner_stage 1

# Fill
# Plain fillers only: decap cells carry M1 that can come too close to the
# wires once they are routed.
filler_placement [concat {*}[lmap flavor {R L SL} { list FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor }]]
global_connect
check_placement -verbose
check_supply_grid
check_antennas -report_file $::env(RESULT_DIR)/antenna.rpt

# Database and DEF ahead of extraction, which drops the router's patches
report_hold_cells
report_utilization
save_stage

# Extraction
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
write_spef $::env(RESULT_DIR)/final.spef
read_spef $::env(RESULT_DIR)/final.spef

# Reports
report_corner_timing
report_clock_figures
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $::env(RESULT_DIR)/paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $::env(RESULT_DIR)/hold_paths.txt
