source flow/lib.tcl
source flow/$::env(LEVEL)/setup.tcl
open_stage

# Timing model
estimate_parasitics -placement
write_timing_model -library_name $::env(DESIGN) $::env(VIEW_LIB)

# Abstract
# Every layer that the partition uses is closed over its whole area, so the
# top routes only on M7 above it.
if {$::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
