# Detailed route

source [file dirname [info script]]/load.tcl
source $flow_root/flow/report.tcl
set build_dir $::env(BUILD_DIR)

# Read the global route
read_db $build_dir/5_1_groute.odb
set ::clock_tree_built 1
read_sdc $flow_root/constraints/func.sdc
source $rc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
read_guides $build_dir/5_1_groute.guide

# Fill the rows before routing
# Plain fill only, since the decap cells break rule M1.b.
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_placement

# Route and mend the last markers
detailed_route -output_drc $build_dir/5_2_route_drc.rpt -bottom_routing_layer Metal2 \
  -top_routing_layer Metal5 -verbose 1
puts "route: [mend_route_markers] router violations left"

# Count what the landing checks judge
report_route_checks $build_dir/5_2_route

# Time the extracted wires at both corners
extract_for_timing $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
report_stage 5_2_route

# Save the route
write_db $build_dir/5_2_route.odb
write_def $build_dir/5_2_route.def
puts "route: saved"
