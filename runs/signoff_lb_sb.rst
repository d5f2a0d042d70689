.. ============================================================================
.. signoff_lb_sb.rst   Changes A and B on revisions L and S
.. ============================================================================

=================================
Sign-off of Revisions LB and SB
=================================

1. Result
=========

Revisions LB and SB carry changes A and B on the routed databases of
revisions L (run LP2) and S (run CP1), as revision B1 carries them on
revision A. The change scripts of revision B (``eco/change_a.tcl`` and
``eco/change_b.tcl`` through ``eco/eco.tcl``) make both in metal only, and
both revisions give SIGNOFF PASS in their recorded whole runs, LB1 and SB1
(layouts of commit 18ed03b, testbench of commit d29faa6, figures recorded in
commit 600ddf1). Each keeps its base's cells, tree, outline and pins.

=============================================  ==================  ==================
Figure                                         LB, run LB1         SB, run SB1
=============================================  ==================  ==================
Base                                           L, run LP2          S, run CP1
Spare cells, change A and change B (limit 30)  16 and 10           15 and 10
Cells added, removed, moved, resized           0, 0, 0, 0          0, 0, 0, 0
Setup, slow corner (ns)                        +0.683              +1.137
Hold, every corner (ns)                        +0.051              +0.055
Latest sink, register skew (ns)                2.365, 0.198        2.270, 0.169
SRAM leads (ns)                                0.549 to 0.570      0.532 to 0.584
Static IR drop, worse rail                     0.081% (0.968 mV)   0.074% (0.887 mV)
Power, workload (mW, goal 62.0)                52.28               52.32
Die (um2)                                      3,431,968           2,824,048
Free spares after both changes                 3.41%, 146.1 um     2.92%, 147.7 um
XOR against the base, below Metal1             empty, 5 layers     empty, 5 layers
Kit's extra DRC rules (make drc-full)          no marker, 7,246 s  no marker, 2,902 s
=============================================  ==================  ==================

2. Changes
==========

The scripts ran on each base's routed and filled database (``make
lp-ab-eco``, ``compact-ab-eco``). Each spare gate is the nearest one of its
type to the change's anchor (``tready_q`` for change A, the STATUS flop for
change B), the late ready path first. The count by cell type comes from
``make lp-ab-gates`` and ``compact-ab-gates`` (``scripts/eco_gates.py``),
which compare the base's netlist with the changed one.

=================  ============================================================
Change             Spare cells taken, on both bases
=================  ============================================================
A, ready           5 NAND2, 3 NOR2, 2 INV, 1 AOI21, 1 OAI21, 1 MUX2, 2 scan
                   flops, and on revision L one BUF for ``write_pointer[4]``
B, flag            4 NAND2, 2 INV, 1 AOI21, 1 OAI21, 1 BUF, 1 scan flop
=================  ============================================================

Four existing cells take new pins on both bases: ``tready_q`` and
``read_data[1]`` take new data inputs, and the two internal loads of
``tready_q`` move to ``window_q``. On revision L the scan input of
``write_pointer[5]`` also moves to the new buffer. The scripts touch 68 nets
on revision L and 64 on revision S, and route them again in about 1 s with
no violation (``eco_route_drc.rpt`` empty).

The first run on revision L failed sign-off's electrical group with two nets
over the library's fanout limit of 8: the reset leaf of ``tready_q``, which
the two new flops joined (10 loads), and ``write_pointer[4]`` (9). On
revision S the reset leaf of the STATUS flop took 9. The scripts now hang a
spare flop on the nearest leaf of its reset tree with room, and feed every
write-pointer bit at the limit through a spare buffer that also takes the
bit's scan-input load (commit 18ed03b). Revisions B, A1, B1 and the grade's
A1, made again with the new scripts, keep their released DEFs. Revision S's
change A takes the nearest copy of ``keep_beat`` with room, as revision S's
first trial needed (commit 908194c).

===============================  ============================  ===========================
Spare flop                       Revision LB                   Revision SB
===============================  ============================  ===========================
``u_in.window_q``                spare_68_0b, reset net14196   spare_16_0b, reset net19477
``u_in.ready_prev_q``            spare_68_0a, reset net14181   spare_16_0a, reset net19477
``u_ctrl.status_ext_saturated``  spare_101_0b, reset net14216  spare_73_0b, reset net14238
===============================  ============================  ===========================

