# Timing record of a signed-off layout

source [file dirname [info script]]/settings.tcl
set corner $::env(RECORD_CORNER)
set out $::env(RECORD_DIR)
foreach name {LAYOUT_DEF SPEF_FILE} {
  if {![file readable $::env($name)]} {
    error "record: $name $::env($name) cannot be read"
  }
}

# Read the views, the layout and sign-off's wires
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

# Time as sign-off does
set ::clock_tree_built 1
read_sdc $flow_root/constraints/func.sdc
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
report_parasitic_annotation -report_unannotated > $out/annotation_$corner.txt
puts "record: $corner layout $::env(LAYOUT_DEF)"
puts "record: $corner parasitics $::env(SPEF_FILE)"

# Print the worst slack of both checks
foreach delay {max min} {
  report_worst_slack -$delay -digits 4
}

# Write the worst ends and their full paths
# Forty ends a group leave enough to pick the twenty worst over all groups.
set delay [expr {$corner eq "slow" ? "max" : "min"}]
set options [list -path_delay $delay -group_path_count 40 -endpoint_path_count 1 -sort_by_slack -digits 4]
report_checks {*}$options -format end > $out/ends_$corner.txt
report_checks {*}$options -format full_clock_expanded -fields {input_pin fanout cap slew} > $out/paths_$corner.txt
puts "record: $corner paths in $out/paths_$corner.txt"

# Write every setup end for the count of ends near the period
if {$corner eq "slow"} {
  report_checks -path_delay max -format end -group_path_count 1000000 -digits 4 > $out/all_ends_slow.txt
}

# Add the worst paths into and out of the macros and ports
set block [ord::get_db_block]
set macro_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_names [string map {\\ {}} [$inst getName]]
  }
}
if {[llength $macro_names] == 0} {
  error "record: no macros in the layout"
}
set macros [get_cells $macro_names]
set options [list -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -digits 4]
set full [list -format full_clock_expanded -fields {input_pin fanout cap slew}]
close [open $out/class_paths_$corner.txt w]
foreach through [list [list -from $macros] [list -to $macros] [list -from [all_inputs]] [list -to [all_outputs]]] {
  report_checks {*}$options {*}$through -format end >> $out/ends_$corner.txt
  report_checks {*}$options {*}$through {*}$full >> $out/class_paths_$corner.txt
}

# Read each end's slack without the derates
set ends {}
set reader [open $out/ends_$corner.txt]
foreach line [split [read $reader] "\n"] {
  set fields [string map {(VIOLATED) {} (MET) {}} $line]
  if {[llength $fields] == 5 && [string is double -strict [lindex $fields 4]]} {
    lappend ends [lindex $fields 0]
  }
}
close $reader
if {[llength $ends] == 0} {
  error "record: no ends read from $out/ends_$corner.txt"
}
set_timing_derate -early 1.0 -cell_delay -net_delay
set_timing_derate -late 1.0 -cell_delay -net_delay
set writer [open $out/underated_$corner.tsv w]
puts $writer "pin\tslack_ns"
foreach name $ends {
  set pins [get_pins -quiet $name]
  if {$pins eq ""} {
    set pins [get_ports -quiet $name]
  }
  if {[get_full_name $pins] ne $name} {
    error "record: end $name not found"
  }
  puts $writer "$name\t[get_property $pins slack_$delay]"
}
close $writer
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
puts "record: $corner [llength $ends] ends timed without derates"

# Check the core period that the constraints took
set period [get_property [get_clocks core_clk] period]
if {abs($period - $::env(CORE_PERIOD_NS)) > 1e-6} {
  error "record: core_clk has a period of $period ns, CORE_PERIOD_NS is $::env(CORE_PERIOD_NS)"
}
puts "record: $corner core_clk period $period ns"

