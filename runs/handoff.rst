.. ============================================================================
.. handoff.rst   Hand-off views of revision A and their comparison
.. ============================================================================

==============================
Hand-off Views, Revision A
==============================

1. Views
========

``make handoff-a`` writes the views of revision A into ``build/handoff/a``
from ``build/pnr/sccd.def`` and ``build/pnr/sccd.gds``. The run compared
here read the DEF with SHA-256 ``6a039712...`` and the GDS ``7dee9656...``,
the same files as the last sign-off run. ``make handoff-b`` writes revision
B from ``build/eco`` in the same way, and ``make handoff`` builds both. The
views are listed below.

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
(``ihp-sg13g2.{min,nom,max}.magic.rules``) extract 790.9, 897.0 and
1,001.0 pF on this layout, so 0.882 and 1.116 of their own nominal, but 2.44
times the reference set's total. Their level is therefore not used, only
their spread. The parasitic views take the reference extraction and scale
every capacitance by 0.88, 1.00 and 1.12. Resistance is not scaled (the
kit's sets move it by 2.4%), and the vias take the technology LEF's
resistance. The slow corner is timed with ``cmax``, the typical corner with
``nominal`` and the fast corner with ``cmin``, as in sign-off.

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
clock-to-output and clock-tree arcs nominal (section 5).

==========================================  ===================  ===================  ===================
Quantity (ns), Liberty / flat               Slow                 Typical              Fast
==========================================  ===================  ===================  ===================
``clk`` insertion, latest sink              2.0541 / 2.0541      1.3101 / 1.3101      0.9092 / 0.9092
``clk`` insertion, earliest sink            1.4545 / 1.4545      0.9273 / 0.9273      0.6462 / 0.6462
``hclk`` insertion, latest sink             0.4016 / 0.4016      0.2584 / 0.2584      0.1799 / 0.1799
``m_axis_tvalid`` clock-to-output, late     2.6741 / 2.6735      1.6946 / 1.6945      1.1517 / 1.1513
``ahb_hrdata[0]`` clock-to-output, late     0.9469 / 0.9463      0.5937 / 0.5934      0.3971 / 0.3967
``s_axis_tready`` clock-to-output, early    3.5407 / 3.5409      2.1706 / 2.1708      1.4410 / 1.4411
``ahb_haddr[0]`` setup to ``hclk``          1.5813 / 1.5807      0.9641 / 0.9626      0.6204 / 0.6189
``ahb_haddr[10]`` hold to ``hclk``          -0.0462 / -0.0462    -0.0164 / -0.0164    -0.0076 / -0.0076
``s_axis_tdata[0]`` setup to ``clk``        -0.8324 / -0.8324    -0.5385 / -0.5385    -0.3879 / -0.3879
``s_axis_tdata[0]`` hold to ``clk``         1.2229 / 1.2229      0.7832 / 0.7832      0.5389 / 0.5388
==========================================  ===================  ===================  ===================

The largest difference is 1.5 ps, on the setup of ``ahb_haddr[0]`` at the
typical and fast corners. The earliest ``clk`` sink is an SRAM clock pin, which the
tree clocks about 0.5 ns ahead of the registers.

3.2 Timing against sign-off
---------------------------

Sign-off's latest register sink on ``clk`` is compared below with the
latest sink of the models. Sign-off drives the clock port with
``sg13g2_buf_2``, the models do not, and the flat timing of the hand-off
parasitics gives the share of that driver.

==============  =======  ========  ==========  ============  =========
Corner          Liberty  Sign-off  Difference  Port driver   Remainder
==============  =======  ========  ==========  ============  =========
Slow            2.0541   2.1338    -0.0797     -0.0885       +0.0088
Typical         1.3101   1.3622    -0.0521     -0.0548       +0.0027
Fast            0.9092   0.9412    -0.0320     -0.0332       +0.0012
==============  =======  ========  ==========  ============  =========

Sign-off's own written constraints (``effective.sdc`` of each corner) were
read into OpenROAD with the hand-off parasitics in place of sign-off's. With
sign-off's parasitics the same session gives sign-off's figures to 0.1 ps
(slow corner, every endpoint below), so the differences below are the
extraction's alone. The slacks are at the slow corner, in ns.

====================================  ===============  ===============  ======
Endpoint, check                       Sign-off         Hand-off SPEF    Change
====================================  ===============  ===============  ======
``m_axis_tvalid``, output setup       3.6004           3.5951           -5 ps
``m_axis_tvalid``, output hold        0.5817           0.5864           +5 ps
``ahb_hrdata[0]``, output setup       7.5451           7.5415           -4 ps
``s_axis_tready``, output setup       2.9888           2.9800           -9 ps
``ahb_haddr[0]``, setup               6.1048           6.0799           -25 ps
``ahb_haddr[10]``, hold               0.3922           0.3961           +4 ps
``s_axis_tdata[0]``, setup            3.4991           3.4997           +1 ps
``m_axis_tready``, setup              1.8220           1.7990           -23 ps
Worst setup, functional mode          0.9189           0.8569           -62 ps
Worst hold, functional mode           0.1877           0.1916           +4 ps
====================================  ===============  ===============  ======

The extraction of the hand-off is 3.4% above sign-off's at every corner
(section 3.4), so its slow setup reads 62 ps short on the worst path, which
lies inside the inner SISO, and within 25 ps at the ports.

3.3 Abstract
------------

The abstract has 278 pins, as the DEF has, and every pin shape lies exactly
where the DEF places it (276 signal pins on Metal2 and Metal3 at the die
edge, and the 29 ``VDD`` and 29 ``VSS`` straps on TopMetal1). Its size is the
die, 2,265.12 x 1,515.78 um, and it has no shape on TopMetal2. Antenna areas
are summed from the cell LEFs over the cells that each pin's net reaches in
the DEF, and named on the highest layer of the net's wiring inside the
block, where the gates first join the pin. The result is listed below.

=====================================  =====  ===============================
Pins                                   Count  Areas (um2)
=====================================  =====  ===============================
Inputs with a gate area                186    0.1092 to 1.4508
Outputs with a diffusion area          78     0.7068 or 0.7086
Inputs with a diode as well            4      diffusion 2.0154
Unread inputs, reaching no cell        12     none
Supply pins                            2      not applicable
=====================================  =====  ===============================

Every input ends at one buffer or delay cell at the pin, so a top-level
route to it sees only that cell's gate (0.1807 um2 for ``sg13g2_buf_1``,
1.4508 um2 for the ``sg13g2_buf_16`` root buffer on ``clk``) and needs a
diode of its own at the top when it is long. The four inputs with an
``sg13g2_antennanp`` on their net (``s_axis_tdata[45]``, ``[54]``, ``[60]``,
``[109]``) also carry its 2.0154 um2 of diffusion, which the top's checker
credits against the same route. An output sees the diffusion of its driving
buffer. The 12 unread inputs (``ahb_htrans[0]``, ``ahb_hwdata[11:16]``,
``ahb_hwdata[27:31]``) connect to no cell and carry no antenna statement.

