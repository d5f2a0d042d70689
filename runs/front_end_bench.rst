.. ============================================================================
.. front_end_bench.rst   Front-end checks of the top testbench
.. ============================================================================

===============
Front-End Bench
===============

1. Design
=========

The AHB-Lite front end synchronizes the main domain's running flag into the
``hclk`` domain and refuses a transfer while it sees the main domain in
reset. Change C resets that synchronizer to 0 instead of 1, so after
``hresetn`` rises an address phase sampled at the first or second ``hclk``
rise is refused, and transfers are taken from the third rise once the main
domain runs. Revisions A1, B1 and the grade's A1 carry it. Revisions A and B
and the grade keep the write that ends ERROR and takes effect after both
resets (Alnitak-SCCD Interface Description, section 6.4).

The top testbench and the front end's unit testbench hold every check of
this record. One constant, ``FRONT_END_WAITS``, selects the behaviour of
change C, and ``eco/bench_c.patch`` sets it in both files. The patch applies
after change C to revision A's sources, to the grade's copy and, after
``eco/bench.patch``, to revision B's, so ``BENCH_C_PATCHES`` and
``BENCH_C_B_PATCHES`` both name it. Revision B's patch was regenerated on
the new common testbench and keeps B's own checks.

2. First-Cycle Writes
=====================

Where ``FRONT_END_WAITS`` is set, every access that follows a reset in run
``resets`` starts with a write when its address phase falls on the first or
second ``hclk`` rise after ``hresetn`` rises, or on the first after ``rst_n``
alone. This covers the three resets in traffic, the reset in each cycle of a
crossing write and of a crossing read, and one read at each of the first
seven rises after each reset. The write must end ERROR. A read pipelined
behind it, at the third rise, must end OKAY after a fabric reset and read the
register's old value. The register is then read until the front end takes
the read, and must not hold the written value. An OKAY write must hold it.

The unit testbench does the same after the power-up reset, after a fabric
reset in each cycle of a crossing (at the second rise in odd cycles), and
after both resets in each cycle of a crossing.

The table below gives the first failing line of each check with the patched
testbenches on revision A's RTL (``make bench-c-fault``, ``make
unit-ahb-c-fault``, both in CI).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Failing line on revision A
   * - Fabric alone
     - ``BENCH FAIL 136672.050 ns: write at hclk rise 1 after reset 2 ended
       OKAY, expected ERROR`` (run ``resets``, seed 13), and ``transfer at hclk
       rise 1 after hresetn rose ended OKAY, expected ERROR`` from the
       monitor. Unit: ``FAIL 48474000 write of 000 just after a fabric reset
       in cycle 0 ends ERROR``
   * - Both together
     - ``BENCH FAIL 231232.230 ns: write at hclk rise 1 after reset 3 answered
       ERROR and took effect (000 reads 00000041)``. Unit: ``FAIL 136797000
       CONTROL after a main reset``
   * - Main alone
     - Passes. Revision A refuses the write and leaves the register alone.

Revision B and the grade share the front end with revision A and were not
run with the patch. ``make reset-release-write`` now takes a sources folder
and defines. It fails on revision A at 8.333 ns, on revision B at 8.333 ns
and on the grade at 7.142 ns, each with ``BENCH FAIL: the write answered
ERROR and took effect (CONTROL 00000041, reset value 00000071)``, and passes
on A1, B1 and the grade's A1 at every period and start offset. Its pass test
read the simulator's closing report line before, so it could not have
passed on any revision. ``make reset-release-write-fault`` (revision A) and
``make reset-release-write-a1`` run in CI, the other three directions
outside it.

3. Crossing Sweep of Run ``resets``
===================================

The sweep compared every step with one wait count measured at its start
(Plan Review Findings, R40). It now judges each write by its own count. An
OKAY write under a main reset must have more than four waits after the
reset's cycle, and a write aborted by a fabric reset must have counted a
wait in every cycle before the reset.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Run ``resets``
     - Before
     - After
   * - seed 13, ``hclk`` from 9.1 ns, offset -100 ps, 8.333 ns
     - FAIL
     - PASS
   * - seed 23, ``hclk`` from 5.3 ns, offset -150 ps, 8.333 ns
     - FAIL
     - PASS
   * - seed 23, ``hclk`` from 7.2 ns, 8.4 ns
     - FAIL
     - PASS

Each failure before read ``write aborted by a fabric reset in cycle 6, after
it had ended``. The sweep of seeds 13 and 23, starts of 5.3, 9.1 and 9.5 ns,
offsets of -150 to +150 ps in steps of 25 ps, both periods and the three
8.4 ns points passed in 159 of 159 runs on revision A and on revision A1.
The pending row ``bench-crossing-waits`` is removed.

4. Front End's Reset Bounds
===========================

A monitor in the top testbench follows every legal transfer to the decoder
from its address phase to its response and counts ``hclk`` rises from each
reset edge. It fails a transfer that is still waiting at the third rise after
``rst_n`` falls, one sampled while ``rst_n`` is low that ends OKAY, one
sampled from the sixth rise after ``rst_n`` rises that ends ERROR, and one
sampled after ``hresetn`` rises with the main domain running that ends ERROR.
Where ``FRONT_END_WAITS`` is set, a transfer at the first or second rise
after ``hresetn`` rises must end ERROR instead. Run ``resets`` adds one read
at each of the first seven rises after each reset, so the figures are exact.

