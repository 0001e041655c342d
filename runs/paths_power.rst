Worst paths, clock trees and power of release 1.1
=================================================

This record covers the layout of release 1.1 (commit 8d206a3) as the sign-off
run ``signoff-10`` judged it, on a layout identical to the one that run signed
off. It was made with the scripts of commit d075f32, the last change to
``flow/record_timing.tcl`` and ``scripts/timing_record.py``, by one target,
which you can run again on the next release build::

    make timing-record BUILD=<build>/flow SIGNOFF_DIR=<build>/signoff/event_processor

Made again on the clean-checkout build of release 1.1 with its release run
(``SIGNOFF_DIR=<build>/signoff/release``, run ``release-1.1``), the target gives
the same path, hold-cell and clock tables. Only the power of a few rows moves,
by 0.01 mW. With the scripts as extended for the 125 MHz record (commit
f17a651), the target run on the clean-checkout build of ``signoff-11``
(``SIGNOFF_DIR=<build>/signoff/event_processor``) gives the same worst setup
(+0.1245 ns) and hold (+0.0817 ns at the fast corner, +0.2161 ns at the slow
one), each equal to that run's own.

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
on a missing or changed input, and on a hold cell that functional mode leaves
untimed unless the cell is driven from ``scan_en``. It also runs two trials
that must fail: a path report cut before its required time
(``tests/cases/record_path_cut.txt``) and a sign-off folder without its report.
All tables and the full path reports are written to ``build/record``. Only
excerpts are kept here.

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

=====================  ===========  ==============  =====
Check                  This record  ``signoff-10``  Apart
=====================  ===========  ==============  =====
Setup, slow corner     +0.1245 ns   +0.1245 ns      0 ps
Hold, fast corner      +0.0817 ns   +0.0817 ns      0 ps
Setup, fast corner     +3.3921 ns   +3.3921 ns      0 ps
Hold, slow corner      +0.2161 ns   +0.2161 ns      0 ps
=====================  ===========  ==============  =====

The columns of the path tables are defined as follows. Depth counts the cells
from the launch register's output to the capture pin, and the buffers,
inverters and delay cells among them in parentheses. Cell is the sum of the
cell delays on the data path, clock to output included. Wire is the sum of its
net delays. Buf+wire adds the buffer, inverter and delay cell delays to the
wire delay, which is the delay spent carrying a signal rather than computing
it. Skew is the capture clock's arrival less the launch clock's, with the
common-path credit added. A positive skew helps setup and costs hold. Derate
is the slack without the 5% derates less the slack with them. A unit with a
number is that instance of a module (``stitch_lane 10`` is
``g_stitch[10].u_stitch``). A path is within a unit or between units, an SRAM
read or write, a port path or a crossing bound. Two more classes cover the
reset pins (recovery and removal) and the scan chains (an end at a scan data
pin, ``SCD``, which is timed in functional mode as well). The hold cells have
one class more, for the cells driven from ``scan_en``.

Worst setup ends
----------------

Eighteen of the twenty worst setup ends run from ``adc_capture`` to the
multiplier registers of a ``stitch_lane``. They start either at a settings bit
of ``word_settings`` or at the low-gain word. Bit 28 is bit 8 of the gain and
bit 36 is bit 4 of the delay, and each of them fans out to all sixteen lanes.
The low-gain bits reach the multipliers through the shifter of ``lg_delay``.
The other two ends are an event channel into the count of bank 1's queue
(9th) and a write to peak-list macro 0 (10th).