The three flops keep their clock leaves and scan chains. ``make
lp-ab-spare-clocks`` and ``compact-ab-spare-clocks`` find each clocked from
``clk`` through buffers and inverters alone, with no unit gate above it, and
the faults (one flop moved below ``u_outer``'s gate in a copy of the
netlist) fail.

3. Slack After Each Change
==========================

Change A alone was made on each base (``make lp-ab-slack-a``,
``compact-ab-slack-a``) and timed by sign-off's slack group. The table gives
the worst setup slack at the slow corner and hold over all corners, overall
and at the endpoints that the changes load, from ``scripts/eco_slack.py`` on
the sign-off folders of the base, of change A alone and of the whole run.

=========================================  ======  ======  ======  ======  ======  ======
Endpoint (setup at the slow corner, ns)    L       L + A   LB      S       S + A   SB
=========================================  ======  ======  ======  ======  ======  ======
All endpoints, setup                       +0.685  +0.683  +0.683  +1.137  +1.137  +1.137
All endpoints, hold                        +0.051  +0.051  +0.051  +0.055  +0.055  +0.055
``tready_q``, from ``s_axis_tvalid``       +2.088  +0.893  +0.829  +2.095  +1.751  +1.780
``write_pointer``, from ``s_axis_tvalid``  +2.154  +1.442  +1.401  +1.820  +1.800  +1.794
``window_q`` (D)                           n/a     +6.968  +6.951  n/a     +6.888  +6.888
``read_data[1]``                           +5.551  +5.551  +5.129  +5.594  +5.594  +4.500
``status_ext_saturated`` (D)               n/a     n/a     +4.527  n/a     n/a     +4.007
=========================================  ======  ======  ======  ======  ======  ======

The worst paths stay where they were on each base: on revision L from
``u_inner.read_data_q[188]`` to ``u_inner.u_extrinsic.posterior_q[4][10]``,
on revision S from ``u_inner.energy_sum[48]`` to ``u_inner.transition_q[1]``,
and hold at the crossbar's SRAM inputs. Change A costs the ready path 1.20 ns
on revision L and 0.34 ns on revision S, with the spares taken at like
distances from their anchors (62 to 177 um and 67 to 176 um). The
difference was not traced. The west budget keeps +0.829 ns (setup) and +0.092 ns (hold) on revision LB
and +1.682 ns and +0.085 ns on revision SB. Change B adds a path from the register file's
address to the flag and to ``read_data[1]`` that stays over 4 ns.

4. Tree, Spares and GDS
=======================

The project's own checks ran on each changed layout ahead of its sign-off
run (``make signoff-lp-ab``, ``signoff-compact-ab``). The tree is the base's
as built, with the three spare flops on their existing leaves.

=========================================  ===================================  ===================================
Check                                      Revision LB                          Revision SB
=========================================  ===================================  ===================================
Clock report (2.7 ns, 0.20 ns,             latest sink 2.365 ns, skew 0.198     latest sink 2.270 ns, skew 0.169
0.55 +- 0.05 ns)                           ns, leads 0.549 to 0.570 ns, every   ns, leads 0.532 to 0.584 ns, every
                                           sink below the 16 unit gates in      sink below the 22 unit gates in
                                           the gate's unit                      the gate's unit
Spare coverage, free cells (2%, 150 um)    3.41%, farthest 146.1 um, 131        2.92%, farthest 147.7 um, 113
                                           groups                               groups
GDS XOR against the base                   5 layers below Metal1 identical      5 layers below Metal1 identical
                                           (117 s)                              (85 s)
Scan shift on the routed netlist           9 chains, 2,384 shifts               9 chains, 2,374 shifts
Four-state reset check                     no control output unknown            no control output unknown
=========================================  ===================================  ===================================

Revision LB's register skew rises from the base's 0.194 ns to 0.198 ns,
2 ps inside its bound, from the load of the two spare flops on their leaves.
Revision S's tree report does not move at its three decimals.

5. Sign-off
===========

Both whole runs (``make signoff-lp-ab`` and ``signoff-compact-ab`` with
``SIGNOFF_FLAGS=--record``, four jobs each, side by side) passed every check
that applies, 30 each, and wrote their figures to ``runs/signoff.csv``.
Each took about 110 minutes beside each other and the kit's extra DRC rules
of revision LB. The last lines of each run are::

    PASS  gatesim      24 of 24 items passed, 6491 s
    PASS  lvs          11 of 11 items passed, 6685 s
    PASS  mutants      2 of 2 items passed, 6764 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS sccd_lp_b: 30 passed; not applicable: rebuilt, levels, faults, record

    PASS  gatesim      24 of 24 items passed, 6444 s
    PASS  lvs          11 of 11 items passed, 6477 s
    PASS  mutants      2 of 2 items passed, 6585 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS sccd_compact_b: 30 passed; not applicable: rebuilt, levels, faults, record

