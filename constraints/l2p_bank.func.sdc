# l2p_bank, functional mode (ps, fF)

# Core clock
create_clock -name core_clk -period 937 [get_ports core_clk]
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

# Scan off
# scan_en must be low in functional operation, and its paths are timed in scan_shift.
set_case_analysis 0 [get_ports scan_en]

# Loads
set_load 10 [all_outputs]

# Link ports
# Every link port is registered inside the partition. The outside of a link
# path is the top's spine: a register, up to about 350 um of buffered wire in
# the channel (from a south chain stage across two banks) and the mux that
# lets a beat into the chain. Inputs give the outside 560 ps of the 937 ps
# cycle, since their register sits at the pin.
# An output register may sit in the datapath column, 50 um or more from its
# pin, so outputs keep 437 ps inside and give the outside 500 ps. The top sees
# these budgets through the partition's timing views.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set link_inputs [get_ports {bank_id* rq_valid rq_opcode* rq_line* rq_entry* rq_addr* rq_tag* rs_credit* in_valid in_kind* in_line* in_block* in_last in_data* out_credit*}]
set link_outputs [get_ports {rq_credit rq_hold rs_valid rs_class rs_status* rs_tag* rs_data* in_credit out_valid out_dest out_kind* out_line* out_block* out_entry* out_last out_data*}]
set_input_delay {*}$core -max 560 $link_inputs
set_input_delay {*}$core -min 0 $link_inputs
set_output_delay {*}$core -max 500 $link_outputs
set_output_delay {*}$core -min 0 $link_outputs

# Reset
# The synchronous reset fans out to every register of the partition, so it is
# the one input that is not registered at the pin. The top drives it from a
# spine register beside the pin (about 150 ps with the wire) and the buffer
# tree inside gets the rest of the cycle.
set_input_delay {*}$core -max 150 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]

# Scan ports
# The chain segments of the partition are core chains, timed like the links outside shift.
set_input_delay {*}$core -max 560 [get_ports {scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_in*}]
set_output_delay {*}$core -max 500 [get_ports {scan_out*}]
set_output_delay {*}$core -min 0 [get_ports {scan_out*}]
