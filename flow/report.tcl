# Stage timing report

# Read the worst and total negative slack of one clock from its end report
proc end_slacks {clock delay corner file} {
  report_checks -path_delay $delay -path_group $clock -corner $corner -format end \
    -group_path_count 1000000 -digits 4 > $file
  set worst ""
  set total 0.0
  set count 0
  set ends [open $file]
  foreach line [split [read $ends] "\n"] {
    set fields [string map {(VIOLATED) {} (MET) {}} $line]
    if {[llength $fields] == 5 && [string is double -strict [lindex $fields 4]]} {
      set slack [lindex $fields 4]
      set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr count
      }
    }
  }
  close $ends
  if {$worst eq ""} {
    error "report: no ends of $clock in $file"
  }
  list $worst $total $count
}

# Print setup and hold of each clock at both corners, and keep the paths
proc report_stage {stage} {
  global build_dir
  foreach clock {core_clk link_clk} {
    foreach {check delay corner} {setup max slow setup max fast hold min slow hold min fast} {
      set file $build_dir/${stage}_${check}_${corner}_$clock.txt
      lassign [end_slacks $clock $delay $corner $file] worst total count
      puts [format "timing: %s %s %s %s WNS %.3f ns TNS %.2f ns over %d ends" \
        $stage $clock $check $corner $worst $total $count]
    }
  }
  report_checks -path_delay max -group_path_count 20 -fields {fanout} -digits 3 > $build_dir/${stage}_paths.txt
  report_checks -path_delay min -group_path_count 20 -fields {fanout} -digits 3 > $build_dir/${stage}_hold_paths.txt
  write_failing_paths $build_dir/${stage}_failing.tsv
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/${stage}_limits.txt
  report_design_area
}

# Count what the landing checks judge on a routed stage
proc report_route_checks {prefix} {
  puts "route: [check_antennas -report_file ${prefix}_antenna.rpt] antenna violations"
  puts "route: [count_wiring_faults] wiring faults"
  set block [ord::get_db_block]
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  puts "route: $unrouted unrouted nets"
  puts "route: [catch {check_placement}] placement faults"
  set unconnected 0
  foreach supply {VDD VSS} {
    if {[catch {check_power_grid -net $supply} message]} {
      puts "route: $supply: $message"
      incr unconnected
    }
  }
  puts "route: $unconnected unconnected supply nets"

  # Count the router's markers kept in the database, supply wires included
  set markers unknown
  foreach category [$block getMarkerCategories] {
    if {[$category getName] eq "DRC"} {
      set markers [$category getMarkerCount]
    }
  }
  puts "route: $markers router markers in the database"
}
