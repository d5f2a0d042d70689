.. ============================================================================
.. phase_sweep_lp.rst   Clock-phase sweep of revision L, RTL and netlist
.. ============================================================================

===============================
Clock-Phase Sweep of Revision L
===============================

1. Design
=========

Revision L, the low-power base, is simulated from its copy of the sources
(``make rev-tree-lp``). The copy carries change C, the clock gates under
``SCCD_LOW_POWER`` and the top testbench with ``eco/bench_c.patch``, and
its design description is ``design_lp.json``. Revision S is laid out from
the same copy and the same synthesized netlist, so the results on the RTL
and on the synthesized netlist hold for revision S as well.

The sweep repeats the twelve runs of ``design_lp.json`` at the main clock
periods and ``hclk`` start offsets of the release sweep (Testbench Clock
Phases, section 7), in Verilator and in the four-state simulator. It was
run on the RTL and, for the first time on any revision, on a netlist. A run
passes when its last line is ``BENCH PASS``, no line holds ``BENCH FAIL`` or
a simulator error, and the simulator exits with status 0. A time-out or a
crash fails it.

2. Sweep
========

The sweep points are given in the table below. The ``hclk`` period offset is
the testbench default of 25 ps throughout. The run that carries
``+hclk_start_ns=9.5`` keeps that start at every offset.

==========================  ==================================================
Quantity                    Value
==========================  ==================================================
Main clock periods          6.90 to 8.40 ns in steps of 0.05 ns, 7.142 and
                            8.333 ns (33 periods)
``hclk`` start offsets      0.9, 3.1, 5.3 and 7.7 ns, then 5.301 ns alone
Runs                        12, those of ``design_lp.json``
Runs of each simulator      1,584 at four offsets, 396 at 5.301 ns
Jobs                        at most 4 at once, beside sign-off and layout
                            runs of other configurations
Time-out                    120 s a run, on the RTL and on the netlist
==========================  ==================================================

The RTL is swept by ``make phase-sweep-lp`` and the netlists by ``make
phase-sweep-lp-synth`` and ``phase-sweep-lp-final``, each simulator in a
call of its own (``SWEEP_NETLIST_SIMULATORS``). The runs below were made
with these rules from a make file that includes the Makefile, with
``SWEEP_JOBS`` as given in the tables, ``SWEEP_OFFSETS=5.301`` for the
coincident start, and a folder of its own for each call.

3. Netlist Testbench
====================

Sign-off's gate-level check flattens the netlist with Yosys, writes each
cell as its Liberty function, adds the kit's SRAM models and a clock-gate
model taken from the gate's state table, and builds the whole in Verilator
with ``-DFUNCTIONAL -DUNIT_DELAY=`` and ``--x-initial unique``. Each run
starts once with every register at one and three times from random values.
The sweep builds its own netlist testbench in the same way from the parts in
the table below. Only the design's RTL files are replaced by the netlist
(``--netlist`` of ``scripts/phase_sweep.py``), so the bench files, runs and
defines stay those of ``design_lp.json``.

==============  ===========================================  ==========================================
Part            Verilator                                    Four-state simulator
==============  ===========================================  ==========================================
Netlist         the synthesized netlist of revision L,       the same
                34,836 cells (SHA-256 ``6b967b9a...``)
Standard cells  modules written by Yosys from the typical    the kit's Verilog models and primitives,
                Liberty file (``read_liberty``)              timing blocks off
Clock gate      ``tests/bench/sccd_icg_cell.sv``, because    the kit's model
                ``read_liberty`` skips a state table
SRAMs           the kit's models with ``FUNCTIONAL``         the same
Start state     every register random, seed 1                unknown
==============  ===========================================  ==========================================

One run was timed first on the synthesized netlist (``params`` at 8.333 ns
from 5.3 ns). It took 3.3 s in the four-state simulator, and 0.38 s in
Verilator after a build of 291 s on one job. The netlist runs as fast as the
RTL, so the full grid of both simulators fitted in the time and was run in
place of a reduced grid.

