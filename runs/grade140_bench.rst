.. ============================================================================
.. grade140_bench.rst   Testbench failure of the 140 MHz grade
.. ============================================================================

==================================
Grade Testbench Failure
==================================

1. Symptom
==========

The released testbench, unchanged, passes ten of its eleven runs on the
grade's RTL and netlists at 7.142 ns. Run ``test=malformed,seed=14`` fails in
the case "tlast on beat 511" of its sequence of malformed frames::

  BENCH FAIL 180039.107 ns: frame 0 word 0 reads 7b113082, expected 177d6eb4
  BENCH FAIL 180395.730 ns: frame 0: RESULT.ITERATIONS reads 8, expected 3
  BENCH FAIL 180529.074 ns: tlast on beat 511: STATUS.LENGTH_ERROR reads 0, expected 1

and every frame after it leaves one place late. The run fails in the same
way on revision A's RTL with the grade's period and no grade code, so the
grade's changes do not cause it. Gate-level simulation, coverage and the
mutant runs of the grade's sign-off stop on the same run. The four items
stand in ``tb/pending``.

2. Cause
========

The fault lies in the testbench's source, not in the block. Before each
malformed case the bench reads and clears STATUS over the AHB-Lite port,
and that access returns 1 ns after an ``hclk`` edge. The source then starts
its next beat at once, while its beat task assumes that it is called 1 ns
after a ``clk`` edge: it raises ``s_axis_tvalid``, waits for the next falling
edge of ``clk`` to sample ready and counts the beat at the rising edge after
that. When the beat starts in the second half of a ``clk`` cycle, the block
takes it at the very next rising edge, which the source skips, and the
source counts it one edge later. Beat 0 therefore goes in twice.

A probe bench that instantiates the locked bench and prints the input
unit's registers before each edge shows the cycle (7.142 ns, Verilator):

===========  ===============================================  =============  ========
Time (ns)    Event                                            write_pointer  Bench
===========  ===============================================  =============  ========
83471.310    ``s_axis_tvalid`` rises with beat 0, 6.327 ns
             after a ``clk`` rise (half period 3.571)
83472.125    ``clk`` rise: the block takes beat 0 (entry 0)   0              skips
83475.696    ``clk`` fall                                                    samples
83479.267    ``clk`` rise: the block takes beat 0 again       1              counts
             (entry 1)
87121.687    beat 511 with tlast reaches entry 511,           511
             ``frame_complete`` 1, no length error
===========  ===============================================  =============  ========

The block then holds a legal 512-beat frame and decodes it, which is the
logged word 7b113082, eight iterations and no length error. It takes exactly
the beats that are high on ``s_axis_tvalid`` and ``s_axis_tready`` at a
``clk`` edge, as the Alnitak-SCCD Interface Description gives, and the
bench's own stream monitor reports no violation of the rules.

At 8.333 ns the bench's 1 ps rounding makes ``clk`` 8.334 ns and ``hclk``
16.668 ns, exactly 2:1, so every start taken from an ``hclk`` edge lands
2.133 ns after a ``clk`` rise, always in the first half. At any other
period the phase walks. A copy of the bench that starts ``hclk`` at 7.8 ns in
place of 5.3 ns fails the same run at 8.333 ns with the same frame, on
revision A.

3. Other Phase-Dependent Faults of the Bench
============================================

The same sweep found two more faults of the bench that depend on the clock
phase. Neither shows at either part's period with the released ``hclk``
phase in Verilator, which is the simulator of sign-off.

- Run ``resets``: the source latches the reset count 1 ns after the edge
  that took its last beat, and ``rst_n`` is kept only 0.3 ns clear of a clock
  edge. A reset that falls 0.3 to 1.0 ns after such an edge is missed by
  the source, which goes on with the frame that the block correctly
  discards.
- Run ``malformed`` in a four-state simulator: ``drain`` returns on a
  ``clk`` edge with no delay, and the next frame drives ``s_axis_tvalid`` in
  the same time step, so whether the block sees the beat is a race of the
  language. Verilator does not take it; the project's four-state simulator
  does, at every period.

4. Period Sweep
===============

The eleven runs of the bench were repeated at 32 periods from 6.9 to 8.4 ns
in Verilator and in the project's four-state simulator (704 runs). Eight runs
(workload, early, both stalls seeds, registers, extreme, params, threshold)
pass at every period in both. In Verilator, ``malformed`` passes at 7.0,
7.3, 7.45, 7.5 and 8.333 ns and fails at the other 27 periods, as the rule of
section 2 predicts at each of them. ``resets`` fails at 12 of the 32 periods
in Verilator (seed 13 or 23) for the reason of section 3. A copy of the
bench that aligns each beat to 1 ns after a ``clk`` rise and takes the reset
count from the accepting edge passed 352 of 352 runs in Verilator and 351 of
352 in the four-state simulator; the one miss, ``resets`` at 8.4 ns, compares
a crossing write against one measured wait count and was not analysed. That
copy served only to confirm the cause; the released bench stays as it is.

5. Consequence
==============

The grade's sign-off run is OPEN, not PASS, on the bench, gate-level, coverage
and mutant items of ``tb/pending``. The block needs no change. Revision A
passes the bench at its own period only because the two clocks keep one
phase there; a source that starts beats at any time of the cycle is served
alike by both parts.

6. Since Release 1.2.1
======================

Release 1.2.1 fixed the bench at each of these causes and let the clock
phase walk through the ``clk`` cycle in every run (Testbench Clock Phases).
Every run passes at 7.142 ns, the grade's pending rows were removed, and its
whole run G10 gives SIGNOFF PASS (Sign-off of Release 1.2.1).
