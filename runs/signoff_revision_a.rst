.. ============================================================================
.. signoff_revision_a.rst   Whole sign-off run of revision A
.. ============================================================================

==========================
Sign-off of Revision A
==========================

1. Run
======

The sign-off command ran every check of revision A on the layout that
``make pnr-final`` built from commit 49db4b9, with the RTL frozen at commit
a41fa8e. It took 9 min 36 s on ten threads and wrote the figures of
``runs/signoff.csv`` (commit 1b205ea). The kit's extra DRC rules were left
out, as at a release of a block of over 10,000 cells; an earlier run on the
L5 database passed them. The verdict lines are quoted below.

::

  PASS  bench        15 of 15 items passed
  PASS  equiv        6 of 6 items passed
  PASS  crossings    8 of 8 items passed
  PASS  electrical   19 of 19 items passed
  PASS  slack        42 of 42 items passed
  PASS  coverage     3 of 3 items passed
  PASS  power        4 of 4 items passed
  PASS  clocks       16 of 16 items passed
  PASS  rtl          7 of 7 items passed
  PASS  routing      6 of 6 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          11 of 11 items passed
  SIGNOFF PASS sccd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

2. Figures
==========

The main figures of the run are listed below.

===============================  ==================  ==========================
Figure                           Value               Limit
===============================  ==================  ==========================
Setup slack, func slow           +1.033 ns           0
Setup slack, shift slow          +4.271 ns           0
Hold slack, worst (func fast)    +0.068 ns           0
Main-clock mean arrival          1.968 ns            2.7 ns at every sink
Register skew                    0.173 ns
Port register skew               0.082 ns            3% of period or 500 ps
Clock slew, typical              51.0 ps             150 ps
Power, workload                  71.3 mW
Static IR drop                   0.114% (1.36 mV)    3%
Standard-cell area               965,417 um2
Utilization (cells, macros)      57.4%
Lines and branches covered       99.6%, 99.3%        90%
Mutants caught                   96.7%, 90.0%        85%, 70%
Frame cycles                     13,008              14,000
===============================  ==================  ==========================

The static drop is fed over every TopMetal1 pin shape of the block, so it is
the block's own share. The chip top's grid drop adds to it.

3. Rebuild from a clean checkout
================================

``make signoff`` ran in a clean clone of commit 1181800 with HOME unset. It
rebuilt the layout to the same DEF, byte for byte, passed every project check
and 29 of the sign-off checks, record included (all figures within 2% of
``runs/signoff.csv``). LVS stopped there because the layout extractor crashed
(exit -11) before reading the GDS. The same LVS check passed on that layout
with HOME set, both to the usual folder and to an empty one, so the Makefile
now sets HOME when it is missing.

4. Not checked by this run
==========================

Scan shift, the four-state reset check, insertion delay at every sink, SRAM
input hold per corner, spare-cell reach and the floorplan targets are the
project's own checks, run by ``make signoff`` beside the command. Power comes
from a simulation without cell delays, so glitch power is left out. The SRAMs
are black boxes in DRC and LVS.