==  =======  =============  ===========  ==============  ===========  =====  =====  ========  ======  ======
#   Slack    Class          Launch unit  Capture unit    Depth (buf)  Cell   Wire   Buf+wire  Skew    Derate
==  =======  =============  ===========  ==============  ===========  =====  =====  ========  ======  ======
1   +0.1245  between units  adc_capture  stitch_lane 10  36 (14)      7.849  0.136  3.513     -0.060  0.526
2   +0.2047  between units  adc_capture  stitch_lane 10  35 (14)      7.771  0.135  3.513     -0.061  0.522
3   +0.2525  between units  adc_capture  stitch_lane 13  39 (11)      7.690  0.072  1.941     -0.150  0.472
4   +0.2902  between units  adc_capture  stitch_lane 13  39 (11)      7.659  0.072  1.941     -0.150  0.470
5   +0.3045  between units  adc_capture  stitch_lane 12  34 (8)       7.124  0.480  2.179     -0.264  0.554
6   +0.3331  between units  adc_capture  stitch_lane 12  34 (8)       7.087  0.478  2.176     -0.274  0.552
7   +0.3362  between units  adc_capture  stitch_lane 7   35 (8)       7.214  0.306  1.864     -0.303  0.556
8   +0.3480  between units  adc_capture  stitch_lane 11  45 (17)      7.095  0.535  2.566     -0.192  0.560
9   +0.3615  between units  event_path   bank_queue 1    38 (16)      7.458  0.147  2.977     -0.199  0.518
10  +0.3738  SRAM write     peak_stage   peak_sram 0     20 (15)      7.172  0.713  5.985     -0.847  0.452
11  +0.3846  between units  adc_capture  stitch_lane 10  34 (14)      7.589  0.134  3.512     -0.060  0.513
12  +0.3871  between units  adc_capture  stitch_lane 6   35 (14)      7.600  0.112  3.280     -0.076  0.512
13  +0.3934  between units  adc_capture  stitch_lane 7   35 (8)       7.169  0.306  1.864     -0.303  0.554
14  +0.3983  between units  adc_capture  stitch_lane 2   37 (12)      6.805  0.803  2.316     -0.164  0.560
15  +0.4091  between units  adc_capture  stitch_lane 11  47 (19)      7.039  0.531  2.689     -0.192  0.557
16  +0.4234  between units  adc_capture  stitch_lane 11  47 (20)      7.021  0.531  2.762     -0.192  0.556
17  +0.4279  between units  adc_capture  stitch_lane 11  44 (17)      7.014  0.534  2.565     -0.192  0.556
18  +0.4281  between units  adc_capture  stitch_lane 15  36 (12)      7.544  0.079  2.298     -0.121  0.467
19  +0.4377  between units  adc_capture  stitch_lane 5   41 (16)      6.974  0.544  2.323     -0.207  0.544
20  +0.4383  between units  adc_capture  stitch_lane 15  43 (15)      6.965  0.507  2.448     -0.261  0.474
==  =======  =============  ===========  ==============  ===========  =====  =====  ========  ======  ======

The three worst ends, with the clock arrival and buffer levels of the launch
and capture registers:

::

    1  u_sample_path.u_capture.word_settings[28]$_DFFE_PP1P_  ->  u_sample_path.g_stitch[10].u_stitch.product_high[17]$_DFF_PP0_/D  (clock 2.335 ns/13 -> 2.194 ns/12)
    2  u_sample_path.u_capture.word_settings[28]$_DFFE_PP1P_  ->  u_sample_path.g_stitch[10].u_stitch.product_high[16]$_DFF_PP0_/D  (clock 2.335 ns/13 -> 2.194 ns/12)
    3  u_sample_path.u_capture.word_settings[36]$_DFFE_PP0P_  ->  u_sample_path.g_stitch[13].u_stitch.product_low[17]$_DFF_PP0_/D  (clock 2.376 ns/13 -> 2.104 ns/13)

The worst path is short in distance, since the launch register is placed at
x = 4,109 um and the capture register at x = 3,495 um, and its wires take only
0.136 ns. Its delay goes into the fan-out of the gain bit. From the launch
register's output to the first gate of the multiplier it takes 4.01 ns
(``Q`` at 2.6809 ns, ``a22oi_1`` input at 6.6936 ns) through 14 buffers and
inverters and one ``or2_2``. An ``inv_1`` that drives 131 fF takes 0.61 ns of
that on its own. In all, 3.51 ns of the 7.98 ns data path are in buffers and
wires, through 36 cells. The launch register is clocked through 13 buffers at
2.335 ns, 0.14 ns after the capture register (0.06 ns after the common-path
credit)::

     1    0.0059    0.0687    0.3456    2.6809 ^ u_sample_path.u_capture.word_settings[28]$_DFFE_PP1P_/Q (sg13g2_sdfrbpq_1)
     5    0.1307    0.6713    0.6060    3.5249 v rebuffer22951/Y (sg13g2_inv_1)
                    0.2444    0.0074    6.6936 ^ _548038998359_/B1 (sg13g2_a22oi_1)
                    0.0777    0.0001   10.3195 v u_sample_path.g_stitch[10].u_stitch.product_high[17]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
                                        0.1245   slack (MET)

