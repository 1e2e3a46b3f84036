# Estimated parasitics of a placed level, written as SPEF for flat timing

foreach name {STAGE_INPUT LIB_FILES SPEF_FILE} {
  if {![info exists ::env($name)]} {
    puts "FLAT FAIL $name is not set"
    exit 1
  }
}
if {![file exists $::env(STAGE_INPUT)]} {
  puts "FLAT FAIL no database $::env(STAGE_INPUT)"
  exit 1
}

foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(STAGE_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(SPEF_FILE)
puts "wrote estimated parasitics of [llength [get_nets -hierarchical *]] nets to $::env(SPEF_FILE)"
