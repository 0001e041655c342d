# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find or make the scan enable net
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Replace each plain flop by its scan twin under the same name, and join its enable
# swapMaster refuses masters with more pins, so the flop is made anew.
set swapped 0
set unmapped {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $scan_map $master]} {
    set name [$inst getName]
    set location [$inst getLocation]
    set pins {}
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL"} {
        lappend pins [[$pin getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $scan_map $master]] $name]
    foreach {pin net} $pins {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    incr swapped
  } elseif {[string match sg13g2_df* $master] || [string match sg13g2_dl* $master]} {
    lappend unmapped [$inst getName]
  }
}
puts "scan: swapped $swapped flops to scan flops"
if {[llength $unmapped]} {
  error "scan: [llength $unmapped] registers without a scan twin, first [lindex $unmapped 0]"
}
