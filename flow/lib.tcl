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
  set_routing_layers -signal M2-$::top_layer -clock $::clock_layers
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

# Router hooks
# Options that only some routers take come from the hook file that the make
# include names. Without one the tree is built with the router's defaults.
proc tree_limits {slew skew} {
  return {}
}

if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

# Corners
# Stages from the clock tree on read both corners: setup is repaired at the
# slow one and hold at both. The SRAM has one view, which serves both.
set corner_names {slow fast}

proc read_corner_libraries {} {
  define_corners {*}$::corner_names
  foreach library [concat $::env(LIB_FILES) $::block_libs] {
    read_liberty -corner slow $library
  }
  set fast_block_libs [expr {[info exists ::block_fast_libs] ? $::block_fast_libs : {}}]
  foreach library [concat $::env(FAST_LIB_FILES) $fast_block_libs] {
    read_liberty -corner fast $library
  }
}

# Opens a stage behind the placement. With tree set, the clock tree is
# built, so the port budgets of the constraints count from the mean clock
# arrival at the registers.
proc open_corner_stage {tree} {
  read_corner_libraries
  read_db $::env(STAGE_INPUT)
  set_dont_use $::env(DONT_USE_CELLS)
  set ::clock_tree_built $tree
  read_tree_constraints
  if {$tree} {
    set_propagated_clock [all_clocks]
  }
  set_wire_values
  set_wire_rc -clock -layer M5
  set_routing_layers -signal M2-$::top_layer -clock $::clock_layers
}

proc read_tree_constraints {} {
  read_constraints $::env(SDC_FILES)
}

# The kit's delay cells, which the platform bars with the other small cells,
# serve hold repair alone. Left free for every repair, they also stood in
# long wires as slew buffers, about 70 ps a stage.
set delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Macro clocks
# The tree builder would give the SRAMs a tree of their own and clock them
# well ahead of the registers, which costs hold cells at every SRAM input.
# Their clock pins leave the net before the tree is built and get a buffer
# of their own after it, beside the pin and fed from the net that feeds the
# nearest register leaf buffer, so that they are clocked with the registers.
proc detach_macro_clocks {master pin} {
  set detached {}
  foreach inst [find_macros_of $master] {
    set iterm [$inst findITerm $pin]
    lappend detached $iterm [$iterm getNet]
    $iterm disconnect
  }
  return $detached
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Leaf buffers of the tree under a net: buffers that drive register clock
# pins, reached through buffers alone (no gate, no inverter).
proc leaf_buffers_under {net} {
  set leaves {}
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach current $front {
      set drives_register 0
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
          lappend next [[$inst findITerm Y] getNet]
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* $master]} {
          set drives_register 1
        }
      }
      if {$drives_register} {
        foreach iterm [$current getITerms] {
          if {[$iterm isOutputSignal]} {
            lappend leaves [$iterm getInst]
          }
        }
      }
    }
    set front $next
  }
  return [lsort -unique $leaves]
}

# The buffer is a size above the leaves' BUFx4, which drove an SRAM clock pin
# at 84 ps.
proc attach_macro_clocks {detached buffer_master} {
  set block [ord::get_db_block]
  set index 0
  foreach {iterm root} $detached {
    lassign [pin_centre $iterm] x y
    set best ""
    set best_distance 0
    foreach leaf [leaf_buffers_under $root] {
      set box [$leaf getBBox]
      set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      fail_stage "no register leaf buffer under [$root getName]"
    }
    set feed [[$best findITerm A] getNet]
    set master [[ord::get_db] findMaster $buffer_master]
    set buffer [odb::dbInst_create $block $master "macro_clock_buffer_$index"]
    set net [odb::dbNet_create $block "macro_clock_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    set width [$master getWidth]
    set inst [$iterm getInst]
    set outward [expr {[[$inst getBBox] xCenter] < $x ? 1 : -1}]
    set gap [ord::microns_to_dbu 1.5]
    $buffer setLocation [expr {$x + $outward * $gap - ($outward < 0 ? $width : 0)}] $y
    $buffer setPlacementStatus PLACED
    puts [format "macro clock %s/%s on %s beside %s (%.1f um away), fed by %s" [$inst getName] \
      [[$iterm getMTerm] getName] [$buffer getName] [$best getName] [ord::dbu_to_microns $best_distance] [$feed getName]]
    incr index
  }
}

# Hold cells
# Cells that hold repair adds are marked in the database, so that the final
# stage can sum their area over every stage.
proc repair_hold {margin} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  unset_dont_use $::delay_cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $::delay_cells
  set added 0
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      odb::dbBoolProperty_create $inst hold_cell 1
      incr added
    }
  }
  puts "hold repair added $added cells"
}

