# Test chip top around the block

source [file dirname [info script]]/settings.tcl
set_thread_count 4
set views_dir $::env(VIEWS_DIR)
set top_dir $::env(CHIP_TOP_DIR)
set block_lef $::env(BLOCK_LEF)
file mkdir $top_dir

# Chip straps over the block, as the integration notes give them
set strap_width 10.0
set strap_gap 5.0
set strap_pitch_max 200.0
set strap_edge_max 100.0

# Margin around the block, a whole number of Metal2 and Metal3 pitches
set margin 40.32

# Read a settings override for a trial, if one is given
if {[info exists ::env(CHIP_TOP_SETTINGS)] && $::env(CHIP_TOP_SETTINGS) ne ""} {
  source $::env(CHIP_TOP_SETTINGS)
  puts "chip top: settings from $::env(CHIP_TOP_SETTINGS)"
}

# Read the technology, the row site and the block's abstract and models
read_lef $tech_lef
read_lef $cell_lef
read_lef $block_lef
define_corners slow fast
read_liberty -corner slow $views_dir/${design_top}_slow.lib
read_liberty -corner fast $views_dir/${design_top}_fast.lib

set db [ord::get_db]
set master [$db findMaster $design_top]
if {$master eq "NULL"} {
  error "chip top: no macro $design_top in $block_lef"
}
set dbu [[$db getTech] getDbUnitsPerMicron]
set block_width [expr {[$master getWidth] / double($dbu)}]
set block_height [expr {[$master getHeight] / double($dbu)}]
puts [format "chip top: block %s %.2f x %.2f um" $design_top $block_width $block_height]

# Collect the block's signal pins as buses and single bits
set widths [dict create]
set directions [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
    set width [expr {[dict exists $widths $base] ? max([dict get $widths $base], $bit + 1) : $bit + 1}]
    dict set widths $base $width
  } else {
    set base $name
    dict set widths $base 0
  }
  dict set directions $base [string tolower [$mterm getIoType]]
}

# Write the top's netlist, one top port for each block port under the same name
set netlist $top_dir/chip_top.v
set out [open $netlist w]
puts $out "module chip_top ([join [dict keys $widths] {, }]);"
dict for {base width} $widths {
  set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
  puts $out "  [dict get $directions $base] $range$base;"
}
set connections [lmap base [dict keys $widths] { string cat ".$base" "($base)" }]
puts $out "  $design_top u_block ([join $connections {, }]);"
puts $out "endmodule"
close $out
read_verilog $netlist
link_design chip_top
set bits [tcl::mathop::+ {*}[lmap width [dict values $widths] { expr {max($width, 1)} }]]
puts "chip top: $bits pins of u_block in [dict size $widths] ports, each tied to a top port of its name"

# Make the die with the margin all round, and no rows
set die_width [expr {$block_width + 2 * $margin}]
set die_height [expr {$block_height + 2 * $margin}]
initialize_floorplan -site $row_site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $block_width}] [expr {$margin + $block_height}]]
set block [ord::get_db_block]
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# Place the block unrotated inside the margin
set inst [$block findInst u_block]
$inst setOrient R0
$inst setLocation [expr {round($margin * $dbu)}] [expr {round($margin * $dbu)}]
$inst setPlacementStatus FIRM
puts [format "chip top: u_block at (%.2f, %.2f) um" $margin $margin]

# Move a shape of the unrotated block to its place on the top
proc placed_box {box} {
  global inst
  lassign [$inst getLocation] x y
  list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]
}

# Find each block pin's shape on the top
set pin_shapes [dict create]
foreach iterm [$inst getITerms] {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] in {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      dict set pin_shapes [$mterm getName] [list $layer {*}[placed_box $box]]
    }
  }
}

