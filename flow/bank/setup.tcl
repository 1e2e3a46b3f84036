# Bank partition settings

set block_lefs {}
set block_libs {}

# Outline
set width 168.9
set die_area [list 0 0 $width 112.5]
# The core starts one row above the south edge and ends on the last whole
# row, so that the rails on its edges and the straps that meet them stay
# inside the die.
set core_area [list 0 0.27 $width 112.32]
set top_layer M6
set clock_layers M2-M6

# SRAMs
# The four SRAMs stand in one row, 15.12 um above the south edge, on a row
# boundary and an M4 track, with 15 um of rows below and 13 um above. SRAM k
# is the one that line[9:8] = k selects. The east pair mirrors the west pair
# about the datapath column, and SRAM 3 is flush with the core, which ends
# short of the die on the site grid.
set sram_pattern {g_sram\\?\[([0-3])}
set sram_y 15.12
set core_east [expr {floor($width / 0.054) * 0.054}]
set sram_places [dict create \
  0 [list 0.0 $sram_y MY] \
  1 [list 24.72 $sram_y MY] \
  2 [list [format %.3f [expr {$width - 41.44}]] $sram_y R0] \
  3 [list [format %.3f [expr {$core_east - 16.72}]] $sram_y R0]]
set macro_halo {1.0 0.54}
set datapath_column [list 41.44 [format %.3f [expr {$width - 41.44}]]]

# Scan
set chain_count 8

# Placement
set placement_density 0.82

# Area recovery
# Timed placement and every repair up to routing give slack beyond their aim
# back as area, so that the bank's cells stay within its outline at the
# utilization target.
set area_recovery 1

# Routing
# Setup slack that repair on global routes aims for. At 10 ps a bank with a
# park queue of 10 places finished at +26.4 ps in the final stage's report,
# under release 1.0's +37 ps; at 35 ps it finished at +48.5 ps for 26 um2.
set route_setup_margin 35
