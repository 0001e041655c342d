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
# A bank's B_CLK to B_DOUT takes 7.84 ns at the slow corner with its derate, so
# its read needs the clock well ahead of the bin_read registers, while the write
# into the A pins loses whatever the macro's clock leads the bank_update
# registers by. Both ports hang on leaves of the tree, whose depth above them
# varies from build to build. B_CLK therefore climbs the tree, one buffer at a
# time, until it leads the mean clock of its bin_read registers by read_lead,
# and A_CLK gets a buffer of its own beside the pin, which clocks it later. A
# peak-list macro reads with 0.2 ns to spare and writes with less, so its one
# clock pin gets the later buffer too.
# In the rebuilds at 8.000 ns each bank's worst read came out 0.47 to 0.68 ns
# under the lead measured here, so a lead of 0.95 ns keeps about 0.25 ns in
# hand. The B inputs (address and enables) have over 3 ns to give.
set read_lead 0.95

# Climb past a tap whose driver already has its fanout of 8
# The fanout limit binds clock nets too, and a tap's driver counts among its pins.
set max_clock_fanout 8
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc clock_pin_box {pin} {
  set box [$pin getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
proc net_arrival {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0.0
  }
  get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise
}
set macros [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] in [list $bank_macro $peak_macro] ? $inst : [continue]}
}]

# Find each bank's read registers and their mean clock arrival
foreach inst $macros {
  set name [$inst getName]
  if {[$inst findITerm B_CLK] eq "NULL"} continue
  set arrivals {}
  foreach pin [$inst getITerms] {
    if {![string match B_DOUT* [[$pin getMTerm] getName]]} continue
    foreach load [[$pin getNet] getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D"} {
        lappend arrivals [get_property [get_pins [[$load getInst] getName]/CLK] arrival_max_rise]
      }
    }
  }
  set read_clock($name) [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Move each read clock up the tree and give each write clock its own buffer
set split_clocks 0
foreach inst $macros {
  set name [$inst getName]
  set read_pin [$inst findITerm B_CLK]
  if {$read_pin ne "NULL"} {
    set leaf [$read_pin getNet]
    set tap $leaf
    set levels 0
    while {$read_clock($name) - [net_arrival $tap] < $read_lead || [$tap getITermCount] > $max_clock_fanout} {
      set driver [$tap getFirstOutput]
      if {$driver eq "NULL" || [$driver getInst] eq "NULL"} break
      set input [[$driver getInst] findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} break
      set tap [$input getNet]
      incr levels
    }
    if {$tap ne $leaf} {
      disconnect_pin [$leaf getName] [get_pins $name/B_CLK]
      connect_pin [$tap getName] [get_pins $name/B_CLK]
      if {[$leaf getITermCount] == 1} {
        set leaf_buffer [[$leaf getFirstOutput] getInst]
        odb::dbInst_destroy $leaf_buffer
        odb::dbNet_destroy $leaf
      }
    }
    puts [format "cts: %s B_CLK %d levels up, %.3f ns ahead of its read registers" $name $levels \
      [expr {$read_clock($name) - [net_arrival $tap]}]]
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
