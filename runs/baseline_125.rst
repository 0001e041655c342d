Release 1.1 layout at 125 MHz
=============================

The 125 MHz grade keeps the layout and function of release 1.1 (commit
8d206a3) and shortens ``core_clk`` from 8.771 ns to 8.000 ns. The link clock
stays at 10 ns. This record times the released layout, unchanged, at the new
period, so that each fix for the grade can be aimed at the cause of the ends it
must close. Nothing in the design or the layout was changed for it.

How it was made
---------------

The sign-off run ``grade125-timing-1`` timed the final DEF of release 1.1 (the
build folder whose ``6_final.def`` has SHA-256 ``3ecfd793...``, the layout that
``runs/paths_power.rst`` records) with the 125 MHz configuration, timing group
only::

    signoff run signoff/event_processor_125.toml --only timing

It ran for 15 minutes. Every check that ran passed except slack, so the verdict
is SIGNOFF FAIL, as expected for a layout built to 8.771 ns::

    FAIL  slack        38 of 39 items passed, 418 s
            fail setup/func/slow_1p08V_125C: -0.62245 ns (at least 0), u_sample_path.u_capture.word_settings[28]$_DFFE_PP1P_/Q to u_sample_path.g_stitch[10].u_stitch.product_high[17]$_DFF_PP0_/D; 333 of 54306 endpoints miss, by 37.62 ns in all
    figures: period_ns=8 setup_slack_ns=-0.62245 hold_slack_ns=0.081665 timed_endpoints=1.3343e+05 exceptions=16 excepted_endpoints=27540 max_delays_ns=48

The record was then made on that run's extraction with the scripts of commit
f17a651, the last change to ``flow/record_timing.tcl`` and
``scripts/timing_record.py``::

    make timing-record RECORD_CONFIG=signoff/event_processor_125.toml \
      BUILD=<release build>/flow SIGNOFF_DIR=<sign-off folder of grade125-timing-1> \
      RECORD_DIR=build/record125

``RECORD_CONFIG`` gives the grade whose functional period the two OpenROAD
sessions (one per corner, two threads each, side by side) take as
``CORE_PERIOD_NS``. The target fails when the sign-off run timed another
period, and the record must agree with sign-off's worst slacks within 0.5 ps.
The run measured no power, so the record says so and leaves the power tables
out. The target took 3 minutes, and its two trials failed as they should. All
tables and paths are in ``build/record125`` (``tables.rst``, ``all_max_slow.tsv``
with the worst path of every end, ``end_paths_slow.txt`` and
``derate_split_slow.tsv``).

==================  ===========  =====================  =====
Check               This record  ``grade125-timing-1``  Apart
==================  ===========  =====================  =====
Setup, slow corner  -0.6225 ns   -0.6225 ns             0 ps
Setup, fast corner  +2.6451 ns   +2.6451 ns             0 ps
Hold, slow corner   +0.2161 ns   +0.2161 ns             0 ps
Hold, fast corner   +0.0817 ns   +0.0817 ns             0 ps
==================  ===========  =====================  =====

The figures are timed as sign-off times them, at the slow corner with OCV
derates of 0.95 and 1.05, and with a setup uncertainty of 3% of the period. The
SRAM paths use the kit's slow and fast Liberty views of the macros, which give
each corner its own figures (the table of ``B_CLK`` to ``B_DOUT`` starts at
7.41 ns at the slow corner and at 4.42 ns at the typical one). The typical-only
SRAM model that makes the power of ``runs/paths_power.rst`` an estimate is not
used here, so no figure of this record rests on it.

Setup by class
--------------

Every ``core_clk`` end loses exactly 0.747 ns at 8.000 ns, since the period is
0.771 ns shorter and the uncertainty 0.024 ns smaller (0.240 ns instead of
0.264 ns). The crossing bounds, which are one core period, lose 0.771 ns, and
the link clock's ends do not move. Of the 66,714 ends of the late analysis (setup, recovery and
output checks), 333 fail, by 37.62 ns in all, which are sign-off's count and
total too. An end is counted in the
class of its worst path, and WNS is the worst path of the class.