proc report_hold_cells {} {
  set block [ord::get_db_block]
  set hold_area 0
  set cell_area 0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst isBlock] || [$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} continue
    set area [expr {[$master getWidth] * [$master getHeight]}]
    incr cell_area $area
    if {[odb::dbBoolProperty_find $inst hold_cell] ne "NULL"} {
      incr hold_area $area
      incr count
    }
  }
  puts [format "hold cells %d, %.1f um2, %.2f%% of cell area" $count \
    [expr {$hold_area / double([$block getDbUnitsPerMicron]) ** 2}] [expr {100.0 * $hold_area / $cell_area}]]
}

# Timing by corner
proc report_corner_timing {} {
  foreach corner $::corner_names {
    foreach {side label} {max setup min hold} {
      set worst ""
      set total 0.0
      foreach path [find_timing_paths -corner $corner -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        set slack [get_property $path slack]
        set total [expr {$total + $slack}]
      }
      foreach path [find_timing_paths -corner $corner -path_delay $side -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      puts [format "corner %-4s %-5s WNS %8.1f ps  TNS %10.1f ps" $corner $label $worst $total]
    }
  }
}

proc report_clock_figures {} {
  report_clock_skew
  report_clock_skew -hold
  report_clock_latency
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Chain order on the tree
# A shift path between flops on different leaves of the tree takes both
# leaves' derates, and most of the chains' hold cells went there. After the
# tree is built each chain keeps its flops, its ends and its last flop, and
# the others are regrouped by leaf net, the leaves in the order in which the
# chain first reached them.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The flop whose output reaches the net through buffers or pairs of
# inverters that repair put in.
proc flop_behind {net} {
  set inverted 0
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return [expr {$inverted ? "" : $inst}]
    }
    if {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match BUF* $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc chain_flops {end_port} {
  set net [net_of_port $end_port]
  set flops {}
  while {[set flop [flop_behind $net]] ne ""} {
    set flops [linsert $flops 0 $flop]
    set net [[$flop findITerm SI] getNet]
  }
  return [list $net $flops]
}

proc regroup_chain_by_leaf {end_port} {
  lassign [chain_flops $end_port] start flops
  set last [lindex $flops end]
  set groups [dict create]
  foreach inst [lrange $flops 0 end-1] {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set previous $start
  foreach inst [concat {*}[dict values $groups] [list $last]] {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net_of $inst]
  }
  puts [format "chain to %s: %d flops on %d leaves" $end_port [llength $flops] [dict size $groups]]
}

# Pins beside straps
# The pins are placed before the power grid, and a pin between or on the
# straps of its own layer cannot be reached without a spacing fault where
# the straps end at the core edge. Such a pin moves along its edge to the
# nearest track that is clear of the straps and of the other pins.
proc clear_pins_of_straps {layer clearance} {
  set block [ord::get_db_block]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set keep_out [ord::microns_to_dbu $clearance]
  set straps {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq $tech_layer && [$box getDY] > [$box getDX]} {
          lappend straps [list [expr {[$box xMin] - $keep_out}] [expr {[$box xMax] + $keep_out}]]
        }
      }
    }
  }
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $tech_layer} {
          lappend pins [list $bterm [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
      }
    }
  }
  set pitch [ord::microns_to_dbu 0.048]
  set offset [ord::microns_to_dbu 0.012]
  set taken [lmap pin $pins { expr {([lindex $pin 1] + [lindex $pin 2]) / 2} }]
  set moved 0
  foreach pin $pins {
    lassign $pin bterm x_low x_high y_low y_high
    set half [expr {($x_high - $x_low) / 2}]
    if {![blocked_by $straps $x_low $x_high]} continue
    set centre [expr {$x_low + $half}]
    set best ""
    for {set step 1} {$step < 200 && $best eq ""} {incr step} {
      foreach sign {-1 1} {
        set x [expr {$offset + (($centre - $offset) / $pitch + $sign * $step) * $pitch}]
        if {[blocked_by $straps [expr {$x - $half}] [expr {$x + $half}]]} continue
        if {[lsearch -exact [lmap other $taken { expr {abs($other - $x) < 2 * $pitch} }] 1] >= 0} continue
        set best $x
        break
      }
    }
    if {$best eq ""} {
      fail_stage "no free track for pin [$bterm getName] near its place"
    }
    set name [$bterm getName]
    place_pin -pin_name $name -layer $layer -pin_size [list [ord::dbu_to_microns [expr {2 * $half}]] \
      [ord::dbu_to_microns [expr {$y_high - $y_low}]]] \
      -location [list [ord::dbu_to_microns $best] [ord::dbu_to_microns [expr {($y_low + $y_high) / 2}]]]
    lappend taken $best
    puts [format "pin %s moved off the straps from %.3f to %.3f" $name [ord::dbu_to_microns $centre] [ord::dbu_to_microns $best]]
    incr moved
  }
  puts "$moved pins moved off the $layer straps"
}