The worst setup path of each class:

=  =======  ==============  ================  =====================  ===========  =====  =====  ========  ======  ======
#  Slack    Class           Launch unit       Capture unit           Depth (buf)  Cell   Wire   Buf+wire  Skew    Derate
=  =======  ==============  ================  =====================  ===========  =====  =====  ========  ======  ======
1  +0.1245  between units   adc_capture       stitch_lane 10         36 (14)      7.849  0.136  3.513     -0.060  0.526
2  +0.3738  SRAM write      peak_stage        peak_sram 0            20 (15)      7.172  0.713  5.985     -0.847  0.452
3  +0.5612  SRAM read       bank_sram 1       bank_update 1          0 (0)        7.832  0.000  0.000     +0.204  0.501
4  +0.8036  reset           reset_sync        compact                45 (44)      7.011  0.219  6.651     -0.151  0.537
5  +1.1477  port            output_arbiter    port link_out_data[4]  3 (3)        3.222  0.812  3.183     -0.018  0.193
6  +2.4776  crossing bound  request_crossing  register_file          19 (12)      5.899  0.041  3.032     n/a     0.045
=  =======  ==============  ================  =====================  ===========  =====  =====  ========  ======  ======

::

    1  u_sample_path.u_capture.word_settings[28]$_DFFE_PP1P_  ->  u_sample_path.g_stitch[10].u_stitch.product_high[17]$_DFF_PP0_/D  (clock 2.335 ns/13 -> 2.194 ns/12)
    2  u_event_path.u_peak_stage.head_read_pointer[0]$_DFF_PP0_  ->  u_event_path.u_peak_stage.u_peak[0].u_peak_sram.u_sram/A_DIN[10]  (clock 2.491 ns/12 -> 1.522 ns/9)
    3  u_event_path.u_bank[1].u_bank_sram.u_sram  ->  u_event_path.u_bank[1].u_update.bin_read[22]$_DFF_P_/D  (clock 2.103 ns/10 -> 2.218 ns/13)
    4  u_core_reset.held$_DFF_PN0_  ->  u_event_path.u_compact.quad_tag[31]$_DFF_PP0_/RESET_B  (clock 2.371 ns/13 -> 2.184 ns/13)
    5  u_output_arbiter.out_data[4]$_DFFE_PP0P_  ->  link_out_data[4]  (clock 1.477 ns/8 -> 1.459 ns/7)
    6  u_request_crossing.request_address[15]$_DFF_P_  ->  u_register_file.g_counter[4].value[27]$_DFF_PP0_/D  (clock n/a -> n/a)

No path within a unit is among the forty worst ``core_clk`` ends, which reach
+0.505 ns. Thirty of them run from ``adc_capture`` to a ``stitch_lane``, seven
from the event channels to the bank queues, two from ``peak_stage`` to its
macro and one from ``compact`` to an ``event_slot``. The SRAM read path spends
7.832 ns from ``B_CLK`` to ``B_DOUT``, 0.37 ns of it derate. The SRAM figures
rest on the kit's Liberty models of the macros.

The SRAM write to peak-list macro 0 charges the macro's early clock
(1.522 ns, 0.97 ns ahead of the launching ``head_read_pointer[0]``) against a
path of 20 cells, 15 of them buffers and inverters. The pointer is decoded
and selects the head word for all 64 data bits. An ``inv_2`` and a ``buf_4``
that drive 224 fF and 343 fF into ``A_DIN[10]`` take 1.44 ns together, and
their wires 0.42 ns more. Release 1.0 had this end at +0.706 ns.

Worst hold ends
---------------

