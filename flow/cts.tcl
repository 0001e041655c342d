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

# Split each macro clock between its read and its write
# A bank's B_CLK to B_DOUT takes 7.83 ns at the slow corner with its derate, so
# its read needs the clock well ahead of the bin_read registers, while the write
# into the A pins loses whatever the macro's clock leads the bank_update
# registers by. Both ports hang on one leaf of the tree. B_CLK therefore moves
# to the net that feeds its leaf buffer, one buffer earlier, and A_CLK gets a
# buffer of its own, one buffer later. A peak-list macro reads with 0.2 ns to
# spare and writes with less, so its one clock pin gets the later buffer too.
set block [ord::get_db_block]
set split_clocks 0
proc clock_pin_box {pin} {
  set box [$pin getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
set macros [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] in [list $bank_macro $peak_macro] ? $inst : [continue]}
}]
foreach inst $macros {
  set name [$inst getName]

  # Move the read clock one level up the tree
  set read_pin [$inst findITerm B_CLK]
  if {$read_pin ne "NULL"} {
    set leaf [$read_pin getNet]
    set leaf_buffer [[$leaf getFirstOutput] getInst]
    set parent [[$leaf_buffer findITerm A] getNet]
    disconnect_pin [$leaf getName] [get_pins $name/B_CLK]
    connect_pin [$parent getName] [get_pins $name/B_CLK]
    if {[$leaf getITermCount] == 1} {
      odb::dbInst_destroy $leaf_buffer
      odb::dbNet_destroy $leaf
    }
  }

  # Give the write clock a buffer of its own beside the pin
  set write_pin [$inst findITerm A_CLK]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $name/A_CLK] \
    -location [clock_pin_box $write_pin] -buffer_name clkbuf_write_$split_clocks -net_name clknet_write_$split_clocks
  incr split_clocks
}
puts "cts: $split_clocks macro clocks split between read and write"
detailed_placement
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
