source flow/lib.tcl
source flow/top/setup.tcl

# Partitions from their ECO views
set block_libs {build/bank/eco_views/l2p_bank_slow.lib build/overflow/eco_views/l2p_overflow_slow.lib}
set block_fast_libs {build/bank/eco_views/l2p_bank_fast.lib build/overflow/eco_views/l2p_overflow_fast.lib}
open_corner_stage 1
foreach corner $corner_names {
  read_spef -corner $corner $::env(BASE_SPEF)
}

# Hold ends and transitions
proc report_eco_timing {slew_file} {
  report_corner_timing
  foreach corner $::corner_names {
    set count 0
    foreach path [find_timing_paths -corner $corner -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      incr count
    }
    puts "corner $corner hold failing endpoints $count"
  }
  with_output_to_variable violators {report_check_types -max_slew -violators}
  set channel [open $slew_file w]
  puts $channel $violators
  close $channel
  puts "pins over their transition limit: [regexp -all {VIOLATED} $violators]"
}

# Base database
# Every cell but the fill is recorded with its master and place, so that
# the cells that the ECO adds, resizes or moves can be counted against it.
set block [ord::get_db_block]
set base [dict create]
set base_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  dict set base [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
  if {![$inst isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    incr base_cells
  }
}
puts "base database: $base_cells standard cells without taps and fill"
report_eco_timing $::env(RESULT_DIR)/base_slew.txt
report_hold_cells

# Edits on the routed database
remove_fillers
global_route -start_incremental

# Transitions
# Repair aims 20% under the 120 ps limit, since the new wires are only
# estimated until they are routed and extracted. At 10% one pin of a buffer
# chain on the top's own nets came to 129 ps in flat timing of the routed
# ECO. Clock nets are left out by repair itself.
set slew_margin 20
repair_design -slew_margin $slew_margin

# Hold
# The top's own ends are padded to 4 ps, as in the overflow store.
set hold_margin 4
repair_hold $hold_margin

# Transitions that the hold cells broke
# A delay cell that hold repair puts at the driver of a long net can drive
# that net at over 200 ps, as at the top. Repair then speeds it up, and hold
# is repaired once more.
set slew_misses [sta::max_slew_violation_count]
puts "pins over their transition limit after hold repair: $slew_misses"
if {$slew_misses > 0} {
  repair_design -slew_margin $slew_margin
  repair_hold $hold_margin
}

# Setup is repaired only where the hold cells took it below zero, and no
# buffer of the base is taken out.
if {[worst_setup_slack] < 0} {
  repair_timing -setup -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
}

# Legalization of the new and resized cells
# Every other cell is held while the rows are legalized, so that only the
# cells that the ECO placed or grew can move.
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base $name]} {
    dict set changed $name added
  } elseif {[[$inst getMaster] getName] ne [lindex [dict get $base $name] 0]} {
    dict set changed $name resized
  }
}
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Count against the base
# A resized cell that legalization shifted counts as moved too.
set counts [dict create added 0 resized 0 moved 0]
dict for {name kind} $changed {
  dict incr counts $kind
}
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base $name]} {
    lassign [dict get $base $name] master location orient
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      dict incr counts moved
      lappend touched $inst
      continue
    }
  }
  if {[dict exists $changed $name]} {
    lappend touched $inst
  }
}
set cell_counts [format "ECO cells: %d added (cap %d), %d resized, %d moved (cap %d), of %d base cells" \
  [dict get $counts added] [expr {int(0.04 * $base_cells)}] [dict get $counts resized] \
  [dict get $counts moved] [expr {int(0.02 * $base_cells)}] $base_cells]
puts $cell_counts

# Routing of the touched nets
proc destroy_wires {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

set nets {}
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
}
set nets [lsort -unique $nets]
destroy_wires $nets
puts "wires destroyed on [llength $nets] touched nets"
global_route -end_incremental

# An ECO's detailed route can stop on a pin without an access point
# (DRT-1231), on a net that the ECO did not touch. That net's wires are
# destroyed too and the route runs again, at most twice.
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $::env(RESULT_DIR)/route_drc.rpt -bottom_routing_layer M2 \
      -top_routing_layer $top_layer -verbose 1} message]} break
  set pins [lmap {match pin} [regexp -all -inline {No access point for (\S+?)\.(?:\s|$)} $message] { set pin }]
  if {$attempt > 2 || ![llength $pins]} {
    fail_stage "detailed route: $message"
  }
  set retried {}
  foreach pin $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      fail_stage "detailed route: no instance for the pin $pin"
    }
    lappend retried [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
  }
  destroy_wires $retried
  puts "detailed route stopped on [llength $pins] pins without access, their nets are routed again"
}

# Fill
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
write_spef $::env(RESULT_SPEF)
foreach corner $corner_names {
  read_spef -corner $corner $::env(RESULT_SPEF)
}

# Reports
report_eco_timing $::env(RESULT_DIR)/slew.txt
report_clock_figures
report_partition_clocks
report_hold_cells
puts $cell_counts
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $::env(RESULT_DIR)/paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $::env(RESULT_DIR)/hold_paths.txt