==  =======  =============  =============  =============  ===========  =====  =====  ========  ======  ======
#   Slack    Class          Launch unit    Capture unit   Depth (buf)  Cell   Wire   Buf+wire  Skew    Derate
==  =======  =============  =============  =============  ===========  =====  =====  ========  ======  ======
1   +0.0817  SRAM write     bank_update 0  bank_sram 0    2 (1)        0.316  0.007  0.103     -0.182  0.036
2   +0.0830  SRAM write     bank_update 0  bank_sram 0    2 (1)        0.297  0.004  0.092     -0.182  0.035
3   +0.0848  SRAM write     bank_update 7  bank_sram 7    2 (1)        0.270  0.005  0.054     -0.163  0.036
4   +0.0860  SRAM write     bank_update 7  bank_sram 7    2 (1)        0.266  0.008  0.058     -0.160  0.036
5   +0.0892  scan chain     apex_detect 1  apex_detect 2  0 (0)        0.139  0.001  0.001     +0.094  0.046
6   +0.0909  SRAM write     bank_update 3  bank_sram 3    2 (1)        0.284  0.004  0.061     -0.142  0.036
7   +0.0915  scan chain     event_slot 4   event_slot 6   0 (0)        0.137  0.001  0.001     +0.088  0.059
8   +0.0922  SRAM write     bank_update 0  bank_sram 0    2 (1)        0.268  0.002  0.045     -0.182  0.034
9   +0.0926  scan chain     apex_detect 0  apex_detect 2  0 (0)        0.139  0.001  0.001     +0.092  0.046
10  +0.0938  SRAM write     bank_update 3  bank_sram 3    3 (0)        0.341  0.003  0.003     -0.145  0.040
11  +0.0939  scan chain     peak_stage     peak_stage     0 (0)        0.140  0.001  0.001     +0.091  0.058
12  +0.0941  SRAM write     bank_update 0  bank_sram 0    2 (1)        0.269  0.003  0.046     -0.182  0.034
13  +0.0941  SRAM write     bank_update 0  bank_sram 0    2 (1)        0.263  0.003  0.049     -0.183  0.034
14  +0.0944  SRAM write     bank_update 0  bank_sram 0    2 (1)        0.300  0.007  0.095     -0.182  0.036
15  +0.0944  scan chain     bank_queue 4   bank_update 4  0 (0)        0.134  0.001  0.001     +0.082  0.039
16  +0.0944  within a unit  event_slot 2   event_slot 2   0 (0)        0.139  0.001  0.001     +0.090  0.071
17  +0.0947  scan chain     apex_detect 1  apex_detect 2  0 (0)        0.135  0.001  0.001     +0.083  0.045
18  +0.0947  scan chain     bank_queue 7   bank_update 7  0 (0)        0.139  0.001  0.001     +0.087  0.040
19  +0.0948  scan chain     bank_queue 7   bank_update 7  0 (0)        0.136  0.000  0.000     +0.084  0.040
20  +0.0950  scan chain     bank_queue 7   bank_update 7  0 (0)        0.137  0.000  0.000     +0.085  0.040
==  =======  =============  =============  =============  ===========  =====  =====  ========  ======  ======

The worst hold path of each class:

=  =======  =============  =====================  =============  ===========  =====  =====  ========  ======  ======
#  Slack    Class          Launch unit            Capture unit   Depth (buf)  Cell   Wire   Buf+wire  Skew    Derate
=  =======  =============  =====================  =============  ===========  =====  =====  ========  ======  ======
1  +0.0817  SRAM write     bank_update 0          bank_sram 0    2 (1)        0.316  0.007  0.103     -0.182  0.036
2  +0.0892  scan chain     apex_detect 1          apex_detect 2  0 (0)        0.139  0.001  0.001     +0.094  0.046
3  +0.0944  within a unit  event_slot 2           event_slot 2   0 (0)        0.139  0.001  0.001     +0.090  0.071
4  +0.1937  port           port scan_core_in[31]  adc_capture    2 (2)        0.165  0.002  0.164     +0.014  0.109
5  +0.3800  reset          reset_sync             readout        5 (4)        0.373  0.010  0.166     +0.020  0.057
6  +1.8285  SRAM read      peak_sram 0            peak_sram 0    0 (0)        2.212  0.000  0.000     +0.428  0.191
=  =======  =============  =====================  =============  ===========  =====  =====  ========  ======  ======

::

    1  u_event_path.u_bank[0].u_update.clearing$_DFFE_PN1P_  ->  u_event_path.u_bank[0].u_bank_sram.u_sram/A_DIN[26]  (clock 1.030 ns/13 -> 0.926 ns/11)
    2  u_sample_path.g_detect[1].u_detect.window_held[109]$_DFF_PP0_  ->  u_sample_path.g_detect[2].u_detect.window_held[78]$_DFF_PP0_/SCD  (clock 1.018 ns/11 -> 1.183 ns/11)
    3  u_event_path.u_slot[2].u_event_slot.area_3[13]$_DFF_P_  ->  u_event_path.u_slot[2].u_event_slot.area_4[13]$_DFF_P_/D  (clock 1.104 ns/11 -> 1.248 ns/11)
    4  scan_core_in[31]  ->  u_sample_path.u_capture.high_gain[184]$_DFF_PP0_/SCD  (clock 0.996 ns/12 -> 1.009 ns/13)
    5  u_core_reset.held$_DFF_PN0_  ->  u_event_path.u_readout.g_counter[11].value[17]$_DFF_PP0_/RESET_B  (clock 0.946 ns/13 -> 1.029 ns/13)
    6  u_event_path.u_peak_stage.u_peak[0].u_peak_sram.u_sram  ->  u_event_path.u_peak_stage.u_peak[0].u_peak_sram.read_data[55]$_DFF_P_/D  (clock 0.682 ns/9 -> 1.125 ns/12)

