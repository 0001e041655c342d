# Floorplan

source [file dirname [info script]]/load.tcl
set build_dir $::env(BUILD_DIR)

# Read the netlist
read_verilog $build_dir/synth.v
link_design $design_top
read_sdc $flow_root/constraints/func.sdc
source $rc_file
set_dont_use $dont_use_cells

# Make the die, core and rows
set core_box [list $core_margin_x $core_margin_y \
  [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
initialize_floorplan -site $row_site -die_area [list 0 0 $die_width $die_height] -core_area $core_box

# Make the routing tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $core_box core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]

# Snap a coordinate in microns to the site grid
proc snap_site {value} {
  expr {round($value / 0.48) * 0.48}
}

# Find the macros by master
set banks {}
set peaks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $bank_macro} {
    lappend banks [$inst getName]
  } elseif {$master eq $peak_macro} {
    lappend peaks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
set peaks [lsort -dictionary $peaks]
puts "floorplan: [llength $banks] banks, [llength $peaks] peak-list macros"
if {[llength $banks] != 8 || [llength $peaks] != 2} {
  error "floorplan: expected 8 banks and 2 peak-list macros"
}

# Measure the upright macros
set bank_lef [[ord::get_db] findMaster $bank_macro]
set bank_long [expr {[$bank_lef getWidth] / double($dbu)}]
set bank_short [expr {[$bank_lef getHeight] / double($dbu)}]
set pair_width [expr {2 * $bank_short + $channel_width}]
set peak_lef [[ord::get_db] findMaster $peak_macro]
set peak_long [expr {[$peak_lef getWidth] / double($dbu)}]
set peak_short [expr {[$peak_lef getHeight] / double($dbu)}]

# Share the core width out from west to east
# Two pairs, the centre with its two peak-list macros, two pairs. The centre
# channel between the peak-list macros takes the width that is left.
set centre_channel [expr {$core_width - 2 * $edge_gap - 4 * $pair_gap - 4 * $pair_width - 2 * $peak_short}]
puts [format "floorplan: channels %.1f um, centre channel %.1f um" $channel_width $centre_channel]
if {$centre_channel < 220.0} {
  error "floorplan: centre channel of $centre_channel um is too narrow"
}
set pair_x [list [expr {$core_x0 + $edge_gap}]]
lappend pair_x [expr {[lindex $pair_x 0] + $pair_width + $pair_gap}]
set peak_west_x [expr {[lindex $pair_x 1] + $pair_width + $pair_gap}]
set peak_east_x [expr {$peak_west_x + $peak_short + $centre_channel}]
lappend pair_x [expr {$peak_east_x + $peak_short + $pair_gap}]
lappend pair_x [expr {[lindex $pair_x 2] + $pair_width + $pair_gap}]
set bank_y [expr {floor(($core_y1 - $bank_long) / 0.005) * 0.005}]

# Place each pair: the west bank R90 with pins east, the east bank R270 with pins west
set channels {}
foreach x $pair_x index {0 1 2 3} {
  set west [lindex $banks [expr {2 * $index}]]
  set east [lindex $banks [expr {2 * $index + 1}]]
  set west_x [snap_site $x]
  set east_x [snap_site [expr {$x + $bank_short + $channel_width}]]
  place_inst -name $west -location [list $west_x $bank_y] -orientation R90 -status FIRM
  place_inst -name $east -location [list $east_x $bank_y] -orientation R270 -status FIRM
  lappend channels [list [expr {$west_x + $bank_short}] $bank_y $east_x $core_y1]
}

# Place the peak-list macros upright on either side of the centre channel, pins facing it
set peak_y [expr {floor(($core_y1 - $peak_long) / 0.005) * 0.005}]
set peak_west_x [snap_site $peak_west_x]
set peak_east_x [snap_site $peak_east_x]
place_inst -name [lindex $peaks 0] -location [list $peak_west_x $peak_y] -orientation R90 -status FIRM
place_inst -name [lindex $peaks 1] -location [list $peak_east_x $peak_y] -orientation R270 -status FIRM
set centre_x0 [expr {$peak_west_x + $peak_short}]
set centre_x1 $peak_east_x

# Keep cells off a ring round each macro, wider on the pin edge
# The pin edge keeps room for the Metal2 to Metal4 wires into the pins. The
# other edges only need to clear the macro's own obstructions.
foreach name [concat $banks $peaks] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set edge [expr {round(($name in $peaks ? $peak_edge_halo : $edge_halo) * $dbu)}]
  set pin [expr {round($pin_halo * $dbu)}]
  set west $edge
  set east $edge
  if {[$inst getOrient] eq "R90"} {
    set east $pin
  } else {
    set west $pin
  }
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $west}] [expr {[$box yMin] - $edge}] \
    [expr {[$box xMax] + $east}] [expr {[$box yMax] + $edge}]
}
cut_rows -halo_width_x $edge_halo -halo_width_y $edge_halo

