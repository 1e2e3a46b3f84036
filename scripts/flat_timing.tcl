# Flat timing of the top with every partition placement, one corner and mode a session

proc fail {message} {
  puts "FLAT FAIL $message"
  exit 1
}

foreach name {CORNER MODE LIB_FILES NETLISTS FLAT_TOP TOP_SPEF PARTITION_SPEFS SDC_FILES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [concat $::env(LIB_FILES) $::env(NETLISTS) $::env(TOP_SPEF) $::env(SDC_FILES)] {
  if {![file readable $file]} {
    fail "no file $file"
  }
}
foreach {master spef} $::env(PARTITION_SPEFS) {
  if {![file readable $spef]} {
    fail "no parasitics $spef for $master"
  }
}
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]

# Design
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
if {[catch {link_design $::env(FLAT_TOP)} message]} {
  fail "link of $::env(FLAT_TOP): $message"
}

# Parasitics
# The top's own nets come from its SPEF, and each placement of a partition
# reads that partition's SPEF under its instance path, so the four banks
# share one extraction.
if {[catch {read_spef $::env(TOP_SPEF)} message]} {
  fail "parasitics of the top: $message"
}
foreach {master spef} $::env(PARTITION_SPEFS) {
  set instances [get_cells -hierarchical -quiet -filter "ref_name == $master"]
  if {![llength $instances]} {
    fail "no instance of $master in $::env(FLAT_TOP)"
  }
  foreach instance $instances {
    set path [get_full_name $instance]
    if {[catch {read_spef -path $path $spef} message]} {
      fail "parasitics of $path: $message"
    }
    puts "parasitics of $path from $spef"
  }
}

# A driver without parasitics counts only if its net has a load and carries
# a signal. The unused carry outputs (CON) of adder cells have no load, and
# tie cells drive constants, which the estimate leaves out.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
set unloaded 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {![llength $pin]} {
    fail "unparsed line of the annotation report: $line"
  }
  set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
  set constant [string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]
  if {[llength $loads] && !$constant} {
    if {$unannotated < 10} {
      puts "no parasitics on the net of $name"
    }
    incr unannotated
  } else {
    incr unloaded
  }
}
puts "drivers without parasitics: $unannotated with loads, $unloaded without loads or constant"
if {$unannotated} {
  fail "$unannotated loaded nets have no parasitics"
}

# Constraints
# Behind a clock tree the port budgets count from the mean clock arrival at
# the registers, which the constraints compute only with this flag set, as
# the flow's stages do. Without it the inputs arrived at 0 against clocks of
# about 970 ps.
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE)}]

