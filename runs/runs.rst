.. ============================================================================
.. runs.rst   Table of implementation runs of revision A
.. ============================================================================

================================
Implementation Runs, Revision A
================================

1. Table
========

Every run that decided something is listed below, failed ones too. Timing is
at the slow corner (1.08 V, 125 C) with 5% OCV and the specification's
uncertainty. Hold is the worst over all corners and modes of the run. Area is
the standard-cell area without macros, and cells are placed instances
(synthesized cells for the synthesis row). A dash means the run did not reach
the stage that gives the figure.

=====  ==========================  ============  =========  ======  =========  ========  =====  ===========  ======
Run    Netlist or flow commit      Stage         WNS (ns)   TNS     Hold (ns)  Overflow  DRC    Area (um2)   Cells
=====  ==========================  ============  =========  ======  =========  ========  =====  ===========  ======
S1     397cda7 (window 16)         synthesis     +0.08 est  0       n/a        n/a       n/a    688,321      33,654
P1     397cda7                     placement     +0.295     0       n/a        n/a       n/a    823,219 est  33,654
L1     a256f4a (earlier form)      floorplan     n/a        n/a     n/a        n/a       n/a    n/a          n/a
L2     a256f4a (earlier form)      clock tree    n/a        n/a     n/a        n/a       n/a    n/a          n/a
L3     a256f4a (earlier form)      GDS           +0.789     0       +0.016     0         0      n/a          n/a
L4     a256f4a (earlier form)      GDS           +0.868     0       +0.002     0         0      n/a          n/a
L5     a256f4a                     GDS           +0.849     0       +0.037     0         0      955,110      45,509
L6     93fdd13                     sign-off      +0.993     0       +0.053     0         0      953,569      45,810
C1     first trunk (not kept)      GDS           +0.80      0       n/a        0         0      n/a          n/a
C2     1b205ea                     sign-off      +1.033     0       +0.068     0         0      965,417      45,230
=====  ==========================  ============  =========  ======  =========  ========  =====  ===========  ======

P1 was timed with ideal clocks and placement parasitics. L1 to L5 ran on a
netlist from before commit 057a513. L6 and C2 are whole sign-off runs with
SIGNOFF PASS, on the stock clock tree and on the designed trunk. C2 is the
database behind the README's figures.

The RTL was frozen at commit a41fa8e, before run L6. From then on an RTL
change needs a reason from a report, a review or a failing test. At the
floorplan of C2 the scan-inserted standard cells measured 820,200 um2 and
the macros 954,336 um2, which gives a core of 2,241.12 x 1,493.10 um and a
die of 2,264.16 x 1,515.78 um at 53.03% starting utilization.

2. Records
==========

- Trial Synthesis for the SISO Window Length (S1).
- First Layout Runs, Placement to GDS (P1, L1 to L5).
- Main-Clock Trunk Trials (L6 against C1 and C2).
- Sign-off of Revision A (C2).
- The Project's Own Checks, Revision A (C2).
- Mutant Runs and Survivors.
- Hand-off Views, Revision A.
