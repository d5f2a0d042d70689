.. ============================================================================
.. integration.rst   Integration notes for the chip top
.. ============================================================================

==============================
Alnitak-SCCD Integration Notes
==============================

1. Block and Revisions
======================

Alnitak-SCCD (block ``sccd``) is the 16-ary FSK decoder of the terminal's
receive chain. The demodulator abuts its west edge and delivers sixteen tone
energies per symbol on a 128-bit AXI4-Stream. The MAC, one block away to the
east, takes the decoded words on a 32-bit AXI4-Stream. The settings are
written over AHB-Lite from the north on the 60 MHz fabric clock ``hclk``, and
the datapath runs on the 120 MHz main clock ``clk``. The block is one flat
level on IHP SG13G2 with eight SRAMs and one supply.

The block is handed over in two revisions, listed below. The figures in these
notes are of the layouts named in the table, from which the hand-off views
were built, unless a sentence names an earlier layout.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Item
     - Revision A
     - Revision B
   * - Content
     - Routed base
     - Revision A with two metal-only changes on spare cells
   * - Built by
     - ``make pnr-final``
     - ``make eco``, on the routed base database
   * - Layout
     - ``build/pnr/sccd.def``, ``sccd.gds``
     - ``build/eco/sccd.def``, ``sccd.gds``, ``sccd.v``
   * - DEF (SHA-256)
     - c91324c7...
     - 9304af3e...
   * - Outline, pins, supply straps
     - Sections 2 and 4
     - As revision A
   * - ``s_axis_tready``
     - High whenever a pair is free to fill
     - Also falls as the filling pair reaches two free entries while the
       other pair is busy, and beats are taken while ready was high one or
       two cycles before
   * - STATUS bit 1
     - Reserved, reads 0
     - EXT_SATURATED, write 1 to clear
   * - Sign-off
     - SIGNOFF PASS, run A2 (figures recorded in commit 1f58f67, Sign-off of
       Revision A, section 5, reports in ``build/signoff_a_rec``)
     - SIGNOFF PASS, run B5 (figures recorded in commit 6623e50, Sign-off of
       Revision B, section 1, reports in ``build/signoff_b_rec``)

Revision B changes only Metal1 to Metal5 and their vias, and it adds or moves
no cell (Alnitak-SCCD Specification, section 12). Its ports, pin shapes,
outline and supply straps are those of revision A, and
``scripts/pin_table.py`` gives the same tables from both DEFs. The behaviour
at the ports differs in two places, which the Alnitak-SCCD Interface
Description gives in section 8 (Revision B). The input stream expects a source
that registers ``s_axis_tready`` (section 8.1), and STATUS bit 1 becomes
EXT_SATURATED (section 8.2). A source that holds a beat while ready is low, as
revision A allows, must not be used with revision B.

In revision B the paths from ``s_axis_tvalid`` and ``s_axis_tlast`` to the
ready register pass the two gates of the first change, so their setup
requirement grows. The timing models of the two revisions differ at these
pins as listed below (values at zero transition, in ns, from the hand-off
build of ``build/handoff/a`` and ``build/handoff/b`` on the layouts of runs
A2 and B5, compared by ``make handoff-compare`` in
``build/handoff_compare/revisions.txt``).

========================  ======  ==========  ==========
Arc                       Corner  Revision A  Revision B
========================  ======  ==========  ==========
``s_axis_tvalid``, setup  slow    1.106       1.228
``s_axis_tlast``, setup   slow    1.029       1.401
``s_axis_tvalid``, hold   slow    0.972       0.965
``s_axis_tvalid``, setup  fast    0.332       0.366
``s_axis_tlast``, setup   fast    0.252       0.387
========================  ======  ==========  ==========

Every other arc of the models differs by 28 ps at most, and by 3.5 ps or less
except on two pins and on the hold of ``s_axis_tvalid`` at the typical corner
(5.2 ps). The setup and hold of ``scan_in[8]`` differ by up to
28 ps at the slow corner and 10 ps at the fast one, because the net from its
input buffer to the first flop of chain 8 lies among wires that change A
routed again and carries 4.4 fF more. The clock-to-output of
``s_axis_tready`` differs by up to 10 ps, because change A rewires the
register that drives it.

2. Outline and Pins
===================

The outline is a 3:2 rectangle. The core of 2,241.12 x 1,493.10 um (4,669
sites by 395 rows) starts at 11.52 um from the west edge and 11.34 um from the
south edge, and the margin around it carries only the pins. The block has no
power ring. Signal pins lie on Metal2 at the north and south edges and on
Metal3 at the west and east edges, and every group faces the units that use it
(Alnitak-SCCD Specification, section 8.4). The two halves of ``s_axis_tdata``
lie across the frame-store channels CH_L and CH_H, with the handshake across
CH_M. The decoded stream takes the middle third of the east edge and the
AHB-Lite port lies over the bank column. The main clock, its reset and the
scan controls sit at the middle of the south edge, and each scan pair lies
below the strip of its chain.

.. begin pin_table.py pins

The outline and pin table below are generated by ``scripts/pin_table.py`` from
``build/pnr/sccd.def`` (SHA-256 c91324c7...).

The die is 2,264.16 x 1,515.78 um. Its 276 signal pins are listed below in
groups of pins less than 50 um apart, each group from its south or west end.
Positions are pin centres along the edge (y on the west and east edges, x on
the north and south edges), measured from the south-west corner of the die.

.. list-table::
   :header-rows: 1
   :widths: 9 9 17 13 6 46

   * - Edge
     - Layer
     - Span (um)
     - Pitch (um)
     - Pins
     - Order from the south or west end
   * - West
     - Metal3
     - 246.12 to 344.40
     - 1.26 to 1.68
     - 64
     - ``s_axis_tdata[0]`` to ``[63]``
   * - West
     - Metal3
     - 553.56 to 619.92
     - 33.18
     - 3
     - ``s_axis_tlast``, ``s_axis_tready``, ``s_axis_tvalid``
   * - West
     - Metal3
     - 828.66 to 927.36
     - 1.26 to 1.68
     - 64
     - ``s_axis_tdata[64]`` to ``[127]``
   * - North
     - Metal2
     - 1,365.12 to 1,763.04
     - 4.32 to 4.80
     - 88
     - ``hclk``, ``hresetn``, ``ahb_haddr[0]`` to ``[11]``, ``ahb_hready``,
       ``ahb_hsel``, ``ahb_hsize[0]`` to ``[2]``, ``ahb_htrans[0]`` to
       ``[1]``, ``ahb_hwdata[0]`` to ``[31]``, ``ahb_hwrite``,
       ``ahb_hrdata[0]`` to ``[31]``, ``ahb_hreadyout``, ``ahb_hresp``
   * - East
     - Metal3
     - 516.18 to 999.60
     - 13.86 to 14.28
     - 35
     - ``m_axis_tdata[0]`` to ``[31]``, ``m_axis_tlast``, ``m_axis_tready``,
       ``m_axis_tvalid``
   * - South
     - Metal2
     - 146.40 to 156.48
     - 10.08
     - 2
     - ``scan_in[0]``, ``scan_out[0]``
   * - South
     - Metal2
     - 426.72 to 436.80
     - 10.08
     - 2
     - ``scan_in[1]``, ``scan_out[1]``
   * - South
     - Metal2
     - 707.04 to 716.64
     - 9.60
     - 2
     - ``scan_in[2]``, ``scan_out[2]``
   * - South
     - Metal2
     - 986.88 to 996.96
     - 10.08
     - 2
     - ``scan_in[3]``, ``scan_out[3]``
   * - South
     - Metal2
     - 1,122.24 to 1,152.00
     - 9.60 to 10.08
     - 4
     - ``rst_n``, ``clk``, ``scan_en``, ``test_mode``
   * - South
     - Metal2
     - 1,267.20 to 1,277.28
     - 10.08
     - 2
     - ``scan_in[4]``, ``scan_out[4]``
   * - South
     - Metal2
     - 1,547.52 to 1,569.12
     - 1.92 to 10.08
     - 4
     - ``scan_in[5]``, ``scan_out[5]``, ``scan_in[8]``, ``scan_out[8]``
   * - South
     - Metal2
     - 1,827.36 to 1,837.44
     - 10.08
     - 2
     - ``scan_in[6]``, ``scan_out[6]``
   * - South
     - Metal2
     - 2,107.68 to 2,117.76
     - 10.08
     - 2
     - ``scan_in[7]``, ``scan_out[7]``

Every signal pin is one rectangle that touches the die edge, 0.20 x 0.72 um on
Metal2 at the north and south edges and 0.72 x 0.20 um on Metal3 at the west
and east edges.

.. end pin_table.py pins

