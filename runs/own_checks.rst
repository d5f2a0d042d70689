.. ============================================================================
.. own_checks.rst   The project's own checks on revision A
.. ============================================================================

====================================
The Project's Own Checks, Revision A
====================================

1. Results
==========

The checks below cover what the sign-off command does not measure. Each ran
by ``make signoff`` on the layout of run A2, whose sign-off figures were
recorded in commit 1f58f67 (DEF SHA-256 ``c91324c7...``), except the
placed-netlist equivalence (section 2). Each was seen to fail once on a bad
input, which the last column names. The results come from the files named
below the table.

=======================  =============================================  =======================================
Check                    Result on revision A                           Seen to fail on
=======================  =============================================  =======================================
Scan shift, 9 chains     pass, 8 chains of 1,182 or 1,183 and one of    the placed netlist with the first scan
(``scan-shift``)         80 registers, 2,382 shifts at 25 MHz           input left open (``scan-shift-fault``)
Four-state reset check   pass, no control output unknown in 200         a run with no reset
(``xcheck``)             cycles after reset                             (``xcheck-fault``)
Floorplan and scan       43 of 43 pass, utilization 53.07% at           the placed DEF with ``fs_lo0`` turned
targets (``check``)      floorplan, orientations, channels, pin sides,  from MX to R0 (``check-fault``)
                         halos, layers, chains
Insertion delay and      pass, latest sink 2.230 ns against 2.7 ns,     a limit of 1.0 ns (9,481 sinks over)
skew (clock report)      skew 0.155 ns, SRAM lead 0.543 ns least
SRAM input hold          pass, +0.157 ns slow, +0.068 ns fast, 508      the placed database before the clock
(``pnr-sram-hold``)      driven SRAM inputs                             tree and hold repair
Spare cells              pass, 131 groups, 3.44% of cell area,          the placed DEF with groups removed
(spare coverage)         farthest point 145.6 um                        (4,069 points out of reach)
Placed netlist against   equivalent, on an earlier layout               an inverted output buffer on
RTL (``eqcheck-place``)  (not rerun, section 2)                         ``m_axis_tvalid``
=======================  =============================================  =======================================

The scan shift ran on the netlist written from the final DEF
(``build/scan/shift.log``, chains in ``build/scan/chains.txt``), and the
reset check on the RTL of commit af76131 (``build/own_a2b.log``). The
floorplan targets are in ``build/check_floorplan.txt``, the utilization in
the floorplan log (``2_1_floorplan.log``), the clock report in
``6_final_clock.log``, the SRAM hold in ``6_final_hold_slow.log`` and
``6_final_hold_fast.log``, and the spare cells in
``build/spare_coverage_final.txt``.

The figures of the earlier layout of run C2 (commit 49db4b9) are listed
below for comparison. The clock tree and the SRAM hold moved most.

================================  ================  ================
Figure                            Run C2            Run A2
================================  ================  ================
Utilization at floorplan          53.03%            53.07%
Latest register clock arrival     2.111 ns          2.230 ns
Register skew                     0.161 ns          0.155 ns
Least SRAM clock lead             0.459 ns          0.543 ns
SRAM input hold, slow / fast      +0.198 / +0.089   +0.157 / +0.068
Farthest point from a group       145.2 um          145.6 um
================================  ================  ================

2. Not rerun on this layout
===========================

The equivalence of the placed netlist with the RTL (last row of the table)
is not part of ``make signoff`` and was not run on this layout. Its result
comes from the placed netlist of an earlier layout. On run A2 the sign-off run's ``equiv`` group
proved the routed netlist equal to the synthesized netlist, and its ``rtl``
group compared the design with the RTL (Sign-off of Revision A, section 1).

3. Not applicable
=================

The block is one flat level, so flat timing across a hierarchy has nothing
to judge. Every path is timed by the sign-off run itself.
