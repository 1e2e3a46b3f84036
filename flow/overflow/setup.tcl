# Overflow partition settings

set block_lefs {}
set block_libs {}

# Outline
set width 112.0
set die_area [list 0 0 $width 112.5]
# The core starts one row above the south edge and ends on the last whole
# row, so that the rails on its edges and the straps that meet them stay
# inside the die.
set core_area [list 0 0.27 $width 112.32]
set top_layer M6
set clock_layers M2-M6

# SRAMs
# The same row as in the bank, around a narrower datapath column. SRAM k is
# the block store's u_sram_k. SRAM 3 is flush with the core, which ends
# short of the die on the site grid.
set sram_pattern {u_sram_([0-3])}
set sram_y 15.12
set core_east [expr {floor($width / 0.054) * 0.054}]
set sram_places [dict create \
  0 [list 0.0 $sram_y MY] \
  1 [list 24.72 $sram_y MY] \
  2 [list [format %.3f [expr {$width - 41.44}]] $sram_y R0] \
  3 [list [format %.3f [expr {$core_east - 16.72}]] $sram_y R0]]
set macro_halo {1.0 0.54}
set datapath_column [list 41.44 [format %.3f [expr {$width - 41.44}]]]

# Pins
# The south edge carries 315 link pins, more than the 29 um column holds at
# two M5 tracks a pin, so they spread 6 um over SRAM 1 and SRAM 2.
set south_span [list 35.44 [expr {$width - 35.44}]]

# Scan
set chain_count 8

# Placement
set placement_density 0.7

# Area recovery
set area_recovery 0

# Routing
# Setup slack that repair on global routes aims for
set route_setup_margin 10
