# Placement

source [file dirname [info script]]/load.tcl
set build_dir $::env(BUILD_DIR)

# Read the floorplan
read_db $build_dir/2_floorplan.odb
read_sdc $flow_root/constraints/func.sdc
source $rc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Spread the cells roughly to order the scan chains
global_placement -density $place_density -random_seed $place_seed -overflow 0.3
source $flow_root/flow/scan_stitch.tcl

# Buffer the ports
buffer_ports

# Place for timing from the rough places
global_placement -timing_driven -skip_initial_place -density $place_density -random_seed $place_seed

# Repair slew, load and fanout, then setup, and legalise
estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup -setup_margin 0.0
detailed_placement
check_placement
optimize_mirroring

# Report setup at the slow corner for each clock
estimate_parasitics -placement
set path_file $build_dir/3_place_paths.txt
report_checks -path_delay max -group_path_count 20 -fields {fanout} -digits 3 > $path_file
foreach clock {core_clk link_clk} {
  set end_file $build_dir/3_place_ends_$clock.txt
  report_checks -path_delay max -path_group $clock -format end \
    -group_path_count 1000000 -digits 4 > $end_file
  set worst 0.0
  set total 0.0
  set count 0
  set ends [open $end_file]
  foreach line [split [read $ends] "\n"] {
    set fields [string map {(VIOLATED) {}} $line]
    if {[llength $fields] == 5 && [string is double -strict [lindex $fields 4]]} {
      set slack [lindex $fields 4]
      set worst [expr {min($worst, $slack)}]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr count
      }
    }
  }
  close $ends
  puts [format "place: %s WNS %.3f ns TNS %.2f ns over %d ends" $clock $worst $total $count]
}
report_failing_paths -format tsv -file $build_dir/3_place_failing.tsv
report_worst_slack -max -digits 3
report_tns -max -digits 3

# Measure the region densities
set density_report $build_dir/3_place_density.txt
source $flow_root/flow/density.tcl

# Save the placement
write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
puts "place: saved"
