Worst paths, clock trees and power of release 1.0
=================================================

This record covers the layout of release 1.0 (commit 5e47026, layout run
``outline-5``) as the sign-off run ``signoff-9`` judged it. It was made with
the scripts of commit fc98dd9 by one target, which you can run again on the
next release build::

    make timing-record BUILD=<build>/flow SIGNOFF_DIR=<build>/signoff/event_processor

The target reads these files of the release build and of its sign-off folder:

=======================================================================  ===========================================
File                                                                     Use
=======================================================================  ===========================================
``flow/6_final.def``                                                     layout, checked against sign-off's checksum
``flow/6_final.v``                                                       connectivity for classes and attribution
``flow/4_cts.def``, ``5_2_route.def``, ``5_3_eco.def``, ``5_4_1.def``    stage at which each hold cell came in
``signoff/event_processor/parasitics/slow_1p08V_125C.spef``              sign-off's extraction, slow corner
``signoff/event_processor/parasitics/fast_1p32V_m40C.spef``              sign-off's extraction, fast corner
``signoff/event_processor/report.json``                                  slack, power by group, periods, checksums
``signoff/event_processor/power/instances.tsv``                          power of each instance on the workload
``constraints/func.sdc``                                                 checked against sign-off's checksum
=======================================================================  ===========================================

The build folder holds no ``6_final.odb``, so the layout is read from the
final DEF. Its SHA-256 equals the one that ``report.json`` gives for the layout
that sign-off read, and the same holds for the constraints. The target fails
on a missing or changed input. It also runs two trials that must fail: a path
report cut before its required time (``tests/cases/record_path_cut.txt``) and
a sign-off folder without its report. All tables and the full path reports
are written to ``build/record``. Only excerpts are kept here.

How the layout is timed
-----------------------

Each corner is timed in one OpenROAD session of two threads, both side by
side, as the wires stage and sign-off time it. The functional constraints are
read with ``clock_tree_built`` set, the clocks are propagated, the analysis is
on-chip variation with the SDC's derates of 0.95 early and 1.05 late on cells
and nets, and recovery, removal and gating checks are on. Sign-off's own SPEF
is read, whose ``*C_UNIT`` of 1.12 pF (slow) and 0.88 pF (fast) carries the
corner's capacitance factor. The only unannotated drivers are the 256 unused
``A_DOUT`` pins of the bank macros.

The record agrees with sign-off to the picosecond:

=====================  ===========  =============  =====
Check                  This record  ``signoff-9``  Apart
=====================  ===========  =============  =====
Setup, slow corner     +0.0146 ns   +0.0146 ns     0 ps
Hold, fast corner      +0.0745 ns   +0.0745 ns     0 ps
Setup, fast corner     +3.4029 ns   +3.4029 ns     0 ps
Hold, slow corner      +0.2089 ns   +0.2089 ns     0 ps
=====================  ===========  =============  =====

The columns of the path tables are defined as follows. Depth counts the cells
from the launch register's output to the capture pin, and the buffers,
inverters and delay cells among them in parentheses. Cell is the sum of the
cell delays on the data path, clock to output included. Wire is the sum of its
net delays. Buf+wire adds the buffer, inverter and delay cell delays to the
wire delay, which is the delay spent carrying a signal rather than computing
it. Skew is the capture clock's arrival less the launch clock's, with the
common-path credit added. A positive skew helps setup and costs hold. Derate
is the slack without the 5% derates less the slack with them. A unit with a
number is that instance of a module (``stitch_lane 11`` is
``g_stitch[11].u_stitch``). A path is within a unit or between units, an SRAM
read or write, a port path or a crossing bound. Two more classes cover the
reset pins (recovery and removal) and the scan chains (an end at a scan data
pin, ``SCD``, which is timed in functional mode as well).

Worst setup ends
----------------

All twenty worst setup ends lie on one path family. It starts at
``u_capture.low_gain[15]``, which is bit 15 of the flat low-gain word and so
lane 1, bit 3 (it is fed from ``adc_lg[15]``), or at the gain bits of
``word_settings``, and ends at the multiplier registers of a ``stitch_lane``.
The low-gain shifter of ``lg_delay`` selects across the current and two
previous words, so lane 1's sample reaches the multiplier of lane 11. The
launch register is fixed beside its pin at x = 413 um and the capture register
is placed at x = 3,637 um, 3.2 mm east.