Every input drives one buffer of its own next to its pin, and every output
comes from a register through such a buffer. The constraints drive every input
with ``sg13g2_buf_2`` and load every output with 10 fF, or 20 fF on
``m_axis_tdata``, ``m_axis_tvalid`` and ``m_axis_tlast``. Twelve inputs reach
no cell (``ahb_htrans[0]``, ``ahb_hwdata[16:11]`` and ``ahb_hwdata[31:27]``),
because no register has a writable bit there and only ``ahb_htrans[1]``
decides a transfer.

3. Clocks
=========

3.1 Clocks and modes
--------------------

The two clocks are listed below. They are asynchronous to each other, and the
block bounds its own crossings. Setup uncertainty is 0.25 ns and hold
uncertainty 0.05 ns on both clocks in both modes, with a derate of 5% early
and late on cells and nets.

========  =========  =================  ===============  ==============  ===========================
Clock     Pin        Mode ``func``      Mode ``shift``   Sinks           Units
========  =========  =================  ===============  ==============  ===========================
``clk``   South, x   8.333 ns           40 ns            9,460           Everything but the front
          1,132.32                                       registers, 12   end
                                                         SRAM pins
``hclk``  North, x   16.667 ns          40 ns            80 registers    AHB-Lite front end and its
          1,365.12                                                       synchronizers
========  =========  =================  ===============  ==============  ===========================

3.2 Insertion delay of clk
--------------------------

Every port budget counts from the mean clock arrival at the block's registers.
The top therefore clocks the demodulator's and the MAC's interface registers
at the arrival of ``clk`` at the block's pin plus the mean insertion delay in
the first row below, and it must not balance them to the latest or the
earliest sink. The first two rows were measured with OpenSTA on the netlist
and parasitic views of revision A of the current hand-off build, from an ideal
edge at the ``clk`` pin and without derate (``make handoff-compare``,
``build/handoff_compare/a/report.txt``). The rows of latest and earliest sink
are the clock-tree arcs of the same build's Liberty views at zero
transition. The last row is the arrival at the reference register of sign-off
run A2, the register nearest the mean over every register clock pin, with
the pin driven by ``sg13g2_buf_2``.

=============================================  =====  =======  =====
Insertion delay of ``clk`` (ns), revision A    Slow   Typical  Fast
=============================================  =====  =======  =====
Mean over the 9,460 register clock pins        2.003  1.285    0.888
Reference register of the SDC views            2.004  1.284    0.889
Latest sink (``max_clock_tree_path``)          2.087  1.333    0.918
Earliest sink, SRAM (``min_clock_tree_path``)  1.415  0.909    0.632
Sign-off reference register, with port driver  2.091  1.339    0.921
=============================================  =====  =======  =====

Revision B's views give the same figures within 3.5 ps
(``build/handoff_compare/b/report.txt``), the largest difference being its
latest sink at the slow corner (2.091 ns), and run B5 gives 2.092, 1.340 and
0.922 ns at its reference register. The earliest sink is an SRAM clock pin,
because the SRAM clocks lead the registers by design (section 3.3). The
difference between the two Liberty arcs is therefore that lead, not skew. The
Hand-off Views, Revisions A and B record (section 3.1) finds the Liberty views
of both revisions within 1.9 ps of flat timing on the same parasitics.

3.3 Cap, skew and SRAM lead
---------------------------

The specification caps the insertion delay at 2.7 ns at every sink at the slow
corner. The project's clock report measures it with the port driver and the 5%
late derate. Its figures on both layouts are listed below, from
``build/pnr/logs/ihp-sg13g2/sccd/base/6_final_clock.log`` and
``build/pnr/logs/ihp-sg13g2/sccd/eco/6_final_clock.log``.

===================================  ==============  ==============
Figure at the slow corner (ns)       Revision A      Revision B
===================================  ==============  ==============
Latest register arrival              2.230           2.233
Mean register arrival                2.160           2.160
Earliest register arrival            2.075           2.078
Register skew, latest less earliest  0.155           0.155
Margin to the 2.7 ns cap             0.470           0.467
SRAM lead on the mean, frame store   0.543 to 0.564  0.543 to 0.564
SRAM lead on the mean, banks         0.580 to 0.600  0.580 to 0.600
===================================  ==============  ==============

The SRAM clock pins are fed by branches of their own and arrive about 0.55 ns
before the register mean, which adds setup slack to the read path and covers
part of the SRAMs' input hold requirement (Alnitak-SCCD Specification, section
9.3). The last sign-off run of revision A gives a register skew of 0.170 ns, a
skew of the port registers of 0.083 ns at the slow corner against its limit of
0.5 ns, and a clock slew of 50.2 ps at the typical corner against 150 ps. The
Specification's sections 9.2 and 9.3 give the figures of an earlier layout
(commit 49db4b9).

3.4 hclk
--------

The fabric clock drives only the front end. Its insertion delay is listed
below, from the same sources as section 3.2 (the current hand-off build and
run A2). Revision B's views give the same figures within 0.1 ps. The port
budgets of the AHB-Lite port count from the mean arrival, which the AHB-Lite
fabric's registers are balanced to.

=============================================  =====  =======  =====
Insertion delay of ``hclk`` (ns), revision A   Slow   Typical  Fast
=============================================  =====  =======  =====
Mean over the 80 register clock pins           0.406  0.263    0.185
Latest sink (``max_clock_tree_path``)          0.409  0.265    0.188
Earliest sink (``min_clock_tree_path``)        0.401  0.257    0.179
Sign-off reference register, with port driver  0.459  0.295    0.205
=============================================  =====  =======  =====

The skew of the ``hclk`` port registers is 4.4 to 6.6 ps over the three
corners in the last sign-off run.

4. Supply
=========

The block has one supply, ``VDD`` at 1.2 V (1.08 V at the slow and 1.32 V at
the fast corner), and ground ``VSS``. Its grid consists of Metal1 rails,
Metal5 straps running east-west and TopMetal1 straps running north-south. The
TopMetal1 straps are the block's supply pins. They run over the whole core
height, and ``VDD`` and ``VSS`` straps alternate. The SRAMs' ``VDD!`` and
``VDDARRAY!`` pins are on ``VDD`` and their ``VSS!`` pins on ``VSS``.

.. begin pin_table.py supply

The table below is generated by ``scripts/pin_table.py`` from
``build/pnr/sccd.def`` (SHA-256 c91324c7...).

===  ======  =========  ======  ==========  =================  ==========  =================
Pin  Use     Layer      Straps  Width (um)  Centres, x (um)    Pitch (um)  Extent, y (um)
===  ======  =========  ======  ==========  =================  ==========  =================
VDD  power   TopMetal1  29      2.20        68.22 to 2,185.02  75.60       11.12 to 1,505.07
VSS  ground  TopMetal1  30      2.20        30.42 to 2,222.82  75.60       10.71 to 1,504.66
===  ======  =========  ======  ==========  =================  ==========  =================

.. end pin_table.py supply

TopMetal2 is left to the chip. The abstract has no shape on TopMetal2 and
obstructs Metal1 to TopMetal1 over the whole outline, so the top crosses the
block on TopMetal2 only and feeds the straps through TopVia2. The last
sign-off run found no signal net above Metal5 and no net above TopMetal1.

The static IR drop is at most 3% of the supply on each rail, which is 36 mV at
1.2 V. This limit is the block's share of the chip's limit, because the drop
of the top's grid adds to it (Alnitak-SCCD Specification, section 10). The
last sign-off run of revision A measured the drops below, static, at the
typical corner, with every strap held at the supply over its whole length, at
the workload's power of 71.17 mW (21.92 mW of it in the SRAMs and 13.29 mW in
the clock tree).

===  =========  ======  ===============================================
Net  Drop (mV)  Share   Worst point, x and y (um)
===  =========  ======  ===============================================
VDD  1.38       0.115%  ``clkbuf_leaf_29_clock_inner_2`` (956.6, 854.7)
VSS  1.08       0.090%  ``clkbuf_4_7_0_clock_inner_2`` (1,021.9, 865.3)
===  =========  ======  ===============================================

The workload draws about 59 mA, or 2.0 mA for each ``VDD`` strap. Revision B
drops 1.384 mV on ``VDD`` (Sign-off of Revision B, section 2).

5. Reset and Test
=================

5.1 Ports
---------

