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
handoff`` builds both. The current views were built with the layout and
engineering-change targets held, one revision after the other, by ``make -o
pnr-final handoff-a HANDOFF_A_ACTIVITY=build/signoff_a_rec/activity/activity.tcl``
and ``make -o eco handoff-b``. Their inputs are listed below, as each build
writes them to ``logs/inputs.txt``. Each layout is the one that the
revision's recorded sign-off run read, A2 for revision A and B5 for revision
B, and the activity is that of the same run (section 3.8). Every figure of
sections 3 to 5 is from this build unless it names another.

========  ===========================  ===========================  ===========================
Revision  DEF (SHA-256)                GDS (SHA-256)                Activity (SHA-256)
========  ===========================  ===========================  ===========================
A         ``c91324c7...``              ``529666f4...``              ``6f672eb2...``, run A2
B         ``9304af3e...``              ``63aa4caf...``              ``34a366bb...``, run B5
========  ===========================  ===========================  ===========================

Revision A's DEF is the one that run A2 read. Its GDS was merged again from
the same DEF after run A2, which read ``24fc8e58...``, and an earlier build of
the views read ``e1d8378a...``. Such merges differ only in the time stamps of
the file and cell headers (352 of 7,724,729 records between ``e1d8378a...``
and the current file). Revision B's DEF and GDS are the files that run B5
read. Run B3 read the earlier form of change A (DEF ``3a77cb4a...``). The
views are listed below.

=================  ======================================  ==============================================
View               File                                    Content
=================  ======================================  ==============================================
Layout             ``sccd.gds``                            Copy of the revision's GDS
Abstract           ``sccd.lef``                            Pins, every used layer blocked over the
                                                           outline, antenna areas on every signal pin
                                                           that reaches a cell
Timing, func       ``sccd_slow_1p08V_125C.lib``,           Functional mode, one corner per session,
                   ``sccd_typ_1p20V_25C.lib``,             from the constraints without driving cells,
                   ``sccd_fast_1p32V_m40C.lib``            with the block's leakage at the corner
Timing, shift      ``sccd_shift_slow_1p08V_125C.lib``,     Scan shift mode, built in the same way from
                   ``sccd_shift_typ_1p20V_25C.lib``,       the shift constraints, with the same leakage
                   ``sccd_shift_fast_1p32V_m40C.lib``
Netlist            ``sccd.v``, ``sccd_pg.v``               Without fill cells and supplies, and with
                                                           every cell and ``VDD``, ``VSS``
Parasitics         ``sccd_cmax.spef``,                     Extracted by OpenROAD with the kit's nominal
                   ``sccd_nominal.spef``,                  rules, as sign-off extracts, then scaled to
                   ``sccd_cmin.spef``                      each RC corner
Constraints        ``sccd_func.sdc``,                      Plain SDC, port budgets resolved to a
                   ``sccd_shift.sdc``                      reference register for all corners
=================  ======================================  ==============================================

2. Corners
==========

