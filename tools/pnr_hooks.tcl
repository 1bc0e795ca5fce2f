# Options of the place-and-route program that OpenROAD's commands lack

# Slew and skew aims of the tree builder, in ps
proc clock_tree_options {} {
  return [list -max_slew $::env(CTS_MAX_SLEW) -max_skew $::env(CTS_MAX_SKEW)]
}

# Routing layers of single nets, kept by global and detailed routing
proc keep_net_layers {nets layers} {
  set_net_routing -layers $layers [get_nets $nets]
}

# Greatest routed length in um of the timer's nets given: the routers serve
# them first and they give way last
proc keep_net_length {nets length} {
  set_net_routing -max_length $length $nets
}

# ECO repairs: no cell moves, which would also shift cells of the clock tree,
# and hold mended only at the ends that miss
proc eco_setup_options {} {
  return {-skip_cell_moves}
}
proc eco_hold_options {} {
  return {-hold_missed_only -skip_cell_moves}
}

# Routing violations of the whole routed design, counted without routing
proc route_check {report} {
  detailed_route -check_only -output_drc $report
}
