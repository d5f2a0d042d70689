.. ============================================================================
.. signoff_compact.rst   Build and sign-off of revision S
.. ============================================================================

======================================
Sign-off of the Compact Derivative
======================================

1. Result
=========

Revision S, the compact derivative, lays out revision L's netlist unchanged
in a 3:2 outline at 65% starting utilization, as the Alnitak-SCCD
Specification, section 16, plans it, and gives SIGNOFF PASS in run CP1
(layout of commit 89af7f0, figures recorded in commit 0d9faa9) with 29
checks passed and the record written. The die is 2,052.48 x 1,375.92 um,
2,824,048 um2 against the goal of 2,825,000 um2 and revision L's
3,431,968 um2 (17.7% less). It draws 52.34 mW on the workload at the
typical corner against the goal of 62.0 mW (revision L: 52.30 mW). Setup is
+1.137 ns at the slow corner and hold +0.055 ns at the fast one.

2. Floorplan and Arrangements
=============================

The floorplan step measured 830,891.8 um2 of scan-size cells on revision
L's netlist and sized the core at 65.00% (4,228 sites by 358 rows). The
macros keep revision L's columns, orientations, channels and halos, so the
frame-store column and the south strip are where revision L has them. Three
arrangements of control, the front end and the bank column were routed
globally. Each row gives its cause and fix; run CP1 is the one signed off.

=====  =====================================================  ==========  ========  =======  ========  ==========  ==========
Run    Arrangement                                            Bank col.   Inner     East     Overflow  Tightest    GR slack
                                                              x (um)      width     width              gcell       (ns)
=====  =====================================================  ==========  ========  =======  ========  ==========  ==========
LP2    Revision L (reference)                                 1,362.80    506.2     467.2    0         93%         +0.70
CP1    Control and front end counted west, north pins over    1,366.16    509.6     252.2    0         101%        +1.05
       the frame store
CP2    As CP1, control and front end held north of the        1,366.16    509.6     252.2    37,345    552%        +0.30
       frame store by a region
CP3    Control and front end counted east, north pins over    1,233.20    376.6     385.2    3         105%        +0.66
       the bank column
=====  =====================================================  ==========  ========  =======  ========  ==========  ==========

Bank column x is die coordinates; widths are the free regions between the
halos. Overflow, tightest global-route cell and slack are the flow's global
route (``5_1_grt``).

- CP1 (``flow/config_compact.mk``): the plan's arrangement, with control,
  the register file and the front end north of the frame-store column and
  counted west in the balance, which puts the column 3.4 um east of revision
  L's. The placer kept the front end there, under its pins, but put 71% of
  control in the east region's north end and 16% north of the banks, next
  to the outer SISO that it drives, and a quarter of the outer SISO moved
  into the inner region. Cause of concern: the balance's count does not
  describe the placement (review S4). Routing: no overflow, the tightest
  cell at 101% at the mouth of CH_H (864 to 893 um, 792 to 821 um), +1.05 ns
  at global routing.
- CP2 (``make compact-trial-fence``): to make the count true, control and
  the front end were held north of the frame store by an inclusive region.
  Cause of failure: that strip (184,005 um2 of free rows) then holds
  control, the front end, the input stream and the inner SISO's spill, and
  its routes to the outer SISO and the output stream cross the inner region
  and the frame-store column's north end. Global routing leaves 37,345
  overflowing tracks (23 horizontal and 26 vertical cells at most on a
  layer), 9.8% of the die above 100% and the tightest cell at 552% just
  north of the frame store (662 to 691 um, 1,080 to 1,109 um), with
  5.28 m of wire against CP1's 3.80 m. The trial settings let global
  routing finish with its overflow so that it can be measured.
- CP3 (``make compact-trial-east``): control and the front end counted
  east, where the placer puts control, with the north pins over the bank
  column as in revision L, so the column moves west by the balance to
  1,233.20 um and every unit lands on its side (control 89% east and 11%
  north of the banks, the outer SISO 96% east). Cause of failure: the inner
  region narrows to 376.6 um, the inner SISO packs against the frame-store
  channels' mouths, and global routing leaves 3 overflowing cells on
  Metal2 with the tightest at 105% at the mouth of CH_M (864 to 893 um, 619
  to 648 um); global-route slack falls to +0.66 ns.

Fix taken: run CP1's arrangement, which routes without overflow and with
the most slack. Its departure from review S4's count is recorded there,
with the densities by region below as its measure.

3. Density and Congestion by Region
===================================

``make compact-regions-final`` and the same script on run LP2's layout
(``pnr-regions REGION_STAGE=5_1_grt``) measured each region's free rows and
the standard cells whose centre lies in it, and routed each layout globally
again with the flow's layers and capacities. The mean and highest use are
over the region's global-route cells (macros count as full); no cell is
over 100% in either layout.

=======================  =========================  =========================
Region                   Revision L, LP2            Revision S, CP1
                         free um2, density, mean    free um2, density, mean
