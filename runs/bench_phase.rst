.. ============================================================================
.. bench_phase.rst   Testbench clock phases and their fix
.. ============================================================================

=======================
Testbench Clock Phases
=======================

1. Cause
========

The top-level testbench drives ``clk`` and ``hclk`` from two free-running
processes. Its tasks assume the phase at which they start: the stream source
drives 1 ns after a ``clk`` rise, the bus master 1 ns after an ``hclk`` rise,
and a reset pulse starts 2 ns after an ``hclk`` rise. With the released clocks
the 8.3335 ns halves of ``hclk`` became 8.334 ns, so both clocks kept exactly
2:1 at 8.333 ns and every crossing was simulated at one phase. At 7.142 ns
the phase walks, and a stream source entered after a register access started
its beat in the second half of a ``clk`` cycle, which made beat 0 go in twice
(Grade Testbench Failure, section 2). The same record lists two more faults
of this kind: the reset count latched 1 ns after the accepting edge, and
``drain`` returning in the time step of a ``clk`` rise, where the next frame
raised ``s_axis_tvalid``.

2. Clocks
=========

Both clocks now toggle on whole picoseconds. The ``clk`` half period is the
period rounded up to the picosecond and halved, 4.167 ns at 8.333 ns and
3.571 ns at 7.142 ns, as before. ``hclk`` is 16.667 ns plus
``+hclk_period_offset_ps`` (default 25 ps), split into a low and a high half,
and starts toggling after ``+hclk_start_ns`` (default 5.3 ns). The bench
fails an offset beyond 1% of 16.667 ns. The default offset is derived in the
table below, at 1 ps resolution. The shortest run is ``params`` (184.7 us at
8.333 ns, 158.5 us at 7.142 ns).

==================================  ==============================  ===================================
Quantity                            8.333 ns (clk 8,334 ps)         7.142 ns (clk 7,142 ps)
==================================  ==============================  ===================================
hclk period                         16,667 + 25 = 16,692 ps         16,692 ps (0.15% above 16.667 ns)
hclk period modulo clk period       16,692 - 2 x 8,334 = 24 ps      16,692 - 2 x 7,142 = 2,408 ps
Drift of one rise sequence          24 ps each hclk cycle           3 x 16,692 - 7 x 7,142 = 82 ps
                                                                    every third hclk cycle
Whole clk cycle swept in            8,334 / 24 = 347 hclk cycles    7,142 / 82 = 87 steps of 3
                                    (5.8 us)                        = 261 hclk cycles (4.4 us)
hclk rises in the shortest run      184.7 us / 16.692 ns = 11,065   158.5 us / 16.692 ns = 9,495
Sweeps in the shortest run          31.9                            36.4
Phases reached                      every 6 ps (gcd of 24, 8,334)   every 2 ps (gcd of 2,408, 7,142)
==================================  ==============================  ===================================

At 7.142 ns consecutive rises land about a third of a cycle apart, so three
interleaved sequences cover the cycle, each drifting by 82 ps. Every step is
far below 0.3 ns, so each run has ``hclk`` rises within 5 ps before and after
a ``clk`` rise, and tens of sweeps let register accesses and resets that
recur every few microseconds meet different phases. An offset of 1 ps would
sweep the cycle once in 139 us at 8.333 ns, too close to the shortest run,
and an even period keeps both halves at 8,346 ps.

Each run ends with a line that gives the coverage, for example (run
``test=params`` in ``build/signoff/bench_a``)::

  hclk 16692 ps from 5.300 ns, clk 8334 ps: 11067 hclk rises, closest 5 ps after
  and 1 ps before a clk rise, widest phase gap 5 ps

3. Fix
======

Every task that assumes a phase now checks it through ``expect_phase``, which
compares the time since the last rise of its clock with the window it needs
and calls ``fail`` with the task, the phase found and the window. The phase
comes from the edge arithmetic in picoseconds, so it does not depend on the
order of processes at the edge, and two checks fail the run if either clock
ever rises off its computed edges. The stream source aligns itself to
``clk`` rise + 1 ns before each beat, whatever ran before it. The changed
parts of ``tb/sccd_tb.sv`` are listed below.

