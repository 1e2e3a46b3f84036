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
foreach sdc $::env(SDC_FILES) {
  if {[catch {read_sdc $sdc} message]} {
    fail "constraints $sdc: $message"
  }
}
# Before the clock tree is built the clocks stay ideal, and hold is then
# judged without skew.
if {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE)} {
  set_propagated_clock [all_clocks]
}

# Slack by clock
# Paths between registers, across the partition boundaries too, are judged
# here. Paths from and to the top's ports are only reported: their budgets
# count from the mean clock arrival at the registers, which sign-off takes
# over the top's own registers, while flat the partitions' registers move
# it about 90 ps later.
set negative 0
proc slack_of {group delay scope} {
  set options [list -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  if {$group ne ""} {
    lappend options -path_group $group
  }
  if {$scope eq "registers"} {
    lappend options -from [all_registers -clock_pins] -to [all_registers -data_pins]
  }
  set worst 0.0
  if {$scope eq "registers"} {
    set worst 1e30
    foreach path [find_timing_paths {*}[lreplace $options 3 3 1] -slack_max 1e30] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  set total 0.0
  set count 0
  foreach path [find_timing_paths {*}$options] {
    if {$scope eq "ports" && ![port_path $path]} continue
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
    incr count
  }
  list $worst $total $count
}

proc port_path {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  expr {[get_property $start is_port] || [get_property $end is_port]}
}

set tag "$::env(CORNER) $::env(MODE)"
foreach scope {registers ports} {
  foreach clock [concat [lmap clock [all_clocks] { get_name $clock }] all] {
    set group [expr {$clock eq "all" ? "" : $clock}]
    foreach {check delay} {setup max hold min} {
      lassign [slack_of $group $delay $scope] worst total count
      puts [format "flat %-5s %-10s %-9s %-8s %-5s WNS %9.1f ps  TNS %11.1f ps  failing endpoints %d%s" \
        $::env(CORNER) $::env(MODE) $scope $clock $check $worst $total $count \
        [expr {$scope eq "ports" ? " (reported, not judged)" : ""}]]
      if {$count && $scope eq "registers"} {
        incr negative
      }
    }
  }
}
report_checks -path_delay max -group_path_count 3 -digits 1 -from [all_registers -clock_pins] -to [all_registers -data_pins]
report_checks -path_delay min -group_path_count 3 -digits 1 -from [all_registers -clock_pins] -to [all_registers -data_pins]

if {$negative} {
  fail "$tag: negative slack"
}
puts "FLAT PASS $tag"
