# Placement

source [file dirname [info script]]/load.tcl
set build_dir $::env(BUILD_DIR)

# Read the floorplan
read_db $build_dir/2_floorplan.odb
read_sdc $flow_root/constraints/func.sdc
source $rc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Take out the buffers that synthesis chose before the cells had places
# Repair puts back those that the placed wires need.
remove_buffers

# Spread the cells roughly
global_placement -density $place_density -random_seed $place_seed -overflow 0.3

# Fix each bank's read registers beside their B_DOUT pins
# The read data leaves the macro 7.41 ns after the clock at the slow corner, which
# leaves no time for a wire along the 685 um pin edge, so the placer may not
# gather these flops toward the adders.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [expr {round(0.48 * $dbu)}]
set row_height [expr {round(3.78 * $dbu)}]
set row_y0 [expr {round($core_margin_y * $dbu)}]
set halo [expr {round($pin_halo * $dbu)}]
set read_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_macro} continue
  set macro_box [$inst getBBox]
  set pins_east [expr {[$inst getOrient] eq "R90"}]
  foreach pin [$inst getITerms] {
    if {![string match B_DOUT* [[$pin getMTerm] getName]]} continue
    set flop ""
    foreach load [[$pin getNet] getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D"} {
        set flop [$load getInst]
      }
    }
    if {$flop eq ""} {
      error "place: [$inst getName]/[[$pin getMTerm] getName] drives no register"
    }
    set pin_y [expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2}]
    set row [expr {($pin_y - $row_y0) / $row_height}]
    set width [[$flop getMaster] getWidth]
    if {$pins_east} {
      set x [expr {(([$macro_box xMax] + $halo + $site - 1) / $site) * $site}]
    } else {
      set x [expr {(([$macro_box xMin] - $halo - $width) / $site) * $site}]
    }
    $flop setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $flop setLocation $x [expr {$row_y0 + $row * $row_height}]
    $flop setPlacementStatus FIRM
    incr read_flops
  }
}
puts "place: $read_flops read registers fixed at their macro pins"

# Fix each ADC pin's capture register above the pin, in rows 1 to 3
# The samples arrive 3.5 ns into the cycle, and the placer drew the east lanes'
# registers up to 3 mm west, toward the low-gain rotation, which sign-off's
# slower wires then missed by 0.39 ns.
set ports {}
foreach port [$block getBTerms] {
  if {[string match adc_* [$port getName]]} {
    set box [[lindex [$port getBPins] 0] getBBox]
    lappend ports [list [expr {([$box xMin] + [$box xMax]) / 2}] $port]
  }
}
set capture_flops 0
set index 0
foreach entry [lsort -integer -index 0 $ports] {
  lassign $entry pin_x port
  set nets [list [$port getNet]]
  foreach load [[$port getNet] getITerms] {
    set master [[$load getInst] getMaster]
    if {[$load isInputSignal] && [string match sg13g2_buf* [$master getName]]} {
      lappend nets [[[$load getInst] findITerm X] getNet]
    }
  }
  set flop ""
  foreach net $nets {
    foreach load [$net getITerms] {
      if {$flop eq "" && [$load isInputSignal] && [[$load getMTerm] getName] eq "D"} {
        set flop [$load getInst]
      }
    }
  }
  if {$flop ne ""} {
    set row [expr {1 + $index % 3}]
    set x [expr {(($pin_x - [[$flop getMaster] getWidth] / 2) / $site) * $site}]
    $flop setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $flop setLocation $x [expr {$row_y0 + $row * $row_height}]
    $flop setPlacementStatus FIRM
    incr capture_flops
  }
  incr index
}
puts "place: $capture_flops capture registers fixed above their pins"

# Fix each lane's full-scale flag in row 4, in the middle of the lane's pins
set flags 0
for {set lane 0} {$lane < 16} {incr lane} {
  set flop [$block findInst "u_sample_path.u_capture.full_scale\\\[$lane\\\]\$_DFF_PP0_"]
  if {$flop eq "NULL"} {
    error "place: no full-scale flag register for lane $lane"
  }
  set xs {}
  for {set bit 0} {$bit < 12} {incr bit} {
    set box [[lindex [[$block findBTerm "adc_hg\[[expr {12 * $lane + $bit}]\]"] getBPins] 0] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  set x [expr {((([tcl::mathop::+ {*}$xs] / 12) - [[$flop getMaster] getWidth] / 2) / $site) * $site}]
  $flop setOrient R0
  $flop setLocation $x [expr {$row_y0 + 4 * $row_height}]
  $flop setPlacementStatus FIRM
  incr flags
}
puts "place: $flags full-scale flags fixed above their lanes"

# Stitch the scan chains by location, with the fixed registers in their places
# Chains stitched before the capture registers moved to their pins left scan
# wires of up to 900 um, which sign-off read over the slew and load limits.
source $flow_root/flow/scan_stitch.tcl

# Buffer the ports
buffer_ports

# Give each tied pin a tie cell near it
# Tie nets shared across a module were buffered across the die, and sign-off,
# which times constant nets too, read up to 3.2 ns of slew at the RESET_B pins
# they reached. Each tie is therefore split to its pins first, and then pins
# in one small bucket share a tie again.
repair_tie_fanout -separation 2
source $flow_root/flow/share_ties.tcl

# Place for timing from the rough places
global_placement -timing_driven -skip_initial_place -density $place_density -random_seed $place_seed

# Lift the channel fences once the bank logic stands in its channels
# Ties, repair buffers and later clock and hold cells join no group, so with the
# fences kept the legaliser pushed them below the banks, and about 7,500 of their
# nets then had to climb back into the channels.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Put each port's buffer back beside its pin, and keep it
# The placer drew some of them up to 1.1 mm toward their loads, and the port
# net's wire then counts into the pin capacitance of the hand-off model. Timing
# repair also removed the buffer of link_out_ready, which sign-off fails.
set die_middle [expr {[[$block getDieArea] yMax] / 2}]
set top_row_y [tcl::mathfunc::max {*}[lmap row [$block getRows] {[$row getBBox] yMin}]]
set port_buffers 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$port getName] in {core_clk link_clk}} continue
  set cells [$net getITerms]
  if {[llength $cells] != 1} continue
  set buffer [[lindex $cells 0] getInst]
  if {![string match sg13g2_buf* [[$buffer getMaster] getName]]} continue
  set box [[lindex [$port getBPins] 0] getBBox]
  set x [expr {(([$box xMin] + [$box xMax]) / 2 - [[$buffer getMaster] getWidth] / 2) / $site * $site}]
  set y [expr {[$box yMin] < $die_middle ? $row_y0 : $top_row_y}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  incr port_buffers
}
puts "place: $port_buffers port buffers moved beside their pins"

# Repair slew, load and fanout, then setup, and legalise
estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup -setup_margin 0.0
detailed_placement
check_placement
optimize_mirroring

# Report both corners
estimate_parasitics -placement
source $flow_root/flow/report.tcl
report_stage 3_place

# Measure the region densities
set density_report $build_dir/3_place_density.txt
source $flow_root/flow/density.tcl

# Save the placement
write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
puts "place: saved"
