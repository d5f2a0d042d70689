.. ============================================================================
.. signoff_revision_a.rst   Whole sign-off run of revision A
.. ============================================================================

==========================
Sign-off of Revision A
==========================

1. Run
======

The sign-off command ran every check of revision A on the layout that
``make pnr-final`` built with the kept nets of commit af76131 and the outline
held by commit 409a4c1 (run A2 of the table of runs). Its figures were written
to ``runs/signoff.csv`` in commit 1f58f67, and its reports are kept in
``build/signoff_a_rec``. It took 14 min 4 s with eight parallel jobs. The
kit's extra DRC rules were left out, since ``decks.extra_rules`` is false for
a block of over 10,000 cells. ``make drc-full`` runs them alone on the same
GDS, and its result is not part of this record. The verdict lines are quoted
below from the run's log.

::

  PASS  equiv        6 of 6 items passed, 117 s
  PASS  bench        15 of 15 items passed, 137 s
  PASS  crossings    8 of 8 items passed, 150 s
  PASS  electrical   19 of 19 items passed, 355 s
  PASS  slack        42 of 42 items passed, 362 s
  PASS  coverage     3 of 3 items passed, 370 s
  PASS  rtl          7 of 7 items passed, 448 s
  PASS  routing      6 of 6 items passed, 459 s
  PASS  gatesim      22 of 22 items passed, 471 s
  PASS  clocks       16 of 16 items passed, 482 s
  PASS  power        4 of 4 items passed, 520 s
  PASS  mutants      2 of 2 items passed, 585 s
  PASS  ir           2 of 2 items passed, 627 s
  PASS  lvs          11 of 11 items passed, 805 s
  PASS  drc          3 of 3 items passed, 837 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS sccd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goals hold the workload's frame time (13,008 cycles against 14,000) and
the die area to the outline frozen with the RTL (3,431,968 um2 against
3,432,000 um2).

2. Figures
==========

The main figures of the run are listed below, from ``report.json`` of
``build/signoff_a_rec``.

===============================  ====================  ==========================
Figure                           Value                 Limit
===============================  ====================  ==========================
Setup slack, func slow           +0.629 ns             0
Setup slack, shift slow          +5.021 ns             0
Hold slack, worst (func fast)    +0.051 ns             0
Main-clock mean arrival          2.091 ns              2.7 ns at every sink
Register skew                    0.170 ns
Port register skew               0.084 ns              3% of period or 500 ps
Clock slew, typical              50.2 ps               150 ps
Power, workload                  71.17 mW
Static IR drop, VDD              0.115% (1.38 mV)      3%
Static IR drop, VSS              0.090% (1.08 mV)      3%
Standard-cell area               966,743 um2
Utilization (cells, macros)      57.4%
Die area                         3,431,968 um2         3,432,000 um2 (goal)
Lines and branches covered       99.6%, 99.3%          90%
Mutants caught                   96.7%, 90.0%          85%, 70%
Frame cycles                     13,008                14,000
===============================  ====================  ==========================

The static drop is fed over every TopMetal1 pin shape of the block, so it is
the block's own share. The chip top's grid drop adds to it.

The run before it, C2, was made on the layout of commit 49db4b9 (figures in
commit 1b205ea) and also gave SIGNOFF PASS, with setup +1.033 ns, hold
+0.068 ns, 71.3 mW, an IR drop of 0.114% and 965,417 um2 of standard cells
on the same outline. The layout was built again because change B needs the
saturation, serving and STATUS decode nets, which synthesis had folded into
other logic (Revision B Engineering Change Record, section 3). The RTL now
keeps five named nets, and synthesis grew by 189 cells (33,592 against
33,403). With the core sized from the measured area, this moved the die one
site column past the outline goal (3,433,400 um2, run A1), so the floorplan
now holds the outline measured at RTL freeze. The rebuilt layout has
0.404 ns less setup slack, on the inner SISO paths of section 6.

3. Rebuild from a clean checkout
================================

Release 1.1 was rebuilt in the same way from a fresh clone of commit
73cf229, with HOME unset, an empty ``build/`` and the release bars on both
runs. It took 27 min 5 s in all, and every step passed (make exit 0).
Revision A's DEF was again c91324c7... and revision B's 9304af3e..., both
byte for byte those of runs A2 and B5. Every project check of both revisions
passed (spare count 26 cells, equivalence of the changed layout, scan shift,
latest sink 2.230 and 2.233 ns, XOR below Metal1), and the release runs gave
SIGNOFF PASS sccd: 30 passed and SIGNOFF PASS sccd_respin: 31 passed, record
included in both. The paragraphs below are those of release 1.0.

