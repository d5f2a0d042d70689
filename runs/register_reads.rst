.. ============================================================================
.. register_reads.rst   Checked register reads while frames decode
.. ============================================================================

================================
Register Reads During Decoding
================================

1. Cause
========

Sign-off's mutant 94 of revision L inverts the load condition of
``u_ctrl.result_iterations``. The register then loads in every TO_INNER
cycle but the one that ends the frame, so while a frame of two or more
iterations is decoded RESULT.ITERATIONS counts the finished iterations from
the end of the first outer pass, and holds the right count again at the
release. The testbench read RESULT only after a frame's last word, so the
mutant survived (``build/signoff/sccd_lp/mutants/mutants.csv``, row 94), and
revision L's mutant figures fell below the released ones.

2. Rules
========

The Alnitak-SCCD Interface Description did not say when the status fields
change against the ports, nor what RESULT reads between the last output word
and the release. Section 5.5 now gives every change as a ``clk`` rise that can
be told from the stream ports, taken from the register file and the stream
units. The table below summarises it. R is the release of the decoded
frame's pair, two rises before the one at which ``m_axis_tvalid`` rises with
that frame's word 0.

======================  =======================================================
Field                   Value during decoding
======================  =======================================================
RESULT.ITERATIONS       Previous frame's count up to R, this frame's from R
RESULT.FRAMES           Previous count up to R, plus one from R
STATUS.DECODING         1 from the rise after the one that takes beat 512, or
                        from the word 0 rise of the frame before, to R
STATUS.SENDING          1 from R to the rise after the one that accepts word 31
STATUS.RECEIVING        1 from a taken beat with tlast low to one with tlast high
STATUS.LENGTH_ERROR     1 from the rise after the tlast beat of a discarded frame
                        to a write of 1
STATUS.EXT_SATURATED    Revision B: 0 or 1 while a saturating frame decodes if it
                        was 0 at the start, sticky once read as 1, 1 from R
CONTROL, INTERLEAVER    The last value written, exactly
Unlisted addresses      0
======================  =======================================================

A read returns the fields as they stood at the rise that serves it, which
lies between its address phase and its response. Where a change falls in that
window the read may return the value before or after it, and nothing else.
Elsewhere the value must be exact. Section 8.2 gives the flag's rule for
revision B, whose cycle of setting depends on the data and is not seen at the
ports.

3. Reads
========

The testbench keeps each field as a list of values against time, written
from the stream ports at every ``clk`` rise (beats taken, word 0 and word 31)
and from every transfer that its bus master ends (writes, and reads that
settle a field left unknown). A write that crosses a reset, or starts within
a few ``hclk`` cycles of one, leaves its register unknown until it is read,
and so does a discard inside the window of a LENGTH_ERROR clear. The release
is seen one cycle after word 0 appears, so each read is judged four ``clk``
cycles after its response. Every value that the fields take in its window is
allowed, and the read must match one of them in every known bit.

Two processes read while the model shows a frame decoding. One waits a random
0 to 1,499 cycles and reads RESULT (35%), STATUS (35%), CONTROL (10%),
INTERLEAVER (10%) or a random unlisted address (10%). The other reads RESULT
or STATUS once in every decoding, aimed at 1 to 14 cycles before the
predicted release, so that its window often holds R. The reads take the bus
lock of the testbench's own sequences, so they never overlap them, and they
draw from a generator of their own seeded from ``+seed``, so that the other
random choices of each run stay as they were. A read that a reset touches is
skipped and counted, and a run that decodes frames fails when no read was
judged. Revision B's bench (``eco/bench.patch``) takes a beat by the rule of
section 8.1 and adds the flag's rule.

Each run prints a line such as this one from the workload run of
``build/signoff/bench``::

    register reads during decoding: 78 judged (RESULT 18, STATUS 30, CONTROL 19,
    INTERLEAVER 3, unlisted 8), 4 across a change, 0 skipped at resets

4. Mutant 94
============

``tb/sccd_ctrl_result_load.patch`` applies the mutant to a copy of revision
L's sources, with the result clock gate as built. Every one of the twelve
runs of revision L's description fails on that copy, and every run passes on
revision L's sources (testbench built as sign-off builds it, in
``build/h1/m94_logs`` and ``build/h1/lp_logs``). The workload run fails 15
times. Its first failure is a read in the first frame's fourth iteration,
which returns the three iterations finished so far instead of 0::

    BENCH FAIL 52074.999 ns: 00c reads 00000003 during decoding (address phase
    51942.458 ns, response 52042.610 ns), expected 00000000

A read across the first release shows the mutant's count where only the two
sides of the release are allowed::

    BENCH FAIL 113513.247 ns: 00c reads 00000008 during decoding (address phase
    113385.710 ns, response 113485.862 ns), expected 00000000 or 00010008