The reset and test ports are listed below. In functional mode ``scan_en`` and
``test_mode`` must be held at 0, and in scan shift at 1. The functional and
shift Liberty views are written for these states and carry no arcs on the two
pins.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Port
     - Function
     - Timing in the constraints
   * - ``rst_n``
     - Main-domain reset, active low. Asserted asynchronously and released
       through a two-stage synchronizer on ``clk``. With ``test_mode`` at 1
       it reaches the flops directly
     - ``func``: at most 5.0 ns from the pin to the synchronizer, no removal
       check. ``shift``: 10 ns on ``clk``
   * - ``hresetn``
     - Fabric reset, active low. Asserted asynchronously and released
       synchronously to ``hclk`` by the bus
     - Recovery and removal timed like the bus inputs, 8.3 ns on ``hclk``
       (10 ns in ``shift``)
   * - ``test_mode``
     - 0 in functional mode, 1 in test. Hands both reset pins straight to the
       flops
     - 3.3 ns on ``clk`` (10 ns in ``shift``)
   * - ``scan_en``
     - 0 in functional mode, 1 in scan shift. Scan enable of every flop and
       test enable of the 65 clock gates
     - 3.3 ns on ``clk`` (10 ns in ``shift``)
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - Chain inputs and outputs. Chains 0 to 7 on ``clk``, chain 8 on
       ``hclk``
     - 3.3 ns on the chain's clock (10 ns in ``shift``)

Each reset must be held low for at least four ``hclk`` cycles (66.7 ns). What
a reset of one domain alone does at the ports is given in the Alnitak-SCCD
Interface Description, section 6.

5.2 Scan chains
---------------

Every flip-flop is a scan flop, the spare flops included, and scan shift runs
both clocks at 25 MHz with ``scan_en`` and ``test_mode`` at 1. The nine chains
are listed below with their lengths on the layout of revision A, from the
project's floorplan and scan check (``build/check_floorplan.txt``, 43 of 43
pass).

==========  ========  ======  =========================================
Chain       Clock     Length  Pins
==========  ========  ======  =========================================
0, 2, 4, 6  ``clk``   1,183   South edge, below the middle of the strip
1, 3, 5, 7  ``clk``   1,182   South edge, below the middle of the strip
8           ``hclk``  80      South edge, below the bank column
==========  ========  ======  =========================================

The 9,540 scan flops are ordered by location after global placement. The
``clk`` registers are sorted from west to east into eight strips of equal
count, one chain each. Each chain runs up the western half of its strip and
down the eastern half in bands of 20 um, so it starts and ends near its pins
on the south edge. The ``hclk`` registers form chain 8 in the same way. No
chain ends on the first stage of a synchronizer, and no chain crosses between
the clocks, so the tester's two clocks need no fixed phase. The longest chain
takes 1,183 shifts, 47.3 us at 25 MHz.

In the last sign-off run the chains keep a setup slack of +26.496 ns on
``clk`` and +27.686 ns on ``hclk`` at the slow corner, and a hold slack of
+0.051 ns at the fast corner (Sign-off of Revision A, section 5). The worst
setup of the shift mode, +5.021 ns, is on the crossing from ``hclk`` to
``clk``, which keeps its functional bound. The scan shift simulation passes through
every chain of both layouts, 2,382 shifts each (``make scan-shift-final`` and
``make scan-shift-eco``, Sign-off of Revision B, section 3). Revision B keeps
every chain and its order. Of the scan inputs of the 9,540 scan flops in
the two netlists, three differ. Two follow the renamed outputs of the spare
flops that the changes use, and one passes through a spare buffer
(``eco_a_pointer_1``) that takes a pointer bit's scan load.

6. Antenna Treatment
====================

The abstract ``sccd.lef`` carries an antenna statement on every signal pin
that reaches a cell, as listed below for both revisions.

==============================  =====  ===================================  ==================
Pins                            Count  Statement                            Area (um2)
==============================  =====  ===================================  ==================
Inputs                          186    ``ANTENNAGATEAREA``                  0.1092 to 1.4508
Inputs with a diode as well     5      ``ANTENNADIFFAREA`` in addition      2.0154
Outputs                         78     ``ANTENNADIFFAREA``                  0.7068 or 0.7086
Unread inputs                   12     none
Supply pins                     2      none
==============================  =====  ===================================  ==================

The inputs with a diode are ``s_axis_tdata[40]``, ``[45]``, ``[50]``, ``[52]``
and ``[61]``. Each statement stands on the layer at which its cells join the
pin, which on both revisions is the highest layer of the pin's wiring inside
the block, and the pin also carries the partial metal, side and cut
areas of that wiring and the cumulative ratios that they give
(``ANTENNAMAXAREACAR``, ``ANTENNAMAXSIDEAREACAR``, ``ANTENNAMAXCUTCAR``). For
example, ``ahb_haddr[0]`` states a gate area of 0.1807 um2 on Metal3 and an
area ratio of 44.7.

The router's abstract writer gives these statements. The hand-off build then
recomputes the gate and diffusion areas with ``scripts/abstract_antenna.py``
from the cell LEFs of every cell that the pin's net reaches in the DEF, and
the layer by tracing the net's wiring from the pin to each cell. It fails on
any difference, on a pin shape that differs from the DEF and on any shape on
TopMetal2, and it adds a statement that the writer left out. On both revisions it reports ``pins 278
(DEF 278), supply 2, gate area 186, diffusion area 83 (5 from diodes),
reaching no cell 12``. Inside the block, the last sign-off run found no net
that breaks an antenna rule.

At the top, a route to an input charges only the gate of the input's buffer,
which is 0.1092 to 0.2132 um2 except on ``clk`` (1.4508 um2, the root buffer
of the clock tree) and ``hclk`` (0.7254 um2). The top's antenna check must
take the abstract's areas for these pins. A long top-level route to an input
without a diode needs a diode of its own at the top, near the pin, or a change
of layer. The five inputs with a diode credit its diffusion against the same
route, and an output is protected by the diffusion of its driver. The twelve
unread inputs carry no statement and load no gate.

7. Views
========

7.1 Files
---------

``make handoff`` builds the views of both revisions and of the 140 MHz grade
(section 9.6). ``make handoff-a`` writes ``build/handoff/a`` from
``build/pnr/sccd.def`` and ``sccd.gds`` and builds the layout first when it
is out of date. ``make handoff-b`` writes ``build/handoff/b`` from
``build/eco`` and runs ``make eco`` first when needed. Each build takes
under three minutes on four threads, writes the SHA-256 of its inputs to
``logs/inputs.txt`` and ends with a check that every view is present and
whole and that each timing model reads back with its leakage (15 passed, 0 failed for each revision). The current views were built
from the DEFs below, which are those of section 1.

========  =============  ======================================
Revision  DEF (SHA-256)  Activity of the power figures
========  =============  ======================================
A         c91324c7...    Workload simulation of sign-off run A2
B         9304af3e...    Workload simulation of sign-off run B5
========  =============  ======================================

Each DEF is the one that the revision's sign-off run read. The views are
listed below, with the same names for both revisions, and what each holds and
leaves out.

.. list-table::
   :header-rows: 1
   :widths: 28 38 34

   * - File
     - Holds
     - Leaves out
   * - ``sccd.gds``
     - Copy of the revision's GDS
     - Metal fill, which the top's full DRC adds (section 8.4)
   * - ``sccd.lef``
     - Abstract, 2,264.16 x 1,515.78 um, with the pins of the DEF, Metal1 to
       TopMetal1 obstructed over the outline, and the antenna statements of
       section 6
     - Routing room below TopMetal2, which it obstructs
   * - ``sccd.v``
     - Netlist without fill cells and supply pins, 45,759 instances
     - Fill cells, supplies and wiring
   * - ``sccd_pg.v``
     - Netlist with every cell and ``VDD``, ``VSS``, 365,705 instances
     - Wiring and parasitics
   * - ``sccd_slow_1p08V_125C.lib``, ``sccd_typ_1p20V_25C.lib``,
       ``sccd_fast_1p32V_m40C.lib``
     - Timing model of the functional mode at each corner (``scan_en`` and
       ``test_mode`` at 0), and the block's leakage at that corner
     - Arcs on ``scan_en`` and ``test_mode``, the crossings between the
       clocks, OCV on delay arcs, internal and switching power
   * - ``sccd_shift_slow_1p08V_125C.lib``, ``sccd_shift_typ_1p20V_25C.lib``,
       ``sccd_shift_fast_1p32V_m40C.lib``
     - Timing model of scan shift at each corner (``scan_en`` and
       ``test_mode`` at 1), with setup and hold on every ``scan_in`` and
       clock-to-output on every ``scan_out``, and the same leakage
     - As the functional models, and any power of the shift mode itself
   * - ``sccd_cmax.spef``, ``sccd_nominal.spef``, ``sccd_cmin.spef``
     - Parasitics of every routed net, extracted as sign-off extracts (same
       extractor, rules and model), scaled in capacitance by 1.12, 1.00 and
       0.88
     - Inductance, and the 12 unread inputs, which have no wire
   * - ``sccd_func.sdc``, ``sccd_shift.sdc``
     - Plain SDC of each mode, with every port budget referred to one
       register per clock for all corners
     - The top's own clocks and budgets