# Port reference
# The port budgets count from one register per clock, the one nearest the
# mean clock arrival. Many registers lie within a picosecond of the mean, and
# the one picked decides how much of the clock path a port path shares with
# it, so flat timing takes the very registers that sign-off took in the same
# mode and corner, from the constraints as its timing read them. The register
# query of the constraints' arrival procedures then returns that register
# alone.
set references [dict create]
if {$::clock_tree_built} {
  if {![info exists ::env(PORT_REFERENCE_SDC)] || ![file readable $::env(PORT_REFERENCE_SDC)]} {
    fail "no constraints as sign-off read them for the port reference (PORT_REFERENCE_SDC)"
  }
  set channel [open $::env(PORT_REFERENCE_SDC)]
  foreach line [split [read $channel] "\n"] {
    if {![regexp {^set_(input|output)_delay } $line]} continue
    if {![regexp -- {-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock]} continue
    if {![regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} continue
    if {[dict exists $references $clock] && [dict get $references $clock] ne $pin} {
      fail "two port references for $clock in $::env(PORT_REFERENCE_SDC)"
    }
    dict set references $clock $pin
  }
  close $channel
  if {![dict size $references]} {
    fail "no port reference in $::env(PORT_REFERENCE_SDC)"
  }
}
rename ::all_registers ::all_registers_flat
proc ::all_registers {args} {
  if {[uplevel 1 {namespace current}] ne "::clock_arrival"} {
    return [::all_registers_flat {*}$args]
  }
  set clock [lindex $args [expr {[lsearch $args -rise_clock] + 1}]]
  set clock [get_name [lindex [get_clocks $clock] 0]]
  if {![dict exists $::references $clock]} {
    fail "sign-off took no port reference for $clock"
  }
  lappend ::reference_queries $clock
  get_pins [dict get $::references $clock]
}
set reference_queries {}
foreach sdc $::env(SDC_FILES) {
  if {[catch {read_sdc $sdc} message]} {
    fail "constraints $sdc: $message"
  }
}
rename ::all_registers {}
rename ::all_registers_flat ::all_registers
if {$::clock_tree_built && ![llength $reference_queries]} {
  fail "the constraints took no port reference from the registers"
}
dict for {clock pin} $references {
  puts "port reference $clock: $pin"
}

# Before the clock tree is built the clocks stay ideal, and hold is then
# judged without skew.
if {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE)} {
  set_propagated_clock [all_clocks]
}

# Slack by clock
# Paths between registers, across the partition boundaries too, and paths
# from and to the top's ports are judged.
set negative {}
proc slack_of {group delay scope} {
  set options [list -path_delay $delay -endpoint_path_count 1]
  if {$group ne ""} {
    lappend options -path_group $group
  }
  if {$scope eq "registers"} {
    set sets [list [list -from [all_registers -clock_pins] -to [all_registers -data_pins]]]
  } else {
    set sets [list [list -from [all_inputs -no_clocks]] [list -to [all_outputs]]]
  }
  set worst ""
  set failing {}
  foreach ends $sets {
    foreach path [find_timing_paths {*}$options {*}$ends -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set ::worst_path($scope,$group,$delay) $path
      }
    }
    foreach path [find_timing_paths {*}$options {*}$ends -group_path_count 100000 -slack_max 0] {
      dict set failing [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
  }
  set total 0.0
  foreach slack [dict values $failing] {
    set total [expr {$total + $slack}]
  }
  if {$worst eq ""} {
    set worst "none"
  }
  list $worst $total [dict size $failing]
}

set tag "$::env(CORNER) $::env(MODE)"
foreach scope {registers ports} {
  foreach clock [concat [lmap clock [all_clocks] { get_name $clock }] all] {
    set group [expr {$clock eq "all" ? "" : $clock}]
    foreach {check delay} {setup max hold min} {
      lassign [slack_of $group $delay $scope] worst total count
      puts [format "flat %-5s %-10s %-9s %-8s %-5s WNS %9s ps  TNS %11.1f ps  failing endpoints %d" \
        $::env(CORNER) $::env(MODE) $scope $clock $check \
        [expr {$worst eq "none" ? "none" : [format %.1f $worst]}] $total $count]
      if {$count && $scope ni $negative} {
        lappend negative $scope
      }
    }
  }
}

# Transitions
# Every pin of the flat design, the four bank placements each with its own
# loads, is held to the constraints' transition limits (data 160 ps in the
# base, 120 ps in the second stepping, clock 80 ps) and to the cells' own.
set slew_violations [sta::max_slew_violation_count]
if {$slew_violations eq ""} {
  fail "$tag: no count of transition violations"
}
with_output_to_variable slew_report {report_check_types -max_slew -violators -digits 1}
set worst_slew_pins [lrange [lsearch -all -inline -regexp [split $slew_report "\n"] {\(VIOLATED\)}] 0 4]
puts [format "flat %-5s %-10s transition: %d pins over their limit" $::env(CORNER) $::env(MODE) $slew_violations]
foreach line $worst_slew_pins {
  puts "  [string trim $line]"
}

# Worst paths
foreach scope {registers ports} {
  foreach delay {max min} {
    if {[info exists ::worst_path($scope,,$delay)]} {
      puts "worst $scope path, [expr {$delay eq "max" ? "setup" : "hold"}]:"
      report_checks -path_delay $delay -digits 1 -format full_clock_expanded \
        -through [get_property $::worst_path($scope,,$delay) endpoint] \
        -from [get_property $::worst_path($scope,,$delay) startpoint]
    }
  }
}

set faults {}
if {[llength $negative]} {
  lappend faults "negative slack on [join $negative { and }]"
}
if {$slew_violations} {
  lappend faults "$slew_violations pins over their transition limit"
}
if {[llength $faults]} {
  fail "$tag: [join $faults {; }]"
}
puts "FLAT PASS $tag"