``make signoff`` ran in a fresh clone of commit 865bb64 with HOME unset and
an empty ``build/``, with the release bars set on both runs (``SIGNOFF`` and
``SIGNOFF_B`` given ``--release`` on the make command line). It took
30 min 32 s in all on this machine, beside one other job. Every step passed
(make exit 0), with the results below.

- Synthesis, layout and revision B's change gave the same DEF of each
  revision byte for byte as the recorded runs (SHA-256 c91324c7... and
  3a77cb4a...).
- Every project check of revision A passed: vectors, unit testbenches,
  four-state reset check and its fault, floorplan and scan targets, scan
  shift (2,382 shifts), insertion delay (latest sink 2.230 ns), SRAM input
  hold at both corners and spare-cell reach.
- The release run of revision A gave SIGNOFF PASS sccd: 30 passed, record
  included (16 figures within 2% of ``runs/signoff.csv``).
- Every project check of revision B passed: patched unit testbenches, spare
  count (26 cells) and its fault, equivalence of the changed layout to the
  patched RTL, scan shift, clock report (latest sink 2.231 ns), XOR below
  Metal1 and its fault.
- The release run of revision B gave SIGNOFF PASS sccd_respin: 31 passed,
  record included.

The LVS extractor, which crashed in the previous session's clean rebuild
with HOME unset, ran to a pass in both runs, since the Makefile now sets HOME
when it is missing. A first clean rebuild of commit 6d6a40b, before the
design review of revision B, had passed the same way in 29 min 39 s.

The earlier rebuild was made on the layout of run C2, before the kept nets
and the held outline. ``make signoff``
ran in a clean clone of commit 1181800 with HOME unset. It rebuilt the layout
to the same DEF, byte for byte, passed every project check and 29 of the
sign-off checks, record included (all figures within 2% of the
``runs/signoff.csv`` of that time). LVS stopped there because the layout
extractor crashed (exit -11) before reading the GDS. The same LVS check
passed on that layout with HOME set, both to the usual folder and to an
empty one, so the Makefile now sets HOME when it is missing.

4. Not checked by this run
==========================

Scan shift, the four-state reset check, insertion delay at every sink, SRAM
input hold per corner, spare-cell reach and the floorplan targets are the
project's own checks, run by ``make signoff`` beside the command and recorded
in The Project's Own Checks, Revision A. Power comes from a simulation
without cell delays, so glitch power is left out. The SRAMs are black boxes
in DRC and LVS. The kit's extra DRC rules are left out of the whole run and
ran once on its GDS with ``make drc-full`` (Sign-off of Revision B, section
4, gives both revisions).

5. Slack per clock and interface
================================

This section and the next give further figures of the same run, from its
reports in ``build/signoff_a_rec``.

The run writes a slack table (``sta.tsv``) for each mode and corner, with the
worst path into every endpoint, its check and its startpoint. The table gives
the clock of every flip-flop through its clock-tree sinks. The clock of a
macro pin or a clock-gate enable is taken from the SDC audit that the run
writes for the same mode. ``python3 scripts/timing_figures.py
build/signoff_a_rec`` prints the two tables below. It checks the worst setup
and hold of each clock against the path groups of ``setup.rpt`` and
``hold.rpt``, and it stops on any difference, on a missing file and on a line
that it cannot parse. It was seen to fail, with exit status 1 and no table,
on a copy of the run with one slack value replaced by ``n/a`` and on a copy
without the slack table of shift mode at the fast corner::

  timing_figures: build/timing_figures/bad_line/timing/func/typ_1p20V_25C/sta.tsv:3698: 'n/a' is not a number
  timing_figures: build/timing_figures/missing/timing/shift/fast_1p32V_m40C/sta.tsv is missing

The worst slack of each clock in each mode and corner is listed below. The
table is generated by ``scripts/timing_figures.py`` from the run folder
``build/signoff_a_rec``.

