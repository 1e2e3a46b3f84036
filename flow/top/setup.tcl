# Top settings

# Partitions
set block_lefs {build/bank/views/l2p_bank.lef build/overflow/views/l2p_overflow.lef}
set block_libs {build/bank/views/l2p_bank_slow.lib build/overflow/views/l2p_overflow_slow.lib}
set block_fast_libs {build/bank/views/l2p_bank_fast.lib build/overflow/views/l2p_overflow_fast.lib}

# Outline
# West to east: the hub, bank 0 to bank 3 and the overflow store, with 4 um
# channels, between a 20 um south spine, which carries both beat chains
# beside the outboxes, and a 12 um north spine.
set hub_width 56.0
set bank_width 168.9
set overflow_width 112.0
set partition_height 112.5
set channel 4.0
set south_spine 20.0
set north_spine 12.0
set die_area {0 0 865 144.5}
# The core starts one row above the south edge and ends on the last whole
# row, so that the rails on its edges and the straps that meet them stay
# inside the die.
set core_area {0 0.27 865 144.45}
set top_layer M7
# Clock nets route on M4 and above. On the stage's M2-M7 the trunk's long
# nets reached 165 ps of transition on global routes, and the tree is built
# for M5 wires.
set clock_layers M4-M7

# Partition places
# Each x is a multiple of the M5 pitch (0.048 um), so that the partitions' M5
# pins fall on the top's tracks.
proc on_track {x} { format %.3f [expr {round($x / 0.048) * 0.048}] }
set partition_y $south_spine
set bank_pattern {g_bank\\?\[([0-3])}
set bank_places [dict create]
for {set k 0} {$k < 4} {incr k} {
  set x [on_track [expr {$hub_width + $channel + $k * ($bank_width + $channel)}]]
  dict set bank_places $k [list $x $partition_y R0]
}
set overflow_pattern {u_(overflow)}
set overflow_x [on_track [expr {$hub_width + 5 * $channel + 4 * $bank_width}]]
set overflow_places [dict create overflow [list $overflow_x $partition_y R0]]
set partition_halo {0.5 0.54}

# Hub region
# The hub's units are held in the hub column, next to the fabric pins, for
# the first placement. Left free, placement pulls them east along the north
# spine toward the banks, and the response FIFO's write then crosses half the
# strip.
set hub_units {u_reset_ctrl u_request_fifo u_response_fifo u_fabric_side u_steer u_cfg_regs u_hub u_resp_merge}
set hub_boxes [list [list 0 0 [expr {$hub_width + 3.5}] [lindex $die_area 3]]]

# Pins
# The fill and evict pins pack under the hub on both vertical layers.
set hub_east $hub_width

# Scan
set core_chain_count 8
set fabric_chain 8

# Placement
# The top fills under a third of its free area. A density well above that
# keeps its own logic in tight clusters beside the pins and partition edges
# that it serves, which shortened the response merge's paths.
set placement_density 0.8

# Clock tree
# The core tree spans the whole strip, so its skew bound is 30 ps, against
# 25 ps in the partitions.
set tree_skew 30
