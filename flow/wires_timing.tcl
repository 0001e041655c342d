# Timing on the sign-off extraction, one corner a session

source [file dirname [info script]]/settings.tcl
set corner $::env(TIMING_CORNER)
set stage $::env(TIMING_STAGE)
set prefix $::env(TIMING_PREFIX)

# Read the views, the layout and its extracted wires
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] {
  read_liberty $lib
}
read_def $::env(LAYOUT_DEF)
sta::set_path_divider /
read_spef $::env(SPEF_FILE)

# Time as sign-off does: propagated clocks, OCV, recovery and gating checks
set ::clock_tree_built 1
read_sdc $flow_root/constraints/func.sdc
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Print each clock's worst and total negative slack
foreach clock {core_clk link_clk} {
  foreach {check delay} {setup max hold min} {
    set file ${prefix}_${check}_${corner}_$clock.txt
    report_checks -path_delay $delay -path_group $clock -format end -group_path_count 1000000 -digits 4 > $file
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
      error "timing: no ends of $clock in $file"
    }
    puts [format "timing: %s %s %s %s WNS %.3f ns TNS %.2f ns over %d ends" \
      $stage $clock $check $corner $worst $total $count]
  }
}
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > ${prefix}_paths_$corner.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 3 > ${prefix}_hold_paths_$corner.txt

# Find every pin over a share of its slew or load limit
set share $::env(LIMIT_SHARE)
report_check_types -max_slew -max_capacitance -digits 4 -max_count 1000000 > ${prefix}_limits_$corner.txt
set near {}
set report [open ${prefix}_limits_$corner.txt]
foreach line [split [read $report] "\n"] {
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] != 5 || ![string match "(*)" [lindex $fields 4]]} continue
  lassign $fields name limit value
  if {$value > $share * $limit} {
    lappend near [list $name $value $limit]
  }
}
close $report
puts "wires: [llength $near] pins over [expr {round($share * 100)}]% of a slew or load limit at $corner"
set over 0
foreach item $near {
  if {[lindex $item 1] > [lindex $item 2]} {
    incr over
  }
}
puts "wires: $over pins over a slew or load limit at $corner"