The scan chain and within-unit ends are register to register with no cell
between them. Their capture clock arrives 0.08 to 0.09 ns after the launch
clock, because the two registers sit on different gated branches or leaves. The
SRAM write ends have two cells, and the macro's hold time on ``A_DIN`` is
0.374 ns at the fast corner, although its clock arrives 0.14 to 0.18 ns early.
The worst end, ``A_DIN[26]`` of bank 0, is the one that release 1.0 had third
at +0.0818 ns.

Hold cells
----------

Hold repair put 6,492 cells into the layout (named ``hold*``). Each is
classed by the registers, macros and ports that its input is traced back to and
its output is traced forward to, and counted at the stage whose layout first
holds it. Skew is the mean capture clock arrival less the mean launch clock
arrival of those registers at the fast corner. Median slack is the hold slack
at the cell's output at the fast corner, and the next column gives the share of
cells whose slack is smaller than their own delay. The columns from cts to
wires count the cells by the stage that added them.

=============  =====  ====  ======  ===  =====  ======  ===============  =====================  ======================================================================================
Class          Cells  cts   groute  eco  wires  Skew    Median slack     Slack under own delay  Kinds
=============  =====  ====  ======  ===  =====  ======  ===============  =====================  ======================================================================================
scan chain     4040   952   1790    4    1294   +0.035  0.173            2%                     2982 buf_1, 402 dlygate4sd3_1, 366 dlygate4sd1_1, 267 dlygate4sd2_1, 21 buf_2, 2 buf_4
between units  857    2     688     0    167    -0.004  0.291            0%                     663 buf_1, 136 dlygate4sd2_1, 35 dlygate4sd1_1, 19 dlygate4sd3_1, 3 buf_2, 1 buf_4
within a unit  749    98    479     0    172    +0.062  0.174            1%                     598 buf_1, 55 dlygate4sd3_1, 50 dlygate4sd1_1, 44 dlygate4sd2_1, 1 buf_4, 1 buf_2
port           666    358   136     0    172    n/a     0.266            2%                     317 dlygate4sd3_1, 301 buf_1, 38 dlygate4sd2_1, 6 dlygate4sd1_1, 2 buf_4, 2 buf_2
SRAM write     161    95    46      0    20     -0.248  0.198            2%                     85 buf_1, 35 dlygate4sd2_1, 25 dlygate4sd3_1, 15 dlygate4sd1_1, 1 buf_2
scan enable    19     0     0       0    19     n/a     untimed in func  n/a                    12 buf_1, 3 dlygate4sd1_1, 2 dlygate4sd2_1, 1 dlygate4sd3_1, 1 buf_2
Total          6492   1505  3139    4    1844
=============  =====  ====  ======  ===  =====  ======  ===============  =====================  ======================================================================================

Example of each class (source pin, sink pin):

- SRAM write: u_event_path.u_peak_stage.head_read_pointer[1]$_DFF_PP0_/Q -> u_event_path.u_peak_stage.u_peak[1].u_peak_sram.u_sram/A_DIN[31]
- scan chain: port/scan_core_in[9] -> u_sample_path.wrap_behind[45]$_DFF_PP0_/SCD
- port: port/adc_lg[41] -> u_sample_path.u_capture.low_gain[41]$_DFF_PP0_/D
- within a unit: u_event_path.u_slot[7].u_event_slot.index_2[2]$_DFF_P_/Q -> u_event_path.u_slot[7].u_event_slot.index_3[2]$_DFF_P_/D
- between units: u_sample_path.wrap_behind[39]$_DFF_PP0_/Q -> u_sample_path.g_detect[1].u_detect.window_held[23]$_DFF_PP0_/D
- scan enable: port/scan_en -> u_sample_path.u_capture.marker$_DFF_PP0_/SCE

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
- Port: an input is timed with a minimum input delay of 0 from the reference
  register's early clock (0.996 ns at the fast corner), and the registers that
  capture the ``core_clk`` inputs are clocked at 1.087 ns on average, so the
  port buffer and its wire alone fall short of the hold time, the uncertainty
  and the derates.
