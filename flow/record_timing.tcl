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
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [string map {\\ {}} [$inst getName]]
  }
}
if {[llength $macros] == 0} {
  error "record: no macros in the layout"
}
set macros [get_cells $macros]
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
