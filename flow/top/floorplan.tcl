source flow/lib.tcl
source flow/top/setup.tcl
open_netlist

# Outline
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
make_routing_tracks
set_routing_layers -signal M2-$top_layer -clock $clock_layers

# Partitions
place_indexed_macros l2p_bank $bank_pattern $bank_places
place_indexed_macros l2p_overflow $overflow_pattern $overflow_places

# Taps
# The kit has no endcap cell, so the tap also closes each end of a row piece
# and even the pin channels get a tap at both ends.
lassign $partition_halo halo_x halo_y
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo_x -halo_width_y $halo_y
add_missing_taps TAPCELL_ASAP7_75t_R 25

# Scan flops
swap_scan_flops scan_en

# Hub region
set block [ord::get_db_block]
set hub [odb::dbRegion_create $block hub]
$hub setRegionType INCLUSIVE
foreach box $hub_boxes {
  odb::dbBox_create $hub {*}[lmap value $box { ord::microns_to_dbu $value }]
}
# The hub's units, and the gates that synthesis left unnamed wherever most of
# their nets lead into the hub. Each unnamed gate takes the side that most of
# its nets lead to, hub or spine (the spine's registers, the partitions), and
# the vote repeats until no gate changes, so that a mux goes with the
# registers it reads. Gates without a majority stay free.
set side [dict create]
set gates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set unit [lindex [split $name .] 0]
  if {[$inst isBlock] || $unit eq "u_spine"} {
    dict set side $name spine
  } elseif {$unit in $hub_units} {
    dict set side $name hub
  } elseif {[string first . $name] < 0 && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set neighbours [dict create]
foreach inst $gates {
  set lists {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getITermCount] > 64} continue
    set others {}
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend others [[$other getInst] getName]
      }
    }
    if {[llength [$net getBTerms]]} {
      lappend others port
    }
    lappend lists $others
  }
  dict set neighbours [$inst getName] $lists
}
dict set side port hub
for {set round 0} {$round < 30} {incr round} {
  set changes 0
  dict for {name lists} $neighbours {
    set votes [dict create hub 0 spine 0]
    foreach others $lists {
      set tally [dict create hub 0 spine 0]
      foreach other $others {
        if {[dict exists $side $other]} {
          dict incr tally [dict get $side $other]
        }
      }
      if {[dict get $tally hub] > [dict get $tally spine]} {
        dict incr votes hub
      } elseif {[dict get $tally spine] > [dict get $tally hub]} {
        dict incr votes spine
      }
    }
    set label [expr {[dict get $votes hub] > [dict get $votes spine] ? "hub" :
                     [dict get $votes spine] > [dict get $votes hub] ? "spine" : ""}]
    set old [expr {[dict exists $side $name] ? [dict get $side $name] : ""}]
    if {$label ne $old} {
      incr changes
      if {$label eq ""} { dict unset side $name } else { dict set side $name $label }
    }
  }
  if {$changes == 0} break
}
puts "side vote settled after [expr {$round + 1}] rounds"
set members [dict create]
dict for {name label} $side {
  if {$label ne "hub" || $name eq "port"} continue
  set inst [$block findInst $name]
  set unit [lindex [split $name .] 0]
  $hub addInst $inst
  dict incr members [expr {$unit in $hub_units ? $unit : "unnamed"}]
}
foreach unit $hub_units {
  if {![dict exists $members $unit]} {
    error "hub unit $unit has no instances"
  }
}
puts "hub region holds $members"


# Power grid
source flow/top/pdn.tcl

# Pins
# Request, response, clock, reset and scan enter on the west edge, fill and
# evict on the south edge under the hub. No other edge has pins. They are
# placed after the grid and keep clear of the straps on their own layers,
# since a pin between two straps that end at the core edge cannot be reached.
set west_ports [get_ports {req_* resp_* core_clk fab_clk core_rst_n fab_rst_n scan_*}]
set south_ports [get_ports {fill_* evict_*}]
set_io_pin_constraint -pin_names $west_ports -region left:*
set_io_pin_constraint -pin_names $south_ports -region bottom:0-$hub_east
set exclusions [concat [strap_exclusions M5 0.13] [strap_exclusions M6 0.13] [strap_exclusions M7 0.13]]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 0.5 {*}$exclusions

report_utilization
save_stage