=====  ===============  ===========  ==========  =========  =============  ============
Mode   Corner           Clock        Setup (ns)  Hold (ns)  Recovery (ns)  Removal (ns)
=====  ===============  ===========  ==========  =========  =============  ============
func   slow_1p08V_125C  clk          +0.629      +0.179     +3.594         +1.395
func   slow_1p08V_125C  hclk         +6.053      +0.397     +7.073         +0.461
func   slow_1p08V_125C  clk to hclk  +7.223      cut        none           none
func   slow_1p08V_125C  hclk to clk  +5.021      cut        none           none
func   typ_1p20V_25C    clk          +2.773      +0.112     +5.242         +0.844
func   typ_1p20V_25C    hclk         +6.834      +0.220     +7.482         +0.253
func   typ_1p20V_25C    clk to hclk  +7.657      cut        none           none
func   typ_1p20V_25C    hclk to clk  +6.328      cut        none           none
func   fast_1p32V_m40C  clk          +3.312      +0.051     +6.112         +0.557
func   fast_1p32V_m40C  hclk         +7.291      +0.131     +7.709         +0.143
func   fast_1p32V_m40C  clk to hclk  +7.908      cut        none           none
func   fast_1p32V_m40C  hclk to clk  +7.060      cut        none           none
shift  slow_1p08V_125C  clk          +26.496     +0.179     +25.070        +0.401
shift  slow_1p08V_125C  hclk         +27.686     +0.397     +28.706        +0.461
shift  slow_1p08V_125C  clk to hclk  +7.223      cut        none           none
shift  slow_1p08V_125C  hclk to clk  +5.021      cut        none           none
shift  typ_1p20V_25C    clk          +27.746     +0.112     +26.779        +0.230
shift  typ_1p20V_25C    hclk         +28.467     +0.220     +29.115        +0.253
shift  typ_1p20V_25C    clk to hclk  +7.657      cut        none           none
shift  typ_1p20V_25C    hclk to clk  +6.328      cut        none           none
shift  fast_1p32V_m40C  clk          +28.470     +0.051     +27.687        +0.139
shift  fast_1p32V_m40C  hclk         +28.924     +0.131     +29.342        +0.143
shift  fast_1p32V_m40C  clk to hclk  +7.908      cut        none           none
shift  fast_1p32V_m40C  hclk to clk  +7.060      cut        none           none
=====  ===============  ===========  ==========  =========  =============  ============

Setup and hold cover the paths that start and end on the clock, ports
included. A crossing row holds the paths between the clocks, which the SDC
bounds to 8.333 ns without clock latency and whose hold it cuts. Recovery and
removal are timed at the asynchronous clear pins. In shift mode the worst
setup is the crossing from ``hclk`` to ``clk`` (+5.021 ns), because both
clocks run at 40 ns there while the crossings keep their bound. In func mode
``rst_n`` starts on no clock and is bounded by a maximum delay of 5.0 ns, so
its paths are given only in the interface table.

The worst slack at the ports of each interface, over both modes and the three
corners, is listed below. The table is generated by
``scripts/timing_figures.py`` from the run folder ``build/signoff_a_rec``.

===========  ==========  ========================  =========  ===========================  ===============
Interface    Setup (ns)  Worst setup at            Hold (ns)  Worst hold at                Inputs in table
===========  ==========  ========================  =========  ===========================  ===============
West stream  +1.529      func slow, s_axis_tvalid  +0.082     func fast, s_axis_tdata[61]  130, 129 of 130
East stream  +1.796      func slow, m_axis_tready  +0.138     func fast, m_axis_tready     1, 1 of 1
AHB-Lite     +6.053      func slow, ahb_hsize[0]   +0.131     func fast, ahb_haddr[5]      25, 34 of 41
Test ports   +3.462      func slow, scan_in[3]     +0.102     func fast, scan_in[7]        9, 9 of 9
Main reset   +4.278      func slow, rst_n          +0.139     shift fast, rst_n            1, 1 of 1
===========  ==========  ========================  =========  ===========================  ===============

Recovery and removal count as setup and hold in the row of their reset, so
``hresetn`` is part of the AHB-Lite row and ``rst_n`` has its own. The removal
of ``rst_n`` is not checked in func mode, because its synchronizer takes the
release. Its hold figure therefore comes from shift mode, where
``test_mode`` hands the port straight to the flip-flops.

The slack table keeps one path per endpoint, so a path from an input appears
only where it is the worst path into its register. The last column counts the
inputs that start a listed setup and hold path, out of those that reach a
register in some mode. The paths of the remaining inputs were not reported by
the run: 16 AHB-Lite inputs for setup, 7 for hold, and ``s_axis_tlast`` for
hold. Twelve AHB-Lite inputs (``ahb_htrans[0]``, ``ahb_hwdata[16:11]`` and
``ahb_hwdata[31:27]``) load nothing, and ``scan_en`` and ``test_mode`` are
held constant in both modes, so no path starts at them. Every output is an
endpoint and is listed in full.

6. Worst paths
==============

The five worst setup paths of func mode at the slow corner are quoted below
from ``setup.rpt`` of the same run, without the clock-tree lines. Paths S2 to
S4 share the startpoint and most cells of path S1.

