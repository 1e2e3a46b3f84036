# Slack of the paths from scan_en, on one mode and corner of a sign-off run

# Session of the run
# SESSION is a timing folder of the run (OUT/timing/MODE/CORNER). Its script
# names the libraries, database and extraction, and effective.sdc holds the
# constraints as sign-off read them, with the reference pins it chose.
set session $::env(SESSION)
if {![file readable $session/sta.tcl] || ![file readable $session/effective.sdc]} {
  puts "SCAN_EN ERROR no sign-off session in $session"
  exit 1
}
namespace eval ::so {}
set channel [open $session/sta.tcl]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^set ::so::(libs|odb|spef) } $line]} {
    eval $line
  }
}
close $channel

foreach library $::so::libs {
  read_liberty $library
}
read_db $::so::odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /

# effective.sdc is written in ns and fF, where the libraries count in ps.
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $session/effective.sdc

# Worst slack by capturing clock
# Scan flops and clock gates are counted apart, so that a tree that reaches
# only some of them shows.
set port [get_ports scan_en]
set found 0
foreach {check delay} {setup max hold min} {
  set worst [dict create]
  set sinks [dict create]
  foreach path [find_timing_paths -from $port -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set clock [get_name [get_property $path endpoint_clock]]
    set slack [get_property $path slack]
    set pin [get_full_name [get_property $path endpoint]]
    set cell [get_property [get_cells -of_objects [get_property $path endpoint]] ref_name]
    set kind [expr {[string match ICG* $cell] ? "gate" : [string match SDF* $cell] ? "flop" : "other"}]
    dict incr sinks "$clock $kind"
    if {![dict exists $worst $clock] || $slack < [lindex [dict get $worst $clock] 0]} {
      dict set worst $clock [list $slack $pin]
    }
    incr found
  }
  dict for {clock entry} $worst {
    lassign $entry slack pin
    set counts [lmap kind {flop gate other} { expr {[dict exists $sinks "$clock $kind"] ? [dict get $sinks "$clock $kind"] : 0} }]
    puts [format "SCAN_EN %-5s %-8s %-5s slack %9.1f ps  at %s  (%d scan flops, %d clock gates, %d other)" \
      $::env(CORNER) $clock $check [expr {1000 * $slack}] $pin {*}$counts]
  }
  report_checks -from $port -path_delay $delay -format full_clock_expanded -fields {slew cap fanout} -digits 4 \
    > $::env(REPORT_PREFIX).$check.rpt
}

if {!$found} {
  puts "SCAN_EN ERROR no timed path from scan_en"
  exit 1
}
