# Overflow power grid

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
# M5 straps run over the SRAMs too, where the macro grid drops them onto the
# SRAMs' M4 supply pins. Their offset keeps every pair clear of the SRAM
# edges, where a via would stand half off the pin and be dropped, and of
# the row ends in the pin channels, and puts at least one pair inside each
# channel. At the first pitch of 5.4 um the channels' rails were fed from
# one end only and held the worst drop, so the pitch is 3.6 um. The M6
# straps are the partition's power pins, which the top joins from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 3.6 -offset 0.18
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 -halo [concat $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

# Rails that run on past their last strap, as at the ends of the channel
# rows, get a short strap of their own.
pdngen -feed_rail_ends