The kit's reference extraction rules (``IHP_rcx_patterns.rules``) are the
flow's and sign-off's, and hold a single nominal model. The kit's three other
rule sets (``ihp-sg13g2.{min,nom,max}.magic.rules``) extracted 790.9, 897.0
and 1,001.0 pF on the layout of run A1, so 0.882 and 1.116 of their own
nominal, but 2.44 times the reference set's total. Their level is therefore
not used, only their spread. That extraction was not repeated on the current
layouts. The parasitic views take the reference extraction and scale every
capacitance by 0.88, 1.00 and 1.12, as sign-off does. Resistance is not
scaled (the kit's sets move it by 2.4%). The slow corner is timed with
``cmax``, the typical corner with ``nominal`` and the fast corner with
``cmin``, as in sign-off.

3. Comparison with the Block's Own Figures
===========================================

The views of section 1 are compared below with flat timing on the same
layout and with the recorded sign-off runs, A2 for revision A and B5 for
revision B (reports in ``build/signoff_a_rec`` and ``build/signoff_b_rec``).
``make handoff-compare`` runs the flat sessions and comparisons of this
section for both revisions from the current views and writes their reports
to ``build/handoff_compare``: ``a/report.txt`` and ``b/report.txt``,
``*/spef_*.txt``, ``*/abstract.txt``, ``spef_revisions.txt`` and
``revisions.txt``, with the session logs in ``*/logs``. Its sign-off folders
default to ``build/signoff/sccd`` and ``build/signoff/sccd_respin``, where
``make signoff`` leaves them, and the figures below were made with
``HANDOFF_A_SIGNOFF=build/signoff_a_rec HANDOFF_B_SIGNOFF=build/signoff_b_rec``
in 6 min 20 s to 6 min 53 s over three runs, on four threads a session. The target fails where a Liberty arc
of section 3.1 is more than 5 ps from flat timing, or where a log, report or
figure is missing. Section 3.4 also gives the cause of the extraction difference of an earlier build,
whose parasitics came from the router's extractor.

3.1 Timing models against flat timing
-------------------------------------

Each Liberty value below is read from the table at zero input and clock
transition, and for outputs at the load of the constraints plus the pin's
own capacitance. The flat value comes from the router's timer on the same
layout, parasitics and libraries, with ideal port transitions. Delay arcs
are compared without OCV, and checks with the 5% OCV of the constraints,
because the model writer folds the derates into setup and hold but leaves
clock-to-output and clock-tree arcs nominal (section 5). The figures of
revision A's current views are listed below (``build/handoff_compare/a/report.txt``).

==========================================  ===================  ===================  ===================
Quantity (ns), Liberty / flat               Slow                 Typical              Fast
==========================================  ===================  ===================  ===================
``clk`` insertion, latest sink              2.0871 / 2.0871      1.3330 / 1.3330      0.9178 / 0.9178
``clk`` insertion, earliest sink            1.4152 / 1.4152      0.9087 / 0.9087      0.6325 / 0.6325
``hclk`` insertion, latest sink             0.4092 / 0.4092      0.2652 / 0.2652      0.1877 / 0.1877
``m_axis_tvalid`` clock-to-output, late     2.6901 / 2.6897      1.7030 / 1.7022      1.1522 / 1.1516
``ahb_hrdata[0]`` clock-to-output, late     0.9620 / 0.9614      0.6060 / 0.6057      0.4084 / 0.4080
``s_axis_tready`` clock-to-output, early    3.6004 / 3.6023      2.2410 / 2.2427      1.5121 / 1.5129
``ahb_haddr[0]`` setup to ``hclk``          1.5914 / 1.5906      0.9767 / 0.9749      0.6123 / 0.6107
``ahb_haddr[10]`` hold to ``hclk``          -0.0486 / -0.0486    -0.0133 / -0.0133    -0.0012 / -0.0012
``s_axis_tdata[0]`` setup to ``clk``        -1.1468 / -1.1468    -0.7394 / -0.7394    -0.5265 / -0.5265
``s_axis_tdata[0]`` hold to ``clk``         1.5136 / 1.5136      0.9755 / 0.9755      0.6743 / 0.6743
==========================================  ===================  ===================  ===================

The largest difference is 1.9 ps, on the early clock-to-output of
``s_axis_tready`` at the slow corner. The earliest ``clk`` sink is an SRAM
clock pin (``xb3``), which the tree clocks about 0.6 ns ahead of the
registers. Revision B's models agree with its flat timing to 1.8 ps
(``ahb_haddr[0]`` setup at the typical corner, and the early clock-to-output
of ``s_axis_tready`` at the slow corner). On the arcs above they differ from
revision A's by 3.5 ps at most (latest ``clk`` sink, slow corner), except on
``s_axis_tready``. Its clock-to-output is up to 9 ps longer at the slow
corner and 6 to 10 ps shorter at the fast one, because change A rewires the
register that drives it. The earlier build of the views, on the router's
extraction and with run B3's layout for revision B, had the models 52 to
68 ps apart on this pin at the slow corner. The differences over the whole
models are given in the Alnitak-SCCD Integration Notes, section 1.

3.2 Timing against sign-off
---------------------------

Sign-off's latest register sink on ``clk`` is compared below with the
latest sink of the models. Sign-off drives the clock port with
``sg13g2_buf_2``, the models do not, and the flat timing of the hand-off
parasitics gives the share of that driver. The figures are those of revision
A's current views against run A2.

==============  =======  ========  ==========  ============  =========
Corner          Liberty  Sign-off  Difference  Port driver   Remainder
==============  =======  ========  ==========  ============  =========
Slow            2.0871   2.1759    -0.0888     -0.0883       -0.0005
Typical         1.3330   1.3879    -0.0549     -0.0546       -0.0003
Fast            0.9178   0.9508    -0.0330     -0.0331       +0.0001
==============  =======  ========  ==========  ============  =========

Revision B gives the same differences and remainders within 0.1 ps, against
the sinks of run B5 (2.1794, 1.3893 and 0.9508 ns). The earlier build, on the
router's extraction, left remainders of up to 3.3 ps.

Sign-off's own written constraints (``effective.sdc`` of each corner, in fF)
were read into OpenROAD once with the hand-off parasitics and once with
sign-off's. With sign-off's parasitics the session gives the slacks of
sign-off's ``sta.tsv`` to 0.05 ps (slow corner, every endpoint below that
``sta.tsv`` lists, and the worst slacks), in both revisions. With the
hand-off parasitics it gives the same slacks to 0.1 ps, because the views
now equal sign-off's parasitics net by net (section 3.4). One column for
each revision therefore serves both. The earlier build of revision A's views
is given beside them. The slacks are at the slow corner, in ns.