==================================  =========================================================================
Part                                Change and reason
==================================  =========================================================================
Clocks                              Halves in integer picoseconds, ``+hclk_start_ns`` and
                                    ``+hclk_period_offset_ps``, 1% bound on the offset. The phase now walks
                                    through the ``clk`` cycle at both periods.
Phase arithmetic                    ``clk_phase_ps`` and ``hclk_phase_ps`` replace ``last_clk_rise``, which
                                    read old or new at the edge itself. Edge checks on both clocks.
``avoid_clk_edge``                  Keeps 0.3 ns clear of both ``clk`` edges, on the arithmetic phase. The
                                    fall was added after the first sweep (section 7): a reset asserted in
                                    the time step of a fall raced the monitors, which sample there.
``clk_align``, ``hclk_settle``      Move to rise + 1 ns of their clock, at once when already there.
Coverage line                       Closest ``hclk`` rise before and after a ``clk`` rise and the widest
                                    phase gap, printed by ``finish_run``.
``expect_phase``                    The phase check of the tasks below.
``ahb_execute``                     Checks ``hclk`` rise + 1.0 to 3.2 ns (3.2 ns for the first access
                                    after a reset pulse that moved twice by 0.6 ns).
``send_beat``                       Checks ``clk`` rise + 1 ns. Keeps the main reset count from the
                                    accepting edge, the start of the frame or a restart, so that a reset
                                    0.3 to 1.0 ns after the accepting edge restarts the frame.
``send_frame``, ``send_beats``      Align before each beat and take the reset count when they start.
``reset_pulse``                     Checks ``hclk`` rise + 2 ns. The release also keeps 0.3 ns clear of a
                                    ``clk`` edge, since with a walking phase four ``hclk`` cycles no longer
                                    return to the phase of the assertion.
``drain``                           Returns at ``clk`` rise + 1 ns, never in the time step of an edge, and
                                    after its time-out also.
Waits on ``m_axis_tvalid``          Sample 1 ns after the ``clk`` rise, not at the edge that changes it
                                    (held output of ``stalls``, STATUS while sending in ``registers``,
                                    reset while sending in ``resets``).
Background reader of ``resets``     ``hclk_settle`` in place of ``#1``, which started a transfer at
                                    ``hclk`` rise + 2 ns when the reader went on without a wait.
==================================  =========================================================================

Two places were reviewed and left as they are. The settings writer of
``play`` polls ``source_started`` and the RESULT checker polls its queue at
``hclk`` rises, while both change at or 1 ns after a ``clk`` rise. Their order
at a coincident edge moves the start of a register access by one ``hclk``
cycle, which no check depends on. Every expected value, comparison, time-out
and message of the bench is unchanged, and no run, seed or case was removed.

4. Phase Check on a Bad Input
=============================

``tests/bench/sccd_tb_mistimed.patch`` removes the 1 ns wait before the reset
pulse of run ``malformed``, so ``reset_pulse`` starts at ``hclk`` rise + 1 ns.
``make bench-phase-fault`` applies it to a copy under
``build/bench_phase_fault``, builds the copy with Verilator as sign-off does
(``--binary --timing``, timescale 1ns/1ps, a behavioural model of the clock
gate cell), runs ``+test=malformed +seed=14`` at 8.333 ns and passes only when
the run fails on the phase check. It failed with exactly one error::

  BENCH FAIL 299118.594 ns: clock phase: reset_pulse started 1000 ps after a hclk rise, expected 2000 ps

5. Runs
=======

Each configuration's lock, design and bench groups were run with ``signoff
run CONFIG --only lock,design,bench -j 6``. Revision A and the grade have a
twelfth run, ``+test=resets +seed=13 +hclk_start_ns=9.5``, whose first
``hclk`` rise falls 9 ps before a ``clk`` rise at 7.142 ns. The results are
given in the table below.

