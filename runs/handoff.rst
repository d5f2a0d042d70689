.. ============================================================================
.. handoff.rst   Hand-off views of both revisions and their comparison
.. ============================================================================

==================================
Hand-off Views, Revisions A and B
==================================

1. Views
========

``make handoff-a`` writes the views of revision A into ``build/handoff/a``
from ``build/pnr/sccd.def`` and ``build/pnr/sccd.gds``, and ``make handoff-b``
writes revision B into ``build/handoff/b`` from ``build/eco``. ``make
handoff`` builds both. The views compared here were built with the layout and
engineering-change targets held (``make -o pnr-final -o eco handoff-a
handoff-b``) from the inputs below. Those of revision B were built again in
the same way after change A's acceptance window was bounded.

========  ===========================  ===========================  ========================================
Revision  DEF (SHA-256)                GDS (SHA-256)                Sign-off run compared
========  ===========================  ===========================  ========================================
A         ``c91324c7...``              ``e1d8378a...``              Run A2, ``build/signoff_a_rec``
B         ``3a77cb4a...``              ``c6d8a4f7...``              Run B3, ``build/signoff_b_rec``
========  ===========================  ===========================  ========================================

Both DEF files, and the GDS of revision B, are the ones that their sign-off
runs read. The GDS of revision A was merged again from the same DEF after run
A2, so its SHA-256 differs from the ``24fc8e58...`` that A2 read. A later
merge of the same DEF differs from it only in the time stamps of the file and
cell headers (352 records of 7,724,729). The file that A2 read was not kept,
so it was not compared byte for byte. The views are listed below.

=================  ==================================  ==============================================
View               File                                Content
=================  ==================================  ==============================================
Layout             ``sccd.gds``                        Copy of the revision's GDS
Abstract           ``sccd.lef``                        Pins, every used layer blocked over the
                                                       outline, antenna areas on every signal pin
                                                       that reaches a cell
Timing             ``sccd_slow_1p08V_125C.lib``,       Functional mode, one corner per session,
                   ``sccd_typ_1p20V_25C.lib``,         from the constraints without driving cells
                   ``sccd_fast_1p32V_m40C.lib``
Netlist            ``sccd.v``, ``sccd_pg.v``           Without fill cells and supplies, and with
                                                       every cell and ``VDD``, ``VSS``
Parasitics         ``sccd_cmax.spef``,                 Extracted at the kit's nominal rules, then
                   ``sccd_nominal.spef``,              scaled to each RC corner
                   ``sccd_cmin.spef``
Constraints        ``sccd_func.sdc``,                  Plain SDC, port budgets resolved to a
                   ``sccd_shift.sdc``                  reference register for all corners
=================  ==================================  ==============================================

2. Corners
==========

The kit's reference extraction rules (``IHP_rcx_patterns.rules``) are also
the flow's, and hold a single nominal model. The kit's three other rule sets
(``ihp-sg13g2.{min,nom,max}.magic.rules``) extracted 790.9, 897.0 and
1,001.0 pF on the layout of run A1, so 0.882 and 1.116 of their own nominal,
but 2.44 times the reference set's total. Their level is therefore not used,
only their spread. That extraction was not repeated on the current layouts.
The parasitic views take the reference extraction and scale every
capacitance by 0.88, 1.00 and 1.12. Resistance is not scaled (the kit's sets
move it by 2.4%), and the vias take the technology LEF's resistance. The
slow corner is timed with ``cmax``, the typical corner with ``nominal`` and
the fast corner with ``cmin``, as in sign-off.

3. Comparison with the Block's Own Figures
===========================================

3.1 Timing models against flat timing
-------------------------------------

Each Liberty value below is read from the table at zero input and clock
transition, and for outputs at the load of the constraints plus the pin's
own capacitance. The flat value comes from the router's timer on the same
layout, parasitics and libraries, with ideal port transitions. Delay arcs
are compared without OCV, and checks with the 5% OCV of the constraints,
because the model writer folds the derates into setup and hold but leaves
clock-to-output and clock-tree arcs nominal (section 5). The figures of
revision A are listed below.