Three pins were checked by hand against the DEF and the cell LEFs.

=====================  ==========================================  ===============================
Pin                    Net in the DEF                              Abstract
=====================  ==========================================  ===============================
``ahb_haddr[0]``       ``input8836`` (``sg13g2_buf_1``) A, gate    ANTENNAGATEAREA 0.180700,
                       0.1807; wiring on Metal1 to Metal3          LAYER Metal3
``s_axis_tdata[109]``  ``input8889`` (``sg13g2_dlygate4sd1_1``)    ANTENNADIFFAREA 2.015400 and
                       A, gate 0.1092; ``ANTENNA_1`` A,            ANTENNAGATEAREA 0.109200,
                       diffusion 2.0154; wiring up to Metal4       LAYER Metal4
``m_axis_tvalid``      ``output9076`` (``sg13g2_buf_1``) X,        ANTENNADIFFAREA 0.708600,
                       diffusion 0.7086; wiring on Metal3          LAYER Metal3
=====================  ==========================================  ===============================

The router's abstract writer already gives these areas, with the partial
metal areas inside the block and the cumulative ratios. OpenROAD's writer on
the same DEF gives no antenna statement at all. The project's script
recomputes both areas and their layer for every pin, fails on any
difference, and adds them where the abstract lacks them. It agreed with the
router's abstract on all 268 statements, and on OpenROAD's abstract it added
the same 186 gate and 82 diffusion areas.

3.4 Parasitics
--------------