proc blocked_by {spans low high} {
  foreach span $spans {
    if {$low < [lindex $span 1] && [lindex $span 0] < $high} {
      return 1
    }
  }
  return 0
}

# Worst setup slack over every corner, in the constraints' time unit
proc worst_setup_slack {} {
  set worst ""
  foreach path [find_timing_paths -path_delay max -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Dead drivers
# The scan outputs were tied low and buffered before the chains took them
# over, and the tie and its buffers stay behind driving nothing. Their nets
# keep the ports' names, which a netlist written from the DEF then reads as
# a second driver of the port, so buffers, inverters and ties that drive
# nothing are taken out with their nets until none is left.
proc remove_dead_drivers {} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV|TIE)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
      set dead 1
      set outputs {}
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
          set dead 0
        }
        lappend outputs $iterm
      }
      if {!$dead} continue
      foreach iterm $outputs {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
          $iterm disconnect
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $inst
      incr removed
      set found 1
    }
  }
  puts "removed $removed buffers and ties that drive nothing"
}

# Port buffers
# An input that reaches logic other than registers and buffers gets a buffer
# of its own beside the pin, so that the logic sees the buffer's edge and not
# the outside driver's. Run it behind the tree, where the clock port drives
# only the root buffer.
proc buffer_bare_inputs {buffer_cell} {
  set block [ord::get_db_block]
  set added 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set bare 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![string match BUF* [$master getName]] && ![string match SDFH* [$master getName]] && ![$master isBlock]} {
        set bare 1
      }
    }
    if {!$bare} continue
    set box [$bterm getBBox]
    set name [$bterm getName]
    set buffer [insert_buffer -net $name -buffer_cell $buffer_cell -buffer_name port_buffer -net_name port_net \
      -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]]
    set_dont_touch $buffer
    puts "buffered input $name"
    incr added
  }
  puts "buffered $added inputs that reached logic"
}

# Pins off the straps
# Returns place_pins -exclude options that keep pins out of the columns of
# the vertical straps of one layer on the north and south edges, and out of
# the rows of its horizontal straps on the west and east edges, widened by
# the clearance. Short straps that end short of the edge count too, as they
# do for clear_pins_of_straps. The exclusion bounds a pin's centre, so the
# clearance takes in half a pin's width. Run it after the power grid and
# before place_pins.
proc strap_exclusions {layer clearance} {
  set block [ord::get_db_block]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set spans {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $tech_layer} continue
        if {[$box getDY] > [$box getDX]} {
          lappend spans [list top [$box xMin] [$box xMax]] [list bottom [$box xMin] [$box xMax]]
        } else {
          lappend spans [list left [$box yMin] [$box yMax]] [list right [$box yMin] [$box yMax]]
        }
      }
    }
  }
  set options {}
  foreach span [lsort -unique $spans] {
    lassign $span edge low high
    set low [expr {max(0.0, [ord::dbu_to_microns $low] - $clearance)}]
    set high [expr {[ord::dbu_to_microns $high] + $clearance}]
    lappend options -exclude [format "%s:%.3f-%.3f" $edge $low $high]
  }
  return $options
}