==============  ======  =======  =======  ==========  ===============================
Class           Ends    Failing  TNS      WNS         Worst at 8.771 ns
==============  ======  =======  =======  ==========  ===============================
between units   13,677  155      -24.037  -0.6225     +0.1245
SRAM write      600     8        -1.171   -0.3732     +0.3738
SRAM read       384     167      -12.159  -0.1858     +0.5612
within a unit   12,003  3        -0.251   -0.1450     not listed, above +0.505
reset           12,301  0        0        +0.0566     +0.8036
port            849     0        0        +0.5267     +1.1477 (``link_out_data[4]``)
crossing bound  125     0        0        +1.7066     +2.4776
scan chain      26,775  0        0        +3.3006     not listed
Total           66,714  333      -37.619  -0.6225     +0.1245
==============  ======  =======  =======  ==========  ===============================

The worst port is now an ADC input (``adc_hg[21]`` into ``adc_capture``),
because the link side keeps its slack.

The failing ends by capture unit are listed with the counts estimated for the
grade beforehand. Worst at 8.771 ns is the unit's worst end in
``runs/paths_power.rst``.

====================  ==============  ===================  =======  =======  =======  =================  ========
Capture unit          Class           Launch unit          Failing  TNS      WNS      Worst at 8.771 ns  Expected
====================  ==============  ===================  =======  =======  =======  =================  ========
``bank_update``       SRAM read       ``bank_sram``        167      -12.159  -0.1858  +0.561             ~222
``stitch_lane``       between units   ``adc_capture``      92       -16.906  -0.6225  +0.124             ~104
``bank_queue``        between units   ``event_path`` (47)  48       -5.124   -0.3855  +0.361             ~74
                                      ``readout`` (1)
``peak_sram``         SRAM write      ``peak_stage``       7        -1.113   -0.3732  +0.374             ~7
``readout``           between units   ``bank_queue``       7        -1.092   -0.1710  +0.576             ~13
``event_slot``        between units   ``compact``          5        -0.592   -0.2700  +0.477             ~10
``apex_detect``       between units   ``apex_detect``      3        -0.323   -0.2111  +0.536             ~6
``lane_correct``      within a unit   ``lane_correct``     2        -0.169   -0.1450  +0.602             ~4
``compact``           within a unit   ``compact``          1        -0.082   -0.0819  +0.665             1
``bank_sram``         SRAM write      ``bank_update``      1        -0.058   -0.0579  +0.689             ~2
``peak_stage``        none fails      (passes at +0.0187)  0        0        +0.0187  +0.766             1
``baseline``          none fails      (passes at +0.0457)  0        0        +0.0457  +0.793             1
Total                                                      333      -37.619                              ~450
====================  ==============  ===================  =======  =======  =======  =================  ========

The estimate of about 450 failing ends took the count of
``runs/paths_power.rst``, which lists the ends under +0.797 ns, the margin of a
clock 10% faster (7.974 ns). At 8.000 ns the margin is +0.747 ns, so 112 fewer
ends fail, in the same units, and ``peak_stage`` and ``baseline`` pass with 19
and 46 ps. The bank queues fail at -0.386 ns as expected. A further 196
``core_clk`` ends pass by less than 0.1 ns, most of them in ``bank_update`` (73)
and ``bank_queue`` (58), so a fix that slows those units by a little will add
failing ends.

Worst path of each class
------------------------

Depth counts the cells from the launch register's output to the capture pin,
with the buffers, inverters and delay cells among them in parentheses. Cell and
wire are the data path's cell and net delays, and buf+wire adds the buffer and
inverter delays to the wire. Skew is the capture clock less the launch clock,
with the common-path credit. Derate is the slack that the 5% derates cost, and
it is split by setting each part's derate to 1.0 alone: the data path, the
launch clock path and the capture clock path. The three parts add up to the
whole.