The figures of the two runs are listed below against their bases' runs.

=======================================  ===============  ===============  ===============  ===============
Figure                                   L, LP2           LB, LB1          S, CP1           SB, SB1
=======================================  ===============  ===============  ===============  ===============
Setup, ``clk``, slow (ns)                +0.685           +0.683           +1.137           +1.137
Hold, every corner (ns)                  +0.051           +0.051           +0.055           +0.055
West stream, setup and hold (ns)         +1.783, +0.092   +0.829, +0.092   +1.693, +0.084   +1.682, +0.085
East stream, setup and hold (ns)         +1.895, +0.132   +1.893, +0.132   +1.831, +0.154   +1.830, +0.154
Workload power, typical (mW, goal 62.0)  52.30            52.28            52.34            52.32
Static IR drop, worse rail               0.081%           0.081%           0.074%           0.074%
Die (um2)                                3,431,968        3,431,968        2,824,048        2,824,048
Placed cells, cell area (um2)            46,483, 961,238  46,483, 961,238  46,973, 969,761  46,973, 969,761
Frame cycles, workload                   13,008           13,011           13,008           13,011
Mutants, all and control                 27/30, 16/20     27/30, 17/20     27/30, 16/20     27/30, 17/20
Line and branch coverage                 99.27%, 99.06%   99.27%, 99.07%   99.27%, 99.06%   99.27%, 99.07%
=======================================  ===============  ===============  ===============  ===============

Revision B's testbench with the register reads passes all twelve runs on
the patched RTL, its synthesized netlist and the changed netlist (bench 16
items, gatesim 24 items: every run from three random starts and from all
ones). The frame takes 13,011 cycles, as in revisions B and B1, because the
testbench's source sees ready one cycle late. The mutant figures are those
of the patched sources' own draw, with mutant 94 caught. The six survivors
are revision L's, argued in Mutant Runs and Survivors, section 5.2. The
equiv and rtl checks prove the changed netlists against the patched copy,
and the frozen group finds every cell, the tree and every layer below Metal1
as in the base.

The kit's extra DRC rules ran once on each GDS (``make drc-full``): revision
LB's GDS (21d09204..., from the DEF 636e9a85...) in 7,246 s and revision
SB's (1ef8f45c..., from 2a9eac58...) in 2,902 s, with no marker in either.
Runs of both on the first form of the changes, before the fanout fix, were
stopped (LB) or are not counted (SB, no marker).

6. Hand-off Views
=================

``make handoff-lp-ab`` and ``handoff-compact-ab`` built the fifteen view
files of each revision from its changed layout and the activity of runs
LB1 and SB1, and both pass the view check (15 of 15). ``make
handoff-compare-ab`` compared them with flat timing and with the runs'
folders: the models agree with flat timing within 1.6 ps (LB,
``s_axis_tready`` clock to output, early, fast corner) and 0.8 ps (SB), and
give sign-off's worst slacks. Against their bases' views the abstracts are
identical and all 1,051 arcs of each mode and corner are in both. The
stream arcs move most, the rest by 21 ps at most, as the table below gives
at the slow corner.

=================================  =================  =================
Arc, slow corner                   LB against L       SB against S
=================================  =================  =================
``s_axis_tvalid`` setup            +951 ps            +15 ps
``s_axis_tvalid`` hold             -458 ps            -5 ps
``s_axis_tlast`` setup             +353 ps            +348 ps
``s_axis_tready`` clock to output  +56 ps             +44 ps
Largest other move                 15 ps, scan_in[8]  20 ps, scan_in[8]
Workload power, OpenROAD (mW)      52.099 to 52.081   52.144 to 52.120
=================================  =================  =================

7. Not Run
==========

- The equivalence checker was not run on the changed netlists: it gives no
  answer on netlists with cloned gates, as on revisions L and S. Sign-off's
  equiv and rtl checks prove them against the patched sources.
- The stop that the scripts now raise on a net left over the fanout limit
  has not been seen to trigger. Sign-off's electrical group, which failed on
  the first form, is the check.
- Change B alone was not made on either base; its slack is read from the
  whole runs.
