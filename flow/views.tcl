# Hand-off views

source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count
set build_dir $::env(BUILD_DIR)
set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
if {$mode ni {func shift}} {
  error "views: unknown mode $mode"
}
file mkdir $views_dir

# Read the technology, cells and macros
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}

# Read one corner alone
# With both corners loaded, the fast model takes the slow clock-to-output. The
# session without a model reads the slow corner.
set lib_corner [expr {$corner eq "none" ? "slow" : $corner}]
define_corners $lib_corner
foreach lib [set ${lib_corner}_libs] {
  read_liberty -corner $lib_corner $lib
}

# Read the routed design
read_db $build_dir/5_4_wires.odb
source $rc_file
set ::clock_tree_built 1

# Write the corner-free views from a session of their own
# A grade's constraints view alone, at the core period of its environment
if {$corner eq "none" && [info exists ::env(VIEW_SDC_NAME)]} {
  read_sdc $flow_root/constraints/func.sdc
  write_sdc $views_dir/$::env(VIEW_SDC_NAME)
  puts "views: wrote $::env(VIEW_SDC_NAME) at a core period of $::env(CORE_PERIOD_NS) ns"
  exit
}
if {$corner eq "none"} {
  read_sdc $flow_root/constraints/func.sdc
  write_sdc $views_dir/$design_top.sdc
  puts "views: wrote $design_top.sdc"

  # Write the netlist without fill
  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $views_dir/$design_top.v
  puts "views: wrote $design_top.v"

  # Write the abstract
  # Every layer that the block uses is blocked over the die, so the chip routes
  # over it on TopMetal2 alone.
  write_abstract_lef -bloat_occupied_layers $views_dir/$design_top.lef
  puts "views: wrote $design_top.lef"
  exit
}

# Name the files of this mode
# The functional models of the 114 MHz grade keep their names, and those of
# another grade carry its name (VIEW_GRADE, such as 125). The shift models hold
# the same cell, so a chip reads one or the other in each of its modes.
if {$mode eq "func" && [info exists ::env(VIEW_GRADE)]} {
  set model_name ${design_top}_$::env(VIEW_GRADE)_$corner
} elseif {$mode eq "func"} {
  set model_name ${design_top}_$corner
} else {
  set model_name ${design_top}_shift_$corner
}

# Read the constraints without the input drivers
# The timing model would count the driver of the clock pins into every arc, so
# the drivers are left out of the model.
set sdc_file [open $flow_root/constraints/$mode.sdc]
set model_lines {}
set reset_lines {}
set enable_lines {}
foreach line [split [read $sdc_file] "\n"] {
  if {[string match "set_driving_cell *" [string trim $line]]} continue
  if {[string match {set_max_delay * -from \[get_ports {core_rst_n link_rst_n}\]} [string trim $line]]} {
    lappend reset_lines $line
    continue
  }
  if {$mode eq "shift" && [string match {set_case_analysis 1 \[get_ports scan_en\]} [string trim $line]]} {
    lappend enable_lines $line
    continue
  }
  lappend model_lines $line
}
close $sdc_file

# Leave the reset pins untimed in the model
# The model would turn their bound of one period into a setup arc to the
# clock, with the clock's insertion taken off, 1.4 to 2.1 ns optimistic at the
# slow corner. Both resets are asynchronous, so the chip bounds their nets
# itself, and the constraints view keeps the bound.
if {[llength $reset_lines] != 1} {
  error "views: expected one bound on the reset pins in the constraints, found [llength $reset_lines]"
}
lappend model_lines "set_false_path -from \[get_ports {core_rst_n link_rst_n}\]"

# Time the shift enable in the shift model
# The shift constraints hold scan_en at 1, which would leave it without arcs.
# The model frees it, so that its setup and hold to each clock are written.
# Every other pin is timed as in shift, because the scan flops' checks do not
# depend on their enable.
if {$mode eq "shift" && [llength $enable_lines] != 1} {
  error "views: expected scan_en held once in the shift constraints, found [llength $enable_lines]"
}

set model_sdc $views_dir/model_[string range $model_name [string length ${design_top}_] end].sdc
set model_file [open $model_sdc w]
puts $model_file [join $model_lines "\n"]
close $model_file
read_sdc $model_sdc
puts "views: $mode $corner constraints read for the model"

# Read the wires as sign-off extracts them at this corner, and hand them on
if {$mode eq "func"} {
  file copy -force $::env(SPEF_FILE) $views_dir/${design_top}_$corner.spef
  puts "views: wrote ${design_top}_$corner.spef"
}
read_spef -corner $corner $::env(SPEF_FILE)
report_parasitic_annotation

# Write the timing model of this corner and mode
write_timing_model -corner $corner -library_name $model_name \
  -cell_name $design_top $views_dir/$model_name.lib
puts "views: wrote $model_name.lib"
