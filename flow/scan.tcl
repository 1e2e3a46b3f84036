# Scan flops and chains, edited in the database

# Flop swap
# Each DFFHQNx<n> becomes the SDFHx<n> of its threshold voltage. Both have QN
# only, so the data path keeps its polarity and the chains invert at every
# stage. SI holds the flop's own output until the chains are stitched, so
# that no tie net pulls on the first placement.
proc swap_scan_flops {scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [$block findNet $scan_enable]
  if {$enable_net eq "NULL"} {
    error "no net $scan_enable"
  }
  set swapped 0
  set floating 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavor]} continue
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    if {$twin eq "NULL"} {
      error "no scan twin for [[$inst getMaster] getName]"
    }
    set name [$inst getName]
    set nets [dict create]
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    if {[dict get $nets QN] eq "NULL"} {
      dict set nets QN [odb::dbNet_create $block "scan_q_$floating"]
      incr floating
    }
    set region [$inst getRegion]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    if {$region ne "NULL"} {
      $region addInst $scan
    }
    foreach pin {CLK D QN} {
      [$scan findITerm $pin] connect [dict get $nets $pin]
    }
    [$scan findITerm SE] connect $enable_net
    [$scan findITerm SI] connect [dict get $nets QN]
    incr swapped
  }
  puts "swapped $swapped flops for scan flops ($floating with an unused output)"

  foreach inst [$block getInsts] {
    if {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
      error "[$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    }
  }
}

# Clock source
# Follows a clock pin back through clock gates, buffers and inverters to the
# port that drives it.
proc clock_port_of {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set pin [[$input getMTerm] getName]
        if {$pin eq "CLK" || $pin eq "A"} {
          set next $input
          break
        }
      }
    }
    if {$next eq ""} {
      return ""
    }
    set iterm $next
  }
  return ""
}

proc scan_flops_of {clock} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[clock_port_of [$inst findITerm CLK]] eq $clock} {
      lappend flops $inst
    }
  }
  return $flops
}

proc is_sync_first_stage {inst} {
  regexp {sync[^.]*\.stage1[^0-9a-z_]} [$inst getName]
}

proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Chain order
# A partition's chains run down the left half of their column and back up
# the right half, so both ends lie near the scan ports on the north edge.
proc order_down_and_up {flops} {
  set keyed [lmap inst $flops { list {*}[centre_of $inst] $inst }]
  set by_x [lsort -integer -index 0 $keyed]
  set half [expr {[llength $by_x] / 2}]
  set down [lsort -integer -decreasing -index 1 [lrange $by_x 0 [expr {$half - 1}]]]
  set up [lsort -integer -index 1 [lrange $by_x $half end]]
  lmap item [concat $down $up] { lindex $item 2 }
}

# The top's segments start at the overflow store in the east and end at the
# ports on the west edge.
proc order_east_to_west {flops} {
  set keyed [lmap inst $flops { list {*}[centre_of $inst] $inst }]
  lmap item [lsort -integer -decreasing -index 0 $keyed] { lindex $item 2 }
}

# Splits flops into count groups of equal size by one coordinate.
proc split_by {flops count axis} {
  set keyed [lsort -integer -index $axis [lmap inst $flops { list {*}[centre_of $inst] $inst }]]
  set groups {}
  set total [llength $keyed]
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {$k * $total / $count}]
    set last [expr {($k + 1) * $total / $count - 1}]
    lappend groups [lmap item [lrange $keyed $first $last] { lindex $item 2 }]
  }
  return $groups
}

# Stitching
proc output_net_of {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Hands an output port from its tie cell to the chain's last net.
proc drive_port {port net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  $bterm disconnect
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[string match TIELO* [[$inst getMaster] getName]] && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy $inst
      }
    }
    if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}

# Threads one chain from the net start_net through flops to the port end_port.
proc stitch_chain {start_net flops end_port} {
  if {![llength $flops]} {
    drive_port $end_port $start_net
    return
  }
  if {[is_sync_first_stage [lindex $flops end]]} {
    set index [lindex [lsearch -all -not [lmap inst $flops { is_sync_first_stage $inst }] 1] end]
    if {$index eq ""} {
      error "chain to $end_port holds only synchronizer first stages"
    }
    set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
  }
  set previous $start_net
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net_of $inst]
  }
  drive_port $end_port $previous
}

proc net_of_port {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    error "port $port has no net"
  }
  return $net
}

proc net_of_pin {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[string map {. _ [ _ ] _} $inst_name]_[string map {[ _ ] _} $pin]"]
    [$inst findITerm $pin] connect $net
  }
  return $net
}

proc report_chains {chains} {
  foreach {name flops} $chains {
    set clocks [lsort -unique [lmap inst $flops { clock_port_of [$inst findITerm CLK] }]]
    puts [format "chain %-3s %5d flops, clocks %s, last %s" $name [llength $flops] $clocks [[lindex $flops end] getName]]
  }
}
