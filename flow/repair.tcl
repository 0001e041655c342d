# Timing repair in both modes

# Margins
# Sign-off extracts the slow corner with 12% more capacitance than the flow's
# rules and read one flop output at 302 fF where the flow read under 255 fF, so
# setup, slew and load keep some in hand. Hold into the SRAMs needs 0.1 ns in
# hand at the fast corner.
set setup_margin 0.1
set hold_margin 0.1
set slew_margin 20
set cap_margin 25

# Repair setup and hold in functional mode, then hold on the scan paths in shift mode
# The shift constraints are read over the functional ones, which they replace clock
# by clock and port by port, and the functional constraints are then read back.
proc repair_modes {parasitics} {
  global flow_root setup_margin hold_margin slew_margin cap_margin
  estimate_parasitics $parasitics
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement

  puts "repair: shift mode hold"
  read_sdc $flow_root/constraints/shift.sdc
  estimate_parasitics $parasitics
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement

  puts "repair: functional mode setup after the scan hold cells"
  read_sdc $flow_root/constraints/func.sdc
  estimate_parasitics $parasitics
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  check_placement
}
