.. ============================================================================
.. phase_sweep_c.rst   Clock-phase sweep of the revisions with change C
.. ============================================================================

==========================================
Clock-Phase Sweep, Revisions with Change C
==========================================

1. Design
=========

Revisions A1 and B1 and the grade's A1 carry change C, which resets the
front end's copy of the main domain's running flag to 0, so a transfer
sampled at the first or second ``hclk`` rise after ``hresetn`` rises is
refused. Each is simulated from its patched copy of the sources (``make
rev-tree-a1``, ``rev-tree-b1`` and ``rev-tree-140-a1``). The top testbench
of each copy carries ``eco/bench_c.patch``, so every run checks the
first-cycle writes and the front end's reset bounds of change C (Front-End
Bench, sections 2 and 4) besides its own checks.

The sweep repeats every run of each copy at the main clock periods and
``hclk`` start offsets of the release 1.2.1 sweep (Testbench Clock Phases,
section 7), in Verilator and in the four-state simulator. A run passes when
its last line is ``BENCH PASS``, no line holds ``BENCH FAIL`` or a
simulator error, and the simulator exits with status 0. A time-out or a
crash fails it.

2. Sweep
========

The sweep points are given in the table below. The ``hclk`` period offset is
the testbench default of 25 ps throughout. A run that carries
``+hclk_start_ns=9.5`` (the second ``resets`` run of each variant) keeps that
start at every offset.

==========================  ==================================================
Quantity                    Value
==========================  ==================================================
Main clock periods          6.90 to 8.40 ns in steps of 0.05 ns, 7.142 and
                            8.333 ns (33 periods)
``hclk`` start offsets      0.9, 3.1, 5.3 and 7.7 ns, then 5.301 ns alone
Runs of each variant        12 (A1 and the grade's A1 those of revision A,
                            B1 those of revision B)
Runs of each simulator      1,584 at four offsets, 396 at 5.301 ns
Jobs                        3, beside three sign-off runs on the machine
Time-out                    120 s a run
==========================  ==================================================

The sweep was to be ``make phase-sweep-c SWEEP_JOBS=3``, then the same with
``SWEEP_OFFSETS=5.301 SWEEP_DIR=build/sweep_5301``. A first try of 48 runs
of A1 at 3 jobs took 0.5 s a run in Verilator and 3.5 s in the four-state
simulator, which puts the whole at about two and a half hours. Each variant
was therefore run once for each simulator, with the command that
``phase-sweep-a1``, ``-b1`` and ``-140-a1`` build and only that simulator's
``--simulator`` and ``--error`` arguments, Verilator first for all three
variants at both starts. An example is given below::

  python3 scripts/phase_sweep.py --out build/sweep --jobs 3 --timeout 120 \
      --periods 6.90:8.40:0.05 7.142 8.333 --offsets 5.3 0.9 3.1 7.7 \
      --simulator verilator "$(SWEEP_VERILATOR_BUILD)" "$(SWEEP_VERILATOR_RUN)" \
      --error verilator '%Error' --ignore verilator '^- ' \
      --variant a1 --design build/rev_a1/design.json

The four-state half takes ``--simulator four-state "" "$(SWEEP_FOUR_STATE)"
--error four-state '$(SWEEP_FOUR_STATE_ERROR)'`` in place of the Verilator
arguments. The two tables of each variant were joined into ``a1.csv``,
``b1.csv``, ``140-a1.csv`` and ``sweep_c.csv`` in the order that ``make
phase-sweep-c`` writes them, in ``build/sweep`` and ``build/sweep_5301``,
with each simulator's summary beside them. The Verilator runs at 5.301 ns
used the models built for the main sweep, which have the same sources and
options.

3. Results
==========

The four-state simulator took 3.8 to 6.0 s a run on the shared machine, so
at the four offsets B1 and the grade's A1 were first run there at the two
release periods, 7.142 and 8.333 ns only. Their other 31 periods were run
afterwards with the same command, ``--periods 6.90:8.40:0.05`` and 4 jobs,
into ``build/sweep_rest``, beside the release run. The sweep is complete.