==  =======  =============  ===========  ==============  ===========  =====  =====  ========  ======  ======
#   Slack    Class          Launch unit  Capture unit    Depth (buf)  Cell   Wire   Buf+wire  Skew    Derate
==  =======  =============  ===========  ==============  ===========  =====  =====  ========  ======  ======
1   +0.0146  between units  adc_capture  stitch_lane 11  47 (20)      7.529  0.439  3.122     -0.190  0.575
2   +0.0288  between units  adc_capture  stitch_lane 11  47 (21)      7.510  0.439  3.195     -0.190  0.575
3   +0.0312  between units  adc_capture  stitch_lane 15  44 (15)      7.467  0.417  2.685     -0.257  0.568
4   +0.0652  between units  adc_capture  stitch_lane 11  45 (18)      7.479  0.440  2.958     -0.190  0.573
5   +0.1007  between units  adc_capture  stitch_lane 3   41 (13)      7.442  0.406  2.632     -0.224  0.568
6   +0.1266  between units  adc_capture  stitch_lane 15  43 (15)      7.362  0.416  2.685     -0.257  0.563
7   +0.1285  between units  adc_capture  stitch_lane 10  36 (14)      7.844  0.135  3.513     -0.062  0.526
8   +0.1434  between units  adc_capture  stitch_lane 11  44 (18)      7.384  0.440  2.957     -0.190  0.569
9   +0.1721  between units  adc_capture  stitch_lane 14  44 (13)      7.332  0.411  2.400     -0.257  0.561
10  +0.1759  between units  adc_capture  stitch_lane 12  40 (15)      7.328  0.428  2.917     -0.233  0.563
11  +0.1832  between units  adc_capture  stitch_lane 11  44 (19)      7.348  0.440  3.116     -0.190  0.567
12  +0.1843  between units  adc_capture  stitch_lane 11  45 (20)      7.333  0.437  3.121     -0.221  0.564
13  +0.2003  between units  adc_capture  stitch_lane 15  40 (14)      7.303  0.413  2.502     -0.256  0.560
14  +0.2032  between units  adc_capture  stitch_lane 8   38 (13)      7.432  0.413  2.708     -0.124  0.573
15  +0.2085  between units  adc_capture  stitch_lane 10  35 (14)      7.767  0.135  3.512     -0.062  0.522
16  +0.2125  between units  adc_capture  stitch_lane 3   39 (13)      7.340  0.403  2.578     -0.207  0.564
17  +0.2348  between units  adc_capture  stitch_lane 13  40 (13)      7.186  0.458  2.456     -0.285  0.555
18  +0.2366  between units  adc_capture  stitch_lane 3   40 (13)      7.308  0.405  2.631     -0.217  0.562
19  +0.2392  between units  adc_capture  stitch_lane 12  38 (15)      7.266  0.425  2.914     -0.241  0.560
20  +0.2508  between units  adc_capture  stitch_lane 15  40 (15)      7.237  0.413  2.604     -0.256  0.557
==  =======  =============  ===========  ==============  ===========  =====  =====  ========  ======  ======

The three worst ends, with the clock arrival and buffer levels of the launch
and capture registers:

::

    1  u_sample_path.u_capture.low_gain[15]$_DFF_PP0_  ->  u_sample_path.g_stitch[11].u_stitch.product_low[17]$_DFF_PP0_/D  (clock 2.425 ns/13 -> 2.199 ns/12)
    2  u_sample_path.u_capture.low_gain[15]$_DFF_PP0_  ->  u_sample_path.g_stitch[11].u_stitch.product_low[16]$_DFF_PP0_/D  (clock 2.425 ns/13 -> 2.199 ns/12)
    3  u_sample_path.u_capture.low_gain[15]$_DFF_PP0_  ->  u_sample_path.g_stitch[15].u_stitch.product_low[17]$_DFF_PP0_/D  (clock 2.425 ns/13 -> 2.132 ns/13)

The worst path spends 1.90 ns in eight inverters and their wires right after
the launch register (``Q`` at 2.7585 ns, first logic gate at 4.6593 ns),
3.12 ns of its 7.97 ns in buffers and wires in all, and runs through 47 cells.
Its launch register is clocked through 13 buffers at 2.425 ns, 0.23 ns after
the capture register (0.19 ns after the common-path credit)::

     1    0.0029    0.0537    0.3340    2.7585 ^ u_sample_path.u_capture.low_gain[15]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
     2    0.2430    0.4233    0.4057    4.5277 ^ rebuffer68560/Y (sg13g2_inv_4)
                    0.4872    0.1316    4.6593 ^ _337905182024_/B2 (sg13g2_a22oi_1)
                    0.1019    0.0001   10.3918 ^ u_sample_path.g_stitch[11].u_stitch.product_low[17]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
                                        0.0146   slack (MET)