The figures below are over every run of each configuration.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure (``hclk`` rises)
     - Bound
     - A, B
     - Grade
     - A1, B1, grade's A1
   * - Transfer in flight answered after ``rst_n`` falls
     - 3
     - 3
     - 3
     - 3
   * - Latest refused after ``rst_n`` rises
     - 5
     - 3
     - 3
     - 3
   * - Earliest taken after ``rst_n`` rises
     - none
     - 4
     - 1
     - 3
   * - Latest refused after ``hresetn`` rises
     - 0 or 2
     - none
     - none
     - 2
   * - Earliest taken after ``hresetn`` rises
     - 1 or 3
     - 1
     - 1
     - 3

Note that the transfer in flight is answered exactly at the bound, since the
flag falls with ``rst_n`` and passes two stages. The grade's transfer at the
first rise after ``rst_n`` rises follows both resets: at 7.142 ns the third
``clk`` edge after the release can fall before that rise, so the front end of
revision A, which never saw the reset, takes it with the main domain already
running. It reads the reset value. With change C the same case is taken
from the third rise.

5. Settings Crossing
====================

Run ``registers`` ends with 20 frames whose first beat is taken one ``clk``
cycle later each time, from before to after an INTERLEAVER write from
(31, 64) to (45, 150). The set ``settings`` holds one received frame at
8 dB, decoded for one iteration with each interleaver. The generator checks
that (45, 64) and (31, 150) decode differently from both, so the scoreboard,
which takes either frame, sees a mixture. A frame whose first beat was taken
before the write's address phase must use the old value, and one taken after
the edge that raised ``ahb_hreadyout`` the new one::

  first beat against an INTERLEAVER write, delays 0 to 19:
  O< O< O= O= O= O= O= N= N= N= N= N= N> N> N> N> N> N> N> N>

(O or N for the value used, and <, = or > for a first beat before, during
or after the write.) Every configuration switches between the old and the
new value inside the write, and no frame mixed them.

6. Runs
=======

The table below gives the ``lock``, ``design`` and ``bench`` groups of every
configuration, with their own output folders and ``-j 4``. Each has 12
runs.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Configuration
     - Bench
     - Run time, all runs
     - Run time before
   * - A (``sccd``)
     - 12 of 12 PASS
     - 4.3 s
     - 2.9 s
   * - B (``sccd_respin``)
     - 12 of 12 PASS
     - 6.6 s
     -
   * - Grade (``sccd_140``)
     - 12 of 12 PASS
     - 4.4 s
     -
   * - A1 (``sccd_a1``)
     - 12 of 12 PASS
     - 3.7 s
     -
   * - B1 (``sccd_b1``)
     - 12 of 12 PASS
     - 4.8 s
     -
   * - Grade's A1 (``sccd_140_a1``)
     - 12 of 12 PASS
     - 4.1 s
     -

The unit testbench of the front end passes in every copy (2,062 checks on A,
2,112 on B, 2,164 on A1 and the grade's A1, 2,214 on B1). The four-state
simulator passed runs ``resets`` (seed 13) and ``registers`` (seed 12) at
the default phase on A and A1.

Coverage and mutants were run on A and A1 with ``-j 8`` and the groups
``lock``, ``design``, ``bench``, ``coverage`` and ``mutants``. Both equal the
released figures, and the three survivors are those of the Mutants record.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Released
     - A
     - A1
   * - Lines
     - 99.56%
     - 99.56% (911 of 915)
     - 99.56% (911 of 915)
   * - Branches
     - 99.34%
     - 99.34% (303 of 305)
     - 99.34% (303 of 305)
   * - Mutants, all
     - 29 of 30
     - 29 of 30
     - 29 of 30
   * - Mutants, control logic
     - 18 of 20
     - 18 of 20
     - 18 of 20

The lines left uncovered are the front end's and the register file's
default state arms, as before.

CI was not run as a whole. Its four new steps took 28 s (``bench-c-fault``,
mostly the build), 6 s and 8 s (``reset-release-write-fault`` and ``-a1``)
and under 1 s (``unit-ahb-c-fault``). Revision A's ``bench`` and ``mutants``
groups alone took 126 s and 214 s before and 144 s and 236 s after, on the
same machine. With the benches of B and the grade about 1.5 minutes are
added to the 15 minutes of CI.

7. Not Measured
===============

- Gate-level runs of the changed testbench, which only a whole sign-off run
  makes.
- The clock-phase sweep (``make phase-sweep``) on the changed testbench.
  Only the crossing sweep's offsets of section 3 were repeated.
- The patched testbench on revision B's and the grade's RTL. Both share
  revision A's front end, and ``make reset-release-write`` fails on them.
- A first beat against a CONTROL write. Its two fields show only through the
  iteration count, which cannot tell every mixture from the old or new value.