==============  =======  ===================  ===============  ===========  =====  =====  ========  ======  ======  =====  ======  =======
Class           Slack    Launch unit          Capture unit     Depth (buf)  Cell   Wire   Buf+wire  Skew    Derate  Data   Launch  Capture
==============  =======  ===================  ===============  ===========  =====  =====  ========  ======  ======  =====  ======  =======
between units   -0.6225  ``adc_capture``      stitch_lane 10   36 (14)      7.849  0.136  3.513     -0.060  0.526   0.380  0.071   0.075
SRAM write      -0.3732  ``peak_stage``       peak_sram 0      20 (15)      7.172  0.713  5.985     -0.847  0.452   0.375  0.058   0.019
SRAM read       -0.1858  bank_sram 1          bank_update 1    0 (0)        7.832  0.000  0.000     +0.204  0.501   0.373  0.056   0.072
within a unit   -0.1450  lane_correct 12      lane_correct 12  45 (13)      7.370  0.045  1.754     -0.093  0.498   0.353  0.071   0.074
reset           +0.0566  ``reset_sync``       ``compact``      45 (44)      7.011  0.219  6.651     -0.151  0.537   0.344  0.095   0.097
port            +0.5267  port ``adc_hg[21]``  ``adc_capture``  3 (3)        2.661  0.285  2.938     -0.251  0.373   0.140  0.117   0.116
crossing bound  +1.7066  request_crossing     register_file    19 (12)      5.899  0.041  3.032     n/a     0.283   0.283  0.000   0.000
scan chain      +3.3006  apex_detect 2        apex_detect 4    12 (12)      3.822  0.038  3.235     -0.138  0.346   0.184  0.081   0.082
==============  =======  ===================  ===============  ===========  =====  =====  ========  ======  ======  =====  ======  =======

The worst failing path of the other capture units:

==============  =======  ===============  ===========  =====  ========  ======  ======  =============  ========================
Capture unit    Slack    Launch unit      Depth (buf)  Wire   Buf+wire  Skew    Derate  Clock derate   Cause
==============  =======  ===============  ===========  =====  ========  ======  ======  =============  ========================
bank_queue 1    -0.3855  ``event_path``   38 (16)      0.147  2.977     -0.199  0.518   0.156          drive
event_slot 4    -0.2700  ``compact``      27 (2)       0.082  0.528     +0.107  0.547   0.174          logic depth
apex_detect 5   -0.2111  apex_detect 6    30 (8)       0.159  3.085     -0.157  0.557   0.200          placement
readout         -0.1710  bank_queue 1     21 (6)       0.758  3.739     -0.271  0.543   0.194          placement
compact         -0.0819  ``compact``      32 (27)      0.122  5.859     -0.276  0.538   0.196          drive (fan-out)
bank_sram 4     -0.0579  bank_update 4    31 (2)       0.206  0.759     -0.465  0.447   0.061          drive, early macro clock
==============  =======  ===============  ===========  =====  ========  ======  ======  =============  ========================

Clock derate is the launch and capture parts together. Of the 0.45 to 0.56 ns
that the derates cost each failing worst path, 0.06 to 0.20 ns sit in the clock
paths and 0.34 to 0.39 ns in the data path. The peak-list and bank macro writes have
the least in their clocks (0.077 and 0.061 ns), because the macros are clocked
early through fewer levels.

Bank macros
-----------

Both ports of a bank macro are clocked from one net. The read ends run from
``B_CLK`` through the macro to the ``bin_read`` registers of ``bank_update``
(all 167 failing reads end there), and the write ends run from the registers of
``bank_update`` to the ``A_*`` pins. Lead is the mean clock arrival of the bank's
``bin_read`` registers less ``B_CLK``, and skew is that of the worst path.
Earlier is how much earlier the worst read needs its clock, and write then is the
worst write if the shared clock moved by that much.

====  =====  ======  ========  =======  ======  ======  =========  =======  ======  ===============  =======  ==========
Bank  B_CLK  Lead    Read WNS  Failing  TNS     Skew    Write WNS  Failing  Skew    Worst write pin  Earlier  Write then
====  =====  ======  ========  =======  ======  ======  =========  =======  ======  ===============  =======  ==========
0     1.995  +0.454  -0.1035   19       -1.376  +0.272  +0.4342    0        -0.656  ``A_DIN[13]``    0.104    +0.3306
1     2.103  +0.375  -0.1858   32       -5.381  +0.204  +0.0743    0        -0.525  ``A_DIN[27]``    0.186    -0.1115
2     2.059  +0.416  -0.1290   24       -1.568  +0.262  +0.1432    0        -0.448  ``A_DIN[0]``     0.129    +0.0142
3     2.059  +0.443  -0.0989   19       -1.685  +0.298  +1.3318    0        -0.428  ``A_DIN[0]``     0.099    +1.2329
4     1.915  +0.437  -0.0563   29       -1.470  +0.333  -0.0579    1        -0.465  ``A_DIN[16]``    0.056    -0.1141
5     1.913  +0.538  -0.0130   10       -0.078  +0.384  +0.7543    0        -0.550  ``A_DIN[0]``     0.013    +0.7413
6     1.827  +0.528  -0.0469   6        -0.274  +0.337  +0.0174    0        -0.495  ``A_DIN[4]``     0.047    -0.0295
7     1.873  +0.458  -0.0271   28       -0.328  +0.364  +0.6018    0        -0.485  ``A_DIN[3]``     0.027    +0.5747
====  =====  ======  ========  =======  ======  ======  =========  =======  ======  ===============  =======  ==========

