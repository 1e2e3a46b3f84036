# l2p_bank, scan shift mode (ps, fF)

# Core clock
# The tester drives the clock at 100 MHz in shift.
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 5 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its delays take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Transition limits
set_max_transition 160 [current_design]
set_max_transition -clock_path 80 [all_clocks]

# Loads
set_load 10 [all_outputs]

# Port budgets
# In shift the top gives every port 4 ns of the 10 ns cycle outside, as the
# tester does at the chip's pins, and the partition keeps the same share.
# scan_en is timed here like the other inputs, so its paths to the scan flops
# and the clock gates' test enables are checked in this mode only.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set inputs [get_ports {core_rst_n scan_en bank_id* rq_valid rq_opcode* rq_line* rq_entry* rq_addr* rq_tag* rs_credit* in_valid in_kind* in_line* in_block* in_last in_data* out_credit* scan_in*}]
set outputs [get_ports {rq_credit rq_hold rs_valid rs_class rs_status* rs_tag* rs_data* in_credit out_valid out_dest out_kind* out_line* out_block* out_entry* out_last out_data* scan_out*}]
set_input_delay {*}$core -max 4000 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 4000 $outputs
set_output_delay {*}$core -min 0 $outputs