==========================================  ===================  ===================  ===================
Quantity (ns), Liberty / flat               Slow                 Typical              Fast
==========================================  ===================  ===================  ===================
``clk`` insertion, latest sink              2.0906 / 2.0906      1.3347 / 1.3347      0.9185 / 0.9185
``clk`` insertion, earliest sink            1.4207 / 1.4207      0.9137 / 0.9137      0.6353 / 0.6353
``hclk`` insertion, latest sink             0.4131 / 0.4131      0.2675 / 0.2675      0.1892 / 0.1892
``m_axis_tvalid`` clock-to-output, late     2.7003 / 2.7004      1.7086 / 1.7083      1.1557 / 1.1552
``ahb_hrdata[0]`` clock-to-output, late     0.9693 / 0.9685      0.6102 / 0.6098      0.4106 / 0.4103
``s_axis_tready`` clock-to-output, early    3.6061 / 3.6081      2.2438 / 2.2455      1.5130 / 1.5140
``ahb_haddr[0]`` setup to ``hclk``          1.6218 / 1.6210      0.9931 / 0.9913      0.6216 / 0.6200
``ahb_haddr[10]`` hold to ``hclk``          -0.0473 / -0.0473    -0.0124 / -0.0124    -0.0006 / -0.0006
``s_axis_tdata[0]`` setup to ``clk``        -1.1523 / -1.1523    -0.7425 / -0.7425    -0.5281 / -0.5281
``s_axis_tdata[0]`` hold to ``clk``         1.5193 / 1.5193      0.9787 / 0.9787      0.6761 / 0.6761
==========================================  ===================  ===================  ===================

The largest difference is 2.0 ps, on the early clock-to-output of
``s_axis_tready`` at the slow corner. The earliest ``clk`` sink is an SRAM
clock pin (``xb3``), which the tree clocks about 0.6 ns ahead of the
registers. Revision B's models agree with its flat timing to the same 2.0 ps.
On the arcs above they differ from revision A's by 1.3 ps at most, except on
``s_axis_tready``, whose clock-to-output is 52 to 68 ps longer at the slow
corner and 13 to 17 ps longer at the fast one. In revision B ``tready_q`` also
drives the spare flop and NOR2 of the acceptance window.

3.2 Timing against sign-off
---------------------------

Sign-off's latest register sink on ``clk`` is compared below with the
latest sink of the models. Sign-off drives the clock port with
``sg13g2_buf_2``, the models do not, and the flat timing of the hand-off
parasitics gives the share of that driver. The figures are revision A's.

==============  =======  ========  ==========  ============  =========
Corner          Liberty  Sign-off  Difference  Port driver   Remainder
==============  =======  ========  ==========  ============  =========
Slow            2.0906   2.1759    -0.0853     -0.0886       +0.0033
Typical         1.3347   1.3879    -0.0532     -0.0547       +0.0015
Fast            0.9185   0.9508    -0.0323     -0.0332       +0.0009
==============  =======  ========  ==========  ============  =========

Revision B gives the same differences and remainders within 0.2 ps, against
the sinks of run B3 (2.1769, 1.3884 and 0.9509 ns).

Sign-off's own written constraints (``effective.sdc`` of each corner, in fF)
were read into OpenROAD with the hand-off parasitics in place of sign-off's.
With sign-off's parasitics the same session gives sign-off's figures to
0.1 ps (slow corner, every endpoint below that the slack table lists, and the
worst slacks), so the differences below are the extraction's alone. The
slacks are at the slow corner, in ns.