The results are given in the table below. The time is that of the runs
alone, on 3 jobs, with a machine load of 6 to 20 on 15 cores, so it does not
compare with the 12 jobs of the release 1.2.1 sweep. The Verilator models
took 125 s (A1), 262 s (B1) and 161 s (grade's A1) to build.

============  ===========  ================  ======  ======  ======  ========  ==========
Variant       Simulator    Start (ns)        Runs    Passed  Failed  Time (s)  Mean run
============  ===========  ================  ======  ======  ======  ========  ==========
A1            Verilator    four offsets      1,584   1,584   0       279       0.53 s
A1            four-state   four offsets      1,584   1,584   0       2,023     3.83 s
B1            Verilator    four offsets      1,584   1,584   0       378       0.72 s
B1            four-state   four offsets,     96      96      0       192       5.99 s
                           two periods
Grade's A1    Verilator    four offsets      1,584   1,584   0       305       0.58 s
Grade's A1    four-state   four offsets,     96      96      0       154       4.76 s
                           two periods
B1            four-state   four offsets,     1,488   1,488   0       2,113     5.68 s
                           31 periods, 4 jobs
Grade's A1    four-state   four offsets,     1,488   1,488   0       1,585     4.26 s
                           31 periods, 4 jobs
A1            Verilator    5.301             396     396     0       72        0.54 s
A1            four-state   5.301             396     396     0       569       4.30 s
B1            Verilator    5.301             396     396     0       102       0.77 s
B1            four-state   5.301             396     396     0       694       5.25 s
Grade's A1    Verilator    5.301             396     396     0       71        0.54 s
Grade's A1    four-state   5.301             396     396     0       539       4.08 s
============  ===========  ================  ======  ======  ======  ========  ==========

All 11,880 runs passed, 3,168 of each variant at the four offsets and 792
at 5.301 ns, as in the sweep of release 1.2.1. The Verilator half of all three variants at both
starts took 27 minutes with the builds of B1 and the grade's A1, the
four-state half 70 minutes, and
the whole 100 minutes with the first try. The closing line of each summary
reads as below (A1, four-state simulator, four offsets)::

  Variant a1 (build/rev_a1/design.json), 1584 runs in 2023 s on 3 jobs
  four-state: 1584 runs, 1584 passed, 0 failed (cells count the failing offsets
  of 4: 5.3 0.9 3.1 7.7 ns)

The two simulators draw different random streams from the same seed, so a
run's resets and stalls fall at different points in each. In run
``resets``, seed 13, at 7.142 ns from 0.9 ns, the main reset in traffic fell
6 cycles into a send in Verilator and at its start in the four-state
simulator.

4. Phases Reached
=================

Each run ends with the closest ``hclk`` rise before and after a ``clk``
rise. The runs in which an ``hclk`` rise fell exactly on a ``clk`` rise
(closest 0 ps after) are counted in the table below, for one variant in
one simulator. The edges come from the period and start alone, so the
counts are the same in every variant and in both simulators wherever every
period was run.

==========================  ==============  ====================================
Start                       Runs            Rise on a ``clk`` rise
==========================  ==============  ====================================
0.9, 3.1, 5.3 and 7.7 ns    1,584           273
5.301 ns                    396             181 (16 periods of the 11 runs
                                            from 5.301 ns, 5 of the run from
                                            9.5 ns)
==========================  ==============  ====================================

Two coverage lines of run ``params`` on A1 at 5.301 ns follow::

  hclk 16692 ps from 5.301 ns, clk 8334 ps: 11067 hclk rises, closest 0 ps after
  and 6 ps before a clk rise, widest phase gap 5 ps
  hclk 16692 ps from 5.301 ns, clk 7142 ps: 9493 hclk rises, closest 0 ps after
  and 2 ps before a clk rise, widest phase gap 1 ps

5. Front End at Every Phase
===========================

Runs ``resets`` (both seeds, and the start at 9.5 ns on A1 and the grade's
A1) and ``saturation`` of B1 end with the front end's reset figures in
``hclk`` rises. Over every such run of the sweep the figures stayed inside
the bounds, and their extremes equal those of the Front-End Bench, section
4, as the table below gives.

==========================================  =====  ======  ==========  ===========
Figure (``hclk`` rises)                     Bound  A1      B1          Grade's A1
==========================================  =====  ======  ==========  ===========
Transfer in flight answered after           3      3       3           3
``rst_n`` falls
Latest refused after ``rst_n`` rises        5      3       3           3
Earliest taken after ``rst_n`` rises        none   3 or 4  3 or 4      3 or 4
Latest refused after ``hresetn`` rises      2      2       2           2
Earliest taken after ``hresetn`` rises      3      3       3           3
==========================================  =====  ======  ==========  ===========

The earliest transfer taken after ``rst_n`` rises fell at the third rise in
161 of 990 such runs of A1, 61 of 412 of B1 and 97 of 618 of the grade's A1,
and at the fourth in the rest. Run ``saturation`` of B1 makes no transfer
in flight and none in the first rises after a reset, so its line gives
none, 2, 6, none and 4 for the five figures, all inside the bounds.

6. Failures
===========

No run failed, timed out or crashed, in either simulator or at either
start, so there is no failure to analyse and no finding in the block or the
testbench. No log holds a ``BENCH FAIL`` line or a simulator error.

7. Not Swept
============

The parts below were not run and are open.

- Revisions A and B and the grade on the testbench of release 1.3, which
  leaves ``FRONT_END_WAITS`` clear (``make phase-sweep``). Their last sweep
  was on the testbench of release 1.2.1, and the new testbench has run on
  them only at the default phase (Front-End Bench, section 6).
- ``hclk`` period offsets other than 25 ps. Only run ``resets`` was swept
  over offsets, from -150 to +150 ps on A and A1 (Front-End Bench,
  section 3).
- Gate-level netlists of the changed layouts, and seeds other than those of
  each variant's twelve runs.
