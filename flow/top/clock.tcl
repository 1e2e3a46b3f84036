source flow/lib.tcl
source flow/top/setup.tcl
open_corner_stage 0
remove_dead_drivers

# Clock trees
# The partitions' clock pins are sinks of the core tree, and the tree builder
# balances each of them with the insertion delay that the partition's timing
# view gives. fab_clk has its registers in the hub alone. The core trunk runs
# the whole strip, so it is built for M7 wires with BUFx12f and BUFx16f up to
# 100 um apart: with BUFx4 to BUFx12f every 40 um it took 25 stages and 750
# ps to reach the overflow store, and every register was balanced to that.
set_wire_rc -clock -layer M7
estimate_parasitics -placement
clock_tree_synthesis -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L -distance_between_buffers 100 {*}[tree_limits 45 $tree_skew]
set_wire_rc -clock -layer M5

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

# Partition clocks
# The tree builder leaves a partition's registers up to 30 ps ahead of the top
# registers that launch into it, most at the east end of the strip. Each
# partition whose registers lead by more than 8 ps gets its clock pin behind
# as many BUFx12f (about 20 ps each) as the lead takes.
proc partition_clock_lead {inst} {
  set master [[$inst getMaster] getName]
  set insertion [view_insertion_delay [lsearch -inline $::block_libs "*/${master}_slow.lib"]]
  set arrival [get_property [get_pins [$inst getName]/core_clk] arrival_max_rise]
  set total 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set flop [register_behind [$iterm getNet]]
    if {$flop eq ""} continue
    set total [expr {$total + [get_property [get_pins [$flop getName]/CLK] arrival_max_rise]}]
    incr count
  }
  expr {$total / $count - $arrival - $insertion}
}

proc delay_partition_clock {inst stages master} {
  set block [ord::get_db_block]
  set pin [$inst findITerm core_clk]
  set net [$pin getNet]
  set box [[[driver_of $net] getInst] getBBox]
  for {set k 0} {$k < $stages} {incr k} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "partition_clock_buffer_[$inst getId]_$k"]
    set output [odb::dbNet_create $block "partition_clock_[$inst getId]_$k"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set net $output
  }
  $pin disconnect
  $pin connect $net
}

foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isBlock]} continue
  set lead [partition_clock_lead $inst]
  set stages [expr {$lead > 8 ? int(round($lead / 20.0)) : 0}]
  puts [format "partition %s registers lead by %.1f ps: %d clock buffers" [$inst getName] $lead $stages]
  delay_partition_clock $inst $stages BUFx12f_ASAP7_75t_L
}
detailed_placement
estimate_parasitics -placement
report_partition_clocks

# Early reset registers
# The partitions give the wire from a spine reset register to their
# core_rst_n pin about 150 ps, less the time by which the register's leaf
# trails the partition's own registers. These registers launch 100 ps early,
# which their hold at the partitions can spare. The earlier clock is taken
# only from a driver within 40 um, since a feed from the trunk across the
# strip drove the register's buffer at 86 ps, or within 80 um where none is
# that near (two banks' reset paths missed by 26 and 29 ps without one).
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
