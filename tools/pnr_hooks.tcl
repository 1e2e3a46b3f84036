# Options of the router that OpenROAD lacks, sourced by flow/lib.tcl

# Clock tree limits
# The tree builder spends skew on timing unless a limit bounds it, and may
# take inverters, which would leave some leaves of the tree inverted.
proc tree_limits {slew skew} {
  list -no_inverters -max_slew $slew -max_skew $skew
}