=======================  =========================  =========================
South strip              50,829, 7.0%, 47.4%        46,028, 54.5%, 63.3%
Frame-store channels     140,343, 57.8%, 64.9%      140,343, 75.6%, 70.6%
North of the frame       299,398, 25.2%, 53.9%      184,005, 61.5%, 62.8%
store
Inner region             744,048, 54.8%, 67.6%      677,719, 63.5%, 71.7%
Bank channels and gap    85,326, 56.3%, 61.1%       85,326, 76.4%, 67.5%
North of the banks       102,057, 28.9%, 53.2%      40,154, 56.5%, 57.6%
East region              686,825, 46.0%, 60.1%      335,355, 61.9%, 68.1%
All free rows            2,108,826, 45.6%           1,508,929, 64.3%
=======================  =========================  =========================

At the floorplan the cells fill 55.1% of revision S's free rows (plan
54.5%, review S1) and 64.3% after routing (plan about 63%). The inner
region carries 63.5% (plan about 67% placed), less than planned because
the placer moves part of the inner SISO into the frame-store channels and
the strip north of them, which fill to 75.6% and 61.5%.

``make compact-doc-images`` draws the congestion map of run CP1's tree
stage (``doc/images/sccd_compact_congestion_cp1.png``), copies trial CP3's
(``sccd_compact_congestion_east.png``), the map before the arrangement was
kept, and draws the placed units of run CP1 in colour
(``sccd_compact_units.png``: inner SISO, outer SISO, control, front end,
frame store, crossbar, input and output stream in the viewer's groups 0 to
7). Trial CP2 has no map and no region table: the region report's own
global route of its tree stage repeated rounds of 30 extra iterations for
over 80 minutes (14 rounds) and was stopped, so CP2 is judged by the flow's
global route alone (section 2).

.. image:: ../doc/images/sccd_compact_congestion_cp1.png
   :width: 600
   :alt: Congestion map of run CP1's tree stage

.. image:: ../doc/images/sccd_compact_congestion_east.png
   :width: 600
   :alt: Congestion map of trial CP3's tree stage, inner region narrowed

4. Tree, Scan and Spares
========================

