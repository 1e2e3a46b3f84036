# Overflow partition settings

set block_lefs {}
set block_libs {}

# Outline
set die_area {0 0 114 97}
# The core starts one row above the south edge and ends on the last whole
# row, so that the rails on its edges and the straps that meet them stay
# inside the die.
set core_area {0 0.27 114 96.93}
set top_layer M6

# SRAMs
# The same row as in the bank, around a narrower datapath column. SRAM k is
# the block store's u_sram_k. SRAM 3 is flush with the core, which ends 6 nm
# short of the die on the site grid.
set sram_pattern {u_sram_([0-3])}
set sram_y 6.48
set sram_places [dict create \
  0 [list 0.0 $sram_y MY] \
  1 [list 24.72 $sram_y MY] \
  2 [list 72.56 $sram_y R0] \
  3 [list 97.274 $sram_y R0]]
set macro_halo {1.0 0.54}
set datapath_column {41.44 72.56}

# Pins
# The south edge carries 315 link pins, more than the 31 um column holds at
# two M5 tracks a pin, so they spread 6 um over SRAM 1 and SRAM 2.
set south_span {35.44 78.56}

# Scan
set chain_count 8

# Placement
set placement_density 0.7