The total capacitance of each SPEF view is compared below with sign-off's
parasitics of the same corner. Both extract 44,855 and 44,843 nets, the
difference being the 12 unread inputs, which have no wire.

===============  =============  ==============  =====
RC corner        Hand-off (pF)  Sign-off (pF)   Ratio
===============  =============  ==============  =====
cmax (slow)      411.481        397.779         1.034
nominal (typ)    367.394        355.160         1.034
cmin (fast)      323.306        312.540         1.034
===============  =============  ==============  =====

The views stand in the ratios 1.12 and 0.88 to the nominal one, as built.
The router's extractor books less of the capacitance to ground (204.4 pF
against 273.9 pF in sign-off's nominal file) and more as coupling (163.0
against 81.2 pF), and sums 3.4% higher. Resistance agrees to 0.4% (8,236 against 8,267 kOhm in all).

3.5 Netlists, layout and constraints
------------------------------------

The DEF holds 364,836 components: 318,915 fill cells and 45,921 others (8
SRAMs, 4 antenna diodes, 3,293 tie cells). ``sccd.v`` has 45,921
instances and ``sccd_pg.v`` 364,836, both equal to the DEF master by
master, and both parse in Yosys. The GDS view has the input's SHA-256.

The SDC views were read without the sign-off helper by the standalone
OpenSTA, on ``sccd.v`` and the SPEF view of each corner. Its worst slacks are
compared below with sign-off's, in ns (setup / hold).

==========  ===============  ===============  ===============  ===============
Mode        Slow, hand-off   Slow, sign-off   Fast, hand-off   Fast, sign-off
==========  ===============  ===============  ===============  ===============
func        0.857 / 0.192    0.919 / 0.188    3.343 / 0.066    3.350 / 0.064
shift       4.939 / 0.192    4.983 / 0.188    7.032 / 0.066    7.045 / 0.064
==========  ===============  ===============  ===============  ===============

At the typical corner the views give 2.777 / 0.128 (func) and 6.281 /
0.128 (shift) against sign-off's 2.790 / 0.125 and 6.305 / 0.125. Each port
budget refers to one register per clock for all three corners
(``u_inner.u_buffer.g_entry[13].stored[15]$_DFF_P_`` on ``clk``,
``u_ahb.request_address[11]$_DFFE_PP_`` on ``hclk``), where sign-off picks one
per corner. The driving cells name no library, so each corner takes its
own ``sg13g2_buf_2``.

4. Checks Seen to Fail
======================

Both checks that the hand-off build runs were seen to fail once on a bad
input.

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

``make handoff-a`` took 33 to 40 s on four threads, at a peak of 0.7 GB,
of which the extraction took 1.6 s. Two builds from the same DEF gave
identical views. ``make handoff-fault`` took 30 s.

- The timing models carry no OCV on delay arcs and the block's 5% on
  checks. A top that derates cell delays by 5% then times the block as
  sign-off did, and it must not derate the block's checks again.
- The router's timer and OpenROAD's time an output budget with a reference
  pin differently. With sign-off's constraints and the same parasitics the
  router gave 3.408 ns on ``m_axis_tvalid`` at the slow corner, where
  OpenROAD gave 3.595 ns, because the router takes the reference pin's early
  clock path with credit for the shared trunk and OpenROAD the late one. A
  top-level timer other than OpenROAD may read the output budgets of the SDC
  views this way. Input budgets agree to 2 ps, except the hold of
  ``ahb_haddr[0]`` (0.697 against 0.726 ns), where the two timers give one
  ``sg13g2_a22oi_1`` arc 26 ps apart.
- The model writer leaves out exceptions with ``-to``. The only ones are
  the crossings between ``clk`` and ``hclk``, and no port has an arc to the
  other clock, so no arc changes.
- The Liberty area is the sum of the instances (3,067,414 um2), not the
  outline (3,433,467 um2).

6. Open
=======

- Revision B is not built, since its ECO has not landed. The recipe ran once
  on a trial ECO database and passed the view check, but its figures are
  not recorded.
- No timing model of the shift mode is written. In the functional models
  ``scan_en`` and ``test_mode`` are held at 0 and have no arcs.
- The sign-off run compared here ended in FAIL on the die-area goal alone
  (3.4334e6 against 3.432e6 um2). Its timing checks passed.