The timing models are written one corner to a session, from the constraints
without their port driving cells, so each arc starts at the block's pin. The
figures that sections 1, 3.2, 3.4 and 8.2 take from the views are of the
current build. An earlier build took its parasitics from another extraction,
and its port arcs differed from the current ones by up to 31 ps, and by
64 ps on revision B's ``s_axis_tready`` (Hand-off Views, Revisions A and B,
section 3.7).

7.2 Corners
-----------

The corners are listed below. The SRAMs have no view at -40 C, so the fast
corner takes their -55 C view.

===============  ==============  =============  ==========
Corner           Standard cells  SRAMs          Parasitics
===============  ==============  =============  ==========
slow_1p08V_125C  1.08 V, 125 C   1.08 V, 125 C  cmax
typ_1p20V_25C    1.20 V, 25 C    1.20 V, 25 C   nominal
fast_1p32V_m40C  1.32 V, -40 C   1.32 V, -55 C  cmin
===============  ==============  =============  ==========

The parasitic views of each revision equal the parasitics of its sign-off
run (A2 and B5) net by net. An earlier build took them from the router's
extractor, which read 3.6% more capacitance, and the views' setup then read
0.1 ns short of sign-off (Hand-off Views, Revisions A and B, section 3.4).
The SDC views of the current build give the worst slacks below, all corners
together, against those of runs A2 and B5 (``logs/sdc_*.log``). Setup is
given before hold.

=====  ==================  ==================  ==================  ==================
Mode   Revision A, views   Run A2              Revision B, views   Run B5
=====  ==================  ==================  ==================  ==================
func   +0.628 / +0.050 ns  +0.629 / +0.051 ns  +0.628 / +0.050 ns  +0.629 / +0.051 ns
shift  +5.021 / +0.051 ns  +5.021 / +0.051 ns  +5.020 / +0.051 ns  +5.020 / +0.051 ns
=====  ==================  ==================  ==================  ==================

7.3 Power
---------

The timing models carry the block's leakage at each corner, as
``cell_leakage_power`` and as a ``leakage_power`` group related to ``VDD``,
in the library's unit of 1 pW. The values are listed below in uW. The
leakage is weighted by the pin states of the workload, and the fast corner
leaks more than the typical one because the kit's fast libraries do.

========  ======  =======  ======
Revision  Slow    Typical  Fast
========  ======  =======  ======
A         69.675  14.652   32.687
B         69.696  14.655   32.691
========  ======  =======  ======

The power of the workload that sign-off's power check simulates (four frames,
442 us at 120 MHz) is listed below for the typical corner, in mW, from the
current hand-off build's power runs (``logs/power.txt``), beside the power
of runs A2 and B5. Each run reads the routed layout with the corner's
parasitics view and gives every pin the rate and duty of the simulation of
the revision's sign-off run.

========  ==============  ========  =========  =======  ======
Revision  Timer           Internal  Switching  Leakage  Total
========  ==============  ========  =========  =======  ======
A         OpenROAD        57.665    13.290     0.015    70.970
A         Router's timer  47.271    13.316     0.015    60.601
A         Sign-off, A2    57.838    13.315     0.015    71.168
B         OpenROAD        57.627    13.299     0.015    70.940
B         Router's timer  47.266    13.324     0.015    60.605
B         Sign-off, B5    57.803    13.324     0.015    71.141
========  ==============  ========  =========  =======  ======

The top should use the OpenROAD figures. They are within 0.3% of sign-off in
both revisions, and of the two timers they give the higher figure. Sign-off's
figure of revision A drove the drop of section 4. The router's timer counts
the clock-pin internal power of an idle flip-flop once where OpenROAD counts
it twice, and so gives 10.4 mW less on the flip-flops (Hand-off Views,
Revisions A and B, section 3.8). At the other corners OpenROAD gives
48.03 mW internal and 58.98 mW in all at the slow corner and 71.64 and
87.69 mW at the fast corner for revision A, and revision B differs by
0.05 mW at most.

The power figures hold no glitch power, since the activity comes from a
simulation without delays, and no power in scan shift or in reset. The SRAMs
count with the internal power and leakage of their Liberty views. The timing
models carry no internal or switching power, so a top that sums power from
them must add the figures above.

8. Checks Left to the Top
=========================

The block is checked as a level of its own. The top must still check the
items below.

8.1 Flat timing
---------------

The top is timed flat with ``sccd.v`` and the SPEF view of each corner, in
both modes, with the block's SDC views. The Liberty views serve for planning
only. In the flat run the block's port budgets become paths between the
block's registers and those of the demodulator, the MAC and the AHB-Lite
fabric, timed with the top's own constraints. The top declares ``clk`` and
``hclk`` asynchronous, and the block's bounds on its own crossings (8.333 ns,
without hold) stay as the SDC views give them. A timer other than OpenSTA may
read the output budgets of the SDC views differently, because it may take the
reference register's early clock path where OpenSTA takes the late one
(Hand-off Views, Revision A, section 5).

The timing models carry no OCV on their delay arcs and the block's 5% on their
setup and hold checks. A top that derates cell delays by 5% therefore times
the block as sign-off did, and it must not derate the block's checks again.

8.2 Hold at the ports
---------------------

Hold at the block's ports must be checked at the fast corner. The largest
input hold requirements and the earliest clock-to-output times of the fast
Liberty view of revision A in the current hand-off build are listed below,
measured from the clock edge at the block's pin, at zero transition and the
table's lightest load (``build/handoff_compare/a/report.txt``). Revision B's
figures differ by 10 ps at most, on the clock-to-output of ``s_axis_tready``
(1.486 ns), and by 3 ps or less elsewhere.

=========================================  ==============================
Ports                                      Figure at the fast corner (ns)
=========================================  ==============================
``s_axis_tdata``, hold                     0.499 to 0.760
``s_axis_tvalid``, ``s_axis_tlast``, hold  0.512, 0.358
``m_axis_tready``, hold                    0.676
AHB-Lite inputs and ``hresetn``, hold      -0.129 to 0.002
``scan_in[7:0]``, hold                     0.571 to 0.699
``m_axis_*``, clock to output              1.097 or more
``s_axis_tready``, clock to output         1.496
AHB-Lite outputs, clock to output          0.363 or more
``scan_out[7:0]``, ``scan_out[8]``         1.140, 0.633
=========================================  ==============================

In the last sign-off run, with the budgets' minimum delay of zero from the
mean arrival, the worst hold slack at the ports is +0.082 ns on the west
stream (``s_axis_tdata[61]``), +0.138 ns on the east stream, +0.131 ns on the
AHB-Lite port and +0.102 ns on the test ports, all at the fast corner
(Sign-off of Revision A, section 5). A demodulator register clocked 0.888 ns
after the edge at the block's pin, as section 3.2 asks, has 0.128 ns in hand
at ``s_axis_tdata[62]``, to which its own clock-to-output adds. Skew at the
top that makes the demodulator's or the MAC's clock early against the block's
eats into this margin.

8.3 Antenna at the pins
-----------------------

The top's antenna check must cover its routes to the block's pins with the
areas of the abstract, and long routes to inputs need the diodes of section 6.

8.4 DRC
-------

The block's DRC in sign-off ran the kit's 590 KLayout rules without the extra
rules, which are left out at this size, and without density. The SRAMs were
black boxes. The top runs the kit's full deck, extra rules, density and fill
included, over the block's GDS. ``make drc-full`` runs the extra rules once on
the block's own GDS, and its result is not recorded here.

8.5 LVS
-------

The block passes LVS with the SRAMs as black boxes (365,705 instances, 46,598
nets and 278 ports compared in the last sign-off run). The top's LVS takes
``sccd_pg.v`` or the GDS with the kit's SRAM views and checks the block's
pins, the twelve unread inputs included.

8.6 IR drop
-----------

The block's drop was computed with ideal supplies over the whole length of
every TopMetal1 strap. The top must compute the drop of its own grid with the
real bumps or pads, feed every strap often enough along its length, and add
the block's drop of section 4. Fed only at their two ends, the straps would
add about 3.7 mV (Alnitak-SCCD Specification, section 10).

8.7 Revision B at the demodulator
---------------------------------

With revision B the demodulator must register ``s_axis_tready``, see it one
or two cycles late, and offer a beat only in a cycle one or two cycles after
one in which ready was high (Alnitak-SCCD Interface Description, section 8.1).
It must not hold a beat while it sees ready low, also not after a reset. The top
must check that the demodulator runs in this mode, and its flat timing must
use revision B's views, whose ``s_axis_tvalid`` and ``s_axis_tlast`` arcs
differ from revision A's (section 1). Software that reads STATUS must treat
bit 1 as EXT_SATURATED (Interface Description, section 8.2).

