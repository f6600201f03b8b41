# the tree builder's own skew options: a bound on all skew, and no skew spent on purpose
proc clock_tree_skew_options {max_skew useful_skew} {
  list -max_skew $max_skew -useful_skew $useful_skew
}

# opens, dead ends and rings in the routed metal, counted by the router's own check
proc check_routed_wiring {} {
  set faults [check_wiring]
  puts "routed wiring faults: $faults"
  return $faults
}

# the placer's own random seed, from PLACE_SEED, for runs that measure the layout's spread
proc placement_seed_options {} {
  if {[info exists ::env(PLACE_SEED)] && $::env(PLACE_SEED) ne ""} {
    return [list -random_seed $::env(PLACE_SEED)]
  }
  return {}
}

# detailed routing without the router's own antenna cure, which can add repeaters, so that a
# metal-only change repairs antennas with bridges alone
proc route_without_cells_options {} {
  list -skip_antennas
}
