One-pair trial
==============

The trial proves the two unproven points of the floorplan before the rest of
the flow is built on them: router access to the macro's Metal2 pin edge once
the bank stands upright, and the supply hookup of its Metal4 pins, which then
run east-west.

Set-up
------

Two ``RM_IHPSG13_2P_1024x32_c2_bm_bist`` banks stand in a 1100 x 832 um die,
the west one R90 (pins east) and the east one R270 (pins west), with a 200 um
channel between the pin edges. The channel holds a read, add and write pipeline
for each bank (591 cells after synthesis, 1297 after placement with ties and
repair buffers), and every one of the 760 macro signal pins is connected. The
grid is ``flow/grid.tcl`` as used for the block. The trial was placed, given a
clock tree and routed in detail on Metal1 to Metal5.

Result
------

Both points hold. Every multi-pin net is routed. The router's last iterations
and the router's own checker report no marker::

    [INFO DRT-0199]   Number of violations = 246.   (first iteration)
    [INFO DRT-0199]   Number of violations = 3.     (iterations 4 to 7)
    [INFO GRT-0012] Found 0 antenna violations.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-9905] check_wiring: 0 faults.
    [INFO DRT-9903] check_drc: 0 violations.

The TopMetal1 straps cross the rotated Metal4 supply pins with stacked vias
(Via4 and TopVia1 arrays 4.42 um wide), and the grid check finds every supply
shape connected::

    VDD: 352 + 88 stacked vias on the bank pins (VDDARRAY! and VDD!)
    VSS: 320 + 80 stacked vias on the bank pins (VSS!)
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

=====================  ===========================  ===========
Item                   First grid                   Final grid
=====================  ===========================  ===========
Metal5 core straps     between rails, 75.6 um       none
PDN-0179 (rails)       unconnected rails, stopped   none
Bank supply hookup     not reached                  connected
=====================  ===========================  ===========

The first grid had Metal5 straps over the rows as well. The rails within a few
microns of each strap then found no room for their via stack up to TopMetal1,
and the grid builder stopped (PDN-0179). Metal5 is now used only over the flat
peak-list macros, where it crosses their north-south Metal4 pins and reaches the
TopMetal1 straps above.

Not checked
-----------

The trial ran with the kit's technology LEF, before the flow moved to the
platform's LEF that sign-off reads. Its route was checked by the router's own
checker only, not by the kit's DRC deck. Timing of the trial was not judged.
The trial netlist and scripts were scratch files in the build folder.
