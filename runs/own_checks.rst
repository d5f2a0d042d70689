.. ============================================================================
.. own_checks.rst   The project's own checks on revision A
.. ============================================================================

====================================
The Project's Own Checks, Revision A
====================================

1. Results
==========

The checks below cover what the sign-off command does not measure. Each ran
on the signed-off layout built from commit 49db4b9 (``make signoff`` runs all
of them), and each was seen to fail once on a bad input, which the last
column names.

=======================  =============================================  =======================================
Check                    Result on revision A                           Seen to fail on
=======================  =============================================  =======================================
Scan shift, 9 chains     pass, 8 chains of 1,182 or 1,183 and one of    the placed netlist with the first scan
(``scan-shift``)         80 registers, 2,382 shifts at 25 MHz           input left open (``scan-shift-fault``)
Four-state reset check   pass, no control output unknown in 200         a run with no reset
(``xcheck``)             cycles after reset                             (``xcheck-fault``)
Floorplan and scan       43 of 43 pass, utilization 53.03% at           the placed DEF with ``fs_lo0`` turned
targets (``check``)      floorplan, orientations, channels, pin sides,  from MX to R0 (``check-fault``)
                         halos, layers, chains
Insertion delay and      pass, latest sink 2.111 ns against 2.7 ns,     a limit of 1.0 ns (9,481 sinks over)
skew (clock report)      skew 0.161 ns, SRAM lead 0.459 ns least
SRAM input hold          pass, +0.198 ns slow, +0.089 ns fast, 508      the placed database before the clock
(``pnr-sram-hold``)      driven SRAM inputs                             tree and hold repair
Spare cells              pass, 131 groups, 3.44% of cell area,          the placed DEF with groups removed
(spare coverage)         farthest point 145.2 um                        (4,069 points out of reach)
Placed netlist against   equivalent                                     an inverted output buffer on
RTL (``eqcheck-place``)                                                 ``m_axis_tvalid``
=======================  =============================================  =======================================

2. Not applicable
=================

The block is one flat level, so flat timing across a hierarchy has nothing
to judge. Every path is timed by the sign-off run itself.
