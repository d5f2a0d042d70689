.. ============================================================================
.. signoff_grade140.rst   Sign-off record of the 140 MHz grade
.. ============================================================================

=================================
Sign-off of the 140 MHz Grade
=================================

1. Run
======

Run G8 is the whole run of ``signoff/sccd_140.toml`` with ``--record`` on the
grade's final layout, built by ``make grade-final`` from commit 3f9ed19 (RTL
of commit 90ef503: revision A's RTL with the outer SISO's modulo
normalization under ``SCCD_GRADE_140``; flow settings with an SRAM clock
lead of 0.85 ns and revision A's bank column). Its DEF has SHA-256
900e93fd5f03cc3e... and its figures were recorded in commit 63992a1.

The verdict is SIGNOFF OPEN: 25 checks passed, and bench, gatesim, coverage
and mutants are open on the rows of ``tb/pending``. All four stand on one
run of the released testbench, ``test=malformed,seed=14``, which fails at
7.142 ns through a fault of the bench's source (Grade Testbench Failure).
Frozen, rebuilt, levels and faults had nothing to judge, and record wrote
the first row of the grade. The grade was therefore not signed off at
release 1.2: SIGNOFF PASS needed a testbench that passes at its period.
Release 1.2.1 fixed the testbench, and run G10 on the same layout gives
SIGNOFF PASS with every run, coverage and mutant item passing (Sign-off of
Release 1.2.1).

The routed database of run G8 had no setup, hold, slew, capacitance, fanout
or router violation left, so the grade needed no closing change on the
routed database; the flow's own repair after the clock tree and at global
route was enough once the outer recursions were shortened and the SRAM lead
raised (runs G3 and G5).

2. Figures
==========

======================================  ================  ==================
Figure                                  Limit             Run G8
======================================  ================  ==================
Setup, func, slow corner                7.142 ns, 0.25    +0.477 ns
Setup, func, typical / fast                               +1.568 / +2.121 ns
Setup, shift, slow corner               40 ns             +3.104 ns
Hold, func and shift, fast corner       50 ps             +0.051 ns
Hold, slow corner                                         +0.157 ns
Clock latency (sign-off's mean)         2.7 ns            2.043 ns
Clock skew (sign-off)                                     0.204 ns
Port skew                                                 0.086 ns
Frame time, 8 iterations                14,000 cycles     13,008 cycles
Die area                                3,432,000 um2     3,431,968 um2
Static IR drop                          3%                0.106% (1.275 mV)
Power, workload, typical                none stated       83.03 mW
Logic cells (synthesis)                 about 32,000      35,531
Placed cells                                              49,940
Standard-cell area                                        1,029,855 um2
Wire length                                               2,809,785 um
======================================  ================  ==================

Power rises from revision A's 71.17 mW with the clock (7.142 against
8.333 ns, +16.7%) and the 384 registers of the outer SISO's wider buffer;
the workload's energy is the same within 0.1% (Hand-off Views of the 140 MHz
Grade).

3. Worst Paths by Class
=======================

The worst setup path of each class at the slow corner, read from the path
facts of the run's func mode (``sta.tsv``).

=============================  ==========  ================================================
Class                          Slack (ns)  Path
=============================  ==========  ================================================
SRAM read, banks               +0.477      ``xb1`` ``A_DOUT[2]`` to its ``read_data[2]``
Inner posterior                +0.478      ``alpha[1]`` to ``posterior_q[5][9]``
Inner maxima                   +0.490      ``posterior_q[14][0]`` to ``best_zero_q[0][1]``
Inner transition metrics       +0.500      ``energy_sum[96]`` to ``transition_q[5]``
SRAM read, frame store         +0.502      ``fs_lo1`` ``A_DOUT[58]`` to its ``read_data[58]``
East port, ``m_axis_tready``   +0.578      to ``u_out.fetching``
West port, ready logic         +0.972      ``s_axis_tlast`` to ``tready_q``
Inner forward recursion        +1.201      ``alpha[1]`` to ``alpha[9]``
Inner backward recursion       +1.422      ``transition_q[3]`` to ``beta[3]``
Outer pair stage               +1.509      ``alpha_state[23]`` to ``g_pair[2].best[1]``
Outer maxima trees             +1.862      ``pair_l1[6]`` to ``g_tree[0].input_value[6]``
Outer forward recursion        +1.878      ``forward_l0[0]`` to ``alpha_state[43]``
Outer backward recursion       +2.145      ``g_unit[1].l01[1]`` to ``g_unit[1].metric[65]``
Outer extrinsic                +2.377      ``g_tree[3].code_value[0]`` to ``ext0_raw[7]``
=============================  ==========  ================================================