The worst setup path of each class:

=  =======  ==============  ================  =====================  ===========  =====  =====  ========  ======  ======
#  Slack    Class           Launch unit       Capture unit           Depth (buf)  Cell   Wire   Buf+wire  Skew    Derate
=  =======  ==============  ================  =====================  ===========  =====  =====  ========  ======  ======
1  +0.0146  between units   adc_capture       stitch_lane 11         47 (20)      7.529  0.439  3.122     -0.190  0.575
2  +0.5588  SRAM read       bank_sram 1       bank_update 1          0 (0)        7.832  0.000  0.000     +0.202  0.501
3  +0.6864  SRAM write      bank_update 4     bank_sram 4            31 (2)       7.897  0.206  0.759     -0.469  0.447
4  +0.8108  reset           reset_sync        compact                45 (44)      7.004  0.219  6.644     -0.151  0.537
5  +1.1436  port            output_arbiter    port link_out_data[4]  3 (3)        3.228  0.811  3.187     -0.018  0.193
6  +2.4776  crossing bound  request_crossing  register_file          19 (12)      5.899  0.041  3.032     n/a     0.045
=  =======  ==============  ================  =====================  ===========  =====  =====  ========  ======  ======

::

    1  u_sample_path.u_capture.low_gain[15]$_DFF_PP0_  ->  u_sample_path.g_stitch[11].u_stitch.product_low[17]$_DFF_PP0_/D  (clock 2.425 ns/13 -> 2.199 ns/12)
    2  u_event_path.u_bank[1].u_bank_sram.u_sram  ->  u_event_path.u_bank[1].u_update.bin_read[22]$_DFF_P_/D  (clock 2.104 ns/10 -> 2.217 ns/13)
    3  u_event_path.u_bank[4].u_update.bin_read[6]$_DFF_P_  ->  u_event_path.u_bank[4].u_bank_sram.u_sram/A_DIN[16]  (clock 2.341 ns/12 -> 1.731 ns/10)
    4  u_core_reset.held$_DFF_PN0_  ->  u_event_path.u_compact.quad_tag[31]$_DFF_PP0_/RESET_B  (clock 2.372 ns/13 -> 2.185 ns/13)
    5  u_output_arbiter.out_data[4]$_DFFE_PP0P_  ->  link_out_data[4]  (clock 1.477 ns/8 -> 1.459 ns/7)
    6  u_request_crossing.request_address[15]$_DFF_P_  ->  u_register_file.g_counter[4].value[27]$_DFF_PP0_/D  (clock n/a -> n/a)

No path within a unit is among the forty worst ``core_clk`` ends, which reach
+0.371 ns and all start at the capture registers. The SRAM read path spends
7.832 ns from ``B_CLK`` to ``B_DOUT``, 0.37 ns of it derate. The SRAM figures
rest on the kit's Liberty models of the macros.

Worst hold ends
---------------

