.. ============================================================================
.. layout_first_pass.rst   First layout runs to a routed database
.. ============================================================================

===========================================
First Layout Runs, Placement to GDS
===========================================

1. Placement
============

The first netlist (33,654 cells, 9,281 registers, before the reset
synchronizer change of commit 057a513) was placed on the designed floorplan
with ideal clocks. The core came out at 2,243.04 x 1,496.88 um for 52.94%
starting utilization, from 823,219 um2 of scan-size standard cells and
954,336 um2 of macros. After detailed placement the worst slow-corner path had
+0.295 ns with placement parasitics, so the 5% target was met without an RTL
change. The worst path runs from the inner SISO's read register into the
posterior stage over a 0.185 pF net.

====================  ===========  ======  ====================================
Stage                 WNS (ns)     TNS     Worst clk path
====================  ===========  ======  ====================================
Global placement      0.000        0.000   +0.213 ns, ``u_inner.read_data_q``
                                           to ``u_extrinsic.posterior_q``
Detailed placement    0.000        0.000   +0.295 ns, same path
====================  ===========  ======  ====================================

Two faults were found and fixed here. The spare cells' supply pins were left
unconnected (5,104 pins) until a global connect followed their insertion, and
the resizer put a buffer between an SRAM output and its capture register. The
SRAM read nets are now kept out of every repair step.

2. Clock tree and routing
=========================

Five runs took the design from placement to GDS. Their cause and fix are
given below. Figures are the sign-off command's unless noted.

Run 1 stopped in the power grid with PDN-0179. A Metal5 strap lying on a rail
blocks that rail's via stacks to TopMetal1. Straps centred between two rails,
2.0 um wide at 52.92 um pitch, pass the grid tool and the connectivity check.

Run 2 built the stock tree with a buffer distance of 100 (taken as 151 um).
The tree was 34 levels deep and the latest register arrived at 3.31 ns,
against 2.7 ns. Wire delay per stage was small, so the level count was the
cause. A buffer distance of 400 cut the tree to 18 levels and 2.01 ns.

Run 3 routed clean but failed the port-buffer rule on ``s_axis_tvalid`` and two
scan outputs, where a chain end drove both the port and logic. A buffer is now
placed on every switching port after global placement.

Run 4 passed slack, clocks and electrical, but shift-mode hold at the fast
corner was +0.002 ns on the removal check of ``rst_n`` at the reset
synchronizer. The functional constraints cut hold from ``rst_n``, so the flow
never repaired it. The repair after the tree now frees ``scan_en`` and
``test_mode`` and restores that hold check.

==========  ===============  ===========  ===========  ========  ======  =========
Run         Stage reached    WNS (ns)     Hold (ns)    Overflow  DRC     Insertion
==========  ===============  ===========  ===========  ========  ======  =========
1           floorplan        n/a          n/a          n/a       n/a     n/a
2           clock tree       n/a          n/a          n/a       n/a     3.31 (fail)
3           routed           +0.789       +0.016       0         0       2.01
4           routed           +0.868       +0.002       0         0       2.51
5           GDS              +0.849       +0.037       0         0       2.38
==========  ===============  ===========  ===========  ========  ======  =========

Run 5 passed every check that was run on it: slack, clocks, electrical,
placement, macros, grid, routing, antenna, DRC with the kit's main and extra
rules (68 minutes) and LVS. Power, IR drop, gate simulation and the logic
checks were not run on it, and its netlist predates commit 057a513.

3. Open points
==============

The planned clock spines and ribs were not built, because the stock tree met
the 2.7 ns limit and SRAM hold. Global placement is not bit-for-bit repeatable
across clean rebuilds, and the tree latency moved between 1.86 and 2.39 ns
across runs on the same settings.
