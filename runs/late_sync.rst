Synchronisers that resolve late
===============================

In RTL simulation every ``sync_2ff`` and ``reset_sync`` passes a change after
exactly two edges, so the bounds of ``doc/interface.rst`` had been checked
only for synchronisers that never resolve late. A second build of the
testbench now defines ``EP_LATE_SYNC``. Both modules then instantiate the
model ``tb/models/sync_2ff_late.sv``, which holds a change of an input bit,
or a reset release, back by one edge at random. Synthesis never sees the
define, and the netlist of the full block is byte for byte the one of the
previous commit (sha256 ``cba8bdcd7afb...``). The late build runs as an extra
bench in sign-off and as a second loop of ``make bench-sim``.

Only changes near the edge resolve late
---------------------------------------

The first model let any change resolve late. It reported peak words after a
core reset that no apex made, and a write answered with the data of ``ID``.
Both came from a pointer clear that was held back by a cycle although it came
9 ns before the edge, while the up flag raised one core cycle later crossed
on time. The link side then restarted on the stale pointer. A change that
far from the edge can never resolve late in silicon. The model now holds
back only a change that came in the second half of the cycle before the
edge. Half a destination cycle is shorter than every source cycle (4.4 and
5 ns against 8.771 and 10 ns), so a late change can never fall behind a
change that its source makes a cycle later. With that rule the faults were
gone in every seed.

Bounds that moved
-----------------

Each bound now allows one late cycle at each synchroniser on its path. The
table gives the range seen by the testbench as written and by the late build,
both in the four-state simulator (``make bench-sim``, seeds 1 to 12, and 48
more runs with seeds 101 to 104). Tc is 8.771 ns.

==========================================  ================  ================  ================  ================
Bound                                       Old               New               As written        Late build
==========================================  ================  ================  ================  ================
response after the request word             6 or 7 edges      6 to 9 edges      6 to 7            6 to 8
peak word after its apex word               24 Tc + 50 ns     24 Tc + 60 ns     260.45 ns         265.49 ns
first spectrum word after ``R + N``         40 ns             50 ns             39.44 ns          44.78 ns
idle link cycles in a spectrum packet       none              one, words 1-8    none              one, word 1 or 2
old settings after the ``COMMIT`` word      3 Tc (26.3 ns)    4 Tc (35.1 ns)    26.1 ns           29.2 ns
``STATE`` read never shows a marker under   10 Tc             9 Tc              shown from 10.03  shown from 10.03
``SKIPPED`` read never counts it under      12 Tc             11 Tc             counted from      counted from
                                                                                12.18             11.74
``link_in_ready`` after a link release      edge 6 or 7       edge 6 to 10      6 to 7            6 to 9
``link_in_ready`` after a core release      edge 4, 5 or 6    edge 4 to 8       4 to 6            4 to 7
==========================================  ================  ================  ================  ================

The marker window at the end of a skipped span did not move. Its outer
bound of 170 ns is the crossing with 16 words ahead of status word 6, where
the write pointer has long crossed before the word reaches the head, and
late resolution only lengthens a crossing, so the inner bound of 40 ns holds.
The reset sweeps of the late build run three passes: none late, so that the
lower end is reached, then every change late that the model allows, then the
run's share. The upper ends that need every synchroniser of a path late at
once (9 edges for a response, edges 10 and 8 after a release) are derived
and were not reached.

Shown to matter
---------------

Each late run prints its count, for example
``registers,latency: 8243 of 34048 synchroniser input changes resolved one
cycle late``, and fails if there is none (``+late_sync_percent=0`` gives
``BENCH FAIL ... no synchroniser input change resolved late``). With the read
window put back to 6 to 7 edges, the testbench as written passes and the late
build fails::

    BENCH FAIL 132678.7 ns core word 15118: reads answered, in link edges after the header: 8.00 edges, outside 6.00 to 7.00
    [132678.7 ns] registers,latency: reads answered, in link edges after the header: 30 taken 6.00 to 8.00 edges, window 6.00 to 7.00

In sign-off
-----------

Sign-off's bench check runs only the design's own bench, and the extra bench
counts for coverage and mutants. Coverage runs it on the RTL with the model,
and every late run passed. The mutant check simulates a flattened netlist
read without ``EP_LATE_SYNC``, so the extra bench finds no model there, says
so after the resets and ends, since its runs would equal the plain bench's.
The run with bench, coverage and mutants on commit e49ef38 (three jobs on
three cores) took 36.7 minutes::

    PASS  bench        16 of 16 items passed, 1812 s
    PASS  coverage     3 of 3 items passed, 1831 s
    PASS  mutants      2 of 2 items passed, 2202 s

Coverage is 99.8% of lines and 99.2% of branches, and the mutant check
catches 30 of 30 and 20 of 20. The bench check alone took 6 minutes.