==  =======  =============  ==============  ==============  ===========  =====  =====  ========  ======  ======
#   Slack    Class          Launch unit     Capture unit    Depth (buf)  Cell   Wire   Buf+wire  Skew    Derate
==  =======  =============  ==============  ==============  ===========  =====  =====  ========  ======  ======
1   +0.0745  scan chain     event_slot 7    event_slot 5    0 (0)        0.144  0.001  0.001     +0.114  0.068
2   +0.0790  scan chain     apex_detect 1   apex_detect 2   0 (0)        0.134  0.000  0.000     +0.097  0.046
3   +0.0818  SRAM write     bank_update 0   bank_sram 0     2 (1)        0.316  0.007  0.103     -0.182  0.036
4   +0.0832  SRAM write     bank_update 0   bank_sram 0     2 (1)        0.297  0.004  0.092     -0.182  0.035
5   +0.0848  SRAM write     bank_update 7   bank_sram 7     2 (1)        0.270  0.005  0.054     -0.163  0.036
6   +0.0853  scan chain     apex_detect 1   apex_detect 2   0 (0)        0.138  0.001  0.001     +0.097  0.046
7   +0.0856  scan chain     event_slot 7    event_slot 4    0 (0)        0.134  0.001  0.001     +0.093  0.058
8   +0.0860  SRAM write     bank_update 7   bank_sram 7     2 (1)        0.266  0.008  0.058     -0.160  0.036
9   +0.0899  scan chain     apex_detect 10  compact         0 (0)        0.148  0.001  0.001     +0.105  0.067
10  +0.0900  scan chain     peak_stage      peak_stage      0 (0)        0.137  0.001  0.001     +0.092  0.058
11  +0.0905  scan chain     lane_correct 1  stitch_lane 3   0 (0)        0.137  0.001  0.001     +0.090  0.065
12  +0.0909  SRAM write     bank_update 3   bank_sram 3     2 (1)        0.284  0.004  0.061     -0.142  0.036
13  +0.0909  within a unit  compact         compact         0 (0)        0.147  0.001  0.001     +0.105  0.066
14  +0.0911  scan chain     apex_detect 0   apex_detect 2   0 (0)        0.139  0.001  0.001     +0.093  0.046
15  +0.0921  within a unit  lane_correct 2  lane_correct 2  0 (0)        0.134  0.000  0.000     +0.086  0.065
16  +0.0923  SRAM write     bank_update 0   bank_sram 0     2 (1)        0.268  0.002  0.045     -0.183  0.034
17  +0.0927  within a unit  lane_correct 1  lane_correct 1  0 (0)        0.137  0.001  0.001     +0.090  0.065
18  +0.0937  scan chain     peak_stage      peak_stage      0 (0)        0.138  0.001  0.001     +0.089  0.059
19  +0.0938  SRAM write     bank_update 3   bank_sram 3     3 (0)        0.341  0.003  0.003     -0.145  0.040
20  +0.0941  scan chain     event_slot 4    event_slot 6    0 (0)        0.136  0.001  0.001     +0.085  0.058
==  =======  =============  ==============  ==============  ===========  =====  =====  ========  ======  ======

The worst hold path of each class:

=  =======  =============  =============  ======================  ===========  =====  =====  ========  ======  ======
#  Slack    Class          Launch unit    Capture unit            Depth (buf)  Cell   Wire   Buf+wire  Skew    Derate
=  =======  =============  =============  ======================  ===========  =====  =====  ========  ======  ======
1  +0.0745  scan chain     event_slot 7   event_slot 5            0 (0)        0.144  0.001  0.001     +0.114  0.068
2  +0.0818  SRAM write     bank_update 0  bank_sram 0             2 (1)        0.316  0.007  0.103     -0.182  0.036
3  +0.0909  within a unit  compact        compact                 0 (0)        0.147  0.001  0.001     +0.105  0.066
4  +0.1939  port           adc_capture    port scan_core_out[26]  2 (2)        0.278  0.003  0.117     +0.036  0.013
5  +0.3797  reset          reset_sync     readout                 5 (4)        0.373  0.010  0.166     +0.021  0.057
6  +1.8275  SRAM read      peak_sram 0    peak_sram 0             0 (0)        2.212  0.000  0.000     +0.429  0.191
=  =======  =============  =============  ======================  ===========  =====  =====  ========  ======  ======

::

    1  u_event_path.u_slot[7].u_event_slot.area_4[19]$_DFF_P_  ->  u_event_path.u_slot[5].u_event_slot.index_1[19]$_DFF_P_/SCD  (clock 1.051 ns/11 -> 1.219 ns/11)
    2  u_event_path.u_bank[0].u_update.clearing$_DFFE_PN1P_  ->  u_event_path.u_bank[0].u_bank_sram.u_sram/A_DIN[26]  (clock 1.030 ns/13 -> 0.927 ns/11)
    3  u_event_path.u_compact.quad_tag[29]$_DFF_PP0_  ->  u_event_path.u_compact.half_tag[29]$_DFF_PP0_/D  (clock 0.964 ns/12 -> 1.114 ns/12)
    4  u_sample_path.u_capture.high_gain[166]$_DFF_PP0_  ->  scan_core_out[26]  (clock 0.960 ns/14 -> 0.997 ns/10)
    5  u_core_reset.held$_DFF_PN0_  ->  u_event_path.u_readout.g_counter[11].value[17]$_DFF_PP0_/RESET_B  (clock 0.946 ns/13 -> 1.029 ns/13)
    6  u_event_path.u_peak_stage.u_peak[0].u_peak_sram.u_sram  ->  u_event_path.u_peak_stage.u_peak[0].u_peak_sram.read_data[55]$_DFF_P_/D  (clock 0.682 ns/9 -> 1.126 ns/12)