# Record the regions for the density report
set south_top [expr {$bank_y - $edge_halo}]
set regions [list [list south $core_x0 $core_y0 $core_x1 $south_top]]
foreach box $channels index {0 1 2 3} {
  lappend regions [list channel$index {*}$box]
}
lappend regions [list centre $centre_x0 $south_top $centre_x1 $core_y1]
set region_file [open $build_dir/regions.tcl w]
puts $region_file "set regions {$regions}"
close $region_file
foreach region $regions {
  puts "floorplan: region $region"
}

# Place a pin on the south or north edge
proc edge_pin {name layer x edge} {
  global die_height pin_depth
  set y [expr {$edge eq "south" ? $pin_depth / 2.0 : $die_height - $pin_depth / 2.0}]
  set x [expr {round($x / 0.48) * 0.48}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list 0.2 $pin_depth]
}

# Place the ADC and core scan pins of each lane below its slice, lanes west to east
set lanes 16
set lane_width [expr {$core_width / $lanes}]
set per_lane [expr {$core_chains / $lanes}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set names {}
  for {set bit 0} {$bit < 12} {incr bit} {
    set index [expr {12 * $lane + $bit}]
    lappend names "adc_hg\[$index\]" "adc_lg\[$index\]"
  }
  for {set chain [expr {$lane * $per_lane}]} {$chain < ($lane + 1) * $per_lane} {incr chain} {
    lappend names "scan_core_in\[$chain\]" "scan_core_out\[$chain\]"
  }
  set start [expr {$core_x0 + ($lane + 0.5) * $lane_width - ([llength $names] - 1) * $adc_pin_pitch / 2.0}]
  foreach name $names index [lsearch -all $names *] {
    edge_pin $name [lindex $pin_layers [expr {$index % 2}]] [expr {$start + $index * $adc_pin_pitch}] south
  }
}

# Place the clock, marker, reset and test pins at the south centre
set middle [expr {$die_width / 2.0}]
set centre_pins {
  scan_link_in[0] scan_link_out[0] scan_en core_rst_n adc_marker
  core_clk test_mode scan_link_in[1] scan_link_out[1]
}
set start [expr {$middle - ([llength $centre_pins] - 1) * $centre_pin_pitch / 2.0}]
foreach name $centre_pins index [lsearch -all $centre_pins *] {
  edge_pin $name Metal4 [expr {$start + $index * $centre_pin_pitch}] south
}

# Place the link pins at the north centre, link_clk in the middle
set link_pins {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[string match link_* $name] && $name ne "link_clk"} {
    lappend link_pins $name
  }
}
set link_pins [lsort -dictionary $link_pins]
set half [expr {[llength $link_pins] / 2}]
set link_pins [concat [lrange $link_pins 0 [expr {$half - 1}]] link_clk [lrange $link_pins $half end]]
set start [expr {$middle - ([llength $link_pins] - 1) * $link_pin_pitch / 2.0}]
foreach name $link_pins index [lsearch -all $link_pins *] {
  edge_pin $name [lindex $pin_layers [expr {$index % 2}]] [expr {$start + $index * $link_pin_pitch}] north
}

# Check that every port has a pin
set unplaced 0
foreach port [$block getBTerms] {
  if {[$port getFirstPinPlacementStatus] eq "NONE"} {
    puts "floorplan: no pin for [$port getName]"
    incr unplaced
  }
}
if {$unplaced} {
  error "floorplan: $unplaced ports without a pin"
}

# Swap in scan flops
source $flow_root/flow/scan_swap.tcl

# Keep each bank's queue and update pipeline in its pair's channel
# Without this the placer pulls them toward the slots and the readout. The fence
# also takes a strip of the south band under the pair, so that part of the update
# pipelines can sit below the banks.
foreach box $channels index {0 1 2 3} {
  set region [odb::dbRegion_create $block channel$index]
  $region setRegionType INCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round(($x0 + $pin_halo) * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round(($x1 - $pin_halo) * $dbu)}] [expr {round($y1 * $dbu)}]
  set pair_x0 [expr {$x0 - $bank_short}]
  set pair_x1 [expr {$x1 + $bank_short}]
  odb::dbBox_create $region [expr {round($pair_x0 * $dbu)}] [expr {round(($south_top - $strip_height) * $dbu)}] \
    [expr {round($pair_x1 * $dbu)}] [expr {round($south_top * $dbu)}]
  set group [odb::dbGroup_create $region channel${index}_logic]
  set members 0
  foreach bank [lrange $banks [expr {2 * $index}] [expr {2 * $index + 1}]] {
    set prefix [string range $bank 0 [string first .u_bank_sram $bank]]
    foreach inst [$block getInsts] {
      if {[string first $prefix [$inst getName]] == 0 && ![[$inst getMaster] isBlock]} {
        $group addInst $inst
        incr members
      }
    }
  }
  puts "floorplan: channel$index holds $members cells of its two banks"
}

# Build the grid
source $flow_root/flow/grid.tcl

# Save the floorplan
write_db $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
puts "floorplan: saved"