====================================  ======================  ===========  ======================  ===========
Endpoint, check                       A: sign-off, hand-off   Change (ps)  B: sign-off, hand-off   Change (ps)
====================================  ======================  ===========  ======================  ===========
``m_axis_tvalid``, output setup       3.6119, 3.6024          -10          3.6122, 3.6021          -10
``m_axis_tvalid``, output hold        0.5696, 0.5779          +8           0.5693, 0.5781          +9
``ahb_hrdata[0]``, output setup       7.5334, 7.5302          -3           7.5334, 7.5302          -3
``s_axis_tready``, output setup       2.9756, 2.9717          -4           2.9190, 2.9008          -18
``ahb_haddr[0]``, setup               6.0540, 6.0189          -35          6.0540, 6.0189          -35
``ahb_haddr[10]``, hold               0.4011, 0.4041          +3           0.4011, 0.4041          +3
``s_axis_tdata[0]``, setup            3.7797, 3.7831          +3           3.7792, 3.7831          +4
``m_axis_tready``, setup              1.7956, 1.7738          -22          1.7954, 1.7741          -21
Worst setup, functional mode          0.6288, 0.5282          -101         0.6288, 0.5282          -101
Worst hold, functional mode           0.1789, 0.1821          +3           0.1789, 0.1821          +3
====================================  ======================  ===========  ======================  ===========

The extraction of the hand-off is 3.5 to 3.6% above sign-off's at every
corner (section 3.4), so its slow setup reads 101 ps short on the worst path,
which is the inner SISO path that limits sign-off too
(``best_zero_q[1][4]``), and within 35 ps at the ports.

3.3 Abstract
------------

The abstract has 278 pins, as the DEF has, and every pin shape lies exactly
where the DEF places it (276 signal pins on Metal2 and Metal3 at the die
edge, and the 29 ``VDD`` and 30 ``VSS`` straps on TopMetal1). Its size is the
die, 2,264.16 x 1,515.78 um, and it has no shape on TopMetal2. The abstracts
of both revisions are identical, because the change touches no pin and no
net that reaches one. Antenna areas are summed from the cell LEFs over the
cells that each pin's net reaches in the DEF, and named on the highest layer
of the net's wiring inside the block, where the gates first join the pin.
The result is listed below.

=====================================  =====  ===============================
Pins                                   Count  Areas (um2)
=====================================  =====  ===============================
Inputs with a gate area                186    0.1092 to 1.4508
Outputs with a diffusion area          78     0.7068 or 0.7086
Inputs with a diode as well            5      diffusion 2.0154
Unread inputs, reaching no cell        12     none
Supply pins                            2      not applicable
=====================================  =====  ===============================

Every input ends at one buffer or delay cell at the pin, so a top-level
route to it sees only that cell's gate (0.1807 um2 for ``sg13g2_buf_1``,
1.4508 um2 for the ``sg13g2_buf_16`` root buffer on ``clk``) and needs a
diode of its own at the top when it is long. The five inputs with an
``sg13g2_antennanp`` on their net (``s_axis_tdata[40]``, ``[45]``, ``[50]``,
``[52]``, ``[61]``) also carry its 2.0154 um2 of diffusion, which the top's
checker credits against the same route. An output sees the diffusion of its
driving buffer. The 12 unread inputs (``ahb_htrans[0]``,
``ahb_hwdata[11:16]``, ``ahb_hwdata[27:31]``) connect to no cell and carry no
antenna statement.

Three pins were checked by hand against the DEF and the cell LEFs.

=====================  ==========================================  ===============================
Pin                    Net in the DEF                              Abstract
=====================  ==========================================  ===============================
``ahb_haddr[0]``       ``input8836`` (``sg13g2_buf_1``) A, gate    ANTENNAGATEAREA 0.180700,
                       0.1807; wiring on Metal1 to Metal3          LAYER Metal3
``s_axis_tdata[45]``   ``input8946`` (``sg13g2_buf_1``) A, gate    ANTENNADIFFAREA 2.015400 and
                       0.1807; ``ANTENNA_4`` A, diffusion          ANTENNAGATEAREA 0.180700,
                       2.0154; wiring up to Metal5                 LAYER Metal5
``m_axis_tvalid``      ``output9076`` (``sg13g2_buf_1``) X,        ANTENNADIFFAREA 0.708600,
                       diffusion 0.7086; wiring up to Metal4       LAYER Metal4