Path S1 (+0.629 ns)::

  Startpoint: u_inner.u_extrinsic.posterior_q[0][1]$_DFF_P_
  Endpoint: u_inner.u_extrinsic.best_zero_q[1][4]$_DFF_P_
       6   51.6334    0.3359    0.5623    2.7675 ^ u_inner.u_extrinsic.posterior_q[0][1]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
       5   18.5248    0.1350    0.2466    4.3538 ^ u_inner._13726_/X (sg13g2_a21o_1)
       6   21.0720    0.2290    0.2681    6.7330 v u_inner._13815_/Y (sg13g2_nand2_1)
       8   34.3224    0.1910    0.2381    8.9891 v u_inner._14457_/Y (sg13g2_inv_1)
                      0.0593    0.0004    9.2899 v u_inner.u_extrinsic.best_zero_q[1][4]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                               -0.3402    9.9187   library setup time
                                          0.6288   slack (MET)

Paths S2 to S4 (+0.647 to +0.678 ns)::

  Endpoint: u_inner.u_extrinsic.best_zero_q[1][2]$_DFF_P_
                      0.0511    0.0002    9.2740 v u_inner.u_extrinsic.best_zero_q[1][2]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                          0.6471   slack (MET)
  Endpoint: u_inner.u_extrinsic.best_zero_q[1][1]$_DFF_P_
                      0.1768    0.0009    9.2339 ^ u_inner.u_extrinsic.best_zero_q[1][1]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                          0.6590   slack (MET)
  Endpoint: u_inner.u_extrinsic.best_zero_q[1][9]$_DFF_P_
                      0.0658    0.0005    9.2388 v u_inner.u_extrinsic.best_zero_q[1][9]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                          0.6777   slack (MET)

Path S5 (+0.679 ns)::

  Startpoint: u_inner.read_data_q[189]$_DFF_P_
  Endpoint: u_inner.u_extrinsic.posterior_q[2][9]$_DFF_P_
       5   58.0412    0.2121    0.5197    2.7626 ^ u_inner.read_data_q[189]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
       6   30.4407    0.2052    0.3117    4.5229 ^ u_inner._15454_/X (sg13g2_mux2_1)
       1    3.2666    0.0944    0.2157    9.1273 ^ u_inner._22184_/X (sg13g2_xor2_1)
                      0.0944    0.0003    9.1276 ^ u_inner.u_extrinsic.posterior_q[2][9]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                               -0.3357    9.8064   library setup time
                                          0.6788   slack (MET)

The five worst hold paths of func mode at the fast corner are quoted below
from ``hold.rpt``. Paths H2 and H5 share the startpoint of the path before
them.

Path H1 (+0.051 ns)::

  Startpoint: u_fstore.data_q[108]$_DFF_P_
  Endpoint: u_fstore.fs_hi1.u_macro
                      0.0222    0.0006    0.8844 ^ u_fstore.data_q[108]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       1    2.8927    0.0163    0.0639    1.0919 ^ hold18607/X (sg13g2_buf_4)
       2   17.8699    0.0520    0.0629    1.1548 ^ rebuffer11531/X (sg13g2_buf_1)
                      0.0694    0.0013    1.1562 ^ u_fstore.fs_hi1.u_macro/A_DIN[44] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                      0.0165    0.0002    0.7300 ^ u_fstore.fs_hi1.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                0.3591    1.1056   library hold time
                                          0.0506   slack (MET)

Path H2 (+0.057 ns)::

  Endpoint: u_fstore.fs_hi0.u_macro
                      0.0694    0.0014    1.1562 ^ u_fstore.fs_hi0.u_macro/A_DIN[44] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                      0.0163    0.0005    0.7241 ^ u_fstore.fs_hi0.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                0.3591    1.0996   library hold time
                                          0.0566   slack (MET)

Path H3 (+0.077 ns)::

  Startpoint: u_fstore.address_q[23]$_DFF_P_
  Endpoint: u_fstore.fs_hi0.u_macro
                      0.0224    0.0008    0.8821 ^ u_fstore.address_q[23]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       1   13.9898    0.0429    0.1037    1.1168 ^ hold18542/X (sg13g2_dlygate4sd1_1)
                      0.0573    0.0013    1.1181 ^ u_fstore.fs_hi0.u_macro/A_ADDR[5] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                      0.0163    0.0005    0.7241 ^ u_fstore.fs_hi0.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                0.3007    1.0412   library hold time
                                          0.0769   slack (MET)