The read path is the macro's own access, 7.832 ns from ``B_CLK`` to ``B_DOUT``
with derate, with no cell between the macro and the register::

     1    0.0067    0.0719    7.8320    9.9349 ^ u_event_path.u_bank[1].u_bank_sram.u_sram/B_DOUT[22] (RM_IHPSG13_2P_1024x32_c2_bm_bist)
                    0.0539    0.0003    9.9352 ^ u_event_path.u_bank[1].u_update.bin_read[22]$_DFF_P_/D (sg13g2_sdfrbpq_1)

Recovery and removal
--------------------

The core reset synchroniser's ``held`` register drives 12,194 asynchronous
clears, the worst of them through 44 buffers, and the link synchroniser's
drives 107.

======  ========  ================  ======  =======  =======  =================
Corner  Check     Source            Ends    Failing  Worst    Worst end's unit
======  ========  ================  ======  =======  =======  =================
slow    recovery  ``u_core_reset``  12,194  0        +0.0566  ``compact``
slow    recovery  ``u_link_reset``  107     0        +6.1558  crossing_reset
fast    removal   ``u_core_reset``  12,194  0        +0.3800  ``readout``
fast    removal   ``u_link_reset``  107     0        +0.5699  ``config_parser``
======  ========  ================  ======  =======  =======  =================

Hold
----

Hold does not depend on the period, and both corners give the figures of
release 1.1 to the picosecond. No hold end fails.

=======  ==========  ==========  ====================================================
Corner   Worst       Class       End
=======  ==========  ==========  ====================================================
fast     +0.0817 ns  SRAM write  ``A_DIN[26]`` of bank 0, from ``clearing``
slow     +0.2161 ns  scan chain  ``SCD`` of ``u_head[8].word[27]`` in ``peak_stage``
=======  ==========  ==========  ====================================================

What each class needs and which fix answers it
----------------------------------------------

The need is the slack that the class's worst end lacks at the slow corner.

==========================  ==========  =====================================================================
Class or unit               Need (ns)   Fix
==========================  ==========  =====================================================================
Stitch lanes, settings      0.62        a copy of the settings per lane group
Stitch lanes, low gain      0.44        the register moved so that the multiply starts the next stitch cycle
Bank queues                 0.39        bank decoded ahead of ``channel_event``, its registers per pair channel, drivers sized
Peak-list macro writes      0.37        a pointer copy beside the macros and the macro clock moved later
Event slots                 0.27        none planned (logic depth)
``apex_detect``             0.21        none planned (placement)
Bank macro reads            0.19        ``B_CLK`` on its own earlier branch, or the write registered beside the macro
``readout``                 0.17        none planned (placement)
``lane_correct``            0.15        none planned (logic depth)
``compact``                 0.08        none planned (drive)
Bank macro write            0.06        the write registered beside the macro
Reset recovery              0           none needed (+0.057 ns)
Port, crossing, scan chain  0           none needed
==========================  ==========  =====================================================================

Stitch lanes. Of the 92 failing ends, 25 have their worst path from a settings
bit of ``word_settings`` (bit 28, the gain, to 8 ends and bit 36, the delay,
to 17) and 67 from a low-gain sample through the shifter of ``lg_delay``. The
worst settings path is the one that release 1.1 had worst: 36 cells, 14 of
them buffers and inverters, and 3.51 ns of buffers and wire in the fan-out of
the gain bit to all sixteen lanes. The settings copy per lane group answers
those 25 ends. The worst low-gain path (``low_gain[38]`` to
``product_high[17]`` of lane 12, -0.442 ns) has 34 cells, 8 of them buffers,
and 0.48 ns of wire. The moved register answers it, and it also ends the delay
bit's paths at the shifter. Both fixes are needed, since an end whose worst
path starts at a settings bit can still fail from a low-gain sample. The record
keeps one path an end, so that second path was not measured.