- SRAM write: the macro's input hold time of 0.374 ns, against a macro clock
  that arrives 0.25 ns ahead of the launching registers on average.
- Scan enable: the enable's paths to the ``SCE`` pins, which functional mode
  holds at 0 by case analysis, so the record lists these 19 cells without
  slack. The wires stage repairs hold on them with ``scan_en`` free, against
  the tester's minimum input delay of 0. ``make chip-top`` times the enable
  in shift, where its hold slack is +0.210 ns at the fast corner.

On sign-off's wires the timed cells are mostly surplus. The median hold slack
at their outputs is 0.17 to 0.29 ns, and only 0 to 2% of them have less slack
than their own delay. Repair ran with a 0.1 ns margin on estimated wires after
the clock tree (1,505 cells, 12 of them from placement) and after global
routing (3,139 cells). The ECO added 4. The first pass of the wires stage then
put in 1,844 more. It added 1,726 of them when it repaired hold with
``scan_en`` free, where its log counts only 37 ends with hold violations, and
118 after its setup repair, where it counts no violation but pads 132 ends
that meet hold narrowly. Removing one cell at a time is only an estimate of
what could be removed, because the cells stand in chains and shift mode was
not timed here.

Clock trees
-----------

Levels are the buffers and inverters from the clock port to a sink. A clock
gate starts a gated branch and is not counted as a level. Arrivals are the late
arrivals at the slow corner. Sinks are the register and macro clock pins (the
bank macros have two each).

========  ==============  =====  =====  =====  =====  =====  =====  ========  =======
Clock     Part            Sinks  Gates  Min    Max    Mean   Skew   Levels    Buffers
========  ==============  =====  =====  =====  =====  =====  =====  ========  =======
core_clk  whole tree      26399  246    1.683  3.065  2.453  1.382  9 to 14   4714
core_clk  ungated sinks   13090  0      1.683  2.621  2.419  0.938  9 to 14   2187
core_clk  gated branches  13309  246    2.257  3.065  2.486  0.808  10 to 13  2527
link_clk  whole tree      428    5      1.429  1.481  1.459  0.052  7 to 8    79
link_clk  ungated sinks   139    0      1.463  1.481  1.471  0.018  8 to 8    29
link_clk  gated branches  289    5      1.429  1.466  1.453  0.037  7 to 7    50
========  ==============  =====  =====  =====  =====  =====  =====  ========  =======

Clock arrival by sink kind at the slow corner (ns)

========  ================  =====  =====  =====  =====
Clock     Sinks             Count  Min    Max    Mean
========  ================  =====  =====  =====  =====
core_clk  bank macros       16     1.827  2.103  1.963
core_clk  peak-list macros  2      1.683  1.888  1.785
core_clk  registers         26381  2.239  3.065  2.453
========  ================  =====  =====  =====  =====

At the fast corner the core tree spans 0.754 to 1.330 ns (mean 1.100 ns) and
the link tree 0.660 to 0.692 ns. At the slow corner the bank macros get their
clock 0.35 to 0.63 ns ahead of the mean register arrival of 2.453 ns, as the
floorplan intends for the read path, which makes the core tree's spread
1.382 ns. Over the registers alone it is 0.826 ns. Run ``signoff-10`` reports
a mean arrival of 2.336 ns and a skew of 0.786 ns for ``core_clk`` under its
own definitions, which differ from these. The clock trees are those of release
1.0, since only the wires stage changed, and their figures moved by at most
13 ps.

The gated branches, by the unit of their gate:

