# Layout tool hooks

# Mend the markers that detailed routing left, and return how many remain
proc mend_route_markers {} {
  finish_route
}

# Count opens, dead ends and rings in the routed wires
proc count_wiring_faults {} {
  check_wiring
}

# Write the failing paths of a stage as a table
proc write_failing_paths {file} {
  report_failing_paths -format tsv -file $file
}

# Repair timing, slew and load on extracted wires, routing and extracting again
proc repair_on_routes {rules setup_margin hold_margin slew_margin cap_margin} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] \
    -design_args [list -slew_margin $slew_margin -cap_margin $cap_margin]
}

# Route globally on the tracks alone, iterating until no edge is over capacity
proc route_on_tracks {report_file} {
  global_route -congestion_iterations 100 -keep_to_tracks \
    -congestion_report_file $report_file -verbose
}

# Extract the routed wires and hand them to the timer
proc extract_for_timing {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}