=====================  ===========================  =============================================
Configuration          Output folder                Result
=====================  ===========================  =============================================
Revision A             ``build/signoff/bench_a``    SIGNOFF PARTIAL, 12 of 12 runs pass
140 MHz grade          ``build/signoff/bench_140``  SIGNOFF FAIL, 12 of 12 runs pass, the bench
                                                    group fails on the stale pending row of
                                                    ``test=malformed,seed=14``
Revision B             ``build/signoff/bench_b``    SIGNOFF PARTIAL, 12 of 12 runs pass
=====================  ===========================  =============================================

The wall time of each run, repeated one after another from the ``.cmd``
files of these folders, is given in the table below. All runs together took
3.6 s (A), 4.8 s (grade) and 4.7 s (B), against the bench limit of 40 s, and
the bench groups took 136 s, 150 s and 288 s with the build of the model.

=============================  ============  ============  ===============================
Run                            A (s)         Grade (s)     B (s)
=============================  ============  ============  ===============================
workload                       0.34          0.56          0.41
early                          0.26          0.28          0.29
stalls, seed 11                0.13          0.24          0.25 (two rounds)
stalls, seed 21                0.15          0.25          not in B
registers, seed 12             0.46          0.55          0.31
resets, seed 13                0.36          0.42          0.40
resets, seed 23                0.33          0.76          0.41 (hclk from 9.5 ns)
malformed, seed 14             0.49          0.56          0.51
extreme                        0.32          0.35          0.33
params                         0.21          0.25          0.14
threshold                      0.19          0.24          0.13
resets, seed 13, hclk 9.5 ns   0.37          0.39          not in B
ready, seed 15                 not in A      not in A      1.15
saturation, seed 16            not in A      not in A      0.43
=============================  ============  ============  ===============================

The grade's bench group fails only because ``tb/pending`` still lists run
``test=malformed,seed=14`` as a miss, and sign-off asks for rows under which
nothing fails to be removed. The row and the grade's gate-level, coverage and
mutant rows that rest on it are left for the owner of that list.

By hand in Verilator, runs ``malformed`` (seed 14) and ``resets`` (seeds 13
and 23) passed at 8.333 ns and 7.142 ns with ``hclk`` started at 2.9, 9.1 and
13.7 ns (18 runs, 0.4 to 0.8 s each), and all eleven runs passed at 6.9, 7.3,
7.8 and 8.4 ns with the defaults.

6. Revision B
=============

``eco/bench.patch`` was regenerated against the fixed bench with the same
files and header. Its source block, ``drain`` and design description did not
apply and were merged by hand. B's registered-ready source takes the same
phase check, alignment and reset count, and it compares the count at the
accepting edge. B's own code had the same faults in five places, now fixed:
``send_paused`` aligns before each beat, the two waits on ``s_axis_tready``
and one on ``m_axis_tvalid`` of run ``ready`` sample after the edge, four
reset pulses of runs ``ready`` and ``saturation`` started at ``hclk`` rise +
1 ns and now start at + 2 ns, and the one-beat offer after a reset aligns
first. The first sign-off try of B failed both ``resets`` runs and
``saturation`` ("1 frames still owed", "frame 2 word 0 reads 98d30cb4") because
the source compared its first beat against a reset count from before a reset
that fell while it idled. The count is now taken when a frame starts, in both
benches. B already has twelve runs, so the start offset of 9.5 ns goes to its
existing run ``+test=resets +seed=23``.

7. Sweep
========

``make phase-sweep`` repeated every run of the three variants at 33 periods
(6.90 to 8.40 ns in 0.05 ns steps, 7.142 and 8.333 ns) and four ``hclk``
start offsets (0.9, 3.1, 5.3 and 7.7 ns, default period offset), in
Verilator and in the four-state simulator. Revision A and the grade have
twelve runs each and revision B twelve of its own, so each variant made
3,168 runs. The runs that carry ``+hclk_start_ns=9.5`` keep that start at
every offset of the sweep.