=======================================  ==================  ==================
Check                                    Revision L, LP2     Revision S, CP1
=======================================  ==================  ==================
Latest sink, SRAM pins included          2.361 ns            2.270 ns
Register skew (project's clock report)   0.194 ns            0.169 ns
SRAM leads (0.55 within 0.05 ns)         0.548 to 0.569 ns   0.531 to 0.584 ns
Tree check (unit gates)                  pass, 16 gates      pass, 22 gates
Spare groups, share, farthest point      131, 3.46%, 145.6   113, 2.96%, 147.7
                                         um                  um
Scan chains                              9, 1,178 to 1,179   9, 1,178 to 1,179
                                         and 80              and 80
=======================================  ==================  ==================

``make compact-clock-report-final``, ``compact-spare-coverage-final``,
``compact-check``, ``compact-scan-shift-final`` (2,374 shifts through all 9
chains, no wrong bit) and ``compact-xcheck-final`` (no control output
unknown in 200 cycles after reset, on the routed netlist) pass. Each has a
fault that fails: ``compact-clock-report-fault`` (a control register below
an inner clone: "FAIL tree"), ``compact-spare-coverage-fault``,
``compact-check-fault`` (a macro turned),
``compact-check-utilization-fault`` (revision L's 53.3% target on revision
S's layout: "FAIL utilization 65.00 %", the only failing item),
``compact-scan-shift-fault`` and ``compact-xcheck-final-fault``. The SRAM
hold and read checks and their faults pass as on revision L.

5. Sign-off
===========

Run CP1 (``make signoff-compact SIGNOFF_FLAGS=--record``, 19 min 39 s with
the project's own checks) gave SIGNOFF PASS with 29 checks. Lines from its
report::

    PASS  placement    3 of 3 items passed, 152 s
    PASS  slack        42 of 42 items passed, 394 s
    PASS  grid         7 of 7 items passed, 413 s
    SIGNOFF PASS sccd_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=============================  ==================  ==================
Figure                         LP2, revision L     CP1, revision S
=============================  ==================  ==================
Die                            2,264.16 x          2,052.48 x
                               1,515.78 um         1,375.92 um
Die area                       3,431,968 um2       2,824,048 um2
Utilization at the floorplan   53.35%              65.00%
Utilization placed (sign-off)  57.2%               70.1%
Overflow at global route       0                   0
Global-route wirelength        3,629,013 um        3,804,250 um
Routed wirelength              2,729,683 um        2,881,171 um
Setup, ``clk``, slow (WNS)     +0.685 ns           +1.137 ns
TNS                            0                   0
Hold, fast                     +0.051 ns           +0.055 ns
Clock latency (sign-off)       2.191 ns            2.130 ns
Clock skew (sign-off)          0.206 ns            0.189 ns
Static IR drop                 0.081%              0.074%
Workload power                 52.30 mW            52.34 mW
Placed cells                   46,483              46,973
Standard-cell area             961,238 um2         969,761 um2
Coverage, lines and branches   99.27%, 99.06%      99.27%, 99.06%
Mutants, all and control       27/30, 16/20        27/30, 16/20
=============================  ==================  ==================

The worst setup path runs inside ``u_inner`` from ``energy_sum[48]`` to
``transition_q[1]``, launched by the gate's clone on tap inner_0 and
captured by the gate itself::

    1.6896 ^ u_inner.u_clock_gate.u_gate_inner_0/GCLK (sg13g2_slgcp_1)
    8.6522   data arrival time
    9.8550 ^ u_inner.u_clock_gate.u_gate/GCLK (sg13g2_slgcp_1)
    9.7897   data required time
    1.1375   slack (MET)

The worst hold is from ``u_xbar.read_address_q[25]`` into bank xb2's
address pin, +0.0547 ns at the fast corner. Revision L's worst path
(``u_inner.read_data_q[188]`` to the extrinsic unit, +0.685 ns) gains with
the inner SISO's tighter placement; the denser rows cost 490 more cells
and 8,523 um2 of repair.

6. Changes A and B on Revision S
================================

The scripts of changes A and B ran once on run CP1's routed database
(``make compact-ab-eco``). Change A's first run stopped: the copy of
``keep_beat`` nearest the ready flop was at the fanout limit. The script
now takes the nearest copy with room (commit 908194c), and every released
DEF rebuilds unchanged with it. The trial is not signed off.

==========================================  ======================================================
Check                                       Result
==========================================  ======================================================
``make compact-ab-gates``                   change A 15 spare cells (2 flip-flops), change B 10
                                            (1), limit 30 each; none added, removed or resized
``make compact-ab-logic``                   sign-off's equiv and rtl checks pass on the trial's
                                            final netlist against the copy with the change
                                            patches
``make compact-ab-bench``                   all 12 runs of revision B's testbench pass on the
                                            copy's synthesized netlist and on the trial's (24 of
                                            24 items)
``make compact-ab-slack``                   setup +1.137 ns, hold +0.055 ns
``make compact-ab-spare-clocks``            the three spare flip-flops taken hang on ungated
                                            leaves of tap store_north_0
==========================================  ======================================================

``make drc-full DRC_CONFIG=signoff/sccd_compact.toml`` ran sign-off's DRC
with the kit's 862 extra rules on run CP1's GDS (SHA-256 800d5dfa..., from
the DEF 1e4e58c9...) in 3,560 s, beside the release run, and found no
marker. A first run (2,628 s, no marker) is not counted, because the GDS
was merged again from the same DEF while it ran, and the report named the
later file.

7. Hand-off Views
=================

``make handoff-compact`` built revision S's views from run CP1's layout and
activity (the fifteen files of the Integration Notes, section 7.1), and
``make handoff-compare-compact`` compared them with flat timing and with
run CP1's folder. The models agree with flat timing within 0.7 ps
(``ahb_hrdata[0]`` clock to output, late, slow corner) and give sign-off's
worst slacks (setup +1.1375 ns, hold +0.2352 ns at the slow corner). Against
revision L's views all 1,051 arcs of each mode and corner are in both and
every one moves, by up to 1.17 ns at the slow corner (``s_axis_tready``
clock to output, earlier). The abstracts are 2,052.48 x 1,375.92 um against
2,264.16 x 1,515.78 um, and all 278 pins keep their direction, use, layer
and edge (west 131, north 88, east 35, south 22, and the two supply pins on
straps). ``make handoff-compare-compact-fault`` moves one AHB-Lite pin to
Metal3 in a copy of the abstract, and the comparison fails on it
(Integration Notes, section 12).

8. Not Run or Not Met
=====================

- Review S4's count is not followed: the column is placed with control and
  the front end counted west while the placer puts control east (section
  2). Both arrangements that follow it routed worse.
- The spare groups along the macro edges (72 of 113) are set by the
  unchanged channels, so the smaller core recovers only the 18 grid groups
  (2.96% against revision L's 3.46%). Groups shared by both edges of a
  channel were not tried.
- The equivalence checker proves the placed netlist (``make
  compact-eqcheck-place``) and, as for revision L, gives no answer on the
  netlists with cloned gates; sign-off's equiv and rtl checks prove the
  final netlist.
- The mutant figures are revision L's (27/30, 16/20), below the released
  29/30 and 18/20, for the reasons given for revision L.
- The SRAM lead reaches 0.584 ns at its widest, 16 ps inside its bound,
  with the aim of 0.535 ns taken from revision L's correlation.
- The clock-phase sweep was not run on revision S; its RTL is revision L's.
- Trial CP2's region report and congestion map did not finish (section 3).

9. Release Run
==============

``make signoff SIGNOFF_FLAGS=--release`` ran from a fresh clone of commit
e81257c with HOME unset and build/ empty, in 94 min 0 s, and gave SIGNOFF
PASS for all eight configurations. It rebuilt revision S to run CP1's DEF
(1e4e58c9...), and ``sccd_compact`` passed with 30 checks, the record check
among them, with setup +1.1375 ns, hold +0.0547 ns and 52.34 mW. The CI test
command ran beside it on a second fresh clone of the same commit: 48 steps
passed in 12 min 11 s.