# Partition clocks
# A partition's registers are clocked at its clock pin's arrival plus the
# insertion delay that its timing view gives (max_clock_tree_path, taken at
# the sharpest edge). Each is set against the mean arrival at the top's
# registers that drive the partition's inputs.
proc view_insertion_delay {library} {
  set channel [open $library]
  set text [read $channel]
  close $channel
  if {![regexp {max_clock_tree_path;[^v]*values\("([0-9.]+)} $text -> delay]} {
    error "no max_clock_tree_path in $library"
  }
  return $delay
}

proc report_partition_clocks {} {
  set insertion [dict create]
  foreach library $::block_libs {
    set name [file rootname [file tail $library]]
    dict set insertion [regsub {_slow$} $name {}] [view_insertion_delay $library]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isBlock]} continue
    set master [[$inst getMaster] getName]
    if {![dict exists $insertion $master]} continue
    set clock_pin [get_pins [$inst getName]/core_clk]
    set arrival [get_property $clock_pin arrival_max_rise]
    set delay [dict get $insertion $master]
    set total 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set flop [register_behind [$iterm getNet]]
      if {$flop eq ""} continue
      set total [expr {$total + [get_property [get_pins [$flop getName]/CLK] arrival_max_rise]}]
      incr count
    }
    set mean [expr {$count ? $total / $count : 0.0}]
    puts [format "partition clock %-20s pin %6.1f ps + insertion %6.1f = %6.1f ps, %4d launching registers at %6.1f ps, offset %+6.1f ps" \
      [$inst getName] $arrival $delay [expr {$arrival + $delay}] $count $mean [expr {$arrival + $delay - $mean}]]
  }
}

# Buffer tree of a high-fanout input
proc report_buffer_tree {port} {
  set front [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set level 0
  set buffers 0
  set widest 0
  set sinks 0
  while {[llength $front]} {
    set next {}
    foreach net $front {
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
          incr buffers
        } else {
          incr sinks
        }
      }
      set widest [expr {max($widest, $loads)}]
    }
    set front $next
    incr level
  }
  set slew 0.0
  foreach pin [get_pins -hierarchical */SE] {
    set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  puts [format "%s tree: %d buffers on %d levels, %d sinks, largest fanout %d, slowest SE edge %.1f ps" \
    $port $buffers $level $sinks $widest $slew]
}

# Registers at partition pins
# The register that drives a pin of one or more partitions, through buffers
# or inverters, is placed at the mean place of those pins, just outside the
# partitions' edge, and held there: repair and legalization otherwise pull
# it back toward its other loads.
proc row_at {y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      return $row
    }
  }
  fail_stage "no row at y [ord::dbu_to_microns $y]"
}

# The reset nets along the strip carry 20 and more repeaters.
proc register_behind {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return $inst
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc registers_at_partition_pins {pin} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isBlock]} continue
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set register [register_behind [$iterm getNet]]
    if {$register ne ""} {
      lappend registers [$register getName]
    }
  }
  return [lsort -unique $registers]
}