=====================  ==========================================  ===============================

The router's abstract writer already gives these areas, with the partial
metal areas inside the block and the cumulative ratios. OpenROAD's writer on
the same DEF gives no antenna statement at all. The project's script
recomputes both areas and their layer for every pin, fails on any
difference, and adds them where the abstract lacks them. On both revisions it
agreed with the router's abstract on all 269 statements, and on OpenROAD's
abstract it added the same 186 gate and 83 diffusion areas.

3.4 Parasitics
--------------

The total capacitance of each SPEF view is compared below with sign-off's
parasitics of the same corner, which are its nominal extraction scaled by
1.12 and 0.88. The hand-off views extract 12 nets more than sign-off (44,692
against 44,680 for revision A, 44,714 against 44,702 for revision B), the 12
unread inputs, which have no wire.

===============  ==========================  =====  ==========================  =====
RC corner        A: hand-off, sign-off (pF)  Ratio  B: hand-off, sign-off (pF)  Ratio
===============  ==========================  =====  ==========================  =====
cmax (slow)      405.040, 391.058            1.036  407.957, 393.990            1.035
nominal (typ)    361.643, 349.159            1.036  364.247, 351.777            1.035
cmin (fast)      318.246, 307.260            1.036  320.537, 309.564            1.035
===============  ==========================  =====  ==========================  =====

The router's extractor books less of the capacitance to ground (205.3 pF
against 276.9 pF in sign-off's nominal file of revision A) and more as
coupling (156.3 against 72.3 pF), and sums 3.6% higher. Resistance agrees to
0.4% (8,248 against 8,278 kOhm for revision A, 8,260 against 8,291 for
revision B).

3.5 Netlists, layout and constraints
------------------------------------

The DEF of either revision holds 365,705 components: 319,946 fill cells and
45,759 others (8 SRAMs, 5 antenna diodes, 3,287 tie cells). ``sccd.v`` has
45,759 instances and ``sccd_pg.v`` 365,705, both equal to the DEF master by
master. ``sccd.v`` links in Yosys against the Liberty views, and
``sccd_pg.v`` parses. Each GDS view has its input's SHA-256.

The SDC views were read without the sign-off helper by the standalone
OpenSTA, on ``sccd.v`` and the SPEF view of each corner. Its worst slacks are
compared below with sign-off's, in ns (setup / hold).

========  ==========  ===============  ===============  ===============  ===============
Revision  Mode        Slow, hand-off   Slow, sign-off   Fast, hand-off   Fast, sign-off
========  ==========  ===============  ===============  ===============  ===============
A         func        0.528 / 0.182    0.629 / 0.179    3.303 / 0.052    3.312 / 0.051
A         shift       4.982 / 0.182    5.021 / 0.179    7.048 / 0.052    7.060 / 0.051
B         func        0.528 / 0.182    0.629 / 0.179    3.303 / 0.052    3.312 / 0.051
B         shift       4.982 / 0.182    5.020 / 0.179    7.048 / 0.052    7.060 / 0.051
========  ==========  ===============  ===============  ===============  ===============

At the typical corner revision A's views give 2.760 / 0.115 (func) and
6.308 / 0.115 (shift) against sign-off's 2.773 / 0.112 and 6.328 / 0.112,
and revision B's give 2.616 / 0.115 and 6.307 / 0.115 against 2.615 / 0.112
and 6.328 / 0.112. Each port budget refers to one register per clock for all
three corners (``u_inner.u_buffer.g_entry[0].stored[48]$_DFF_P_`` in
revision A and ``g_entry[0].stored[25]`` in revision B on ``clk``,
``u_ahb.request_write_data[26]$_DFFE_PP_`` on ``hclk``), where sign-off
picks one per corner. The driving cells name no library, so each corner
takes its own ``sg13g2_buf_2``.

3.6 Clock tree and layout of revision B
---------------------------------------