Paths H4 and H5 (+0.077 ns)::

  Startpoint: u_xbar.mask_low_q[0]$_DFF_P_
  Endpoint: u_xbar.xb0.u_macro
                      0.0259    0.0016    0.8652 ^ u_xbar.mask_low_q[0]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
       2   11.8148    0.0373    0.0617    1.0800 ^ hold18642/X (sg13g2_buf_1)
                      0.0498    0.0010    1.0810 ^ u_xbar.xb0.u_macro/B_BM[7] (RM_IHPSG13_2P_512x16_c2_bm_bist)
                      0.0498    0.0011    1.0811 ^ u_xbar.xb0.u_macro/B_BM[6] (RM_IHPSG13_2P_512x16_c2_bm_bist)
                      0.0188    0.0011    0.7008 ^ u_xbar.xb0.u_macro/B_CLK (RM_IHPSG13_2P_512x16_c2_bm_bist)
                                0.2828    1.0036   library hold time
                                          0.0774   slack (MET)

The logic that limits each path is named in the table below.

====  =======  ==============================  ================================================
Path  Slack    Limiting logic                  Cause
====  =======  ==============================  ================================================
S1    +0.629   Inner SISO, maxima tree of      Three levels of 12-bit maxima from
               ``u_extrinsic``                 ``posterior_q`` to ``best_zero_q`` (39 cells)
S2    +0.647   Inner SISO, maxima tree of      Same tree as S1, bit 2 of ``best_zero_q[1]``
               ``u_extrinsic``
S3    +0.659   Inner SISO, maxima tree of      Same tree as S1, bit 1 of ``best_zero_q[1]``
               ``u_extrinsic``
S4    +0.678   Inner SISO, maxima tree of      Same tree as S1, bit 9 of ``best_zero_q[1]``
               ``u_extrinsic``
S5    +0.679   Inner SISO, posterior adder     Stored beta plus alpha, compare with the
               of ``u_extrinsic``              tone-pair gap, select and add the symbol sum
                                               (37 cells)
H1    +0.051   Frame-store SRAM ``fs_hi1``,    Macro clock 0.154 ns ahead of the register and
               write-data input hold           0.359 ns of macro hold
H2    +0.057   Frame-store SRAM ``fs_hi0``,    The same write-data register as H1
               write-data input hold
H3    +0.077   Frame-store SRAM ``fs_hi0``,    Address register through one delay cell
               address input hold
H4    +0.077   Crossbar bank ``xb0``,          Bank clock 0.164 ns ahead of the register and
               write-mask input hold           0.283 ns of macro hold
H5    +0.077   Crossbar bank ``xb0``,          The same mask register at the next mask bit
               write-mask input hold
====  =======  ==============================  ================================================

No recursion, SRAM read, port or crossing is among the five worst paths of
either kind. The next paths of each kind in the slack table of func mode at
the slow corner are the outer SISO recursions (backward metric of unit 1 at
+0.775 ns, ``alpha_state`` at +0.928 ns), the SRAM reads (+1.379 to +1.507 ns
into the capture registers), the west stream input (+1.529 ns) and the
crossing from ``hclk`` to ``clk`` (+5.021 ns).

If the clock had to rise, the inner SISO marginals would be split first. They
are feed-forward and touch no recursion. Retiming ``posterior_q`` into the
tree adds no latency, and a register between the second and third level of
maxima adds one cycle per inner pass. The posterior stage of S5 is
feed-forward as well. Its sum of alpha and stored beta can be formed a cycle
earlier from the next alpha and the buffer's read data, since the inner
recursions have +2.775 ns (``beta``) and +2.906 ns (``alpha``). The outer
recursions would limit next, and the code fixes them to one cycle, so their
add, compare and select would have to get shorter, for example by modulo
normalization in place of the final subtraction. The SRAM reads would follow,
and they would call for an earlier macro clock. Hold at a driven SRAM input
is checked against the macro's own clock pin, as path H1 shows (data at
1.156 ns against ``A_CLK`` at 0.730 ns plus 0.359 ns of macro hold). A larger
lead moves that requirement earlier with the macro's edge, so it adds hold
slack at the SRAM inputs, and costs setup there instead: the pin registers'
data must arrive before the earlier edge. Those inputs have about 5 ns of
setup slack, so a lead of a few tenths of a nanosecond more leaves them far
from binding. (An earlier version of this record said that a lead costs hold
at every driven SRAM input; that was wrong.) The port paths lose the whole change of period because
their budgets are fixed, and they would need new budgets with the neighbouring
blocks.