proc place_registers_at_partition_pins {pin gap} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isBlock]} continue
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set register [register_behind [$iterm getNet]]
    if {$register eq ""} {
      fail_stage "no register drives [$inst getName]/$pin"
    }
    lassign [pin_centre $iterm] x y
    set box [$inst getBBox]
    set outward [expr {$y > [$box yCenter] ? 1 : -1}]
    dict lappend places [$register getName] [list $x [expr {$y + $outward * [ord::microns_to_dbu $gap]}]]
  }
  set block [ord::get_db_block]
  dict for {name points} $places {
    set x [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points]))}]
    set register [$block findInst $name]
    set row [row_at $y]
    set site [[$row getSite] getWidth]
    set origin [[$row getBBox] xMin]
    $register setOrient [$row getOrient]
    set left [expr {$origin + (($x - $origin) / $site) * $site}]
    set bottom [[$row getBBox] yMin]
    set width [[$register getMaster] getWidth]
    # Step east past any fixed cell, such as a tap, that the spot overlaps
    set moved 1
    while {$moved} {
      set moved 0
      foreach other [$block getInsts] {
        if {$other eq $register || !([$other getPlacementStatus] in {FIRM LOCKED FIXED COVER})} continue
        set box [$other getBBox]
        if {[$box yMin] > $bottom || [$box yMax] <= $bottom} continue
        if {[$box xMax] <= $left || [$box xMin] >= $left + $width} continue
        set left [expr {$origin + (([$box xMax] - $origin + $site - 1) / $site) * $site}]
        set moved 1
      }
    }
    $register setLocation $left $bottom
    $register setPlacementStatus FIRM
    puts [format "register %s placed at %.1f %.1f for %d partition pins %s" $name \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [llength $points] $pin]
  }
}

# Early clock for a register
# Moves a register's clock pin from its leaf net to a buffer of its own,
# beside it and fed from the net higher up the tree whose arrival is about
# advance ps earlier, so that the register launches that much sooner.
proc advance_register_clock {name advance reach} {
  set block [ord::get_db_block]
  set register [$block findInst $name]
  set clock [$register findITerm CLK]
  set leaf [$clock getNet]
  set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
  lassign [centre_of $register] x y
  # Where no driver up the tree lies within reach, twice the reach is allowed
  foreach limit [list $reach [expr {2 * $reach}]] {
    set feed $leaf
    set feed_arrival $arrival
    while {$arrival - $feed_arrival < $advance} {
      set driver [driver_of $feed]
      if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
      set input [[$driver getInst] findITerm A]
      set upstream [driver_of [$input getNet]]
      if {$upstream eq ""} break
      lassign [centre_of [$upstream getInst]] upstream_x upstream_y
      if {abs($upstream_x - $x) + abs($upstream_y - $y) > [ord::microns_to_dbu $limit]} break
      set feed [$input getNet]
      set feed_arrival [get_property [get_pins [[$driver getInst] getName]/A] arrival_max_rise]
    }
    if {$feed ne $leaf} break
  }
  set leaf_buffer [[driver_of $leaf] getInst]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "early_clock_buffer_[$register getId]"]
  set net [odb::dbNet_create $block "early_clock_[$register getId]"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $clock disconnect
  $clock connect $net
  set box [$register getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  puts [format "register %s clocked from %s (%.1f ps) in place of %s (%.1f ps)" $name [$feed getName] \
    $feed_arrival [$leaf getName] $arrival]
}

# Long clock wires
# The tree builder prices clock wires as M7 and may put a buffer in a channel
# between partitions that drives leaves in both spines. Where global routing
# leaves such a net's clock pins over the limit, the pins north and the pins
# south of the driver each get a buffer at the driver's x and the mean y of
# their group, which splits the star at the mouths of the channel.
proc buffer_long_clock_wires {limit master} {
  global clock_wire_count
  if {![info exists clock_wire_count]} {
    set clock_wire_count 0
  }
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [driver_of $net]
    if {$driver eq ""} continue
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
      set worst [expr {max($worst, $slew)}]
    }
    if {$worst <= $limit} continue
    lassign [centre_of [$driver getInst]] x0 y0
    set groups [dict create north {} south {}]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [centre_of [$iterm getInst]] x y
      dict lappend groups [expr {$y > $y0 ? "north" : "south"}] $iterm
    }
    dict for {side members} $groups {
      if {[llength $members] == 0} continue
      set ys 0
      foreach iterm $members {
        lassign [centre_of [$iterm getInst]] x y
        set ys [expr {$ys + $y}]
      }
      set y [expr {$ys / [llength $members]}]
      set pins [lmap iterm $members { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
      incr clock_wire_count
      insert_buffer -load_pins $pins -buffer_cell $master -buffer_name clock_wire_buffer_$clock_wire_count \
        -net_name clock_wire_net_$clock_wire_count -location [list [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y]]
      incr count
    }
  }
  puts "clock wire buffers: $count"
}