On revision A's RTL at the grade's period (run G4) the outer paths limited:
extrinsic +0.407, backward recursion +0.433, forward recursion +0.507 ns.
Modulo normalization takes them above +1.8 ns, and the worst path of the
grade is now an SRAM read at +0.477 ns, beside the inner posterior and
maxima stages. Those would gain from a larger SRAM lead and from the inner
stages' synthesis respectively; the two inner rebudgets measured worse
(runs G6 and G7). The worst hold path is +0.051 ns at the fast corner.

4. The Project's Own Checks
===========================

Run on the same layout by the targets of ``make signoff`` for the grade
(``OWN_CHECKS_140``):

=========================================  ==============================================
Check                                      Result
=========================================  ==============================================
Unit testbenches with the define           all pass, the outer cases at the largest branch
                                           metrics among them
Four-state reset check with the define     no control output unknown 200 cycles after
                                           reset; its fault (no reset cycles) fails
Floorplan and scan targets                 pass: 54.59% at the floorplan (target 54.6%
                                           +-1), macros, channels, pins, 9 chains of
                                           9,922 scan flops, 1,230 to 1,231 per main chain
Equivalence of the final netlist           EQUIVALENT, scan_en held at 0
Scan shift of the final netlist            9 chains, 2,478 shifts, pass
Insertion delay (clock report)             latest sink 2.192 ns against 2.7 ns, mean
                                           2.108 ns, register skew 0.201 ns, least SRAM
                                           lead 0.810 ns
SRAM input hold, slow and fast corner      +0.142 ns and +0.074 ns (``fs_hi0 A_DIN[18]``)
Spare cells                                131 groups, 3.21% of cell area, farthest point
                                           145.6 um, none out of reach
Ready-logic port slack                     ``s_axis_tlast`` +0.972 ns, ``s_axis_tvalid``
                                           +1.144 ns, bound 0.45 ns (a bound of 3 ns
                                           fails)
Revision B's unit testbenches on the       all pass with the define, the raw extrinsic
grade's RTL                                compare among them (added after review R23)
=========================================  ==============================================

5. Revision B's Changes on the Grade, Trial G9
==============================================

``make grade-eco-trial`` ran ``eco/``'s change scripts once on the grade's
routed database. The first try stopped: on the grade, ``keep_beat`` reaches
``store_valid_q`` through an odd number of inverters, and the script took
only copies behind an even number. It now takes the copies of keep_beat's
polarity either way; revision B's change is unchanged by it (DEF 9304af3e...
rebuilt).

==============================  ================  ==================
Figure                          Revision B (B5)   Grade, trial G9
==============================  ================  ==================
Spare cells, change A           16 (2 flops)      15 (2 flops)
Spare cells, change B           10                10
Cells added, removed, resized   0, 0, 0           0, 0, 0
``s_axis_tlast`` to ready       +1.163 ns         +0.571 ns
``s_axis_tvalid`` into u_in                       +1.088 ns
Worst setup, hold                +0.629, +0.051   +0.477, +0.051 ns
==============================  ================  ==================

Both changes fit the grade's spare cells within the limit of 30 gates each,
and the west stream keeps +0.571 ns with change A in. The grade's revision B
is not signed off in this release: no patched bench, equivalence, XOR or
whole run was made on it.

6. Extra DRC Rules
==================

The kit's extra rules were run once on the grade's GDS by ``make drc-full
DRC_CONFIG=signoff/sccd_140.toml``. On the GDS that run G8 read (SHA-256
c37468b2...) all 862 rules ran with no marker, in 4,098 s. The decks'
density rules are not run by sign-off, and the SRAMs are checked at their
boundary only.

7. Release
==========

``make signoff`` ran once from a fresh clone of commit 18affaf with HOME
unset and build/ empty, every configuration under the release bars, in
53 min 36 s. Revision A gave SIGNOFF PASS (30 checks) and revision B SIGNOFF
PASS (31); ``make released-defs`` found both DEFs equal to their released
hashes and failed an altered copy. The grade rebuilt to the DEF of run G8
(900e93fd...), its own checks passed, and its run under the release bars gave
SIGNOFF FAIL: 26 checks passed, record among them, and bench, coverage,
mutants and gatesim failed on the testbench run of section 1, since the
release bars allow no pending row.
