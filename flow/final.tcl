# Final views

source [file dirname [info script]]/load.tcl
set build_dir $::env(BUILD_DIR)

# Read the routed design
read_db $build_dir/5_4_wires.odb
source $rc_file

# Write the DEF and the netlist without fill
write_def $build_dir/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $build_dir/6_final.v

# Write the parasitics extracted with the nominal rules
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $build_dir/6_final.spef
puts "final: wrote 6_final.def, 6_final.v and 6_final.spef"
