source flow/lib.tcl
source flow/top/setup.tcl
open_corner_stage 0
remove_dead_drivers

# Clock trees
# The partitions' clock pins are sinks of the core tree, and the tree builder
# balances each of them with the insertion delay that the partition's timing
# view gives, so that the partitions' port registers are clocked with the
# spine registers. fab_clk has its registers in the hub alone. No tree wire
# runs more than 40 um between cells: a branch point in a channel that fed
# the north and south spines 60 um away each gave 95 ps on its wires.
estimate_parasitics -placement
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L -distance_between_buffers 40 {*}[tree_limits 45 $tree_skew]

# Clock gates with a tree
# The tree builder puts a BUFx16f at the root of each gated tree, which an
# ICGx1 drove at 97 ps once routed, so a gate that drives a tree becomes an
# ICGx3.
set upsized 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_R"} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      $inst swapMaster [[ord::get_db] findMaster ICGx3_ASAP7_75t_R]
      incr upsized
      break
    }
  }
}
puts "clock gates upsized to ICGx3: $upsized"

# Input buffers
buffer_bare_inputs BUFx2_ASAP7_75t_R
detailed_placement

# Chains by leaf
for {set k 0} {$k <= $fabric_chain} {incr k} {
  regroup_chain_by_leaf scan_out\[$k\]
}

# Port budgets behind the tree
set ::clock_tree_built 1
read_tree_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts
report_clock_figures
report_partition_clocks
report_corner_timing

# Early reset registers
# The partitions give the wire from a spine reset register to their
# core_rst_n pin about 150 ps, less the time by which the register's leaf
# trails the partition's own registers. These registers launch 100 ps early,
# which their hold at the partitions can spare. The earlier clock is taken
# only from a driver within 40 um, since a feed from the trunk across the
# strip drove the register's buffer at 86 ps.
foreach register [registers_at_partition_pins core_rst_n] {
  advance_register_clock $register 100 40
}
detailed_placement
estimate_parasitics -placement
report_corner_timing

# Repair
repair_design
repair_timing -setup -setup_margin 10
repair_hold 3
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_corner_timing
report_clock_figures
report_partition_clocks
report_buffer_tree scan_en
report_hold_cells
report_utilization
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $::env(RESULT_DIR)/paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $::env(RESULT_DIR)/hold_paths.txt
save_stage
