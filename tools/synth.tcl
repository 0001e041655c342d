# Synthesis with gatesyn
# Arguments: top, output folder, SDC, then the RTL files in order.

lassign $argv top out_dir sdc
set rtl_files [lrange $argv 3 end]
source [file dirname [info script]]/../flow/settings.tcl
file mkdir $out_dir

# Read the slow corner, macros last
foreach lib $slow_libs {
  read_liberty $lib
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
set_dont_use [concat $dont_use_cells $synth_dont_use]
set_thread_count $thread_count

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Keep the bank logic apart, so its gates carry the path of their bank
# The floorplan places each bank's queue and update pipeline in its pair's channel by name.
# The modules are kept without -in_place, which holds every port of the text in
# every instance. An unread port then goes with its logic: sweep_valid beyond
# bank 0, and the event stamps that only the assertions read.
set_keep_hierarchy {*}$placed_modules

# Read and link the design
read_rtl -top $top {*}$rtl_files
link_design $top

# Keep instantiated clock gates, also those that are always enabled
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates]} {
  set_dont_touch $gates
}
puts "synth: [llength $gates] instantiated clock gates kept"

# Read the functional constraints
read_sdc -read_dir /opt/signoff $sdc

# Build and write
synthesize -content_names -stages $out_dir/stages
report_results
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_checks -path_count 5 > $out_dir/synth_paths.txt
write_netlist -flat $out_dir/synth.v
puts "synth: wrote $out_dir/synth.v"
