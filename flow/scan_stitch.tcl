# Scan chain stitching by location

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Trace a clock net back to its port through gates and buffers
proc clock_root {net} {
  global clock_roots
  if {[info exists clock_roots($net)]} {
    return $clock_roots($net)
  }
  set root ""
  foreach port [$net getBTerms] {
    set root [$port getName]
  }
  if {$root eq ""} {
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
            set root [clock_root [$input getNet]]
          }
        }
      }
    }
  }
  set clock_roots($net) $root
  return $root
}

# Find or make the net on a flop output
proc output_net {inst} {
  global block
  set pin [$inst findITerm Q]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getId]_q"]
    $pin connect $net
  }
  return $net
}

# Sort the scan flops into clock domains
set domains [dict create core_clk {} link_clk {}]
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $root]} {
    error "scan: [$inst getName] is clocked from '$root'"
  }
  dict lappend domains $root $inst
}

# Pair each synchroniser's first stage with the flop it alone feeds
# A chain must never end on a first stage, so the pair is stitched as one unit.
# Bits of a bus keep their escaped brackets in the database's names.
set second_of {}
dict for {root insts} $domains {
  foreach inst $insts {
    if {![regexp {\.stage(\\?\[[0-9]+\\?\])?\$} [$inst getName]]} continue
    set loads {}
    foreach pin [[output_net $inst] getITerms] {
      if {[$pin isInputSignal]} {
        lappend loads $pin
      }
    }
    if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"} {
      dict set second_of $inst [[lindex $loads 0] getInst]
    }
  }
}
set seconds [dict values $second_of]
puts "scan: [dict size $second_of] synchroniser pairs kept together"

# Stitch one domain into its chains
proc stitch_domain {insts chain_count in_prefix out_prefix} {
  global block db dbu second_of seconds
  set units {}
  foreach inst $insts {
    if {$inst in $seconds} continue
    lassign [$inst getLocation] x y
    lappend units [list $x $y $inst]
  }
  set units [lsort -integer -index 0 $units]
  set per_chain [expr {double([llength $units]) / $chain_count}]
  set lengths {}

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set group [lrange $units [expr {round($chain * $per_chain)}] [expr {round(($chain + 1) * $per_chain) - 1}]]

    # Run north up the west half of the column and back south down the east half
    set half [expr {[llength $group] / 2}]
    set north [lsort -integer -index 1 [lrange $group 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 1 [lrange $group $half end]]
    set order {}
    foreach unit [concat $north $south] {
      set inst [lindex $unit 2]
      lappend order $inst
      if {[dict exists $second_of $inst]} {
        lappend order [dict get $second_of $inst]
      }
    }

    # Join the scan input port to the first flop
    set in_port [$block findBTerm "$in_prefix\[$chain\]"]
    set previous [$in_port getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "${in_prefix}_${chain}_net"]
      $in_port connect $previous
    }

    # Join each flop to the one before it
    foreach inst $order {
      [$inst findITerm SCD] connect $previous
      set previous [output_net $inst]
    }

    # Drive the scan output port through a buffer beside its pin
    set out_port [$block findBTerm "$out_prefix\[$chain\]"]
    set old_net [$out_port getNet]
    $out_port disconnect
    set out_net [odb::dbNet_create $block "${out_prefix}_${chain}_net"]
    $out_port connect $out_net
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "${out_prefix}_${chain}_buffer"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net
    set pin_box [lindex [[lindex [$out_port getBPins] 0] getBoxes] 0]
    $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + round(15 * $dbu)}]
    $buffer setPlacementStatus PLACED
    lappend lengths [llength $order]
  }
  return $lengths
}

# Stitch the core and link domains
set core_lengths [stitch_domain [dict get $domains core_clk] $core_chains scan_core_in scan_core_out]
set link_lengths [stitch_domain [dict get $domains link_clk] $link_chains scan_link_in scan_link_out]
puts "scan: core chains of [tcl::mathfunc::min {*}$core_lengths] to [tcl::mathfunc::max {*}$core_lengths] flops"
puts "scan: link chains of [tcl::mathfunc::min {*}$link_lengths] to [tcl::mathfunc::max {*}$link_lengths] flops"

# Remove tie cells that drove only the scan outputs
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  set used 0
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$pin isOutputSignal]} {
      if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
        set used 1
      }
    }
  }
  if {!$used} {
    odb::dbInst_destroy $inst
  }
}