====================================  ================  ================  =====================
Endpoint, check                       A, A2 and views   B, B5 and views   A, earlier build
====================================  ================  ================  =====================
``m_axis_tvalid``, output setup       3.6119            3.6125            3.6024
``m_axis_tvalid``, output hold        0.5696            0.5691            0.5779
``ahb_hrdata[0]``, output setup       7.5334            7.5334            7.5302
``s_axis_tready``, output setup       2.9756            2.9677            2.9717
``ahb_haddr[0]``, setup               6.0540            6.0540            6.0189
``ahb_haddr[10]``, hold               0.4011            0.4011            0.4041
``s_axis_tdata[0]``, setup            3.7797            3.7790            3.7831
``m_axis_tready``, setup              1.7956            1.7951            1.7738
Worst setup, functional mode          0.6288            0.6288            0.5282
Worst hold, functional mode           0.1789            0.1789            0.1821
====================================  ================  ================  =====================

The earlier build read 3.5 to 3.6% more capacitance than sign-off at every
corner (section 3.4), so its slow setup read 101 ps short on the worst path,
which is the inner SISO path that limits sign-off too
(``best_zero_q[1][4]``), and up to 35 ps off at the ports.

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
difference, and adds them where the abstract lacks them. On the current views
of both revisions it agreed with the router's abstract on all 269 statements,
and on OpenROAD's abstract, which has none, it added the same 186 gate and 83
diffusion areas (``build/handoff_compare/a/abstract.txt`` and ``b``).

3.4 Parasitics
--------------

The earlier build read 3.5 to 3.6% more capacitance than sign-off at every
corner. Its parasitics came from the router's own extraction engine, and
sign-off runs OpenROAD's extractor. Both read the same DEF with the same
rules file and model, and neither input explains the gap. Sign-off sets the
cut resistances (22 ohm for Cont, 20 ohm for Via1 to Via4, 4 and 2.2 ohm for
TopVia1 and TopVia2) to the values that the technology LEF also gives, and it
scales its outer corners by 1.12 and 0.88 through the capacitance unit of
the SPEF, where the views scale each value by the same factors. Resistance
agreed to 0.4%.

``scripts/spef_compare.py`` compared the earlier nominal view with sign-off's
nominal file net by net and fitted each net's difference to its wiring in the
DEF. Almost every net reads higher (44,119 of 44,680 by more than 0.01 fF),
with a median ratio of 1.075 and 0.972 to 1.475 between the 1st and 99th
percentiles. The excess goes with the vias, 0.049, 0.029, 0.056 and 0.099 fF
for each Via1 to Via4 (15.5 pF in all), against -2.8 pF on the wire lengths
(R2 0.54). Long wires without neighbours also read higher. ``net10259``, a
442 um Metal5 wire without any coupling in either file, reads 40.08 fF
against 35.10 fF. The router's engine also keeps couplings that sign-off's
extractor grounds below 0.1 fF (1,274,482 coupling entries against 801,216),
so it books 2.16 times the coupling and 0.74 times the ground capacitance.
The router's extraction settings and its older engines were tried, and none
came within 0.7% of sign-off's total (Alnitak-SCCD Toolset, section 7).

