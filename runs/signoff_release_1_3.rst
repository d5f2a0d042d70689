.. ============================================================================
.. signoff_release_1_3.rst   Sign-off runs of release 1.3
.. ============================================================================

=========================
Sign-off of Release 1.3
=========================

1. Runs
=======

Release 1.3 adds revisions A1, B1 and the grade's A1, each its base with
change C (Change C Engineering Change Record), and strengthens the front
end's testbench for every revision (Front-End Bench). Revisions A and B and
the grade rebuild to the DEFs of runs A2, B5 and G8. ``make signoff
SIGNOFF_FLAGS=--record`` built every layout and ran the six whole sign-off
runs with their own checks, in three chains side by side with five threads
each, in 80 min 32 s, on the tree of commit 656ef6d. The commits made while
it ran changed only documents, make targets that it did not use, and the
order of its chains. The figures are recorded in commit 661e001. Each run gave
SIGNOFF PASS, with the figures below.

=========================  ================  ================  ================
Figure                     A4, revision A    B7, revision B    G11, grade
=========================  ================  ================  ================
Verdict                    PASS, 29 checks   PASS, 30 checks   PASS, 29 checks
DEF (SHA-256)              c91324c7...       9304af3e...       900e93fd...
Testbench runs             12 of 12          12 of 12          12 of 12
``frame_cycles``           13,008            13,011            13,008
Coverage, lines            99.56% (911/915)  99.57% (923/927)  99.56% (913/917)
Coverage, branches         99.34% (303/305)  99.35% (307/309)  99.37% (315/317)
Mutants, all and control   29/30, 18/20      29/30, 18/20      29/30, 18/20
Setup, ``clk``, slow       +0.629 ns         +0.629 ns         +0.477 ns
Hold, fast                 +0.051 ns         +0.051 ns         +0.051 ns
Setup, hold, ``hclk``      +6.053, +0.131    +6.053, +0.131    +6.381, +0.139
Latest ``clk`` sink        2.230 ns          2.233 ns          2.192 ns
Static IR drop             0.115%            0.115%            0.106%
Workload power             71.17 mW          71.14 mW          83.03 mW
=========================  ================  ================  ================

=========================  ================  ================  ================
Figure                     A1-1, A1          B1-1, B1          GA1-1, grade A1
=========================  ================  ================  ================
Verdict                    PASS, 30 checks   PASS, 30 checks   PASS, 30 checks
DEF (SHA-256)              4ce141df...       36b3ff75...       3ed9d2de...
Testbench runs             12 of 12          12 of 12          12 of 12
``frame_cycles``           13,008            13,011            13,008
Coverage, lines            99.56% (911/915)  99.57% (923/927)  99.56% (913/917)
Coverage, branches         99.34% (303/305)  99.35% (307/309)  99.37% (315/317)
Mutants, all and control   29/30, 18/20      29/30, 18/20      29/30, 18/20
Setup, ``clk``, slow       +0.629 ns         +0.629 ns         +0.477 ns
Hold, fast                 +0.051 ns         +0.051 ns         +0.051 ns
Setup, hold, ``hclk``      +6.053, +0.131    +6.054, +0.131    +6.381, +0.139
Latest ``clk`` sink        2.230 ns          2.233 ns          2.192 ns
Static IR drop             0.115%            0.115%            0.106%
Workload power             71.17 mW          71.14 mW          83.03 mW
=========================  ================  ================  ================

Each configuration with change C passes the frozen check against its base's
DEF (placement, layers below Metal1, clock tree, ports, pins and outline) and
the goals of no cell added, removed, moved or resized. The latest sink is
that of the project's clock report on the tree as built, against 2.7 ns. The
port budgets are those of the base in each case, as listed below in ns
(``scripts/timing_figures.py`` on each run folder, worst over both modes and
three corners).

===========  ==================  ==================  ==================
Interface    A4, A1-1            B7, B1-1            G11, GA1-1
===========  ==================  ==================  ==================
West stream  +1.529, +0.082      +1.163, +0.082      +0.972, +0.051
East stream  +1.796, +0.138      +1.795, +0.139      +0.578, +0.128
AHB-Lite     +6.053, +0.131      +6.053, +0.131      +6.381, +0.139
Test ports   +3.462, +0.102      +3.461, +0.102      +2.358, +0.088
Main reset   +4.278, +0.139      +4.278, +0.139      +3.258, +0.098
===========  ==================  ==================  ==================

Each pair gives the setup and hold slack. B1-1 reads +6.054 ns on AHB-Lite.
Against release 1.2.1 no figure of the released configurations moved:
coverage, mutants, frame cycles, slack and power equal the recorded ones,
so ``runs/signoff.csv`` keeps their rows. The same four lines and two
branches stay uncovered in every configuration, the default arms of the
front end's and the controller's state machines.

2. Worst Paths
==============

Change C touches only ``hclk`` paths of the front end, and its new inverter
lies on paths with over 6 ns of setup slack. The worst paths of every run are
those of its base, listed below from ``timing/func/*/setup.rpt`` and
``hold.rpt`` of each run folder.

====================  ==========  ===================================================  =========
Runs                  Check       Path                                                 Slack
====================  ==========  ===================================================  =========
A4, B7, A1-1, B1-1    Setup slow  ``u_inner.u_extrinsic.posterior_q[0][1]`` to         +0.629 ns
                                  ``best_zero_q[1][4]``, inner SISO compare tree
A4, B7, A1-1, B1-1    Hold fast   ``u_fstore.data_q[108]`` to the SRAM ``fs_hi1``      +0.051 ns
G11, GA1-1            Setup slow  SRAM ``u_xbar.xb1`` to ``read_data[2]``, bank read    +0.477 ns
G11, GA1-1            Hold fast   ``s_axis_tdata[57]`` to ``u_in.tdata_q[57]``          +0.051 ns
====================  ==========  ===================================================  =========

In revision A1 the front end's worst ``hclk`` setup path is unchanged at
+6.053 ns, and the removal check of ``hclk`` at the slow corner moved from
+0.461 to +0.459 ns. In the grade's A1 the same removal check moved from
+0.633 to +0.631 ns.

3. Release Run
==============

Release 1.3 is built from commit 661e001. ``make signoff
SIGNOFF_FLAGS=--release`` ran from a fresh clone of it with HOME unset and
build/ empty, in 81 min 48 s. The CI test command ran beside it for the first
25 minutes, and four jobs of the phase sweep throughout. The results are
given below.

=============  ====================  ==================================
Configuration  Verdict (--release)   DEF (SHA-256)
=============  ====================  ==================================
sccd           SIGNOFF PASS, 30      c91324c7..., equal to run A2
sccd_respin    SIGNOFF PASS, 31      9304af3e..., equal to run B5
sccd_140       SIGNOFF PASS, 30      900e93fd..., equal to run G8
sccd_a1        SIGNOFF PASS, 31      4ce141df..., equal to run A1-1
sccd_b1        SIGNOFF PASS, 31      36b3ff75..., equal to run B1-1
sccd_140_a1    SIGNOFF PASS, 31      3ed9d2de..., equal to run GA1-1
=============  ====================  ==================================

Each run under the release bars also passes the record check against the
figures of commit 661e001, and gives setup +0.629 ns (+0.477 ns for the
grade and its A1) and hold +0.051 ns. ``make released-defs`` passed for all
six DEFs, and its copy of revision A's DEF with one die coordinate changed
failed it. The project's own checks of every configuration passed, among
them the fault checks of the spare-cell count, the XOR, the SRAM read and
the grade's ready slack.