========  ====================  =====  =====  =======  =====  =====
Clock     Unit                  Gates  Sinks  Buffers  Min    Max
========  ====================  =====  =====  =======  =====  =====
core_clk  ``bank_queue``        128    3840   663      2.257  2.603
core_clk  ``event_slot``        32     3192   742      2.408  3.065
core_clk  ``apex_detect``       16     2496   408      2.400  2.601
core_clk  ``peak_stage``        20     1280   288      2.339  2.770
core_clk  ``output_fifo``       16     1072   195      2.257  2.444
core_clk  ``readout``           14     896    139      2.310  2.453
core_clk  ``register_file``     19     498    86       2.260  2.363
link_clk  ``response_queue``    4      256    44       1.448  1.466
core_clk  ``request_crossing``  1      35     6        2.332  2.343
link_clk  ``request_crossing``  1      33     6        1.429  1.433
========  ====================  =====  =====  =======  =====  =====

Power
-----

Run ``signoff-10`` measured power at the typical corner on its workload, at the
signed-off periods. The macro figures rest on the typical-corner Liberty model
of the SRAMs and are estimates.

===========================  ======  =====
Group                        Power   Share
===========================  ======  =====
Clock tree                   29.66   18.6%
Registers                    94.47   59.1%
SRAM macros (estimate)       6.21    3.9%
Combinational logic          29.42   18.4%
Leakage (within the groups)  0.042   0.03%
Total                        159.76  100%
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
``stitch_lane``                   1056         8.18   12217              3.41  11.59       7.3%
``lane_correct``                  1296         10.37  1842               0.80  11.16       7.0%
``bank_update``                   5188         7.98   2                  0.00  7.98        5.0%
``bank_sram`` (estimate)          2072         6.21   101                0.04  6.24        3.9%
``event_path``                    1088         5.93   0                  0.00  5.93        3.7%
``event_slot``                    4072         3.01   11675              1.55  4.56        2.9%
``adc_capture``                   460          4.29   291                0.04  4.32        2.7%
``lg_delay``                      372          3.11   0                  0.00  3.11        1.9%
``sample_path``                   380          2.12   139                0.01  2.13        1.3%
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
hold cells                        6492         1.09                            1.09        0.7%
repair buffers                    26162        14.42                           14.42       9.0%
repair logic                      1702         0.41                            0.41        0.3%
port buffers                      556          0.81                            0.81        0.5%
fill, taps and diodes             262950       0.00                            0.00        0.0%
synthesized, no register reached                      0                  0.00  0.00        0.0%
Total                                                                          159.76      100%
================================  ===========  =====  =================  ====  ==========  =====

The registers split by clock gating, from the same file and the clock trees:

====================  =======  =====  =====  =====
Unit                  Ungated  mW     Gated  mW
====================  =======  =====  =====  =====
``compact``           3960     22.66  0      0.00
``baseline``          1704     11.29  0      0.00
``apex_detect``       560      4.41   2496   6.44
``lane_correct``      1296     10.37  0      0.00
``stitch_lane``       1056     8.18   0      0.00
``bank_update``       1472     7.52   0      0.00
``event_path``        1088     5.93   0      0.00
``adc_capture``       460      4.29   0      0.00
``lg_delay``          372      3.11   0      0.00
``event_slot``        48       0.23   3192   2.71
``sample_path``       380      2.12   0      0.00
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
Total                 13211    84.06  13598  10.41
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
0.797 ns more slack. At the slow corner 445 of the 67,358 setup ends fall
short. Hold does not change with the period.

========  ================  ====  ======
Group     Capture unit      Ends  Worst
========  ================  ====  ======
core_clk  ``bank_update``   222   +0.561
core_clk  ``stitch_lane``   104   +0.124
core_clk  ``bank_queue``    74    +0.361
core_clk  ``readout``       13    +0.576
core_clk  ``event_slot``    10    +0.477
core_clk  ``peak_sram``     7     +0.374
core_clk  ``apex_detect``   6     +0.536
core_clk  ``lane_correct``  4     +0.602
core_clk  ``bank_sram``     2     +0.689
core_clk  ``compact``       1     +0.665
core_clk  ``peak_stage``    1     +0.766
core_clk  ``baseline``      1     +0.793
Total                       445
========  ================  ====  ======

- Between units (``adc_capture`` to ``stitch_lane``, 104 ends): two kinds of
  path. The gain and delay bits of ``word_settings`` fan out to all sixteen
  lanes, and the worst path spends 3.51 ns in the buffers, inverters and wires
  of that fan-out. Try first a copy of the settings register for each group of
  lanes, placed beside them, which shortens the tree without a word of
  latency. The low-gain paths through the shifter of ``lg_delay`` keep their
  long wires (+0.348 ns at best, from lane 0 to ``stitch_lane 11``, 3.5 mm
  east). For them a register on the shifter's output in each lane, ahead of
  the multiplier, with the high-gain sample and the full-scale flags delayed
  one more word to match, would take the wire out of the multiplier's cycle,
  at the cost of one word of latency.
