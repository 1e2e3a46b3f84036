# Synthesis of one level, driven by the Makefile through the environment

set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
file mkdir $out
set_thread_count $env(THREADS)

# Libraries
# Standard cells come first because the first library sets the units (ps, fF).
foreach library $env(SYNTH_LIBS) {
  read_liberty $library
}
foreach library $env(SYNTH_MACRO_LIBS) {
  read_liberty $library
}
set_dont_use $env(DONT_USE_CELLS)

# Sources
set options {}
foreach box $env(SYNTH_BLACKBOXES) {
  lappend options -blackbox $box
}
foreach parameter $env(SYNTH_PARAMETERS) {
  lappend options -parameter $parameter
}
read_rtl -top $top {*}$options $env(SYNTH_RTL)

# Registers
# Registers keep their names and are neither joined nor dropped when constant,
# so that the sign-off comparison with the RTL pairs every one of them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Unit borders
# A run for the cell count by unit keeps every module as a unit of its own,
# with logic still optimized across the borders.
if {[info exists env(SYNTH_KEEP_HIERARCHY)] && $env(SYNTH_KEEP_HIERARCHY)} {
  set_keep_hierarchy -all -across
}

# Constraints
foreach sdc $env(SYNTH_SDC) {
  read_sdc -read_dir /opt/signoff $sdc
}

# Clock gates
# An instantiated gate whose enable is constant would otherwise be removed.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

# Effort
# A level given an effort in the make include is mapped at it, the others at
# the default.
set effort {}
if {[info exists env(SYNTH_EFFORT)] && $env(SYNTH_EFFORT) ne ""} {
  set effort [list -effort $env(SYNTH_EFFORT)]
}
synthesize {*}$effort -stages $out/stages

# Reports
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt

# Share of each threshold voltage
set counts [dict create]
set total 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavor]} {
    continue
  }
  dict incr counts $flavor
  incr total
}
set report [open $out/vt.txt w]
puts $report [format "%-8s %8s %7s" flavor cells share]
dict for {flavor count} $counts {
  puts $report [format "%-8s %8d %6.1f%%" $flavor $count [expr {100.0 * $count / max($total, 1)}]]
}
puts $report [format "%-8s %8d" total $total]
close $report

write_netlist $out/netlist.v

# Hardened partitions
# A partition is built once, with the same PUB_DEPTH as the top, so its
# instances lose their parameter values, which the timing tools cannot read
# on a cell of a library.
if {[llength $env(SYNTH_BLACKBOXES)]} {
  set channel [open $out/netlist.v r]
  set text [read $channel]
  close $channel
  foreach box $env(SYNTH_BLACKBOXES) {
    regsub -all -line "^(\\s*$box)\\s+#\\(\[^;\]*?\\)\\s+(\\S+\\s+\\()" $text {\1 \2} text
  }
  set channel [open $out/netlist.v w]
  puts -nonewline $channel $text
  close $channel
}