Bank queues. The slot events leave the ``channel_event`` registers on weak
cells over the channel nets into the count, entry and clock gate enable logic
of the queues (25 ends in bank 1, 19 in bank 6, 3 in bank 0 and 1 in bank 4,
24 of them clock gate enables). Two cells take 1.66 ns of the worst path::

     2    0.2006    1.0245    0.7953    3.7564 v u_event_path.u_bank[1].u_queue._329484397542_/Y (sg13g2_inv_1)
     1    0.0739    0.2766    0.8684    4.7074 v u_event_path.u_bank[1].u_queue._710146115310_/X (sg13g2_or4_2)

The planned decode, duplicated registers and sized drivers answer the 47 ends
from ``event_path``. One more end in bank 4 is ``readout``'s ``sweep_read``
into a clock gate enable (-0.042 ns), which that fix does not touch.

Peak-list macro writes. The pointer ``head_read_pointer[0]`` is launched at
2.491 ns and the macro clock arrives at 1.522 ns, so the write loses 0.85 ns of
skew, and the decoded head word reaches ``A_DIN[10]`` through 15 buffers and
inverters, two of which take 1.44 ns. Macro 0's own read has only +0.169 ns,
so moving its clock later can give the write at most that much, and the pointer
copy must gain the other 0.21 ns (0.37 less 0.17). Macro 1 misses by 0.037 ns
on its write with +0.371 ns on its read, so its clock move alone closes it::

    u_event_path.u_peak_stage.u_peak[0].u_peak_sram.u_sram/A_DOUT[62]  ->  read_data[62]  +0.168753
    u_event_path.u_peak_stage.head_read_pointer[3]  ->  u_peak[1].u_peak_sram.u_sram/A_DIN[3]  -0.036517

Bank macros. Bank 1 needs its read clock 0.39 ns ahead of the ``bin_read``
registers, against 0.20 ns now, and the other banks need 0.01 to 0.13 ns more.
Moving the shared clock by that much would make the writes of banks 1, 4 and 6
fail by up to 0.114 ns, so the clock cannot move as one. A ``B_CLK`` branch of
its own answers the reads only. The write of bank 4 then still misses by
0.058 ns, where the ``bin_read[6]`` register drives its load in 1.32 ns and a
``nor2b_1`` takes 1.02 ns. Registering the write data and address beside each
macro answers the write and frees the macro clock for the read, so it covers
both.

The other units, fixed at their cause:

- Event slots (5 ends, 0.27 ns): logic depth. The worst path from ``compact``
  has 27 cells with only 2 buffers and 0.53 ns of buffers and wire. Its delay
  is spent in a chain of ``xnor2``, ``o21ai`` and ``a21o`` cells.
- ``apex_detect`` (3 ends, 0.21 ns): placement. The ``held`` value of detector
  6 reaches detector 5, 1.7 mm away, through 8 buffers (3.09 ns of buffers and
  wire).
- ``readout`` (7 ends, 0.17 ns): placement. The overflow flags of bank 1's
  queue travel 3.3 mm to the readout counters, with 0.76 ns of wire and a
  ``buf_2`` that takes 0.99 ns.
- ``lane_correct`` (2 ends, 0.15 ns): logic depth. The path stays within lane
  12's corrector and has 45 cells, 13 of them buffers.
- ``compact`` (1 end, 0.08 ns): drive. The flag ``half_valid_q[0]`` fans out
  through 27 buffers (5.86 ns of buffers and wire), so a copy of the register
  would answer it.

Reset recovery passes with 57 ps through the 44 buffers from
``u_core_reset.held``, so one synchroniser stays and the balanced buffer tree is
not needed at this layout. Any fix that moves the core clock tree or the reset
net must keep that margin.

The core clock tree. The clock paths hold 0.06 to 0.20 ns of each worst path's
derate. A shallower tree, budgeted at about 0.1 ns, closes no class on its own:
it would cover the single ``compact`` end (0.08 ns) and might cover the bank
write (0.06 ns, with only 0.061 ns of its derate in its clocks), and nothing
else.

Not checked
-----------

Only the timing group of sign-off ran, so the layout checks, power and IR drop
were not run at 125 MHz. Shift mode was timed by sign-off, not by the record.
The record keeps the worst path of each end, so the ends behind a fix are
counted by their worst path only and their next path is not known. The
default ``make timing-record`` at 8.771 ns was not run again after this change,
since no sign-off folder of the current constraints at that period exists. The
near-period table of ``tables.rst`` still counts the ends short of a clock 10%
faster than the record's period, which at 125 MHz has no use.
