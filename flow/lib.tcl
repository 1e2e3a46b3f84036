# Procedures shared by the layout stages of every level

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)
source flow/scan.tcl

# Libraries
proc read_libraries {} {
  foreach library [concat $::env(LIB_FILES) $::block_libs] {
    read_liberty $library
  }
}

proc read_physical_libraries {} {
  read_lef $::platform/lef/asap7_tech_1x_201209.lef
  foreach flavor {R L SL} {
    read_lef $::platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach lef [concat $::env(MACRO_LEFS) $::block_lefs] {
    read_lef $lef
  }
}

# Constraints
# Every object query of the SDC is watched while it is read, so that a
# constraint whose pattern matches nothing fails the run after placement
# instead of leaving a warning in the log.
set constraint_misses {}

proc read_constraints {files} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::plain_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::plain_QUERY {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        lappend ::constraint_misses [list QUERY {*}$args]
      }
      return $found
    }]
  }
  foreach file $files {
    read_sdc $file
  }
  foreach query $queries {
    rename ::$query {}
    rename ::plain_$query ::$query
  }
}

proc set_wire_values {} {
  source $::platform/setRC.tcl
}

# Stage start and end
proc open_netlist {} {
  read_physical_libraries
  read_libraries
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
  set_dont_use $::env(DONT_USE_CELLS)
  read_constraints $::env(SDC_FILES)
  set_wire_values
}

proc open_stage {} {
  read_libraries
  read_db $::env(STAGE_INPUT)
  set_dont_use $::env(DONT_USE_CELLS)
  read_constraints $::env(SDC_FILES)
  set_wire_values
  set_routing_layers -signal M2-$::top_layer -clock M2-$::top_layer
}

proc save_stage {} {
  file delete -force $::env(RESULT_DIR)/failed.def
  write_def $::env(RESULT_DEF)
  write_verilog $::env(RESULT_NETLIST)
  write_db $::env(RESULT_DB)
}

proc fail_stage {message} {
  puts "FLOW FAIL $message"
  write_def $::env(RESULT_DIR)/failed.def
  exit 1
}

# Tracks
# Pitches and offsets of the kit's routing grid, in um: layer, x offset,
# x pitch, y offset, y pitch. M2 carries seven tracks in each 0.27 um row.
set track_grid {
  M1 0.009 0.036 0.009 0.036
  M3 0.009 0.036 0.009 0.036
  M4 0.009 0.036 0.012 0.048
  M5 0.012 0.048 0.012 0.048
  M6 0.012 0.048 0.016 0.064
  M7 0.016 0.064 0.016 0.064
  M8 0.116 0.080 0.116 0.080
  M9 0.116 0.080 0.116 0.080
}

proc make_routing_tracks {} {
  foreach {layer x_offset x_pitch y_offset y_pitch} $::track_grid {
    make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
  }
  foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
  }
}

# Macros
# A macro is found by its master and by the index in its hierarchical name
# (g_sram[2], u_sram_2, g_bank[1]), never by its full name.
proc find_macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

proc macro_index {inst pattern} {
  if {![regexp $pattern [$inst getName] -> index]} {
    error "no index in macro name [$inst getName]"
  }
  return $index
}

# Places each macro of a master from a dict {index {x y orientation}}.
proc place_indexed_macros {master pattern places} {
  set insts [find_macros_of $master]
  if {[llength $insts] != [dict size $places]} {
    error "[llength $insts] instances of $master, [dict size $places] planned"
  }
  foreach inst $insts {
    set index [macro_index $inst $pattern]
    lassign [dict get $places $index] x y orientation
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "macro %-32s %s at %.3f %.3f %s" [$inst getName] $master $x $y $orientation]
  }
}

