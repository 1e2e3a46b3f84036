# Bank partition settings

set block_lefs {}
set block_libs {}

# Outline
set die_area {0 0 141 97}
# The core starts one row above the south edge and ends on the last whole
# row, so that the rails on its edges and the straps that meet them stay
# inside the die.
set core_area {0 0.27 141 96.93}
set top_layer M6

# SRAMs
# The four SRAMs stand in one row, 6.48 um above the south edge, so that their
# M4 pins fall on the M4 tracks and about 6.5 um of rows stay above and below.
# SRAM k is the one that line[9:8] = k selects. The core ends 6 nm short of
# the die on the site grid, and SRAM 3 is flush with the core.
set sram_pattern {g_sram\\?\[([0-3])}
set sram_y 6.48
set sram_places [dict create \
  0 [list 0.0 $sram_y MY] \
  1 [list 24.72 $sram_y MY] \
  2 [list 99.56 $sram_y R0] \
  3 [list 124.274 $sram_y R0]]
set macro_halo {1.0 0.54}
set datapath_column {41.44 99.56}

# Scan
set chain_count 8

# Placement
set placement_density 0.82
