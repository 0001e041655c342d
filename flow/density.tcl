# Region density

source $build_dir/regions.tcl
source $flow_root/flow/region_limits.tcl
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Overlap of two boxes in square microns
proc overlap {ax0 ay0 ax1 ay1 bx0 by0 bx1 by1} {
  set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
  expr {$width > 0 && $height > 0 ? $width * $height : 0.0}
}

# Sum the row area and the standard-cell area inside each region
set report [open $density_report w]
puts $report [format "%-10s %10s %10s %8s" region rows_um2 cells_um2 percent]
set over {}
foreach region $regions {
  lassign $region name x0 y0 x1 y1
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [overlap $x0 $y0 $x1 $y1 \
      [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
      [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]}]
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set box [$inst getBBox]
    set cell_area [expr {$cell_area + [overlap $x0 $y0 $x1 $y1 \
      [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
      [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]}]
  }
  set percent [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 0.0}]
  if {$percent > [dict get $region_limits $name]} {
    lappend over $name
  }
  set line [format "%-10s %10.0f %10.0f %8.1f" $name $row_area $cell_area $percent]
  puts $report $line
  puts "density: $line"
}
close $report
if {[llength $over]} {
  puts "density: over the limit in $over"
}