The views are therefore extracted by OpenROAD (``scripts/handoff_parasitics.tcl``)
with the rules and model that sign-off uses. The totals are compared below
with sign-off's files, for revision A before and after the change and for
revision B after it. The "Before" column is the earlier build on the router's
extraction, and the others are the current build and runs A2 and B5
(``scripts/spef_compare.py``, ``build/handoff_compare/*/spef_*.txt``).

==============================  ==========  ==========  ============  ==========  ============
Figure                          A, before   A, after    Sign-off, A2  B, after    Sign-off, B5
==============================  ==========  ==========  ============  ==========  ============
Nets                            44,692      44,680      44,680        44,701      44,701
Capacitance (pF)                361.643     349.159     349.159       351.789     351.789
To ground (pF)                  205.299     276.856     276.856       278.346     278.346
Coupling (pF)                   156.344     72.303      72.303        73.442      73.442
Resistance (kOhm)               8,248.3     8,278.4     8,278.4       8,289.9     8,289.9
Nets more than 0.01 fF off      44,119      0                         0
cmax (slow) capacitance (pF)    405.040     391.058     391.058       394.003     394.003
cmin (fast) capacitance (pF)    318.246     307.260     307.260       309.574     309.574
Worst setup, func, slow (ns)    0.527       0.628       0.629         0.628       0.629
Worst setup, shift, slow (ns)   4.982       5.021       5.021         5.020       5.020
Worst hold, func, fast (ns)     0.052       0.050       0.051         0.050       0.051
==============================  ==========  ==========  ============  ==========  ============

After the change the nominal view of each revision equals sign-off's net by
net, and the outer views differ from sign-off's by 0.5 aF at most, from the
rounding of the scaled values. The 12 unread inputs, which have no wire, no
longer appear. The slacks of the views are those of the SDC sessions
(``logs/sdc_*.log``), all three corners loaded, with the port drivers.
Revision B's nominal view holds 2.630 pF more than revision A's
(``build/handoff_compare/spef_revisions.txt``). Of the
nets that both hold, 2,640 differ by more than 0.01 fF, on the nets that
change A routed again and their neighbours, the largest being
``u_in.write_pointer[4]`` with 147.3 fF more.

3.5 Netlists, layout and constraints
------------------------------------

The DEF of either revision holds 365,705 components: 319,946 fill cells and
45,759 others (8 SRAMs, 5 antenna diodes, 3,287 tie cells). ``sccd.v`` has
45,759 instances and ``sccd_pg.v`` 365,705, both equal to the DEF master by
master. ``sccd.v`` links in Yosys against the Liberty views of each corner,
and ``sccd_pg.v`` parses. Each GDS view has its input's SHA-256. These counts
were taken again on the current views of both revisions.

The SDC views were read without the sign-off helper by the standalone
OpenSTA, on ``sccd.v`` and the SPEF view of each corner. Its worst slacks on
the current views are compared below with those of runs A2 and B5, in ns
(setup / hold).

========  ==========  ===============  ===============  ===============  ===============
Revision  Mode        Slow, hand-off   Slow, sign-off   Fast, hand-off   Fast, sign-off
========  ==========  ===============  ===============  ===============  ===============
A         func        0.629 / 0.179    0.629 / 0.179    3.311 / 0.051    3.312 / 0.051
A         shift       5.021 / 0.179    5.021 / 0.179    7.060 / 0.051    7.060 / 0.051
B         func        0.629 / 0.179    0.629 / 0.179    3.311 / 0.051    3.312 / 0.051
B         shift       5.020 / 0.179    5.020 / 0.179    7.060 / 0.051    7.060 / 0.051
========  ==========  ===============  ===============  ===============  ===============

At the typical corner revision A's views give 2.774 / 0.112 (func) and
6.328 / 0.112 (shift) against run A2's 2.773 / 0.112 and 6.328 / 0.112, and
revision B's give 2.626 / 0.112 and 6.328 / 0.112 against run B5's
2.625 / 0.112 and 6.328 / 0.112. The views therefore agree with sign-off to
1 ps in every mode and corner, where the earlier build read up to 101 ps
less setup slack. Each port budget refers to one register per clock for all
three corners (``u_inner.u_buffer.g_entry[0].stored[3]$_DFF_P_`` on ``clk``
and ``u_ahb.request_write_data[18]$_DFFE_PP_`` on ``hclk``, in both
revisions), where sign-off picks one per corner. The driving cells name no
library, so each corner takes its own ``sg13g2_buf_2``.

3.6 Clock tree and layout
-------------------------

The clock figures of both revisions are listed below. They were taken by the
router's timer with the block's functional constraints, which drive the clock
ports as sign-off does, over the register sinks of the sign-off helper's list
(9,460 on ``clk`` and 80 on ``hclk``, without the SRAM clock pins), once on
the hand-off parasitics and once on sign-off's (``build/handoff_compare/*/report.txt``).
Both give the same figures to 0.1 ps in each revision, so one column each
serves. The register skew and worst sink slew that runs A2 and B5 report are
within 0.9 ps of these (0.170 and 0.171 ns, 50.2 ps). The column of the
earlier build is revision B on the router's extraction and run B3's layout.
Times are in ns.