``make phase-sweep-lp-netlist-fault`` ties the D pin of the register that
drives ``m_axis_tdata[0]`` to ``rst_n`` in a copy of the netlist, and passes
only when run ``params`` fails in both simulators. It passed, with these
lines::

  FAIL       verilator test=params 8.333 ns, offset 5.3 ns: BENCH FAIL 18680.661 ns:
  frame 0 word 2 reads 910bf46b, expected 910bf46a
  FAIL       four-state test=params 8.333 ns, offset 5.3 ns: BENCH FAIL 18680.661 ns:
  frame 0 word 2 reads 910bf46b, expected 910bf46a

4. Results on the Release Testbench
===================================

The first sweep ran on the testbench of commit d565c82, which release 1.5
carries unchanged (``tb/sccd_tb.sv`` with SHA-256 ``e3c272a1...``, and
``6e45d6c8...`` for the patched copy). The results are given in the table
below. The time is the wall time of the runs alone, with the machine loaded
to between 4 and 24 on 15 cores by other work. The RTL runs of one start
share one call, so their time covers both simulators.

===========  ==========  ============  =====  ======  ======  ========  ========  ====
Design       Simulator   Start (ns)    Runs   Passed  Failed  Time (s)  Mean run  Jobs
===========  ==========  ============  =====  ======  ======  ========  ========  ====
RTL          Verilator   four offsets  1,584  1,584   0       2,542     0.64 s    3
RTL          four-state  four offsets  1,584  1,584   0       (both)    4.17 s    3
RTL          Verilator   5.301         396    396     0       2,058     0.66 s    1
RTL          four-state  5.301         396    396     0       (both)    4.54 s    1
Synthesized  Verilator   four offsets  1,584  1,584   0       1,348     0.85 s    1
Synthesized  four-state  four offsets  1,584  1,584   0       2,795     5.29 s    3
Synthesized  Verilator   5.301         396    396     0       380       0.96 s    1
Synthesized  four-state  5.301         396    396     0       631       4.76 s    3
===========  ==========  ============  =====  ======  ======  ========  ========  ====

All 7,920 runs passed. The Verilator models took 148 s to build for the RTL
on three jobs and 291 s for the synthesized netlist on one. No run failed,
timed out or crashed, and no log holds a ``BENCH FAIL`` line or a simulator
error. The closing lines of the synthesized netlist's four-state summary
read::

  Variant lp-synth (build/rev_lp/design_lp.json, netlist build/h4/netlist/synth/sccd.v),
  1584 runs in 2795 s on 3 jobs
  four-state: 1584 runs, 1584 passed, 0 failed (cells count the failing offsets
  of 4: 5.3 0.9 3.1 7.7 ns)

5. Results on the Testbench with Register Reads
===============================================

Commit d29faa6 added checked register reads while frames decode to the
testbench (Register Reads During Decoding), and the sweep was repeated on it
from a new copy of the sources made as ``make rev-tree-lp`` makes it
(``tb/sccd_tb.sv`` with SHA-256 ``833a0f3a...``, and ``e9f63313...`` for
the patched copy). The RTL, the netlist and the twelve runs are those of
section 4. The results are given in the table below.

===========  ==========  ==================  ======  ======  ======  ========  ========  ====
Design       Simulator   Grid                Runs    Passed  Failed  Time (s)  Mean run  Jobs
===========  ==========  ==================  ======  ======  ======  ========  ========  ====
RTL          Verilator   33 periods, four    1,584   1,584   0       2,885     0.66 s    3
                         offsets
RTL          four-state  33 periods, four    1,584   1,584   0       (both)    4.80 s    3
                         offsets
Synthesized  Verilator   33 periods, four    1,584   1,584   0       1,748     1.10 s    1
                         offsets
Synthesized  four-state  6.90, 8.333 and     144     144     0       836       5.80 s    1
                         8.40 ns, four
                         offsets
