# Routed wires extracted as sign-off reads them

source [file dirname [info script]]/settings.tcl

# Read the views and the layout
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Extract with the kit's rules and the cut resistances of the technology LEF
# The layout tool's own extraction gives long nets a half to a third of this
# resistance, which hid setup and slew misses on the slot broadcast.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
puts "extract: wrote $::env(SPEF_FILE)"