====================================  ============  ============  ================
Figure                                A, A2, views  B, B5, views  B, earlier build
====================================  ============  ============  ================
``clk`` mean arrival, slow            2.0908        2.0915        2.0979
``clk`` mean arrival, typical         1.3391        1.3395        1.3432
``clk`` mean arrival, fast            0.9213        0.9215        0.9236
``hclk`` mean arrival, slow           0.4588        0.4588        0.4635
``clk`` register skew, slow           0.1690        0.1705        0.1664
``clk`` register skew, fast           0.0858        0.0858        0.0846
``clk`` worst sink slew, typical      0.0502        0.0502        0.0515
====================================  ============  ============  ================

The worst slew lies on the same pin in every case
(``u_fstore.fs_hi1.read_data[56]``). The DEF and GDS views of revision B are
the files that run B5 read, so its placement, routing, DRC and LVS results
hold for them as they stand, as run A2's do for revision A's DEF. Each DEF
holds the 45,751 placed cells (966,743 um2) and the eight macros
(954,336 um2) that runs A2 and B5 report.

3.7 Shift-mode models
---------------------

Each shift model is written in a session of its own per corner, from
``constraints/sccd_shift.sdc`` without its driving cells, with the same
parasitics view as the functional model of that corner. Both modes give
every one of the 276 signal pins a group, and ``scan_en`` and ``test_mode``
have no arc in either, since each mode holds them constant. The arcs of the
two modes differ on ``rst_n``, which has a hold check as well in the shift
models, because test mode takes it straight to the flip-flops. The clock-tree
arcs are the same in both modes. The sessions' own worst slacks in the
current build, without the port drivers, are listed below in ns
(setup / hold, ``logs/liberty_*.log``).

========  ========  ===============  ===============  ===============
Revision  Mode      Slow             Typical          Fast
========  ========  ===============  ===============  ===============
A         func      0.628 / 0.119    2.805 / 0.067    3.342 / 0.033
A         shift     5.021 / 0.119    6.328 / 0.067    7.060 / 0.033
B         func      0.628 / 0.120    2.688 / 0.068    3.342 / 0.033
B         shift     5.020 / 0.120    6.327 / 0.068    7.060 / 0.033
========  ========  ===============  ===============  ===============

Against the earlier build on the router's extraction, the functional port
arcs of revision A moved by 31 ps at most (``ahb_hsize[2]`` setup, slow) and
the internal minimum period of ``clk`` by 101 ps at the slow corner. Run B5's
layout of revision B also moved the clock-to-output of ``s_axis_tready`` by
64 ps at the slow corner against run B3's layout. Sections 3.1 and 3.2 give
the arcs of the current views.

3.8 Power
---------

``scripts/handoff_power.tcl`` prices each corner on the routed layout, with
that corner's libraries and parasitics view and the functional constraints
with their drivers and loads. Every pin gets the transition rate and duty of
the workload simulation of the revision's last sign-off run (four frames,
442 us, 53,041 ``clk`` cycles). All 168,208 pins were found by name in both
revisions. The router's timer and OpenROAD each price every corner
(``logs/power_router_*.log``, ``logs/power_openroad_*.log``), and
``scripts/handoff_power.py`` writes the router's leakage into both timing
models of the corner and tabulates the split (``logs/power.txt``). The
typical corner, which sign-off judges, is compared below with sign-off, in
mW.