- SRAM read (222 ends of ``bank_update``, all but one at ``bin_read``,
  +0.561 ns): the macro's access time of 7.83 ns, which no placement can
  shorten. Try first a further 0.25 ns of early clock for the bank macros.
- SRAM write, peak-list macros (7 ends at ``A_DIN``, +0.374 ns): the macro
  clock arrives 0.85 ns before the launching pointer after the common-path
  credit, and the pointer passes 12 buffers and inverters on its way to the
  word multiplexer. Try first a copy of ``head_read_pointer`` for each group of
  data bits, or a register for the selected word beside the macro.
- SRAM write, bank macros (+0.689 ns at ``A_DIN[16]`` of bank 4, the end that
  release 1.0 had at +0.686 ns): the early macro clock is charged here on top
  of the saturating add. Try first a register for the write data and address
  beside each macro, with the forwarding of pending sums extended by one entry.
  That frees the macro clock to move earlier for the read, so the two changes
  go together.
- Bank queues (74 ends, +0.361 ns): the slot events leave the ``channel_event``
  registers on weak cells over long channel nets (an ``inv_1`` that drives
  201 fF and an ``or4_2`` take 1.75 ns) into the slot-order count logic. Try
  first to decode each slot's bank ahead of the channel register and to
  duplicate that register in each pair channel.
- Reset (+0.804 ns): 44 buffers carry ``u_core_reset.held`` across the block,
  6.65 ns of buffered wire. It would still pass by 6 ps. A synchronised copy
  of the reset in each region would be the first step if it did not.
- Port (+1.148 ns on the 10 ns link clock) and crossing bound (+2.478 ns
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

Release 1.0
-----------

The record of release 1.0 (run ``signoff-9``) is in the history of this file
at commit 527ab2c. The two layouts differ only from the wires stage on. Its
first pass (``flow/wires.tcl``) now repairs hold from ``scan_en``, with the
enable freed from case analysis, before it repairs setup. The log of that pass
(``5_4_1_edit.log``) counts the repair steps of both releases:

===============================  =====================  ======================
Step of the first wires pass     Release 1.0            Release 1.1
===============================  =====================  ======================
hold with ``scan_en`` free       not run                37 ends, 1,726 cells
setup                            81 ends, 1,620 cells   81 ends, 1,655 cells
cells resized by setup repair    314                    294
setup slack on its own estimate  +0.162 ns              +0.096 ns
hold after setup                 34 ends, 1,673 cells   none, 118 cells
===============================  =====================  ======================

So the setup repair started from a layout that already held the hold cells,
and it ended in another place. In release 1.1 it stopped short of its 0.1 ns
target on its own estimate and warned that it could not repair every end.
On sign-off's wires the result is the better one, however. The end
``product_low[17]`` of ``stitch_lane 11``, which limited release 1.0 at
+0.015 ns (from ``low_gain[15]``), now has +0.409 ns. The worst end is now
``product_high[17]`` of ``stitch_lane 10``, which release 1.0 had seventh at
+0.129 ns. Its path is nearly unchanged (36 cells, 3.513 ns of buffers and
wire in both). The repair's own estimate is no guide to the final slack,
because it times the nets that it changes on estimated wires.

=============================================  =============  ==============
Figure                                         ``signoff-9``  ``signoff-10``
=============================================  =============  ==============
setup, slow corner                             +0.0146 ns     +0.1245 ns
hold, fast corner                              +0.0745 ns     +0.0817 ns
setup, fast corner                             +3.4029 ns     +3.3921 ns
hold, slow corner                              +0.2089 ns     +0.2161 ns
hold cells                                     6,321          6,492
placed cells                                   148,443        148,649
setup ends short of a 10% faster ``core_clk``  456            445
power                                          159.74 mW      159.76 mW
=============================================  =============  ==============

Not checked
-----------

Shift mode was not timed, so the hold cell figures cover functional mode
only, and the scan enable's cells have no slack here. The attribution of
unnamed synthesized cells to units follows their fan-out and is approximate.
The power estimates for clock gating were not simulated. ``make timing-record``
needs a signed-off build and is not part of ``make ci``.