The scan chain and within-unit ends are register to register with no cell
between them. Their capture clock arrives 0.09 to 0.11 ns after the launch
clock, because the two registers sit on different gated branches or leaves. The
SRAM write ends have two cells, and the macro's hold time on ``A_DIN`` is
0.374 ns at the fast corner, although its clock arrives 0.14 to 0.18 ns early.

Hold cells
----------

Hold repair put 6,321 cells into the layout (named ``hold*``). Each is
classed by the registers, macros and ports that its input is traced back to and
its output is traced forward to, and counted at the stage whose layout first
holds it. Skew is the mean capture clock arrival less the mean launch clock
arrival of those registers at the fast corner. Median slack is the hold slack
at the cell's output at the fast corner, and the next column gives the share of
cells whose slack is smaller than their own delay. The columns from cts to
wires count the cells by the stage that added them.

=============  =====  ====  ======  ===  =====  ======  ============  =====================  ======================================================================================
Class          Cells  cts   groute  eco  wires  Skew    Median slack  Slack under own delay  Kinds
=============  =====  ====  ======  ===  =====  ======  ============  =====================  ======================================================================================
scan chain     3960   952   1790    4    1214   +0.034  0.176         2%                     2898 buf_1, 399 dlygate4sd3_1, 368 dlygate4sd1_1, 272 dlygate4sd2_1, 21 buf_2, 2 buf_4
between units  851    2     688     0    161    -0.002  0.285         0%                     654 buf_1, 135 dlygate4sd2_1, 37 dlygate4sd1_1, 19 dlygate4sd3_1, 5 buf_2, 1 buf_4
within a unit  723    98    479     0    146    +0.062  0.176         1%                     571 buf_1, 54 dlygate4sd3_1, 51 dlygate4sd1_1, 44 dlygate4sd2_1, 2 buf_2, 1 buf_4
port           630    358   136     0    136    n/a     0.259         4%                     317 dlygate4sd3_1, 266 buf_1, 37 dlygate4sd2_1, 7 dlygate4sd1_1, 2 buf_4, 1 buf_2
SRAM write     157    95    46      0    16     -0.248  0.219         2%                     81 buf_1, 35 dlygate4sd2_1, 25 dlygate4sd3_1, 15 dlygate4sd1_1, 1 buf_2
Total          6321   1505  3139    4    1673
=============  =====  ====  ======  ===  =====  ======  ============  =====================  ======================================================================================

Example of each class (source pin, sink pin):

- SRAM write: u_event_path.u_peak_stage.head_read_pointer[1]$_DFF_PP0_/Q -> u_event_path.u_peak_stage.u_peak[1].u_peak_sram.u_sram/A_DIN[31]
- scan chain: port/scan_core_in[9] -> u_sample_path.wrap_behind[45]$_DFF_PP0_/SCD
- port: port/adc_lg[41] -> u_sample_path.u_capture.low_gain[41]$_DFF_PP0_/D
- within a unit: u_event_path.u_slot[7].u_event_slot.index_2[2]$_DFF_P_/Q -> u_event_path.u_slot[7].u_event_slot.index_3[2]$_DFF_P_/D
- between units: u_sample_path.wrap_behind[39]$_DFF_PP0_/Q -> u_sample_path.g_detect[1].u_detect.window_held[23]$_DFF_PP0_/D

Each class needs the cells for its own reason.

- Scan chain: each register's ``Q`` drives the next register's ``SCD`` with
  no logic, so only about 0.14 ns of clock to output at the fast corner stands
  against the 0.05 ns hold uncertainty, the early and late derates on the clock
  paths below their common point, and the skew between neighbours on
  different leaves or gated branches. Shift mode times these pins as
  functional mode does.
- Between units and within a unit: short register-to-register paths, such as
  the delay registers of ``lane_correct``, the window of ``apex_detect`` and
  the stages of ``compact`` and ``event_slot``, meet the same uncertainty and
  derates, and repair kept a margin of 0.1 ns on top. Within a unit the
  stages of ``event_slot`` are gated one by one, and the capture clock
  arrives 0.062 ns later on average.
- Port: an input is timed with a minimum input delay of 0 from the mean clock
  arrival, and its capture register is clocked at about that mean (1.082 ns
  against 1.099 ns at the fast corner), so the port buffer and its wire alone
  fall short of the hold time, the uncertainty and the derates.
- SRAM write: the macro's input hold time of 0.374 ns, against a macro clock
  that arrives 0.25 ns ahead of the launching registers on average.