9. 140 MHz Grade
================

9.1 Grade and revisions
-----------------------

The 140 MHz grade is a second base layout of ``sccd`` with ``clk`` at
7.142 ns. It takes the place of revision A at the chip top. It keeps revision
A's outline, ports, pin sides, supply straps and behaviour at the ports and
registers, and its passes and frames take exactly as many ``clk`` cycles as
in revision A (Alnitak-SCCD Interface Description). A frame of eight
iterations therefore takes 6/7 of revision A's time, and the MAC must accept
the decoded words at up to 7/6 of revision A's rate. Revision B's two changes
are not part of the grade in this release.

The figures of this section are those of the grade's final layout, of its
views and of its sign-off run G8 (Sign-off of the 140 MHz Grade). Run G8
ended SIGNOFF OPEN on a fault of the testbench's source. With the testbench
of release 1.2.1 the whole run G10 on the same layout gives SIGNOFF PASS, so
the grade is signed off from release 1.2.1 (Sign-off of Release 1.2.1). The
deviation of the Interface Description, section 6.4, after both resets holds
for the grade as for revision A. The grade's revision A1 removes it (section
10). The differences that the top sees are listed below.

=================================  =========================  ==============================
Item                               Revision A                 140 MHz grade
=================================  =========================  ==============================
Built by                           ``make pnr-final``         ``make grade-final``
Layout                             ``build/pnr/sccd.def``     ``build/grade140/pnr/sccd.def``
DEF (SHA-256)                      c91324c7...                900e93fd...
Views                              ``make handoff-a``,        ``make handoff-grade``,
                                   ``build/handoff/a``        ``build/handoff/grade``
Sign-off                           SIGNOFF PASS, runs A2, A3  SIGNOFF PASS, run G10
``clk`` in mode ``func``           8.333 ns                   7.142 ns
Bound on the crossings             8.333 ns                   7.142 ns
``rst_n`` to its synchronizer      5.0 ns                     3.8 ns
SRAM clock lead, target            0.55 ns                    0.85 ns
Workload power, typical, OpenROAD  70.97 mW                   82.80 mW
=================================  =========================  ==============================

Every other constraint of sections 3 to 5 holds for the grade unchanged:
``hclk`` at 16.667 ns, scan shift at 40 ns on both clocks, the uncertainty,
the derate, and the port budgets, drivers and loads. The port budgets are
given in ns, so the top's own share of each interface path keeps its length
and the block's share shrinks by 1.191 ns.

9.2 Outline and pins
--------------------

The floorplan holds the bank column at revision A's position, so the
outline, core, rows, macros and supply straps of sections 2 and 4 are those
of revision A. The PINS sections of the grade's DEF and of revision A's are
equal entry by entry for all 278 pins, the two supply pins included, and
``scripts/pin_table.py`` gives the same tables from both. No pin moves, and
the tables of sections 2 and 4 hold for the grade as they stand.

The abstract carries the antenna statements of section 6, computed from the
grade's own wiring. It has seven inputs with a diode, ``s_axis_tdata[32]``,
``[37]``, ``[39]``, ``[43]``, ``[44]``, ``[47]`` and ``[52]``, and otherwise
the counts of section 6 (186 gate statements, 78 outputs, 12 unread
inputs). A statement stands on the layer at which its cells join the pin,
which is the highest layer of the pin's wiring unless a diode joins on a
lower one. The inputs whose diode is stated below the gate's layer are
``s_axis_tdata[43]`` and ``[44]``, with the diode on Metal3 and the gate on
Metal5.

9.3 Clocks
----------

The insertion delay of ``clk`` is listed below in ns, measured as in section
3.2 on the grade's views (``make handoff-compare-grade``,
``build/handoff_compare/grade/report.txt``). The top clocks the
demodulator's and the MAC's interface registers at the mean in the first
row, as for revision A.

==============================================  =====  =======  =====
Insertion delay of ``clk`` (ns), 140 MHz grade  Slow   Typical  Fast
==============================================  =====  =======  =====
Mean over the 9,844 register clock pins         1.955  1.249    0.861
Reference register of the SDC views             1.954  1.249    0.860
Latest sink (``max_clock_tree_path``)           2.040  1.300    0.894
Earliest sink, SRAM (``min_clock_tree_path``)   1.111  0.710    0.496
Sign-off reference register, with port driver   2.043  1.303    0.894
==============================================  =====  =======  =====

The grade clocks its SRAMs about 0.85 ns ahead of the register mean, where
revision A leads by about 0.55 ns, because the SRAM reads limit the shorter
period. The earliest sink of the Liberty views therefore lies 0.26 ns
further from the latest sink than in revision A at the slow corner, and that
difference is the lead, not skew. The figures of the project's clock report
at the slow corner, with the port driver and the 5% late derate, are listed
below (``make grade-clock-report``,
``build/grade140/pnr/logs/ihp-sg13g2/sccd/base/6_final_clock.log``).

===================================  ==============  ==============
Figure at the slow corner (ns)       Revision A      140 MHz grade
===================================  ==============  ==============
Latest register arrival              2.230           2.192
Mean register arrival                2.160           2.108
Register skew, latest less earliest  0.155           0.201
Margin to the 2.7 ns cap             0.470           0.508
SRAM lead on the mean, frame store   0.543 to 0.564  0.855 to 0.860
SRAM lead on the mean, banks         0.580 to 0.600  0.810 to 0.853
===================================  ==============  ==============

The mean insertion delay of ``hclk`` is 0.375 ns at the slow corner, against
0.406 ns in revision A (section 3.4).

9.4 Timing models and constraints
---------------------------------

The grade's views are built as those of revision A (section 7), from its own
constraints (``constraints/sccd_140_func.sdc`` and
``constraints/sccd_140_shift.sdc``) at its own period, with the same file
names, library names and cell name. The top therefore selects the grade by
the folder that it reads, and it must not mix the grade's views with those of
revision A. Each Liberty view agrees with flat timing on the same parasitics
to 2.8 ps, the largest difference being the late clock-to-output of
``s_axis_tready`` at the slow corner. The SDC views give the worst slacks of
run G8 to 2 ps. They equal them at the slow and typical corners, and at the
fast corner they give +2.123 / +0.049 ns against +2.121 / +0.051 ns in
``func`` and a hold of +0.049 ns against +0.051 ns in ``shift``.

The hold requirements and earliest clock-to-output times at the fast corner
are listed below beside those of section 8.2, measured in the same way
(``build/handoff_compare/grade/report.txt``).

=========================================  ===============  ================
Ports, fast corner (ns)                    Revision A       140 MHz grade
=========================================  ===============  ================
``s_axis_tdata``, hold                     0.499 to 0.760   0.601 to 0.755
``s_axis_tvalid``, ``s_axis_tlast``, hold  0.512, 0.358     0.619, 0.473
``m_axis_tready``, hold                    0.676            0.645
AHB-Lite inputs and ``hresetn``, hold      -0.129 to 0.002  -0.121 to -0.009
``scan_in[7:0]``, hold                     0.571 to 0.699   0.630 to 0.687
``m_axis_*``, clock to output              1.097 or more    1.075 or more
``s_axis_tready``, clock to output         1.496            1.359
AHB-Lite outputs, clock to output          0.363 or more    0.376 or more
=========================================  ===============  ================

In flat timing the top keeps the block's bounds on its own crossings at
7.142 ns, as the grade's SDC views give them (section 8.1). The checks of
section 8 apply to the grade as to revision A, with the grade's views.

9.5 Power and supply
--------------------

The grade runs the workload of section 7.3, the same four frames, in 379 us
instead of 442 us. Its energy for the workload is 31,467 nJ, against
31,459 nJ in revision A, so its power rises nearly with the clock. The
figures at the typical corner are listed below in mW
(``build/handoff/grade/logs/power.txt`` and the power check of run G8).

==============  ========  =========  =======  ======
Timer           Internal  Switching  Leakage  Total
==============  ========  =========  =======  ======
OpenROAD        66.364    16.418     0.016    82.798
Router's timer  54.202    16.447     0.016    70.664
Sign-off, G8    66.571    16.447     0.016    83.034
==============  ========  =========  =======  ======

The top should use the OpenROAD figures, as for revision A. At the slow and
fast corners OpenROAD gives 68.85 and 102.21 mW in all. The timing models
carry the grade's own leakage at each corner, 74.601 uW at the slow,
15.653 uW at the typical and 34.707 uW at the fast corner, in both modes.
The grade's static drop at the workload's power is 1.275 mV (0.106%) on
``VDD`` and 1.16 mV (0.096%) on ``VSS``, against the 3% of section 4, and
the top adds its own grid's drop as section 8.6 says.

