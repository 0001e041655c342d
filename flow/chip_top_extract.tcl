# Test chip top's wires extracted as sign-off reads them

source [file dirname [info script]]/settings.tcl
set top_dir $::env(CHIP_TOP_DIR)

# Read the technology, the block's abstract and the routed top
read_lef $tech_lef
read_lef $cell_lef
read_lef $::env(BLOCK_LEF)
read_def $top_dir/chip_top.def

# Extract with the kit's rules and the cut resistances of the technology LEF
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $top_dir/chip_top.spef
puts "chip top: wrote chip_top.spef"
