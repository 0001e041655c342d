# Clock tree

source [file dirname [info script]]/load.tcl
source $flow_root/flow/repair.tcl
source $flow_root/flow/report.tcl
set build_dir $::env(BUILD_DIR)

# Read the placement
read_db $build_dir/3_place.odb
read_sdc $flow_root/constraints/func.sdc
source $rc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Build both clock trees
# Liberty's fanout limit of 8 binds the clock nets too, so a leaf drives 8 sinks.
# A buffer distance of 160 um (half a lane) strung 46 levels along the south band,
# so the tree builder spaces its trunk itself. It clocks the macros early where
# their read path needs it.
clock_tree_synthesis -sink_clustering_size 8
set_propagated_clock [all_clocks]

# Read the constraints again, with port budgets against the built tree
set ::clock_tree_built 1
read_sdc $flow_root/constraints/func.sdc
estimate_parasitics -placement
report_clock_skew -digits 3
report_stage 4_0_tree

# Repair both modes on placement wires
repair_modes -placement

# Report and save
estimate_parasitics -placement
report_stage 4_cts
write_db $build_dir/4_cts.odb
write_def $build_dir/4_cts.def
puts "cts: saved"
