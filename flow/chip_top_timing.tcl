# Port timing of the block and of the test top, one corner a session

source [file dirname [info script]]/settings.tcl
set_thread_count 2
set views_dir $::env(VIEWS_DIR)
set top_dir $::env(CHIP_TOP_DIR)
set corner $::env(TIMING_CORNER)
set timing_side $::env(TIMING_SIDE)
set mode [expr {[info exists ::env(TIMING_MODE)] ? $::env(TIMING_MODE) : "func"}]
set tag [expr {$mode eq "func" ? $corner : "shift_$corner"}]
set libs [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]

# Read the technology and cells
read_lef $tech_lef
read_lef $cell_lef

# Write each port's slack, and its net's capacitance, as a table
proc write_port_slacks {file ports} {
  set table [open $file w]
  puts $table "port,direction,setup_ns,hold_ns,pin_pf,wire_pf"
  foreach port $ports {
    set name [get_full_name $port]
    set pin_cap ""
    set wire_cap ""
    with_output_to_variable report [list report_net -digits 6 $name]
    if {[regexp {Pin capacitance: ([0-9.e]+)(?:-([0-9.e]+))?} $report -> low high]} {
      set pin_cap [expr {$high ne "" ? $high : $low}]
    }
    regexp {Wire capacitance: ([0-9.e]+)} $report -> wire_cap
    puts $table [join [list $name [get_property $port direction] \
      [get_property $port slack_max] [get_property $port slack_min] $pin_cap $wire_cap] ,]
  }
  close $table
  puts "timing: $::timing_side $::mode $::corner wrote [llength $ports] ports to $file"
}

# Time as sign-off does: propagated clocks, OCV, recovery and gating checks
proc time_as_signoff {} {
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
}

# Read the constraints of the mode
# In shift, scan_en is freed as in the shift models, so that its arcs are
# compared too. No other check of a scan flop depends on the enable.
proc read_mode_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::flow_root/constraints/$::mode.sdc
  if {$::mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
  }
  time_as_signoff
}

if {$timing_side eq "block"} {

  # Read the routed block from its hand-off netlist and parasitics
  foreach lef $macro_lefs {
    read_lef $lef
  }
  foreach lib $libs {
    read_liberty $lib
  }
  read_verilog $views_dir/$design_top.v
  link_design $design_top
  read_spef $views_dir/${design_top}_$corner.spef
  report_parasitic_annotation

  # Read the block's own constraints
  read_mode_constraints

  # Record the clock arrival at the register that the port budgets count from
  set references [open $top_dir/references_$tag.txt w]
  foreach clock {core_clk link_clk} {
    set words [at_mean_arrival $clock]
    set index [lsearch $words -reference_pin]
    if {$index < 0} {
      error "timing: $clock has no reference register"
    }
    set pin [lindex $words $index+1]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    puts $references "$clock $late $early [get_full_name $pin]"
    puts [format "timing: block %s %s %s budgets start at %s, late %.4f ns, early %.4f ns, mean of registers %.4f ns" \
      $mode $corner $clock [get_full_name $pin] $late $early [mean_clock_arrival $clock]]
  }
  close $references
  write_port_slacks $top_dir/block_ports_$tag.csv [get_ports *]
  exit
}

# Read the test top with the block's abstract and this corner's model
read_lef $::env(BLOCK_LEF)
read_liberty [lindex $libs 0]
read_liberty $::env(BLOCK_LIB)
read_def $top_dir/chip_top.def

# Start each port budget where the block's own constraints start it
# The block's budgets count from the clock's arrival at one of its registers,
# which the model does not contain. That arrival is added to every input delay
# and taken from every output delay that names the clock without a reference pin.
set offsets [dict create]
set references [open $top_dir/references_$tag.txt]
foreach line [split [string trim [read $references]] "\n"] {
  lassign $line clock late early
  dict set offsets $clock max $late
  dict set offsets $clock min $early
}
close $references
foreach command {set_input_delay set_output_delay} {
  rename $command block_$command
  set sign [expr {$command eq "set_input_delay" ? "+" : "-"}]
  proc $command {args} [string map [list COMMAND block_$command SIGN $sign] {
    set clock ""
    set side ""
    set delay_index -1
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      switch -- $word {
        -clock { set clock [lindex $args [incr index]] }
        -reference_pin { error "timing: a reference pin is not expected on the top" }
        -max - -min { set side [string range $word 1 end] }
        default {
          if {$delay_index < 0 && [string is double -strict $word]} {
            set delay_index $index
          }
        }
      }
    }
    if {$clock eq "" || $side eq "" || $delay_index < 0} {
      error "timing: can't place the budget of '$args'"
    }
    set delay [expr {[lindex $args $delay_index] SIGN [dict get $::offsets $clock $side]}]
    COMMAND {*}[lreplace $args $delay_index $delay_index $delay]
  }]
}

# Read the block's own constraints on the top's ports
read_mode_constraints

# Time the top with ideal wires, then with its routed wires
write_port_slacks $top_dir/top_ports_${tag}_ideal.csv [get_ports *]
read_spef $top_dir/chip_top_$corner.spef
report_parasitic_annotation
write_port_slacks $top_dir/top_ports_${tag}_wired.csv [get_ports *]