=====================  ========  =========  ========  ========  ==========
Revision A, typical    Internal  Switching  Leakage   Total     Sequential
=====================  ========  =========  ========  ========  ==========
Router's timer         47.271    13.316     0.01465   60.601    18.249
OpenROAD               57.665    13.290     0.01465   70.970    28.630
Sign-off, run A2       57.838    13.315     0.01465   71.168    28.806
=====================  ========  =========  ========  ========  ==========

OpenROAD comes within 0.28% of sign-off. Its remaining 0.20 mW lie in the
sequential (0.18 mW) and SRAM (0.02 mW) groups and were not traced. The
router's timer gives 10.4 mW less internal power, nearly all of it on the
flip-flops. The clock pin of each scan flop has internal power groups with
conditions and one without, and on an idle flop the table of the one without
equals that of the condition that holds (10.8 fJ a transition for
``sg13g2_sdfrbpq_1``). OpenROAD adds the two, the router's timer counts one.
On ``u_ahb.ahb_hrdata[10]$_DFFE_PN0P_``, whose D and Q stay at 0 with
1.2e8 clock transitions a second, OpenROAD gives 2.601 uW and the router's
timer 1.290 uW, which is the table's 10.8 fJ times that rate. Switching power
and leakage agree to 0.2% and 0.03%.

Revision B is priced with the activity of run B5, which simulated the
netlist of the same layout, and is compared below with run B5 in the same
way, in mW.

=====================  ========  =========  ========  ========  ==========
Revision B, typical    Internal  Switching  Leakage   Total     Sequential
=====================  ========  =========  ========  ========  ==========
Router's timer         47.266    13.324     0.01466   60.605    18.249
OpenROAD               57.627    13.299     0.01465   70.940    28.597
Sign-off, run B5       57.803    13.324     0.01466   71.141    28.777
=====================  ========  =========  ========  ========  ==========

OpenROAD comes within 0.28% of run B5 (71.14 mW), as it does of run A2. The
0.20 mW between them again lie in the sequential (0.18 mW) and SRAM
(0.02 mW) groups. The earlier build priced revision B with run B3's activity,
recorded on the netlist of the earlier form of change A. That activity
differs from run B5's on 20 of its 168,484 entries, all pins of spare cells of the
change, and no power figure of ``logs/power.txt`` moved by 0.001 mW or more
with the new activity. Only the last digit of revision B's leakage at the slow
and fast corners changed (69.697 to 69.696 and 32.692 to 32.691 uW).

The integration notes give both timers' figures and direct the top to
OpenROAD's, which are the basis of sign-off's power and drop checks and the
higher of the two. The leakage that the timing models of the current build
carry is listed below, in uW.

========  ===============  =============  ===============
Revision  Slow             Typical        Fast
========  ===============  =============  ===============
A         69.675           14.652         32.687
B         69.696           14.655         32.691
========  ===============  =============  ===============

The fast corner leaks about twice as much as the typical one, because the
kit's fast libraries do (118.5 against 63.0 pW for ``sg13g2_inv_1``). The
leakage is weighted by the workload's pin states. Each model states it as
``cell_leakage_power`` and as an unconditional ``leakage_power`` group on
``VDD``, in the library's unit of 1 pW, with a comment line that names the
power run it came from. OpenSTA, reading each model alone under a wrapper
netlist, reports the stated leakage once for all twelve models.

4. Checks Seen to Fail
======================

The view check now also parses every timing model, requires the leakage in
its cell and group with the name of its power run, requires every
``scan_in`` pin of a shift model to have a setup check, refuses arcs on
``scan_en`` and ``test_mode``, compares the pins and leakage of the two
modes of each corner, and reads each model back in OpenSTA under a wrapper
netlist, whose leakage must equal the stated one to 0.1%. The current views
pass it (15 of 15 for each revision, ``logs/check.log``). ``make
handoff-fault`` builds revision A's views again into ``build/handoff/fault``
with an empty GDS, and ``make handoff-fault-power`` copies revision A's
views, removes the ``cell_leakage_power`` line of one shift model and checks
the copy. Each target passes only if the check fails. The abstract check was
given its bad input by hand, on a copy of revision A's router abstract, in a
folder outside the project's targets (``build/handoff_cmp5/fault_abstract``).
``make handoff-compare-fault`` copies revision A's comparison logs, makes the
flat clock-to-output of ``m_axis_tvalid`` at the slow corner 10 ps shorter and
compares again. All four ran once on revision A's
current views, with the results below. ``make handoff-fault`` ran as ``make
-o pnr-final handoff-fault``, so that the layout was not built again, and
took 2 min 42 s.