These lines come from the first form of the message, which now names the
register. The target ``bench-result-load-fault`` builds the mutated copy of
revision L's sources (``build/rev_lp``) and requires a RESULT failure in the
workload and early runs. It is a CI step (69 s in the CI run on commit
a35ce97) and passed first on a copy under ``build/h1``, with these first
failures (the message pads the register's name)::

    BENCH FAIL 52074.999 ns:           RESULT (00c) reads 00000003 during
    decoding, address phase 51942.458 ns, response 52042.610 ns, expected
    00000000
    BENCH FAIL 48083.013 ns:           RESULT (00c) reads 00010001 during
    decoding, address phase 47953.070 ns, response 48053.222 ns, expected
    00010002

5. Run times
============

The design descriptions allow 8 s of processor time a run. The largest run
of any configuration after the change is revision B1's ``ready`` run at
2.27 s, and no run of revision A takes more than 1.01 s. The figures of the
sign-off bench check vary by half with the machine's load, so revision A's
twelve runs were also timed in pairs, each run of the testbench before and
after the change back to back, twice, from the sign-off builds of
``build/signoff/h1_bench_before`` and ``build/signoff/bench``. The reads cost
about 9% (mean user time of two timings).

==============================  ==========  ==========
Run of revision A               Before (s)  After (s)
==============================  ==========  ==========
``workload``                    0.42        0.58
``early``                       0.15        0.16
``stalls +seed=11``             0.13        0.15
``stalls +seed=21``             0.18        0.20
``registers +seed=12``          0.97        1.01
``resets +seed=13``             0.60        0.63
``resets +seed=23``             0.51        0.59
``malformed +seed=14``          0.47        0.44
``extreme``                     0.37        0.28
``params``                      0.18        0.23
``threshold``                   0.25        0.28
``resets`` at 9.5 ns            0.52        0.60
All twelve                      4.70        5.13
==============================  ==========  ==========

The simulation time that each sign-off bench check reports (all runs
together) is listed with the results below. The figures before come from
the released sign-off runs of each configuration, made under another load.

6. Results
==========

Every configuration's bench group ran on the RTL with ``--only
lock,design,bench -j 4``, one after the other. Revisions L, S, LB and SB ran on
copies of their own under ``build/h1`` (the patch lists of ``make
rev-tree-lp``, ``lp-ab-tree`` and ``rev-tree-compact-ab``, and the
configurations with only their ``design`` path changed), because other runs
were reading ``build/rev_lp``, ``build/rev_lp_ab`` and ``build/rev_compact_ab``
at the time. Reads is the number of reads judged during decoding over the
twelve runs, and Across the number whose window held a change. Time is the
simulation time of all runs together.

==============  ===============================  =======  =====  ======  ======  ======
Configuration   Folder under build/signoff       Runs     Reads  Across  Before  Time
==============  ===============================  =======  =====  ======  ======  ======
A               ``bench``                        12/12    694    62      4.51    2.94
B               ``bench_b``                      12/12    1,026  116     6.55    7.93
140 MHz grade   ``bench_140``                    12/12    690    66      4.60    3.60
A1              ``bench_a1``                     12/12    690    63      3.80    5.20
B1              ``bench_b1``                     12/12    1,037  119     5.19    7.37
Grade's A1      ``bench_140-a1``                 12/12    704    64      4.38    5.08
L               ``h1_bench_lp``                  12/12    690    63      5.84    4.31
LB              ``h1_bench_lp_b``                12/12    1,037  119     new     9.05
SB              ``h1_bench_compact_b``           12/12    1,037  119     new     8.24
S               ``h1_bench_compact``             not run                 5.78
==============  ===============================  =======  =====  ======  ======  ======

No read disagreed with the Interface Description on any configuration, so
nothing is added to ``tb/pending``. The largest single run is LB's ``ready``
run at 2.40 s. Under this load the four benches with revision B's runs
reach 7.4 to 9.1 s for all runs together, against 5.2 to 6.6 s in the
released runs, which were made under another load. Only revision A's runs
were timed in pairs.

Not run:

- Revision S's bench group, which has revision L's RTL and runs. It was
  stopped during its build for lack of time.
- The gate-level runs of every configuration (``--only gatesim``), for lack of
  time. The synthesized netlists of revisions B and A1
  (``build/respin/synth/sccd.v``, ``build/rev_a1/synth/sccd.v``) do not exist
  at present, so those two could not run without a new synthesis. Revisions
  L, S, LB and SB are left to the runs on their new layouts.

``tests/bench/sccd_tb_mistimed.patch`` was written again for the new line
numbers, and ``make bench-phase-fault`` still fails as it must::

    BENCH FAIL 299118.594 ns: clock phase: reset_pulse started 1000 ps after a
    hclk rise, expected 2000 ps

``eco/bench.patch`` was written again for its testbench file only, and
``eco/bench_c.patch`` applies unchanged to both testbenches. ``make
bench-c-fault`` first missed its second line: the reads shift the random
draws of the resets run, and the existing reads during traffic now printed 36
failures of CONTROL before it, filling the 40 failure lines that the
testbench printed. The testbench now prints up to 400, which changes nothing
in a passing run, and the target passes::

    BENCH FAIL 95442.810 ns: write at hclk rise 1 after reset 2 ended OKAY,
    expected ERROR
    BENCH FAIL 263798.322 ns: write at hclk rise 1 after reset 3 answered
    ERROR and took effect (000 reads 00000041)