On sign-off's wires these cells are mostly surplus. The median hold slack at
their outputs is 0.18 to 0.29 ns, and only 0 to 4% of them have less slack than
their own delay. Repair ran with a 0.1 ns margin on estimated wires after the
clock tree (1,505 cells, 12 of them from placement) and after global routing
(3,139 cells). The ECO added 4. The first pass of the wires stage then put in
1,673 more, although its log counts only 34 ends with hold violations.
Removing one cell at a time is only an estimate of what could be removed,
because the cells stand in chains and shift mode was not timed here.

Clock trees
-----------

Levels are the buffers and inverters from the clock port to a sink. A clock
gate starts a gated branch and is not counted as a level. Arrivals are the late
arrivals at the slow corner. Sinks are the register and macro clock pins (the
bank macros have two each).

========  ==============  =====  =====  =====  =====  =====  =====  ========  =======
Clock     Part            Sinks  Gates  Min    Max    Mean   Skew   Levels    Buffers
========  ==============  =====  =====  =====  =====  =====  =====  ========  =======
core_clk  whole tree      26399  246    1.682  3.063  2.454  1.381  9 to 14   4714
core_clk  ungated sinks   13090  0      1.682  2.630  2.421  0.948  9 to 14   2187
core_clk  gated branches  13309  246    2.257  3.063  2.487  0.806  10 to 13  2527
link_clk  whole tree      428    5      1.429  1.481  1.459  0.052  7 to 8    79
link_clk  ungated sinks   139    0      1.463  1.481  1.471  0.018  8 to 8    29
link_clk  gated branches  289    5      1.429  1.466  1.453  0.037  7 to 7    50
========  ==============  =====  =====  =====  =====  =====  =====  ========  =======

Clock arrival by sink kind at the slow corner (ns)

========  ================  =====  =====  =====  =====
Clock     Sinks             Count  Min    Max    Mean
========  ================  =====  =====  =====  =====
core_clk  bank macros       16     1.827  2.104  1.963
core_clk  peak-list macros  2      1.682  1.895  1.788
core_clk  registers         26381  2.240  3.063  2.455
========  ================  =====  =====  =====  =====

At the fast corner the core tree spans 0.754 to 1.337 ns (mean 1.102 ns) and
the link tree 0.660 to 0.692 ns. At the slow corner the bank macros get their
clock 0.35 to 0.63 ns ahead of the mean register arrival of 2.455 ns, as the
floorplan intends for the read path, which makes the core tree's spread
1.381 ns. Over the registers alone it is 0.823 ns. Sign-off reports a mean arrival of 2.338 ns and a skew of 0.784 ns
for ``core_clk`` under its own definitions, which differ from these.

The gated branches, by the unit of their gate:

========  ====================  =====  =====  =======  =====  =====
Clock     Unit                  Gates  Sinks  Buffers  Min    Max
========  ====================  =====  =====  =======  =====  =====
core_clk  ``bank_queue``        128    3840   663      2.257  2.609
core_clk  ``event_slot``        32     3192   742      2.409  3.063
core_clk  ``apex_detect``       16     2496   408      2.401  2.601
core_clk  ``peak_stage``        20     1280   288      2.338  2.783
core_clk  ``output_fifo``       16     1072   195      2.257  2.444
core_clk  ``readout``           14     896    139      2.310  2.453
core_clk  ``register_file``     19     498    86       2.260  2.363
link_clk  ``response_queue``    4      256    44       1.448  1.466
core_clk  ``request_crossing``  1      35     6        2.332  2.344
link_clk  ``request_crossing``  1      33     6        1.429  1.433
========  ====================  =====  =====  =======  =====  =====

Power
-----

Sign-off measured power at the typical corner on its workload, at the signed-off
periods. The macro figures rest on the typical-corner Liberty model of the
SRAMs and are estimates.

===========================  ======  =====
Group                        Power   Share
===========================  ======  =====
Clock tree                   29.66   18.6%
Registers                    94.48   59.1%
SRAM macros (estimate)       6.21    3.9%
Combinational logic          29.39   18.4%
Leakage (within the groups)  0.042   0.03%
Total                        159.74  100%
===========================  ======  =====

Power by unit sums the per-instance file by hierarchy prefix. Synthesis leaves
53,463 cells without a hierarchical name (the modules ``bank_queue`` and
``bank_update`` are kept and keep theirs). Each of them is counted with the
unit whose registers its outputs reach, in the "Synthesized cells" columns.
Cells that the layout added without a hierarchical name have rows of their own.
The clock gates are counted in their units.

