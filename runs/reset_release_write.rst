.. ============================================================================
.. reset_release_write.rst   Write answered ERROR after both resets
.. ============================================================================

====================
Reset Release Write
====================

1. Finding
==========

A register write whose address phase falls in the first ``hclk`` cycle after
``rst_n`` and ``hresetn`` are released together ends with ERROR and still
takes effect. The Alnitak-SCCD Interface Description gives an ERROR response
no effect (section 5.2) and answers ERROR in that cycle only while the main
domain is in reset (section 6.4). The independent reading of the testbench
for clock phases found it with a directed bench of its own (Plan Review
Findings, R43). It is a fault of the block, present in revision A, revision B
and the 140 MHz grade, which share the front end. The block is not changed
in release 1.2.1, so the finding stands as a listed miss.

2. Test
=======

``make reset-release-write`` builds ``tests/bench/sccd_reset_release_tb.sv``
in Verilator with revision A's RTL. The bench writes 0x20 to CONTROL, holds
both resets low for four ``hclk`` cycles, releases them together 2 ns after
an ``hclk`` rise, writes 0x41 to CONTROL in the next address phase, and reads
CONTROL ten cycles later. The write must either end OKAY and leave 0x41, or
end with ERROR and leave the reset value 0x71. It fails at both periods and
at every ``hclk`` start offset tried::

  8.333 ns, hclk from 0.9 ns: write in the first cycle after both resets: ERROR,
  CONTROL then reads 00000041 BENCH FAIL: the write answered ERROR and took
  effect (CONTROL 00000041, reset value 00000071)

=========  =================================  ========  ===============
Period     hclk start offsets (ns)            Response  CONTROL after
=========  =================================  ========  ===============
8.333 ns   0.9, 3.1, 5.3, 7.7                 ERROR     0x00000041
7.142 ns   0.9, 3.1, 5.3, 7.7                 ERROR     0x00000041
=========  =================================  ========  ===============

The same bench on revision B's patched RTL gave the same result at 8.333 ns
with ``hclk`` started at 0.9 and 5.3 ns (run by hand with the target's
command on ``build/respin``).

3. Cause
========

The front end's synchronizer of the main domain's running flag resets to
1 under ``hresetn``, so that after a fabric reset alone a transfer in the
first cycle is taken while the main domain goes on decoding (section 6.2).
When both resets release together the front end therefore takes the write
and raises its request. The main domain leaves reset two ``clk`` edges after
``rst_n`` rises, within the first ``hclk`` cycle, and serves the request.
Its running flag, still low when the front end's synchronizer first samples
it, then reaches the front end, which drops the request and answers ERROR,
although the write has already been made.

4. Consequence
==============

Software that treats ERROR after both resets as "not written" can be wrong
for the one write in the first cycle after the release. Writing the
register again, or waiting five ``hclk`` cycles after the release before the
first access, avoids it. A fix would give the synchronizer a reset value of
0 when ``rst_n`` is also low, or answer OKAY once a request has been served.
Either changes the RTL and the layout, so it was left to a later revision.
The testbench's ``resets`` run does not see the case, because its first
access after a both-resets pulse is a read of a register that the reset has
already set to its reset value.

5. Fix in Release 1.3
=====================

Release 1.3 fixes the fault by change C in revisions A1, B1 and the grade's
A1, made in metal only on each released base (Change C Engineering Change
Record; Alnitak-SCCD Interface Description, section 9). The synchronizer now
resets to 0, as section 4 proposes, so the front end refuses the write until
the main domain's running flag has crossed. The bench of this record passes
on all three at both periods and every start offset (``make
reset-release-write-a1``, ``-b1`` and ``-140-a1``), and still fails on
revisions A and B and the grade, which keep the deviation as released
(``make reset-release-write-fault``, ``-b-fault`` and ``-140-fault``).