# Write every end of both checks, with its start, clocks and slack
# The worst end of each kind of path (group, check, clocks, the hierarchy above
# the start and the end, and the end pin) gets its full path below, so that
# every class and capture unit has its worst path in full.
proc path_group {path_end} {
  if {[$path_end is_path_delay]} {
    return "path delay"
  }
  if {[$path_end check_role] in {recovery removal}} {
    return asynchronous
  }
  if {[$path_end is_gated_clock]} {
    return "gated clock"
  }
  return [get_name [$path_end target_clk]]
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return none
  }
  return [get_name $clock]
}

proc hierarchy_of {pin macro_set} {
  set slash [string last / $pin]
  if {$slash < 0} {
    return port
  }
  set inst [string range $pin 0 [expr {$slash - 1}]]
  if {[dict exists $macro_set $inst]} {
    return "macro $inst"
  }
  return [string range $inst 0 [expr {[string last . $inst] - 1}]]
}

set macro_set [dict create]
foreach name $macro_names {
  dict set macro_set $name 1
}
set selected [dict create]
foreach check {max min} {
  set worst [dict create]
  set count 0
  set writer [open $out/all_${check}_$corner.tsv w]
  puts $writer "group\trole\tstart\tstart_clock\tend\tend_clock\tslack_ns"
  foreach path_end [find_timing_paths -path_delay $check -group_path_count 10000000 -endpoint_path_count 1] {
    set group [path_group $path_end]
    set role [$path_end check_role]
    set start [get_full_name [get_property $path_end startpoint]]
    set end_pin [get_property $path_end endpoint]
    set end [get_full_name $end_pin]
    set start_clock [clock_name [get_property $path_end startpoint_clock]]
    set end_clock [clock_name [get_property $path_end endpoint_clock]]
    set slack [get_property $path_end slack]
    puts $writer "$group\t$role\t$start\t$start_clock\t$end\t$end_clock\t$slack"
    incr count
    if {$check ne $delay} continue
    if {$slack < 0} {
      dict set selected $end $end_pin
    }
    set key [list $group $role $start_clock $end_clock [hierarchy_of $start $macro_set] \
      [hierarchy_of $end $macro_set] [lindex [split $end /] end]]
    if {[dict exists $worst $key]} {
      lassign [dict get $worst $key] worst_slack worst_end
      if {$slack > $worst_slack || ($slack == $worst_slack && [string compare $end $worst_end] >= 0)} continue
    }
    dict set worst $key [list $slack $end $end_pin]
  }
  close $writer
  if {$count == 0} {
    error "record: no $check ends"
  }
  dict for {key value} $worst {
    dict set selected [lindex $value 1] [lindex $value 2]
  }
  puts "record: $corner $count $check ends, [dict size $worst] kinds of path"
}

# Write the full path of each selected end
set writer [open $out/end_paths_$corner.txt w]
close $writer
dict for {name pin} $selected {
  report_checks -to $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -digits 4 \
    -format full_clock_expanded -fields {input_pin fanout cap slew} >> $out/end_paths_$corner.txt
}
puts "record: $corner [dict size $selected] ends in full in $out/end_paths_$corner.txt"

# Split the derate of each selected end between the data path and the clock paths
# Each part's derate is set to 1.0 alone. For setup the data and launch clock
# take the late derate and the capture clock the early one, and for hold the
# reverse, so the three parts add up to the whole derate of the path.
proc group_slacks {selected delay} {
  set slacks [dict create]
  dict for {name pin} $selected {
    foreach path_end [find_timing_paths -to $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
      dict set slacks [list $name [path_group $path_end]] [get_property $path_end slack]
    }
  }
  return $slacks
}