================================  ===========  =====  =================  ====  ==========  =====
Unit or row                       Named cells  mW     Synthesized cells  mW    Power (mW)  Share
================================  ===========  =====  =================  ====  ==========  =====
``compact``                       5170         22.66  8341               1.58  24.24       15.2%
``apex_detect``                   3102         10.90  5829               3.09  13.99       8.8%
``baseline``                      1704         11.29  2462               1.01  12.31       7.7%
``stitch_lane``                   1056         8.18   12217              3.42  11.60       7.3%
``lane_correct``                  1296         10.36  1842               0.80  11.16       7.0%
``bank_update``                   5188         7.98   2                  0.00  7.98        5.0%
``bank_sram`` (estimate)          2072         6.21   101                0.04  6.24        3.9%
``event_path``                    1088         5.93   0                  0.00  5.93        3.7%
``event_slot``                    4072         3.01   11675              1.56  4.57        2.9%
``adc_capture``                   460          4.29   291                0.04  4.33        2.7%
``lg_delay``                      372          3.11   0                  0.00  3.11        1.9%
``sample_path``                   380          2.13   139                0.01  2.13        1.3%
``bank_queue``                    23456        2.01   9                  0.00  2.01        1.3%
``readout``                       1204         1.07   3011               0.07  1.14        0.7%
``peak_sram`` (estimate)          627          0.63   818                0.00  0.63        0.4%
``output_fifo``                   1343         0.53   80                 0.01  0.54        0.3%
``spectrum_control``              103          0.49   242                0.00  0.49        0.3%
``output_arbiter``                72           0.36   1092               0.03  0.39        0.2%
``peak_stage``                    1661         0.35   3056               0.00  0.35        0.2%
``register_file``                 570          0.28   1491               0.00  0.28        0.2%
``sync_2ff``                      36           0.14   0                  0.00  0.14        0.1%
``config_parser``                 28           0.12   52                 0.00  0.12        0.1%
``request_crossing``              97           0.09   558                0.01  0.10        0.1%
``response_queue``                320          0.04   147                0.00  0.04        0.0%
``reset_sync``                    6            0.02   0                  0.00  0.02        0.0%
``crossing_reset``                6            0.02   2                  0.00  0.02        0.0%
``output_gate``                   2            0.01   6                  0.00  0.01        0.0%
clock tree buffers                4793         29.19                           29.19       18.3%
hold cells                        6321         1.06                            1.06        0.7%
repair buffers                    26127        14.40                           14.40       9.0%
repair logic                      1702         0.42                            0.42        0.3%
port buffers                      556          0.81                            0.81        0.5%
fill, taps and diodes             263290       0.00                            0.00        0.0%
synthesized, no register reached                      0                  0.00  0.00        0.0%
Total                                                                          159.74      100%
================================  ===========  =====  =================  ====  ==========  =====

The registers split by clock gating, from the same file and the clock trees:

====================  =======  =====  =====  =====
Unit                  Ungated  mW     Gated  mW
====================  =======  =====  =====  =====
``compact``           3960     22.66  0      0.00
``baseline``          1704     11.29  0      0.00
``apex_detect``       560      4.41   2496   6.44
``lane_correct``      1296     10.36  0      0.00
``stitch_lane``       1056     8.18   0      0.00
``bank_update``       1472     7.52   0      0.00
``event_path``        1088     5.93   0      0.00
``adc_capture``       460      4.29   0      0.00
``lg_delay``          372      3.11   0      0.00
``event_slot``        48       0.23   3192   2.71
``sample_path``       380      2.13   0      0.00
``bank_queue``        136      0.65   3840   0.55
``readout``           164      0.82   896    0.22
``peak_sram``         128      0.63   0      0.00
``output_fifo``       22       0.10   1072   0.40
``spectrum_control``  103      0.49   0      0.00
``output_arbiter``    72       0.36   0      0.00
``peak_stage``        61       0.30   1280   0.01
``register_file``     49       0.25   498    0.00
``sync_2ff``          32       0.14   0      0.00
``config_parser``     27       0.12   0      0.00
``request_crossing``  4        0.02   68     0.07
``response_queue``    7        0.03   256    0.01
``reset_sync``        4        0.02   0      0.00
``crossing_reset``    4        0.02   0      0.00
``output_gate``       2        0.01   0      0.00
Total                 13211    84.07  13598  10.41
====================  =======  =====  =====  =====