The first sweep of revision A and the grade, on the bench of commit
48cdb1f, failed 4 of 3,168 runs of each, all in ``resets`` ("s_axis: ready
asserted while the main domain is in reset"), three in Verilator (7.35 ns
offset 3.1, 6.95 ns offset 7.7, 7.45 ns offset 3.1) and one in the
four-state simulator (8.35 ns offset 0.9). A probe of the run at 6.95 ns
showed the cause: a reset pulse started 2.0 ns after an ``hclk`` rise that
fell exactly on a ``clk`` fall, where the stream monitor samples, and the
monitor saw ``rst_n`` low before the block's ready had fallen in the same
time step. ``avoid_clk_edge`` now keeps 0.3 ns clear of the fall too (commit
a09aac5). The sweep of the fixed bench, on the testbench of commit a09aac5,
which release 1.2.1 carries unchanged, gave the results below.

=========================  ==========  ===============  =============  =================
Variant                    Simulator   Runs             Passed         Wall time, 12 jobs
=========================  ==========  ===============  =============  =================
Revision A                 Verilator   1,584            1,584          644 s both
Revision A                 four-state  1,584            1,584
140 MHz grade              Verilator   1,584            1,584          648 s both
140 MHz grade              four-state  1,584            1,584
Revision B                 Verilator   1,584            1,584          919 s both
Revision B                 four-state  1,584            1,584
=========================  ==========  ===============  =============  =================

The ``resets`` miss at 8.4 ns in the four-state simulator and the race after
``drain`` no longer show at any period or offset. The independent reading of
the bench found that the ``resets`` miss compares a crossing write against
the one wait count measured per run, which a walking phase can exceed by one
(Plan Review Findings, R40). It shows only at period offsets and starts
outside this sweep, and it stands as a listed weakness of the bench.

8. Sweep on the Release 1.3 Testbench
=====================================

Release 1.3 changed the testbench (Front-End Bench), and revisions A and B
and the grade were signed off on it at the default phase only. After the
release, ``make phase-sweep SWEEP_JOBS=6`` repeated every run of the three
variants on the testbench of release 1.3 (unchanged since commit 661e001)
at the 33 periods and four start offsets of section 7, in both simulators,
and the same targets with ``SWEEP_OFFSETS=5.301`` and 8 jobs repeated them
at the start where the rises coincide exactly, beside two DRC runs.

=========================  ==========  ==========  ==========  ==================
Variant                    Simulator   Runs        Passed      At 5.301 ns
=========================  ==========  ==========  ==========  ==================
Revision A                 Verilator   1,584       1,584       396 of 396
Revision A                 four-state  1,584       1,584       396 of 396
Revision B                 Verilator   1,584       1,584       396 of 396
Revision B                 four-state  1,584       1,584       396 of 396
140 MHz grade              Verilator   1,584       1,584       396 of 396
140 MHz grade              four-state  1,584       1,584       396 of 396
=========================  ==========  ==========  ==========  ==================

All 9,504 runs of the sweep (62 min 26 s) and all 2,376 at 5.301 ns passed.
The revisions with change C were swept in the same way in release 1.3
(Clock-Phase Sweep, Revisions with Change C).

9. Open
=======

The check of R40 is kept as it is and stays a listed weakness. No run of the
sweep above puts an ``hclk`` rise exactly on a ``clk`` rise (R41): at the
default offset the phases reached are 5 modulo 6 ps at 8.333 ns and odd at
7.142 ns. A start of 5.301 ns reaches the exact coincidence at both periods,
and the sweep at that start (``make phase-sweep-a``, ``-140`` and ``-b`` with
``SWEEP_OFFSETS=5.301``, 33 periods, both simulators) passed 792 of 792 runs
of each variant. The independent reading
also found a fault of the block, a write answered ERROR that takes effect
after both resets release together (Reset Release Write), which no run of
this bench reaches.
