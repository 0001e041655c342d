# Netlist from a layout DEF

source [file dirname [info script]]/../flow/settings.tcl
set def_file $::env(LAYOUT_DEF)
set netlist_file $::env(NETLIST_FILE)

# Read the technology, cells and macros
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}

# Read the layout
if {![file exists $def_file]} {
  error "netlist: FAIL, $def_file not found"
}
read_def $def_file
set block [ord::get_db_block]
puts "netlist: read [llength [$block getInsts]] instances from [file tail $def_file]"

# Write it without fill, which has no pins
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $netlist_file
puts "netlist: wrote $netlist_file"
