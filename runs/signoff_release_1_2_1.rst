.. ============================================================================
.. signoff_release_1_2_1.rst   Sign-off runs of release 1.2.1
.. ============================================================================

=============================
Sign-off of Release 1.2.1
=============================

1. Runs
=======

Release 1.2.1 carries the testbench whose clock phases walk through the
``clk`` cycle in every run (Testbench Clock Phases). The design is unchanged:
revision A, revision B and the 140 MHz grade rebuild to the DEFs of runs A2
(c91324c7...), B5 (9304af3e...) and G8 (900e93fd...). ``make signoff`` ran
the three whole sign-off runs with ``--record`` on the tree of commit
439c0f2, whose RTL, testbench, constraints and flow release 1.2.1 carries
unchanged, in 79 min 10 s on a machine that ran the phase sweep beside it.
The figures are recorded in commit d010228. Each run gave SIGNOFF PASS,
with the figures below.

=========================  ================  ================  ================
Figure                     Revision A        Revision B        Grade, 140 MHz
=========================  ================  ================  ================
Verdict                    PASS, 29 checks   PASS, 30 checks   PASS, 29 checks
Testbench runs             12 of 12          12 of 12          12 of 12
Gate-level runs            24 of 24          24 of 24          24 of 24
``frame_cycles``           13,008            13,011            13,008
Coverage, lines            99.56% (911/915)  99.57% (923/927)  99.56% (913/917)
Coverage, branches         99.34% (303/305)  99.35% (307/309)  99.37% (315/317)
Mutants, all               29 of 30          29 of 30          29 of 30
Mutants, control logic     18 of 20          18 of 20          18 of 20
Setup, hold (ns)           +0.629, +0.051    +0.629, +0.051    +0.477, +0.051
Workload power             71.17 mW          71.14 mW          83.03 mW
=========================  ================  ================  ================

Against release 1.2 only the workload power moved, by under 3 uW, because
register accesses now meet the main clock at other phases. Coverage and
mutants stay at or above the released figures (revision A 99.6% of lines and
99.3% of branches, 29 of 30 and 18 of 20 mutants). The grade's coverage and
mutants, which release 1.2 left on its pending list, now pass. Its pending
rows of the testbench are removed. The same four lines and two branches stay
uncovered in every variant: the default arms of the front end's and the
controller's state machines, which no input reaches.

The pending list now holds two rows with the project's own keys, which
sign-off does not read: the design finding of Reset Release Write and the
testbench weakness of review R40.

2. Release Run
==============

Release 1.2.1 is built from commit ff3c08b. ``make signoff`` ran from a fresh
clone of it with HOME unset and build/ empty, each configuration with
``--release``, in 64 min 5 s. The results are given below.

=============  ====================  ==================================
Configuration  Verdict (--release)   DEF (SHA-256)
=============  ====================  ==================================
sccd           SIGNOFF PASS, 30      c91324c7..., equal to run A2
sccd_respin    SIGNOFF PASS, 31      9304af3e..., equal to run B5
sccd_140       SIGNOFF PASS, 30      900e93fd..., equal to run G8
=============  ====================  ==================================

``make released-defs`` passed for both revisions, and its copy of revision
A's DEF with one die coordinate changed failed it. The project's own checks
on each final layout passed, among them the SRAM read check and its fault,
and the grade's ready-slack check with its fault.