Synthesized  four-state  7.142 and 8.333 ns  24      24      0       52        6.11 s    3
                         from 5.301 ns
Routed       Verilator   33 periods, four    1,584   1,584   0       445       0.84 s    3
                         offsets
Routed       four-state  6.90, 8.333 and     144     144     0       264       5.48 s    3
                         8.40 ns, four
                         offsets
===========  ==========  ==================  ======  ======  ======  ========  ========  ====

All 6,648 runs passed, and none timed out or crashed. The routed netlist
is revision L's final netlist as ``make lp-final`` rebuilds it to run LP2's
DEF (``6_final.v``, SHA-256 ``220d62af...``), swept afterwards with ``make
phase-sweep-lp-final`` (folders ``build/sweep_lp_final`` and
``build/sweep_lp_final_fs``). The Verilator models
took 440 s to build for the RTL on three jobs and 774 s for the synthesized
netlist on one. The RTL took the whole time left, so the netlist in the
four-state simulator was run on a reduced grid: every offset at the two
ends of the grid and at 8.333 ns, and the coincident start at both release
periods. In Verilator the reads judged were the same on the RTL and on the
netlist, 90,675 reads in the 1,584 runs, 8,314 of them across a change of
the register and 94 skipped at resets.

6. Phases Reached
=================

Each run ends with the closest ``hclk`` rise before and after a ``clk``
rise. The edges come from the period and start alone, so the number of runs
in which an ``hclk`` rise fell exactly on a ``clk`` rise is the same on the
RTL and the netlist and in both simulators. It is 273 of 1,584 at the four
offsets and 181 of 396 at 5.301 ns, as in the sweep of the revisions with
change C. Two coverage lines of run ``params`` on the RTL from 5.3 ns
follow::

  hclk 16692 ps from 5.300 ns, clk 8334 ps: 11067 hclk rises, closest 5 ps after
  and 1 ps before a clk rise, widest phase gap 5 ps
  hclk 16692 ps from 5.300 ns, clk 7142 ps: 9493 hclk rises, closest 1 ps after
  and 1 ps before a clk rise, widest phase gap 1 ps

The front end's reset figures of the three ``resets`` runs (396 lines in
each sweep at four offsets) stayed inside their bounds (Front-End Bench,
section 4) on the RTL and on the synthesized netlist, as the table below
gives in ``hclk`` rises.

==========================================  =====  ================================
Figure (``hclk`` rises)                     Bound  RTL and synthesized netlist
==========================================  =====  ================================
Transfer in flight answered after           3      3
``rst_n`` falls
Latest refused after ``rst_n`` rises        5      3
Earliest taken after ``rst_n`` rises        none   3 or 4
Latest refused after ``hresetn`` rises      2      2
Earliest taken after ``hresetn`` rises      3      3
==========================================  =====  ================================

The earliest transfer after ``rst_n`` rises was taken at the third rise in
60 of 396 runs in Verilator and in 68 in the four-state simulator, on the RTL
and on the netlist alike, and at the fourth in the rest. On the testbench
with register reads the figures were the same but for that count, which
fell to 57 in Verilator (RTL and netlist) and 56 in the four-state simulator
(RTL).

7. Not Run
==========

The parts below were not run and are open.

- The routed netlist on the release testbench, and in the four-state
  simulator at its other 30 periods (1,440 runs) on the testbench with
  register reads. Its layout was being rebuilt while the first sweeps ran.
- On the testbench with register reads, the synthesized netlist in the
  four-state simulator at its other 30 periods from the four offsets (1,440
  runs) and at its other 31 periods from 5.301 ns (372 runs), and the start
  of 5.301 ns on the RTL (792 runs) and on the netlist in Verilator (396
  runs). The time ran out after the RTL.
- ``hclk`` period offsets other than 25 ps, seeds other than each run's own,
  and sign-off's other start states of the netlist (every register at one,
  and random seeds 2 and 3).
- The routed netlists of revision S and of revisions LB and SB.
