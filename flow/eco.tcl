# Routed-design repair

source [file dirname [info script]]/load.tcl
source $flow_root/flow/report.tcl
set build_dir $::env(BUILD_DIR)

# Read the detailed route
read_db $build_dir/5_2_route.odb
set ::clock_tree_built 1
read_sdc $flow_root/constraints/func.sdc
source $rc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Repair slew, load and timing on the extracted wires, and route the changes
# Sign-off extracts the slow corner with 12% more wire capacitance than these
# rules, so a quarter of each slew and load limit is kept in hand wherever the
# repair acts. It acts only on pins over a limit or ends short of slack.
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
remove_fillers
repair_on_routes $rules 0.1 0.05 25 25
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
puts "route: [mend_route_markers] router violations left"

# Count what the landing checks judge
report_route_checks $build_dir/5_3_eco

# Time the extracted wires at both corners
extract_for_timing $rules
report_stage 5_3_eco

# Save the repaired route
write_db $build_dir/5_3_eco.odb
write_def $build_dir/5_3_eco.def
puts "eco: saved"