The clock figures of run B3 are compared below with the same figures on the
hand-off parasitics. They were taken by the router's timer with the block's
functional constraints, which drive the clock ports as sign-off does, over
the register sinks of the sign-off helper's list (9,460 on ``clk`` and 80 on
``hclk``, without the SRAM clock pins). With sign-off's parasitics the same
session gives run B3's figures to 0.7 ps. Times are in ns.

====================================  ========  ========  ==========
Figure                                Hand-off  Sign-off  Difference
====================================  ========  ========  ==========
``clk`` mean arrival, slow            2.0979    2.0915    +0.0064
``clk`` mean arrival, typical         1.3432    1.3397    +0.0035
``clk`` mean arrival, fast            0.9236    0.9215    +0.0021
``hclk`` mean arrival, slow           0.4635    0.4588    +0.0047
``clk`` register skew, slow           0.1664    0.1705    -0.0041
``clk`` register skew, fast           0.0846    0.0858    -0.0012
``clk`` worst sink slew, typical      0.0515    0.0502    +0.0013
====================================  ========  ========  ==========

The worst slew lies on the same pin in both
(``u_fstore.fs_hi1.read_data[56]``). The DEF and GDS views are the files that
run B3 read, so its placement, routing, DRC and LVS results hold for them as
they stand. The DEF holds the 45,751 placed cells (966,743 um2) and the eight
macros (954,336 um2) that run B3 reports. No view carries power, because the
Liberty views hold no power tables, so the power and IR drop of run B3
(71.14 mW, 1.384 mV) have nothing to be compared with.

4. Checks Seen to Fail
======================

Both checks that the hand-off build runs were seen to fail once on a bad
input, on the layout of run A1. They were not repeated on the current views,
which pass both (12 of 12 view checks for each revision).

========================  ====================================  ===========================================
Check                     Bad input                             Result
========================  ====================================  ===========================================
Views present and whole   empty GDS for revision A              ``FAIL sccd.gds: empty``,
(``handoff-fault``)                                             ``11 passed, 1 failed``, exit 1
Abstract pins and         abstract with ``ahb_haddr[0]``        two FAIL lines for ``ahb_haddr[0]``
antenna areas             moved by 1 um and its gate area       (shapes differ from the DEF, gate area
                          raised to 0.2807                      0.2807 against the cells' 0.1807),
                                                                exit 1, no LEF written
========================  ====================================  ===========================================

5. Run Times and Findings
=========================

``make -o pnr-final -o eco handoff-a handoff-b`` took 69 s on four threads,
and a repeated ``make handoff-a`` into another folder took 36 s at a peak of
0.66 GB, of which the extraction took 1.7 s. The repeat gave identical
views, except the GDS copy, whose input had been merged again in between.
Revision B's views were later built again alone in 32 s.

- The timing models carry no OCV on delay arcs and the block's 5% on
  checks. A top that derates cell delays by 5% then times the block as
  sign-off did, and it must not derate the block's checks again.
- The router's timer and OpenROAD's time an output budget with a reference
  pin differently. With sign-off's constraints and the same parasitics the
  router gives 3.410 ns on ``m_axis_tvalid`` at the slow corner of revision
  A, where OpenROAD gives 3.602 ns, because the router takes the reference
  pin's early clock path with credit for the shared trunk and OpenROAD the
  late one. A top-level timer other than OpenROAD may read the output budgets
  of the SDC views this way. Input budgets agree to 1 ps.
- The model writer leaves out exceptions with ``-to``. The only ones are
  the crossings between ``clk`` and ``hclk``, and no port has an arc to the
  other clock, so no arc changes.
- The Liberty area is the sum of the instances (3,064,095 um2 in both
  revisions), not the outline (3,431,968 um2).

6. Open
=======

- No timing model of the shift mode is written. In the functional models
  ``scan_en`` and ``test_mode`` are held at 0 and have no arcs.
- The clock figures of section 3.6 were taken for revision B only.
  Revision A was compared with run A2 on its latest ``clk`` sink alone.
- Power and static IR drop have no hand-off view, and the skew of the port
  registers was not compared.