# Pick the block pin nearest to the middle of each side edge
set side_pins [dict create]
foreach {edge x} [list west 0 east [expr {round($die_width * $dbu)}]] {
  set y [expr {round($die_height * $dbu / 2)}]
  set best ""
  dict for {name shape} $pin_shapes {
    lassign $shape layer x0 y0 x1 y1
    set distance [expr {abs(($x0 + $x1) / 2 - $x) + abs(($y0 + $y1) / 2 - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      dict set side_pins $edge $name
    }
  }
}

# Place a top pin across from each block pin, and the two nearest the sides on the side edges
# The side edges take their pin on Metal3, which runs east to west.
set pin_depth_top 1.0
set edge_count [dict create south 0 north 0 west 0 east 0]
dict for {name shape} $pin_shapes {
  lassign $shape layer x0 y0 x1 y1
  set side ""
  dict for {edge side_name} $side_pins {
    if {$side_name eq $name} {
      set side $edge
    }
  }
  if {$side eq "west" || $side eq "east"} {
    set x [expr {$side eq "west" ? $pin_depth_top / 2 : $die_width - $pin_depth_top / 2}]
    set y [expr {round($die_height / 2 / 0.42) * 0.42}]
    place_pin -pin_name $name -layer Metal3 -location [list $x $y] -pin_size [list $pin_depth_top 0.2]
    dict incr edge_count $side
    continue
  }
  set x [expr {($x0 + $x1) / 2.0 / $dbu}]
  set width [expr {($x1 - $x0) / double($dbu)}]
  if {($y0 + $y1) / 2 < $die_height * $dbu / 2} {
    set y [expr {$pin_depth_top / 2}]
    dict incr edge_count south
  } else {
    set y [expr {$die_height - $pin_depth_top / 2}]
    dict incr edge_count north
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $pin_depth_top]
}
puts "chip top: top pins [join [lmap {edge count} $edge_count { string cat "$edge $count" }] {, }]"
dict for {edge name} $side_pins {
  puts "chip top: $edge pin $name"
}

# Connect the block's supply pins to the chip's nets
add_global_connection -net VDD -inst_pattern u_block -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern u_block -pin_pattern {^VSS$} -ground
global_connect

# Find the core span that the block's supply pins cover
set supply_y0 ""
set supply_y1 ""
foreach iterm [$inst getITerms] {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] ni {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lassign [placed_box $box] x0 y0 x1 y1
      set supply_y0 [expr {$supply_y0 eq "" ? $y0 : min($supply_y0, $y0)}]
      set supply_y1 [expr {$supply_y1 eq "" ? $y1 : max($supply_y1, $y1)}]
    }
  }
}
if {$supply_y0 eq ""} {
  error "chip top: the block has no supply pin shapes"
}
set span_y0 [expr {$supply_y0 / double($dbu)}]
set span_y1 [expr {$supply_y1 / double($dbu)}]

# Space the strap pairs evenly, each strap's centre at most the edge distance inside the span
set pair_half [expr {($strap_width + $strap_gap) / 2}]
set first [expr {$span_y0 + $strap_edge_max - $pair_half}]
set last [expr {$span_y1 - $strap_edge_max + $pair_half}]
set lines [expr {int(ceil(($last - $first) / $strap_pitch_max)) + 1}]
set strap_pitch [expr {($last - $first) / ($lines - 1)}]
set strap_pitch [expr {floor($strap_pitch / 0.01) * 0.01}]
puts [format "chip top: supply pins span y %.2f to %.2f um, %d strap pairs at %.2f um" \
  $span_y0 $span_y1 $lines $strap_pitch]

# Build the chip's TopMetal2 straps and join them to the block's TopMetal1 pins
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name chip -voltage_domains CORE
set core_y0 [expr {[[$block getCoreArea] yMin] / double($dbu)}]
add_pdn_stripe -grid chip -layer TopMetal2 -width $strap_width -spacing $strap_gap \
  -pitch $strap_pitch -offset [expr {$first - $pair_half - $core_y0}] -number_of_straps $lines \
  -starts_with POWER -extend_to_boundary
define_pdn_grid -macro -name block -instances u_block -grid_over_boundary
add_pdn_connect -grid block -layers {TopMetal1 TopMetal2}
pdngen

# Count the TopVia2 cuts on each of the block's supply pin shapes
set supply_report [open $top_dir/supply.txt w]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set vias {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      if {[[$via getBottomLayer] getName] ne "TopMetal1" || [[$via getTopLayer] getName] ne "TopMetal2"} continue
      lappend vias [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    }
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getName] ne $net_name} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lassign [placed_box $box] pin_x0 pin_y0 pin_x1 pin_y1
        set count 0
        foreach via $vias {
          lassign $via x0 y0 x1 y1
          if {$x0 < $pin_x1 && $x1 > $pin_x0 && $y0 < $pin_y1 && $y1 > $pin_y0} {
            incr count
          }
        }
        puts $supply_report [format "%s %s %.3f %.3f %.3f %.3f %d" $net_name [[$box getTechLayer] getName] \
          [expr {$pin_x0 / double($dbu)}] [expr {$pin_y0 / double($dbu)}] \
          [expr {$pin_x1 / double($dbu)}] [expr {$pin_y1 / double($dbu)}] $count]
      }
    }
  }
}
close $supply_report

# Write every TopMetal2 shape of the top for the spacing rule
set tm2_report [open $top_dir/topmetal2.txt w]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      if {[[$sbox getTechLayer] getName] ne "TopMetal2"} continue
      puts $tm2_report [format "%s %.3f %.3f %.3f %.3f" [$net getName] \
        [expr {[$sbox xMin] / double($dbu)}] [expr {[$sbox yMin] / double($dbu)}] \
        [expr {[$sbox xMax] / double($dbu)}] [expr {[$sbox yMax] / double($dbu)}]]
    }
  }
}
close $tm2_report

# Route the signal nets around the block
set_routing_layers -signal Metal2-Metal5
global_route -verbose
detailed_route -output_drc $top_dir/route_drc.rpt -verbose 1

# Save the routed top
write_def $top_dir/chip_top.def
puts "chip top: wrote chip_top.def"
