# Top settings

# Partitions
set block_lefs {build/bank/views/l2p_bank.lef build/overflow/views/l2p_overflow.lef}
set block_libs {build/bank/views/l2p_bank_slow.lib build/overflow/views/l2p_overflow_slow.lib}
set block_fast_libs {build/bank/views/l2p_bank_fast.lib build/overflow/views/l2p_overflow_fast.lib}

# Outline
set die_area {0 0 730 121}
# The core starts one row above the south edge and ends on the last whole
# row, so that the rails on its edges and the straps that meet them stay
# inside the die.
set core_area {0 0.27 730 120.96}
set top_layer M7

# Partition places
# Between the 12 um spines, west to east: the hub (0 to 31 um), bank 0 to
# bank 3 and the overflow store, with 4 um channels. Each x is a multiple of
# the M5 pitch (0.048 um), so that the partitions' M5 pins fall on the top's
# tracks.
set partition_y 12.0
set bank_pattern {g_bank\\?\[([0-3])}
set bank_places [dict create \
  0 [list 34.992 $partition_y R0] \
  1 [list 180.0 $partition_y R0] \
  2 [list 325.008 $partition_y R0] \
  3 [list 469.968 $partition_y R0]]
set overflow_pattern {u_(overflow)}
set overflow_places [dict create overflow [list 615.024 $partition_y R0]]
set partition_halo {0.5 0.54}

# Hub region
# The registers of the crossing FIFOs, the fabric side, the reset control and
# the configuration decoder are held in the hub column, next to the fabric
# pins. Left free, placement pulls them east along the north spine toward
# the banks, and the response FIFO's write then crosses half the strip.
set hub_units {u_reset_ctrl u_request_fifo u_response_fifo u_fabric_side u_steer u_cfg_regs}
set hub_boxes {
  {0 0 34.5 121}
}

# Pins
# The fill and evict pins pack under the hub on both vertical layers.
set hub_east 31.0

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
