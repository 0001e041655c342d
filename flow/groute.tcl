# Global route

source [file dirname [info script]]/load.tcl
source $flow_root/flow/repair.tcl
source $flow_root/flow/report.tcl
set build_dir $::env(BUILD_DIR)

# Read the clock tree stage
read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $flow_root/constraints/func.sdc
source $rc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route on the full capacity of the cell grid's tracks, and on the tracks alone
# Capacity cuts of 0.05 to 0.65 a layer left edges beside the macros over the cut
# capacity, and detailed routing finishes in about a minute without them. The
# router iterates until no edge is over, rather than stopping at the first route
# that leaves every edge a free track, and may not squeeze the upper layers off
# their tracks to get there.
route_on_tracks $build_dir/5_1_congestion.rpt
estimate_parasitics -global_routing
report_stage 5_0_groute

# Repair on the routed wires and route the changed nets again
global_route -start_incremental
repair_modes -global_routing
global_route -end_incremental

# Protect long nets with diodes
# The diode is kept from every other step, which would take it for a load.
unset_dont_use sg13g2_antennanp
repair_antennas sg13g2_antennanp -ratio_margin 30
set_dont_use sg13g2_antennanp
check_placement

# Report and save
estimate_parasitics -global_routing
report_stage 5_1_groute
write_db $build_dir/5_1_groute.odb
write_guides $build_dir/5_1_groute.guide
puts "groute: saved"