set worst_before [sta::worst_slack_cmd $delay]
set data_side [expr {$delay eq "max" ? "late" : "early"}]
set capture_side [expr {$delay eq "max" ? "early" : "late"}]
set derate_values {early 0.95 late 1.05}
set base [group_slacks $selected $delay]
set parts {}
foreach {part kind side} [list data -data $data_side launch -clock $data_side capture -clock $capture_side] {
  set_timing_derate -$side 1.0 $kind -cell_delay -net_delay
  lappend parts $part [group_slacks $selected $delay]
  set_timing_derate -$side [dict get $derate_values $side] $kind -cell_delay -net_delay
}
set writer [open $out/derate_split_$corner.tsv w]
puts $writer "end\tgroup\tslack_ns\tdata_ns\tlaunch_clock_ns\tcapture_clock_ns"
dict for {key slack} $base {
  set line [list {*}$key $slack]
  foreach {part slacks} $parts {
    if {![dict exists $slacks $key]} {
      error "record: $key has no slack with the $part derate removed"
    }
    lappend line [format %.6f [expr {[dict get $slacks $key] - $slack}]]
  }
  puts $writer [join $line \t]
}
close $writer
if {[sta::worst_slack_cmd $delay] != $worst_before} {
  error "record: the worst $delay slack moved when the derates were set back"
}
puts "record: $corner derates split for [dict size $base] ends"

# Walk each clock tree from its port to the sinks
# Buffers and inverters count as levels. A clock gate starts a gated branch and
# is not counted as a level.
proc is_tree_cell {master} {
  regexp {^sg13g2_(buf|inv)_[0-9]+$} $master
}
set writer [open $out/clock_sinks_$corner.tsv w]
puts $writer "clock\tsink\tcell\tlevels\tgate\tarrival_max_ns\tarrival_min_ns"
set writer_buffers [open $out/clock_buffers_$corner.tsv w]
puts $writer_buffers "clock\tbuffer\tcell\tlevel\tgate"
foreach clock {core_clk link_clk} {
  set port [$block findBTerm $clock]
  if {$port eq "NULL"} {
    error "record: no port $clock"
  }
  set pending [list [list [$port getNet] 0 ""]]
  set sinks 0
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net level gate
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set name [$inst getName]
      if {[is_tree_cell $master]} {
        puts $writer_buffers "$clock\t$name\t$master\t[expr {$level + 1}]\t$gate"
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] [expr {$level + 1}] $gate]
          }
        }
        continue
      }
      set pin "$name/[[$iterm getMTerm] getName]"
      if {$master eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK"} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] $level $name]
          }
        }
      }
      set sta_pin [get_pins $pin]
      set late [get_property $sta_pin arrival_max_rise]
      set early [get_property $sta_pin arrival_min_rise]
      puts $writer "$clock\t$pin\t$master\t$level\t$gate\t$late\t$early"
      incr sinks
    }
  }
  puts "record: $corner $clock $sinks clock sinks"
}
close $writer
close $writer_buffers

# Write the hold slack and delay of every hold cell
set writer [open $out/hold_cells_$corner.tsv w]
puts $writer "cell\tslack_min_ns\tdelay_ns"
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^hold[0-9]+$} $name]} continue
  set input [get_pins $name/A]
  set output [get_pins $name/X]
  set arrival_in [get_property $input arrival_min_rise]
  set arrival_out [get_property $output arrival_min_rise]

  # Mark the cells on the scan enable, which case analysis leaves untimed here
  if {![string is double -strict $arrival_in] || ![string is double -strict $arrival_out]
      || [string match -nocase "*inf*" "$arrival_in $arrival_out"]} {
    puts $writer "$name\tuntimed\tuntimed"
    incr count
    continue
  }
  set delay [expr {$arrival_out - $arrival_in}]
  puts $writer "$name\t[get_property $output slack_min]\t$delay"
  incr count
}
close $writer
puts "record: $corner $count hold cells"

report_clock_latency -digits 4 > $out/clock_latency_$corner.txt
report_clock_skew -setup -digits 4 > $out/clock_skew_$corner.txt
report_clock_skew -hold -digits 4 >> $out/clock_skew_$corner.txt
puts "record: $corner done"