===========================  ====================================  ===========================================
Check                        Bad input                             Result
===========================  ====================================  ===========================================
Views present and whole      empty GDS for revision A              ``FAIL sccd.gds: empty``,
(``handoff-fault``)                                                ``14 passed, 1 failed``, check exit 1,
                                                                   target exit 0
Abstract pins and            abstract with ``ahb_haddr[0]``        two FAIL lines for ``ahb_haddr[0]``
antenna areas                moved by 1 um and its gate area       (shapes differ from the DEF, gate area
                             raised to 0.2807                      0.2807 against the cells' 0.1807),
                                                                   exit 1, no LEF written
Timing models and leakage    the shift model of revision A at      ``FAIL ...: no leakage`` on that model,
(``handoff-fault-power``)    the fast corner without its           ``14 passed, 1 failed``, check exit 1,
                             ``cell_leakage_power`` line           target exit 0
Models against flat timing   flat clock-to-output of               ``FAIL`` on the late clock-to-output of
(``handoff-compare-fault``)  ``m_axis_tvalid``, slow corner,       ``m_axis_tvalid`` (Liberty 2.6901 against
                             10 ps shorter                         flat 2.6797 ns), exit 1, target exit 0
===========================  ====================================  ===========================================

5. Run Times and Findings
=========================

``make -o pnr-final handoff-a`` took 2 min 46 s and ``make -o eco handoff-b``
2 min 44 s, on four threads a session. Of that, OpenROAD's extraction takes
about 15 s and each OpenROAD power run about 30 s, a third of which goes to
setting the activity of every pin. Earlier builds without power and shift
models took 36 s a revision.

- The timing models carry no OCV on delay arcs and the block's 5% on
  checks. A top that derates cell delays by 5% then times the block as
  sign-off did, and it must not derate the block's checks again.
- The router's timer and OpenROAD's time an output budget with a reference
  pin differently. With sign-off's constraints and the same parasitics the
  router gives 3.420 ns on ``m_axis_tvalid`` at the slow corner of revision
  A, where OpenROAD gives 3.612 ns, because the router takes the reference
  pin's early clock path with credit for the shared trunk and OpenROAD the
  late one. A top-level timer other than OpenROAD may read the output budgets
  of the SDC views this way. Input budgets agree to 1 ps.
- The model writer leaves out exceptions with ``-to``. The only ones are
  the crossings between ``clk`` and ``hclk``, and no port has an arc to the
  other clock, so no arc changes.
- The Liberty area is the sum of the instances (3,064,095 um2 in both
  revisions), not the outline (3,431,968 um2).
- The model writer writes no power, so the leakage is added by
  ``scripts/handoff_power.py`` after each model is written.

6. Open
=======

- The views give no glitch power, no power in scan shift and no internal
  power tables in the timing models. The 0.20 mW between OpenROAD and
  sign-off at the typical corner, in both revisions, were not traced.
- Power was compared with sign-off at the typical corner only, which is the
  corner that sign-off prices.
- Static IR drop has no hand-off view, and the skew of the port registers
  was not compared with sign-off's.
- The fault targets and the abstract's bad input exercise revision A's views
  only. Revision B's views pass the same check and were not given a bad
  input.
- Some figures of section 3 are not made by ``make handoff-compare``. The
  GDS record count (352 of 7,724,729 records, section 1) compared a file that
  is no longer kept. The columns and sentences on the earlier build and on
  run B3's layout were measured on views that the current build replaced. The
  link of ``sccd.v`` in Yosys and the parse of ``sccd_pg.v`` (section 3.5) and
  the abstract's bad input (section 4) were run by hand and have no target.
- ``make handoff-compare`` is not part of ``make handoff``, and its
  comparison with flat timing is the only one that it checks against a
  tolerance. The other figures are reported, not checked.
