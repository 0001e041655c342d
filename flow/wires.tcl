# Repair on the sign-off extraction

source [file dirname [info script]]/load.tcl
source $flow_root/flow/report.tcl
set build_dir $::env(BUILD_DIR)

# Read the repaired route and the wires as sign-off extracts them at each corner
set source_stage [expr {[info exists ::env(WIRES_SOURCE)] ? $::env(WIRES_SOURCE) : "5_3_eco"}]
set target_stage [expr {[info exists ::env(WIRES_TARGET)] ? $::env(WIRES_TARGET) : "5_4_wires"}]
read_db $build_dir/$source_stage.odb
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

# Upsize the drivers that these wires put within 5% of a slew or load limit
# Repair passed over a test_mode net of 3 mm whose far end read 2.59 ns against
# the limit of 2.51, so such drivers are sized up directly.
source $flow_root/flow/limits.tcl
proc upsize_near_limits {limits} {
  set block [ord::get_db_block]
  foreach driver [drivers_near_limits $limits 1.0 0.95] {
    set instance [get_cells -of_objects [get_pins $driver]]
    set cell [get_property $instance ref_name]
    set larger [larger_cell $cell]
    if {$larger eq ""} {
      puts "wires: $driver ($cell) is near a limit and has no larger cell"
      continue
    }
    replace_cell [get_full_name $instance] $larger
    set db_instance [$block findInst [get_full_name $instance]]
    if {[$db_instance getPlacementStatus] eq "FIRM"} {
      $db_instance setPlacementStatus PLACED
    }
    puts "wires: $driver upsized from $cell to $larger, [net_figures $limits $driver]"
  }
}
# The first pass reads the limits in this session. The second reads the
# reports of sign-off-style timing on the first pass's extracted wires, since
# this session's own delay calculation read the long test_mode net under 95%.
if {$source_stage eq "5_3_eco"} {
  upsize_near_limits [read_limits $build_dir/${source_stage}_limits_before.txt]
} else {
  upsize_near_limits [parse_limits [list $build_dir/${source_stage}_limits_slow.txt \
    $build_dir/${source_stage}_limits_fast.txt]]
}

# Repair on the first pass, and only size cells on the second
# A second pass starts from the first one's extracted wires and adds no
# buffers for setup or slew, since repair times the nets that it changes on an
# estimate, and one test_mode net so changed read 2.63 ns once routed.
if {$source_stage eq "5_3_eco"} {
  repair_design -slew_margin 10 -cap_margin 10

  # Repair the test nets as well
  # Case analysis holds scan_en and test_mode constant, and repair passes over
  # constant nets, but sign-off holds their slew and load to the limits too.
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports {scan_en test_mode}]

  # Repair hold from the scan enable
  # Both modes hold scan_en by case analysis, so hold repair never sees its own
  # paths, and a flop wired straight to the pin missed hold by 35 ps at the fast
  # corner against the tester's budget.
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin 0.03
  set_case_analysis 0 [get_ports scan_en]

  repair_timing -setup -setup_margin 0.1
  repair_timing -hold -hold_margin 0.03
} else {

  # Size up the cells of paths still short on the first pass's wires
  # Rerouting the first pass's changes moved some long nets, and at 8.000 ns a
  # peak-list write came back 0.22 ns short through two inv_2 on 0.3 pF. Sizing
  # keeps every net. Hold is repaired again only where the sizing left an end
  # under the first pass's margin.
  repair_timing -setup -setup_margin 0.05 -sequence size
  repair_timing -hold -hold_margin 0.03
}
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
detailed_route -output_drc $build_dir/${target_stage}_drc.rpt -bottom_routing_layer Metal2 \
  -top_routing_layer Metal5 -verbose 1

filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
puts "route: [mend_route_markers] router violations left"

# Count what the landing checks judge
report_route_checks $build_dir/$target_stage

# Save the repaired route
write_db $build_dir/$target_stage.odb
write_def $build_dir/$target_stage.def
puts "wires: saved"