9.6 Views
---------

``make handoff-grade`` writes the views of section 7.1 into
``build/handoff/grade`` from ``build/grade140/pnr/sccd.def`` and
``sccd.gds``, and it builds the layout first when it is out of date. The
power figures take the activity of the grade's last sign-off run
(``build/signoff/sccd_140/activity/activity.tcl``). ``make handoff`` builds
the views of both revisions and of the grade, and ``make handoff-compare``
compares the grade's views with its sign-off run after those of the two
revisions.

10. Revisions with Change C
===========================

10.1 Revisions
--------------

Release 1.3 adds three revisions, each made by change C in metal only on one
of the released layouts (Alnitak-SCCD Interface Description, section 9). The
top integrates revision A1 in place of revision A, revision B1 in place of
revision B and the grade's revision A1 in place of the 140 MHz grade. Each
keeps the outline, pins, supply straps and behaviour of the revision that
it replaces, with two exceptions at the AHB-Lite port, and its port timing
differs only at that port, by a few ps (section 10.2). The
deviation of the Interface Description, section 6.4, is gone, so a write in
the first ``hclk`` cycle after both resets rise together ends with ERROR and
has no effect, and software need not wait five ``hclk`` cycles before its
first access. After a fabric reset alone, address phases at the first and
second ``hclk`` rise after ``hresetn`` rises end with ERROR and have no effect
(Interface Description, section 6.2). A bus master that accesses the block
right after ``hresetn`` must therefore retry on ERROR or wait two ``hclk``
cycles. Every revision is listed below.

.. list-table::
   :header-rows: 1
   :widths: 13 17 9 13 21 11 16

   * - Revision
     - Base
     - Changes
     - DEF (SHA-256)
     - Built by
     - Deviation, section 6.4
     - Sign-off run
   * - A
     - Routed base
     - None
     - c91324c7...
     - ``make pnr-final``
     - Yes
     - A2, A4 (release 1.3)
   * - B
     - Revision A
     - A, B
     - 9304af3e...
     - ``make eco``
     - Yes
     - B5, B7 (release 1.3)
   * - 140 MHz grade
     - Routed base of the grade
     - None
     - 900e93fd...
     - ``make grade-final``
     - Yes
     - G10, G11 (release 1.3)
   * - A1
     - Revision A
     - C
     - 4ce141df...
     - ``make rev-eco-a1``
     - No
     - A1-1
   * - B1
     - Revision B's database
     - A, B, C
     - 36b3ff75...
     - ``make rev-eco-b1``
     - No
     - B1-1
   * - The grade's A1
     - The grade
     - C
     - 3ed9d2de...
     - ``make rev-eco-140-a1``
     - No
     - GA1-1

Revision A1 lies in ``build/eco_a1``, revision B1 in ``build/eco_b1`` and
the grade's A1 in ``build/grade140/eco_a1``, each as ``sccd.def``,
``sccd.gds`` and ``sccd.v``. Change C rewires two flip-flops of the front
end's synchronizer and one spare inverter, and it adds, removes, moves or
resizes no cell. Revision B1 behaves as revision B in every other respect,
so section 8.7 holds for it, and the grade's A1 behaves as the grade, so
section 9 holds for it.

10.2 Views
----------

``make handoff-c`` writes the views of the three revisions into
``build/handoff/a1``, ``b1`` and ``140_a1``, with the same fifteen files and
names as section 7.1. ``make handoff-a1``, ``handoff-b1`` and
``handoff-140-a1`` each build one, after the layout. The grade's A1 takes the
grade's period and constraints, as in section 9.4. The top selects a revision
by the folder that it reads. The abstract of each revision equals that of the
revision it replaces byte for byte, so sections 2, 4 and 6 hold as they
stand, and the pin and supply tables of the grade hold for the grade's A1.

The timing models differ from those of the replaced revision only at the
AHB-Lite port, and no arc of the streams moves. The largest differences at
each corner are listed below, in ps, from ``make handoff-compare-c``
(``build/handoff_compare/revisions_*.txt``). A negative value is a smaller
requirement in the new revision.

==========================  ===================  ===================  ===================
Pins, largest move (ps)     A1 against A         B1 against B         Grade's A1 against
                                                                      the grade
==========================  ===================  ===================  ===================
Streams, slow to fast       0.00                 0.00                 0.00
AHB-Lite port, slow         -5.33                -5.46                +2.39
AHB-Lite port, typical      -3.28                -3.41                -1.37
AHB-Lite port, fast         -2.00                -2.07                -0.71
Clock tree of either clock  under 0.05           under 0.05           under 0.05
Reset and test pins         0.04                 0.10                 0.02
==========================  ===================  ===================  ===================

