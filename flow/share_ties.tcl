# Tie sharing

# Each tied pin has a tie cell of its own beside it. Pins that lie in one
# bucket of the die are joined to one tie, up to the library's fanout limit,
# and the tie is placed at their centre. About 15,000 registers without a reset
# tie their RESET_B high, so this returns most of 0.125 mm2 to the rows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $tie_bucket bucket_x bucket_y
set bucket_x [expr {round($bucket_x * $dbu)}]
set bucket_y [expr {round($bucket_y * $dbu)}]

# Sort each tie by its master and the bucket of its load
array set buckets {}
set before 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_tie* $master]} continue
  incr before
  set output [lindex [$inst getITerms] 0]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set net [$output getNet]
  if {$net eq "NULL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} continue
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  lappend buckets($master,[expr {$x / $bucket_x}],[expr {$y / $bucket_y}]) [list $inst $net [lindex $loads 0] $x $y]
}

# Join the loads of each bucket to its first ties, a fanout of tie_fanout each
set removed 0
foreach key [array names buckets] {
  set entries $buckets($key)
  for {set start 0} {$start < [llength $entries]} {incr start $tie_fanout} {
    set group [lrange $entries $start [expr {$start + $tie_fanout - 1}]]
    lassign [lindex $group 0] keeper keeper_net
    set sum_x 0
    set sum_y 0
    foreach entry $group {
      lassign $entry inst net load x y
      incr sum_x $x
      incr sum_y $y
      if {$inst eq $keeper} continue
      $load disconnect
      $load connect $keeper_net
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
    set count [llength $group]
    $keeper setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $keeper setPlacementStatus PLACED
  }
}
puts "ties: $before tie cells, $removed joined to a neighbour, [expr {$before - $removed}] left"