# Taps
# A row piece that the tap placement leaves without a tap, as it can in the
# narrow pin channels between macros, gets taps at both ends and every
# tap_step um between, so that every cell is within reach of a tap along
# both wells.
proc add_missing_taps {tap_master tap_step} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $tap_master]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set tap_width [$master getWidth]
  set taps {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      lappend taps [$inst getBBox]
    }
  }
  set step [ord::microns_to_dbu $tap_step]
  set added 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set x_low [$box xMin]
    set x_high [$box xMax]
    set y [$box yMin]
    set covered 0
    foreach tap $taps {
      if {[$tap yMin] == $y && [$tap xMin] >= $x_low && [$tap xMax] <= $x_high} {
        set covered 1
        break
      }
    }
    if {$covered} continue
    set places [list $x_low]
    for {set x [expr {$x_low + $step}]} {$x < $x_high - $tap_width} {incr x $step} {
      lappend places [expr {$x_low + (($x - $x_low) / $site_width) * $site_width}]
    }
    set last [expr {$x_low + (($x_high - $x_low - $tap_width) / $site_width) * $site_width}]
    if {$last > [lindex $places end]} {
      lappend places $last
    }
    foreach x $places {
      set inst [odb::dbInst_create $block $master "TAP_CHANNEL_$added"]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIXED
      incr added
    }
  }
  puts "added $added taps in row pieces that the tap step missed"
}

# Checks after placement
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes {}
  set faults 0
  foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "macro $name is [$inst getPlacementStatus], not fixed"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro $name lies outside the core"
      incr faults
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        puts "macro $name overlaps $other"
        incr faults
      }
    }
    lappend boxes $name $box
  }
  return $faults
}

proc check_supply_pins {} {
  set faults 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        incr faults
      }
    }
  }
  return $faults
}

# Run on legal places only, since the check follows the rails to each cell.
proc check_supply_grid {} {
  set faults 0
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      puts "power grid of $net: $message"
      incr faults
    }
  }
  if {$faults} {
    fail_stage "$faults supply nets with cells cut off from the grid"
  }
}

# The constraint check also lists endpoints that only a set_max_delay bounds,
# such as the first stage of a reset synchronizer. An endpoint counts as
# unconstrained here only if no timed path reaches it.
proc unconstrained_endpoints {} {
  with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
  set count 0
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match *unconstrained* $name]} continue
    set pattern [string map {[ \\[ ] \\]} $name]
    if {[string first / $name] >= 0} {
      set objects [get_pins -quiet $pattern]
    } else {
      set objects [get_ports -quiet $pattern]
    }
    set timed 0
    if {[llength $objects] && $count < 100} {
      foreach path [find_timing_paths -to $objects] {
        if {abs([get_property $path slack]) < 1e6} {
          set timed 1
        }
      }
    }
    if {!$timed} {
      puts "unconstrained endpoint $name"
      incr count
    }
  }
  return $count
}

proc check_after_global_placement {} {
  set faults 0
  foreach miss $::constraint_misses {
    puts "constraint matches nothing: $miss"
    incr faults
  }
  incr faults [unconstrained_endpoints]
  incr faults [check_macros]
  incr faults [check_supply_pins]
  if {$faults} {
    fail_stage "$faults faults after global placement"
  }
  puts "checks after global placement: clean"
}

# Timing reports
# Setup slack of one clock's path group, or of all paths with the crossings
# and reset inputs that a set_max_delay bounds when no group is named.
proc report_group_slack {{group ""}} {
  set options {}
  if {$group ne ""} {
    lappend options -path_group $group
  }
  set worst 0.0
  set total 0.0
  set count 0
  foreach path [find_timing_paths {*}$options -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
    incr count
  }
  if {$group eq ""} {
    set group "all"
  }
  puts [format "group %-10s WNS %8.1f ps  TNS %10.1f ps  failing endpoints %d" $group $worst $total $count]
}

proc report_placed_timing {report_file} {
  estimate_parasitics -placement
  foreach clock [all_clocks] {
    report_group_slack [get_name $clock]
  }
  report_group_slack
  report_worst_slack -max
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $report_file
}

proc report_utilization {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy]}]
  set macro_area 0
  set cell_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight]}]
    if {[$inst isBlock]} {
      incr macro_area $area
    } elseif {[$master getType] ne "CORE_SPACER" && ![string match DECAP* [$master getName]]} {
      incr cell_area $area
    }
  }
  set scale [expr {1.0 / [$block getDbUnitsPerMicron] ** 2}]
  puts [format "utilization %.1f%% (cells %.0f um2, free area %.0f um2, macros %.0f um2)" \
    [expr {100.0 * $cell_area / ($core_area - $macro_area)}] [expr {$cell_area * $scale}] \
    [expr {($core_area - $macro_area) * $scale}] [expr {$macro_area * $scale}]]
}