In revisions A1 and B1 the setup of ``ahb_haddr[1:0]`` and ``ahb_hsize``
falls by up to 5.5 ps at the slow corner and that of ``ahb_haddr[10]``,
``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` rises by 2 to 3 ps. In the
grade's A1 the hold and setup of ``ahb_hwdata[3]`` move by 2.4 ps and the
hold of ``hresetn`` grows by 1.9 ps. The fast-corner figures of section 8.2
hold for revisions A1 and B1 as they stand, and those of section 9.4 for the
grade's A1. The top's flat timing must read the new revision's ``sccd.v`` and
SPEF views, because the front end's wiring differs.

The worst slacks of the SDC views stay as in the replaced revision, except
the worst setup of shift mode, which falls by 3 ps in revision A1, 11 ps in
revision B1 and 2 ps in the grade's A1, on the bounded crossing from the
front end's address register into the main domain (+5.018, +5.009 and
+3.102 ns). The leakage of each timing model
differs by 2 nW at most, and the workload power at the typical corner by
under 0.001 mW, so sections 7.3 and 9.5 hold for the new revisions.

The figures of this section were measured against partial sign-off runs on
the same DEFs. Their slack tables, constraints, parasitics and activity equal
those of runs A1-1, B1-1 and GA1-1 except for dates and paths, so the
figures hold for the recorded runs, whose folders ``make handoff-compare-c``
reads by default (Hand-off Views, Revisions with Change C).

11. Low-Power Base, Revision L
==============================

11.1 Revision
-------------

Revision L is a base layout of its own for the next full-layer tapeout
(Specification, section 15). The top integrates it in place of revision A1.
Its outline, pins, macro placement and orientation and supply pins equal
revision A1's DEF (``make lp-frame-final``), so sections 2 and 4 hold as they
stand, and every port of all twelve testbench runs sees the same value at
every clock rise as in revision A1 (``make lp-port-trace``). It has change
C's front end, so section 10.1 holds for its AHB-Lite port. Its layout lies
in ``build/lp/pnr`` as ``sccd.def`` and ``sccd.gds``, built by ``make
lp-final``, and its views in ``build/handoff/lp`` (``make handoff-lp``), with
the fifteen files and names of section 7.1. The views agree with flat timing
within 1.7 ps and give sign-off's worst slacks in every mode and corner
(``make handoff-compare-lp``, against run LP2's folder).

11.2 What Changes at the Top
----------------------------

Nothing changes at the ports, but the top must take revision L's own views
and re-time, because every path inside is laid out anew. The changes are
listed below.

========================  ====================================================
Item                      Revision L against revision A1
========================  ====================================================
Abstract                  Same size, pins and shapes; the pins' antenna
                          figures differ (the top's antenna check reads L's)
Main-clock latency        Latest sink 2.361 ns against 2.230 ns at the slow
                          corner; the clock-tree arcs of ``clk`` grow by up to
                          0.141 ns
Stream and bus arcs       Every arc moves, by up to 1.05 ns at the slow
                          corner; every port budget holds (below)
Shift mode                A new setup and hold of ``rst_n`` against ``clk``
                          (falling ``rst_n``), section 11.4
Workload power            52.30 mW against 71.17 mW at the typical corner
Static IR drop            0.081% against 0.115%
========================  ====================================================

The worst slacks of each interface in revision L's sign-off run (LP2) are
listed below against revision A1's run A1-1, in ns.

===========  ===============  ==============
Interface    A1, setup, hold  L, setup, hold
===========  ===============  ==============
West stream  +1.529, +0.082   +1.783, +0.092
East stream  +1.796, +0.138   +1.895, +0.132
AHB-Lite     +6.053, +0.131   +5.903, +0.134
===========  ===============  ==============

11.3 Clock Gates
----------------

Revision L gates the clocks of ``u_inner`` and ``u_outer`` outside their
passes and those of the frame store's and control's registers while they
hold. Each gate is ``sg13g2_slgcp_1``, copied onto every tap with at least 8
of its registers, 105 gates in all. The gates are inside the block, so the
top sees one ``clk`` pin with the latency of section 11.2, and no generated
clock. The register skew is 0.194 ns and the SRAM leads are 0.548 to 0.569
ns, against 0.155 ns and 0.543 to 0.600 ns in revision A1.

11.4 Scan and Test
------------------

The scan ports and the nine chains are as in revision A1. Chains 1 and 5
hold two registers more and chains 3 and 7 one more (1,183 or 1,184 in
chains 0 to 7), for the two unit enables and four capture enables, and
chain 8 stays at 80 (``make lp-scan-shift-final``).
Every gate takes ``scan_en`` on its test enable, so shift clocks every
flip-flop. The unit gates and control's settings and result gates also open
while the main domain is in reset. In test mode ``rst_n`` reaches the
flip-flops past the reset synchronizer, so it then reaches those gates'
enables too, and the shift mode's timing model holds a setup and hold of
``rst_n`` against ``clk``. The tester must hold ``rst_n`` stable around the
capture clock as the scan inputs are held, which the shift mode's budget of
10 ns already does. In capture the gates' enables come from scan flip-flops,
so test patterns must model the gates.

11.5 Power
----------

The workload draws 52.30 mW at the typical corner, 18.87 mW under revision
A1 (Sign-off of the Low-Power Base, section 6). The power is that of the
workload. An idle block saves more, since both units are stopped outside
their passes, and a block that decodes back to back saves less. The timing
models hold no internal or switching power, as in section 7.3.

12. Compact Derivative, Revision S
==================================

12.1 Revision
-------------

Revision S lays out revision L's netlist, unchanged, in a smaller outline
(Specification, section 16) for a chip top with less room. It keeps
revision L's ports, clocks, modes, port budgets, pin edges and layers,
supply layers and function, so sections 3, 5 and 6 and section 11.3 to
11.5 hold for it, with change C's front end as in section 10.1. Its
outline, pin positions, macro places and views are new, so the top
integrates it as a layout of its own, not in revision L's or revision A1's
place. Its layout lies in ``build/compact/pnr`` as ``sccd.def`` and
``sccd.gds``, built by ``make compact-final``, and its views in
``build/handoff/compact`` (``make handoff-compact``), with the fifteen files
and names of section 7.1. The views agree with flat timing within 0.7 ps
and give sign-off's worst slacks in every mode and corner (``make
handoff-compare-compact``, against run CP1's folder).

12.2 Outline and Pins
---------------------

The core of 2,029.44 x 1,353.24 um (4,228 sites by 358 rows) starts at
11.52 um from the west edge and 11.34 um from the south edge, as in
section 2, and the die is 17.7% smaller than revision L's. The west pins
keep revision L's positions, because the frame-store column keeps its
place. The east pins take the middle third of the new core height, and the
AHB-Lite pins move from over the bank column to over the frame-store
column, above the front end.

The outline and pin table below are generated by ``scripts/pin_table.py`` from
``build/compact/pnr/sccd.def`` (SHA-256 1e4e58c9...).

The die is 2,052.48 x 1,375.92 um. Its 276 signal pins are listed below in
groups of pins less than 50 um apart, each group from its south or west end.
Positions are pin centres along the edge (y on the west and east edges, x on
the north and south edges), measured from the south-west corner of the die.

.. list-table::
   :header-rows: 1
   :widths: 9 9 17 13 6 46

   * - Edge
     - Layer
     - Span (um)
     - Pitch (um)
     - Pins
     - Order from the south or west end
   * - West
     - Metal3
     - 246.12 to 344.40
     - 1.26 to 1.68
     - 64
     - ``s_axis_tdata[0]`` to ``[63]``
   * - West
     - Metal3
     - 553.56 to 619.92
     - 33.18
     - 3
     - ``s_axis_tlast``, ``s_axis_tready``, ``s_axis_tvalid``
   * - West
     - Metal3
     - 828.66 to 927.36
     - 1.26 to 1.68
     - 64
     - ``s_axis_tdata[64]`` to ``[127]``
   * - North
     - Metal2
     - 36.48 to 812.16
     - 8.64 to 9.12
     - 88
     - ``hclk``, ``hresetn``, ``ahb_haddr[0]`` to ``[11]``, ``ahb_hready``,
       ``ahb_hsel``, ``ahb_hsize[0]`` to ``[2]``, ``ahb_htrans[0]`` to
       ``[1]``, ``ahb_hwdata[0]`` to ``[31]``, ``ahb_hwrite``,
       ``ahb_hrdata[0]`` to ``[31]``, ``ahb_hreadyout``, ``ahb_hresp``
   * - East
     - Metal3
     - 468.72 to 907.20
     - 12.60 to 13.02
     - 35
     - ``m_axis_tdata[0]`` to ``[31]``, ``m_axis_tlast``, ``m_axis_tready``,
       ``m_axis_tvalid``
   * - South
     - Metal2
     - 133.44 to 143.52
     - 10.08
     - 2
     - ``scan_in[0]``, ``scan_out[0]``
   * - South
     - Metal2
     - 386.88 to 396.96
     - 10.08
     - 2
     - ``scan_in[1]``, ``scan_out[1]``
   * - South
     - Metal2
     - 640.80 to 650.88
     - 10.08
     - 2
     - ``scan_in[2]``, ``scan_out[2]``
   * - South
     - Metal2
     - 894.24 to 904.32
     - 10.08
     - 2
     - ``scan_in[3]``, ``scan_out[3]``
   * - South
     - Metal2
     - 1,016.16 to 1,046.40
     - 10.08
     - 4
     - ``rst_n``, ``clk``, ``scan_en``, ``test_mode``
   * - South
     - Metal2
     - 1,148.16 to 1,158.24
     - 10.08
     - 2
     - ``scan_in[4]``, ``scan_out[4]``
   * - South
     - Metal2
     - 1,401.60 to 1,411.68
     - 10.08
     - 2
     - ``scan_in[5]``, ``scan_out[5]``
   * - South
     - Metal2
     - 1,562.40 to 1,572.48
     - 10.08
     - 2
     - ``scan_in[8]``, ``scan_out[8]``
   * - South
     - Metal2
     - 1,655.52 to 1,665.60
     - 10.08
     - 2
     - ``scan_in[6]``, ``scan_out[6]``
   * - South
     - Metal2
     - 1,908.96 to 1,919.04
     - 10.08
     - 2
     - ``scan_in[7]``, ``scan_out[7]``

Every signal pin is one rectangle that touches the die edge, 0.20 x 0.72 um on
Metal2 at the north and south edges and 0.72 x 0.20 um on Metal3 at the west
and east edges.

The table below is generated by ``scripts/pin_table.py`` from
``build/compact/pnr/sccd.def`` (SHA-256 1e4e58c9...).

===  ======  =========  ======  ==========  =================  ==========  =================
Pin  Use     Layer      Straps  Width (um)  Centres, x (um)    Pitch (um)  Extent, y (um)
===  ======  =========  ======  ==========  =================  ==========  =================
VDD  power   TopMetal1  27      2.20        68.22 to 2,033.82  75.60       11.12 to 1,364.80
VSS  ground  TopMetal1  27      2.20        30.42 to 1,996.02  75.60       10.71 to 1,365.21
===  ======  =========  ======  ==========  =================  ==========  =================

12.3 What Changes at the Top
----------------------------

========================  ====================================================
Item                      Revision S against revision L
========================  ====================================================
Abstract                  2,052.48 x 1,375.92 um in place of 2,264.16 x
                          1,515.78 um; the same 278 pins with the same
                          direction, use, layer and edge (``make
                          handoff-compare-compact``), at new positions
Main-clock latency        Latest sink 2.270 ns against 2.361 ns at the slow
                          corner, mean register arrival 2.130 ns against
                          2.191 ns in sign-off
Stream and bus arcs       Every arc moves, by up to 1.17 ns at the slow
                          corner (``s_axis_tready`` clock to output, earlier);
                          every port budget holds (below)
Supply straps             27 ``VDD`` and 27 ``VSS`` straps on TopMetal1 at the
                          same pitch and offsets
Workload power            52.34 mW against 52.30 mW at the typical corner
Static IR drop            0.074% (0.887 mV) against 0.081%
========================  ====================================================

The worst slacks of each interface in revision S's sign-off run (CP1) are
listed below against revision L's run LP2, in ns (setup at the slow corner,
hold at the fast one).

===========  ==============  ==============
Interface    L, setup, hold  S, setup, hold
===========  ==============  ==============
West stream  +1.783, +0.092  +1.693, +0.084
East stream  +1.895, +0.132  +1.831, +0.154
AHB-Lite     +5.903, +0.134  +5.885, +0.129
===========  ==============  ==============

12.4 Clock, Scan and Spares
---------------------------

The clock gates, their clones on the taps (22 unit-gate clones over the
smaller core) and the test-mode behaviour of section 11.4 are those of
revision L. The register skew is 0.169 ns and the SRAM leads 0.531 to
0.584 ns. The nine chains hold 1,178 or 1,179 registers (chains 0 to 7) and
80 (chain 8), and the spare groups (113) keep 2.96% of the cell area free
within 147.7 um of every core point.

13. Choosing a Revision
=======================

13.1 Revisions by Base and Change
---------------------------------

The chip top takes one revision for its base and for the approval of
changes A and B, as listed below.

===================  =======================  ================  =====================
Base                 Neither change approved  One change alone  Both changes approved
===================  =======================  ================  =====================
Revision A, 120 MHz  A1                       Not offered       B1
140 MHz grade        The grade's A1           Not offered       Not offered
Revision L           L                        Not offered       LB
Revision S           S                        Not offered       SB
===================  =======================  ================  =====================

Changes A and B are released together. Revision B carries both on revision
A, and revisions B1, LB and SB carry both on their bases. No revision
carries one change alone, since one would need its own change run and
sign-off configuration, so a top that has approved only one of them keeps
the revision without either. Note that a revision with the changes works
only with a demodulator that registers ``s_axis_tready`` (section 8.7).

Revision A1 stays the revision to take where the layout must not change,
the grade's A1 where ``clk`` runs at 140 MHz, and revision B1 where changes
A and B are needed on revision A's layout (sections 10 and 11). Revisions
A and B and the grade stay as released and keep the reset-release write
(Interface Description, section 6.4), and the revisions with change C take
their places (section 10). The grade's revision B was tried once on its
routed database (15 and 10 spare cells, west stream +0.571 ns) and is not
signed off, so the grade has no revision with changes A and B.

Every revision is built and handed over as listed below.

==============  ========================  =========================================================  =============  ========
Revision        Layout built by           Views                                                      DEF (SHA-256)  Sections
==============  ========================  =========================================================  =============  ========
A1              ``make rev-eco-a1``       ``make handoff-a1``, ``build/handoff/a1``                  4ce141df...    10
B1              ``make rev-eco-b1``       ``make handoff-b1``, ``build/handoff/b1``                  36b3ff75...    8.7, 10
The grade's A1  ``make rev-eco-140-a1``   ``make handoff-140-a1``, ``build/handoff/140_a1``          3ed9d2de...    9, 10
L               ``make lp-final``         ``make handoff-lp``, ``build/handoff/lp``                  b3ec59ec...    11
S               ``make compact-final``    ``make handoff-compact``, ``build/handoff/compact``        1e4e58c9...    12
LB              ``make lp-ab-eco``        ``make handoff-lp-ab``, ``build/handoff/lp_ab``            636e9a85...    11, 13
SB              ``make compact-ab-eco``   ``make handoff-compact-ab``, ``build/handoff/compact_ab``  2a9eac58...    12, 13
A               ``make synth pnr-final``  ``make handoff-a``, ``build/handoff/a``                    c91324c7...    1 to 8
B               ``make eco``              ``make handoff-b``, ``build/handoff/b``                    9304af3e...    1, 8.7
The grade       ``make grade-final``      ``make handoff-grade``, ``build/handoff/grade``            900e93fd...    9
==============  ========================  =========================================================  =============  ========

13.2 What Changes at the Top
----------------------------

The changes that the top sees when it moves from one revision to another
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 17 19 14 17 17

   * - Move
     - Outline, pins, abstract
     - Timing arcs
     - Workload power
     - Ports and registers
     - Test
   * - A1 to B1, L to LB, S to SB
     - Equal
     - Setup of ``s_axis_tvalid`` and ``s_axis_tlast`` grows, clock to
       output of ``s_axis_tready`` moves, others by up to 28 ps in revision
       B (sections 1 and 13.3)
     - 71.14 against 71.17 mW in revision B (section 13.3)
     - Ready for a registering source, STATUS bit 1 EXT_SATURATED
     - Same chains and order, used spare flip-flops in the function
   * - A1 to L
     - Equal but the pins' antenna figures
     - Every arc moves, by up to 1.05 ns, and the shift mode gains an
       ``rst_n`` arc (section 11.2)
     - 52.30 against 71.17 mW
     - Same value at every clock rise
     - Chain lengths change, gates modelled in capture (section 11.4)
   * - L to S
     - New outline and abstract, pins at new positions (section 12.2)
     - Every arc moves, by up to 1.17 ns (section 12.3)
     - 52.34 against 52.30 mW
     - Unchanged
     - Chain lengths change (section 12.4)
   * - A1 to the grade's A1
     - Equal but the pins' antenna figures
     - ``clk`` at 7.142 ns, every arc moves (section 9.4)
     - 83.03 against 71.17 mW
     - Same cycles, 7/6 of the word rate
     - Chain lengths change
   * - B1 to LB, LB to SB
     - As between their bases
     - As between their bases
     - As between their bases
     - Unchanged
     - As between their bases

A move between revisions made by a change on the same base changes only
Metal1 to Metal5 and their vias, and it adds or moves no cell. The outline,
pins, supply straps and abstract of the base hold, so the top's floorplan
and routing stay as they are. Every other view is new: the GDS, both
netlists, the parasitics, the timing models and the SDC. The top must take
all of them and re-time flat with the new netlist and parasitics
(section 8.1).

Changes A and B change the behaviour at two places (Interface Description,
section 8). ``s_axis_tready`` comes from a register and falls with two free
entries left in the filling pair while the other pair is busy, and a beat is
taken while ready was high in one of the two cycles before. The demodulator
must register ready and may offer a beat only one or two cycles after ready
was high, and a protocol checker on the link must be set up for that rule
(section 8.7). STATUS bit 1 reads EXT_SATURATED, which sets when an outer
extrinsic saturates and clears when 1 is written to it, so software must no
longer treat it as reserved. With a source that sees ready one cycle late,
revision B takes 13,011 cycles per frame on the workload against 13,008.

The changes take spare flip-flops that already hang on ``clk`` leaves and
scan chains, so the chains keep their lengths, order and pins, and scan
shift is unchanged. The flip-flops taken now hold function, and in revision
B three scan inputs differ from the base (section 5.2), so the top's test
patterns must be generated from the new revision's netlist.

A move between bases is a new layout for the top. Revision L keeps revision
A1's frame and ports and takes its place, but every path inside is laid out
anew (section 11). Revision S has a smaller outline with new pin positions
(section 12), and the grade runs ``clk`` at 7.142 ns (section 9). The top
re-times and re-checks in each case with the new revision's views.

13.3 Revisions LB and SB
------------------------

Revisions LB and SB are made by the change scripts of revision B on the routed
databases of runs LP2 and CP1 (Specification, section 17). Their views are
built as those of their bases (section 7.1), by ``make handoff-lp-ab`` in
``build/handoff/lp_ab`` and by ``make handoff-compact-ab`` in
``build/handoff/compact_ab``, and compared with their bases' views. The
results are listed below beside those of revision B against revision A
(section 1).

===================================  ======================  ======================  ======================
Item                                 B against A             LB against L            SB against S
===================================  ======================  ======================  ======================
Abstract                             Identical               Identical               Identical
``s_axis_tvalid``, setup, slow (ns)  1.106 to 1.228          Grows 0.951 ns          Grows 0.015 ns
``s_axis_tlast``, setup, slow (ns)   1.029 to 1.401          Grows 0.353 ns          Grows 0.348 ns
``s_axis_tready``, clock to output   Up to 10 ps             56 ps later             44 ps later
Every other arc, largest move        28 ps (``scan_in[8]``)  15 ps (``scan_in[8]``)  20 ps (``scan_in[8]``)
Views against flat timing            Within 1.8 ps           Within 1.6 ps           Within 0.8 ps
Workload power, typical, OpenROAD    70.970 to 70.940 mW     52.099 to 52.081 mW     52.144 to 52.120 mW
===================================  ======================  ======================  ======================

The views of revisions LB and SB hold the fifteen files of section 7.1, and
the top selects a revision by the folder that it reads. Both sets pass the
view check (15 of 15), and the comparisons with the sign-off folders of runs
LB1 and SB1 give sign-off's worst slacks (``make handoff-compare-ab``).
Revision LB's stream arcs move more than revision SB's because change A
lengthens revision L's ready path by 1.2 ns (Sign-off of Revisions LB and SB,
section 3). Every other arc moves by less than 21 ps.

