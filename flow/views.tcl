source flow/lib.tcl
source flow/$::env(LEVEL)/setup.tcl

# A routed partition is timed on its tree and its extracted wires, a placed
# one on estimates with ideal clocks.
set routed [expr {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""}]
set ::clock_tree_built $routed
open_stage
if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}

# Timing model
write_timing_model -library_name $::env(DESIGN) $::env(VIEW_LIB)

# Abstract
# Every layer that the partition uses is closed over its whole area, so the
# top routes only on M7 above it.
if {$::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
