# Routed-design repair

source [file dirname [info script]]/load.tcl
source $flow_root/flow/report.tcl
set build_dir $::env(BUILD_DIR)

# Read the detailed route
read_db $build_dir/5_2_route.odb
set ::clock_tree_built 1
read_sdc $flow_root/constraints/func.sdc
source $rc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Repair slew, load and timing on the extracted wires, and route the changes
# Sign-off extracts the slow corner with 12% more wire capacitance than these
# rules, so a quarter of each slew and load limit is kept in hand wherever the
# repair acts. It acts only on pins over a limit or ends short of slack.
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
remove_fillers
repair_on_routes $rules 0.1 0.05 25 25

source $flow_root/flow/limits.tcl

# Find the drivers near a limit on the extracted wires
# Sign-off extracts the slow corner with 1.12 times the capacitance of these
# rules. Any pin whose slew or load, scaled by that, passes 95% of its limit is
# taken, which is a pin within about 12% of a limit here.
set signoff_scale 1.12
set limit_share 0.95
extract_for_timing $rules
set before [read_limits $build_dir/5_3_eco_limits_before.txt]
set drivers [drivers_near_limits $before $signoff_scale $limit_share]
puts "eco: [llength $drivers] drivers near a slew or load limit"

# Start the incremental route before the first edit
global_route -start_incremental

# Upsize each driver within its function, or buffer it where no larger cell exists
# The buffer stands beside the driver, so the small cell drives a short stub and
# the buffer drives the long wire to the far loads.
set block [ord::get_db_block]
set touched {}
set report_pins {}
foreach driver $drivers {
  set instance [get_cells -of_objects [get_pins $driver]]
  set name [get_full_name $instance]
  set cell [get_property $instance ref_name]
  set figures($driver) [net_figures $before $driver]
  set larger ""
  if {[regexp {^(.*_)(\d+)$} $cell -> stem size]} {
    foreach bigger {2 4 8 16} {
      set candidate $stem$bigger
      if {$bigger <= $size || [get_lib_cells -quiet */$candidate] eq ""} continue
      set kept_out 0
      foreach pattern $dont_use_cells {
        if {[string match $pattern $candidate]} {
          set kept_out 1
        }
      }
      if {!$kept_out} {
        set larger $candidate
        break
      }
    }
  }
  if {$larger ne ""} {
    replace_cell $name $larger

    # Free a fixed cell that the larger size pushes under a keep-out
    # A read register stands flush with its bank's keep-out, so its larger
    # size must be legalised off it.
    set db_instance [$block findInst $name]
    if {[$db_instance getPlacementStatus] eq "FIRM"} {
      $db_instance setPlacementStatus PLACED
    }
    set change($driver) "$cell to $larger"
    lappend touched $name
    lappend report_pins $driver
  } else {
    set location [[$block findInst $name] getLocation]
    set x [ord::dbu_to_microns [lindex $location 0]]
    set y [ord::dbu_to_microns [lindex $location 1]]
    set buffered_net [get_full_name [get_nets -of_objects [get_pins $driver]]]
    insert_buffer -buffer_cell sg13g2_buf_4 -net $buffered_net -location [list $x $y] \
      -buffer_name eco_buffer -net_name eco_net
    set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $driver]] -filter "direction == input"]]
    set buffer_name [get_full_name $buffer]
    set change($driver) "$cell, buffered by $buffer_name"
    lappend touched $buffer_name
    lappend report_pins $driver
    set buffer_output [get_full_name [get_pins -of_objects $buffer -filter "direction == output"]]
    set figures($buffer_output) "new buffer output"
    set change($buffer_output) "sg13g2_buf_4"
    lappend report_pins $buffer_output
  }
}

# Legalize the new and resized cells with their near neighbours
# Cells beyond a small window round each changed cell are locked, so few nets need
# new wires. Locked up to the changed cell's edge, a dense row left a few cells
# with nowhere legal to go.
set dbu [$block getDbUnitsPerMicron]
set window_x [expr {round(12.0 * $dbu)}]
set window_y [expr {round(2 * 3.78 * $dbu)}]
set windows {}
foreach name $touched {
  set box [[$block findInst $name] getBBox]
  lappend windows [list [expr {[$box xMin] - $window_x}] [expr {[$box yMin] - $window_y}] \
    [expr {[$box xMax] + $window_x}] [expr {[$box yMax] + $window_y}]]
}
set locked {}
array set neighbour_place {}
foreach instance [$block getInsts] {
  if {[$instance getPlacementStatus] ne "PLACED" || [$instance getName] in $touched} continue
  lassign [$instance getLocation] x y
  set near 0
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      set near 1
      break
    }
  }
  if {$near} {
    set neighbour_place([$instance getName]) [list $x $y]
  } else {
    $instance setPlacementStatus LOCKED
    lappend locked $instance
  }
}
detailed_placement
foreach instance $locked {
  $instance setPlacementStatus PLACED
}
set moved 0
foreach name [array names neighbour_place] {
  if {[[$block findInst $name] getLocation] ne $neighbour_place($name)} {
    lappend touched $name
    incr moved
  }
}
puts "eco: $moved neighbours moved to make room"
check_placement

# Destroy the wires of every net on a touched cell, and route them again
set touched_nets {}
foreach name $touched {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getName] in $touched_nets} continue
    lappend touched_nets [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
puts "eco: [llength $touched] cells changed, [llength $touched_nets] nets to route again"
global_route -end_incremental
if {[llength $touched_nets] > 0} {
  detailed_route -output_drc $build_dir/5_3_eco_drc.rpt -bottom_routing_layer Metal2 \
    -top_routing_layer Metal5 -verbose 1
}

filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
puts "route: [mend_route_markers] router violations left"

# Count what the landing checks judge
report_route_checks $build_dir/5_3_eco

# Time the extracted wires at both corners
extract_for_timing $rules

# Print the touched pins before and after, and what is still near a limit
set after [read_limits $build_dir/5_3_eco_limits_after.txt]
foreach pin $report_pins {
  puts "eco: $pin ($change($pin))"
  puts "eco:   before $figures($pin)"
  puts "eco:   after  [net_figures $after $pin]"
}
set left [drivers_near_limits $after $signoff_scale $limit_share]
foreach driver $left {
  puts "eco: still near a limit: $driver, [net_figures $after $driver]"
}
puts "eco: [llength $left] drivers near a slew or load limit left"

report_stage 5_3_eco

# Save the repaired route
write_db $build_dir/5_3_eco.odb
write_def $build_dir/5_3_eco.def
puts "eco: saved"
