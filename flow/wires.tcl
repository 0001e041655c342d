# Repair on the sign-off extraction

source [file dirname [info script]]/load.tcl
source $flow_root/flow/report.tcl
set build_dir $::env(BUILD_DIR)

# Read the repaired route and the wires as sign-off extracts them at each corner
read_db $build_dir/5_3_eco.odb
set ::clock_tree_built 1
read_sdc $flow_root/constraints/func.sdc
source $rc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)
report_worst_slack -max -digits 3

# Note every cell's master and place before the repair
set block [ord::get_db_block]
set before [dict create]
foreach instance [$block getInsts] {
  dict set before [$instance getName] [list [[$instance getMaster] getName] [$instance getLocation]]
}

# Repair slew, load, setup and hold on these wires
# Setup is aimed 0.1 ns past zero and hold 0.03 ns, since a repaired net is timed
# on an estimate until it is extracted again.
remove_fillers
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.03
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
detailed_placement
check_placement

# Destroy the wires of every net on a new, resized or moved cell
set changed 0
set touched_nets [dict create]
foreach instance [$block getInsts] {
  set name [$instance getName]
  set now [list [[$instance getMaster] getName] [$instance getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  if {[[$instance getMaster] getType] eq "CORE_SPACER"} continue
  incr changed
  foreach iterm [$instance getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $touched_nets [$net getName]]} continue
    dict set touched_nets [$net getName] 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
puts "wires: $changed cells new, resized or moved, [dict size $touched_nets] nets to route again"

# Route the changed nets
global_route -end_incremental
detailed_route -output_drc $build_dir/5_4_wires_drc.rpt -bottom_routing_layer Metal2 \
  -top_routing_layer Metal5 -verbose 1

filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
puts "route: [mend_route_markers] router violations left"

# Count what the landing checks judge
report_route_checks $build_dir/5_4_wires

# Save the repaired route
write_db $build_dir/5_4_wires.odb
write_def $build_dir/5_4_wires.def
puts "wires: saved"
