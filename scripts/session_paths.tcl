# Paths through or to given pins, on one mode and corner of a sign-off run
#
# Run in openroad with SESSION (a timing folder of a sign-off run,
# OUT/timing/MODE/CORNER), DELAY (max or min) and either THROUGH or TO, a
# pin name. Prints the worst path of each of up to 12 endpoints, then the
# worst path in full. Fails where the session, the pin or a path is missing.
set session $::env(SESSION)
if {![file readable $session/sta.tcl] || ![file readable $session/effective.sdc]} {
  puts "PATHS ERROR no sign-off session in $session"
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

set delay $::env(DELAY)
if {[info exists ::env(THROUGH)] && $::env(THROUGH) ne ""} {
  set pins [get_pins -quiet $::env(THROUGH)]
  set key -through
} elseif {[info exists ::env(TO)] && $::env(TO) ne ""} {
  set pins [get_pins -quiet $::env(TO)]
  set key -to
} else {
  puts "PATHS ERROR give THROUGH or TO"
  exit 1
}
if {[llength $pins] == 0} {
  puts "PATHS ERROR no pin matches"
  exit 1
}
set paths [find_timing_paths -path_delay $delay $key $pins -group_path_count 12 -endpoint_path_count 1]
if {[llength $paths] == 0} {
  puts "PATHS ERROR no timed path"
  exit 1
}
report_checks -path_delay $delay $key $pins -group_path_count 12 -endpoint_path_count 1 -format end
report_checks -path_delay $delay $key $pins -fields {slew cap fanout}
