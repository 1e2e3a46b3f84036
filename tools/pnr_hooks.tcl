# Options of the router that OpenROAD lacks, sourced by flow/lib.tcl

# Clock tree limits
# The tree builder spends skew on timing unless a limit bounds it, and may
# take inverters, which would leave some leaves of the tree inverted.
proc tree_limits {slew skew} {
  list -no_inverters -max_slew $slew -max_skew $skew
}

# Long late nets
# Setup repair on global routes gives long late nets a rule that keeps the
# neighbouring tracks free and widens them up to twice the least width from
# the third layer up. On the top's south spine this took the chain segments
# between the stages from -30.2 ps to +21.9 ps on global routes.
proc late_net_rules {} {
  set_opt_config -wide_late_nets 2
}

# Area recovery
# Timed placement and setup repair give slack beyond their aim back as area.
# The setting is kept in the database, so an ECO turns it off.
proc enable_area_recovery {} {
  set_opt_config -spend_slack 1
}

proc disable_area_recovery {} {
  set_opt_config -spend_slack 0
}