Mean power of a register: 6.36 uW ungated, 0.77 uW gated.

The clock buffers ahead of the gates and behind them:

========  ==================  =======  =====
Clock     Part                Buffers  Power
========  ==================  =======  =====
core_clk  ahead of the gates  2187     26.12
core_clk  behind a gate       2527     2.44
link_clk  ahead of the gates  29       0.62
link_clk  behind a gate       50       0.00
========  ==================  =======  =====

What limits each class and what to try first
--------------------------------------------

A clock 10% faster has a period of 7.974 ns, so every ``core_clk`` end needs
0.797 ns more slack. At the slow corner 456 of the 67,358 setup ends fall
short. Hold does not change with the period.

========  ================  ====  ======
Group     Capture unit      Ends  Worst
========  ================  ====  ======
core_clk  ``bank_update``   222   +0.559
core_clk  ``stitch_lane``   136   +0.015
core_clk  ``bank_queue``    55    +0.398
core_clk  ``readout``       14    +0.603
core_clk  ``event_slot``    11    +0.539
core_clk  ``apex_detect``   6     +0.530
core_clk  ``lane_correct``  4     +0.600
core_clk  ``peak_sram``     3     +0.706
core_clk  ``bank_sram``     2     +0.686
core_clk  ``compact``       1     +0.658
core_clk  ``peak_stage``    1     +0.778
core_clk  ``baseline``      1     +0.792
Total                       456
========  ================  ====  ======

- Between units (``adc_capture`` to ``stitch_lane`` through ``lg_delay``,
  136 ends): the shifter's long wires. The worst path spends 3.12 ns in
  buffers and wire across ten lanes, and its launch register is clocked
  0.19 ns late. Try first a register on the shifter's output in each lane,
  ahead of the multiplier, with the high-gain sample and the full-scale flags
  delayed one more word to match. That takes the 3.2 mm wire out of the
  multiplier's cycle, at the cost of one word of latency.
- SRAM read (222 ends of ``bank_update``, all but one at ``bin_read``,
  +0.559 ns): the macro's access time of 7.83 ns, which no placement can
  shorten. Try first a further 0.25 ns of early clock for the bank macros.
- SRAM write (+0.686 ns): the early macro clock is charged here (skew
  -0.469 ns) on top of 31 cells of saturating add. Try first a register for the
  write data and address beside each macro, with the forwarding of pending
  sums extended by one entry. That frees the macro clock to move earlier for
  the read, so the two changes go together.
- Bank queues (55 ends, +0.398 ns): the slot events leave the ``channel_event``
  registers on weak cells over long channel nets (an ``inv_1`` and an
  ``or4_2`` take 1.67 ns) into the slot-order count logic. Try first to decode
  each slot's bank ahead of the channel register and to duplicate that
  register in each pair channel.
- Reset (+0.811 ns): 44 buffers carry ``u_core_reset.held`` across the block,
  6.64 ns of buffered wire. It would still pass by 13 ps. A synchronised copy
  of the reset in each region would be the first step if it did not.
- Port (+1.144 ns on the 10 ns link clock) and crossing bound (+2.478 ns
  against one core period) keep their slack.

For power, 15% is 24 mW. The registers draw 94.5 mW, and the ungated ones
draw 6.36 uW each against 0.77 uW for a gated one, so most of a register's
power goes with its clock. The sample path (``adc_capture``, ``lg_delay``,
``stitch_lane``, ``lane_correct``, ``baseline``) takes a new word on every
cycle, and gating would not help it. Try first clock gates on the stages of
``compact`` (3,960 ungated registers, 22.7 mW), on the ``channel_event``
registers of ``event_path`` (1,088, 5.9 mW) and on the ``bank_update``
pipeline (1,472, 7.5 mW), each enabled by its stage's valid bit. If those
registers fell to the gated mean, they would save 31 mW. The real saving
depends on how often a stage holds an event at one apex per eight samples,
which this record does not measure, so the figure is an upper bound. Gates
placed where the tree branches off to these stages would also idle part of
the 26.1 mW that the clock buffers ahead of the gates draw.

Not checked
-----------

Shift mode was not timed, so the hold cell figures cover functional mode
only. The attribution of unnamed synthesized cells to units follows their
fan-out and is approximate. The power estimates for clock gating were not
simulated. ``make timing-record`` needs a signed-off build and is not part of
``make ci``.
