# Router hooks of the layout stages

# Build the clock trees to a sink slew and a skew limit, with any further options
proc build_clock_trees {sink_slew skew_limit args} {
  clock_tree_synthesis {*}$args -max_slew $sink_slew -max_skew $skew_limit
}

# Hold nets to a range of routing layers
proc keep_net_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# Route in detail until done or until the stop file appears
proc route_until_stopped {drc_report stop_file} {
  detailed_route -output_drc $drc_report -verbose 1 \
    -droute_stop_file $stop_file
}

# Mend the markers left on the routes and return the count still open
proc mend_route {} {
  return [finish_route]
}

# Price wires by the extraction rules from here on
proc use_extraction_rules {rules_file} {
  set_extraction_rules_file $rules_file
}

# Repair setup and hold on the extracted routes, routing each round again
proc repair_timing_on_routes {setup_margin hold_margin drc_report} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -route_args [list -output_drc $drc_report]
}

# Repair hold on the extracted routes within a number of rounds and a router time
proc repair_hold_on_routes {rounds hold_margin drc_report stop_file route_seconds} {
  repair_routed_timing -rounds $rounds -hold_margin $hold_margin \
    -route_args [list -output_drc $drc_report -droute_stop_file $stop_file \
      -droute_time_limit $route_seconds]
}

# Extract the routed layout for timing, keeping the result despite open or shorted nets
proc extract_for_timing {rules_file} {
  extract_parasitics -ext_model_file $rules_file -allow_connection_faults -for_timing
}
