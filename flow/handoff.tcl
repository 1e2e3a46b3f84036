source flow/lib.tcl

# Design
# One corner a session: the partitions' timing views of that corner stand in
# for the blocks, and the routed top is timed on its own extraction.
set block_libs $::env(BLOCK_LIBS)
read_libraries
read_db $::env(STAGE_INPUT)
read_spef $::env(VIEW_SPEF)

# Constraints
# The port budgets count from the mean arrival of the built tree, so the
# parasitics are read first. The SDC carries no driving cells, which the
# timing model would otherwise count into every arc.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILES)
set_propagated_clock [all_clocks]
foreach miss $constraint_misses {
  puts "constraint matches nothing: $miss"
}
if {[llength $constraint_misses]} {
  puts "HANDOFF FAIL [llength $constraint_misses] constraints match nothing"
  exit 1
}

# Figures of the corner
report_worst_slack -max
report_worst_slack -min
foreach clock {core_clk fab_clk} {
  puts [format "corner %s %s mean register clock arrival %.1f ps" $::env(CORNER) $clock [mean_clock_arrival $clock]]
}

# Timing model
write_timing_model -library_name $::env(DESIGN) $::env(VIEW_LIB)

# Abstract
# Every layer that the top uses is closed over the whole strip, so the chip
# routes over it on M8 and M9 only.
if {$::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
