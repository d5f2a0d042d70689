.. ============================================================================
.. eco_change_c.rst   Spare-cell map and checks of change C
.. ============================================================================

==================================
Change C Engineering Change Record
==================================

1. Result
=========

Change C fits one spare cell on each of its three databases. The
engineering-change script (eco/eco.tcl with eco/change_c.tcl) rewires one
spare inverter and the pins of six existing cells on Metal1 to Metal5 and
their vias, and adds, moves and resizes no cell. The router finished the
touched nets with no violation on each database. The counts below come from
``make rev-eco-gates-a1``, ``-b1`` and ``-140-a1`` (scripts/eco_gates.py),
which compare each changed netlist with its base's.

.. list-table::
   :header-rows: 1
   :widths: 22 22 12 12 32

   * - Revision
     - Database changed
     - Change
     - Spare cells
     - Cells
   * - A1
     - Revision A's routed base (run A2)
     - C
     - 1
     - ``spare_101_2b``, INV
   * - B1
     - Revision B's database (run B5)
     - A, B, C
     - 16, 10, 1
     - Changes A and B as in revision B, change C on ``spare_101_2b``
   * - The grade's A1
     - The grade's routed base (run G8)
     - C
     - 1
     - ``spare_101_1b``, INV

Revision B1 is made on revision B's database, so changes A and B keep their
spares and wiring, and change C takes the nearest inverter that they leave
free. The script stops if the synchronizer no longer samples an inverter of
the running flag, so it cannot be applied twice.

2. Map
======

Both stages of ``u_ahb.u_running_sync`` are reset-only scan flops that held
the running flag inverted, so that their reset meant "running". The script
finds the two stages and ``u_ctrl.running`` by register name, checks that the
first stage samples an inverter of the flag, and makes the moves listed
below. The pins are as ``make eco-map ECO_CHANGES=c`` prints them for
revision A1. In the grade the first stage's old data net is ``u_ahb._176_``
and the five gates are ``u_ahb._367_``, ``_204_``, ``_199_``, ``_196_`` and
``remap19954``.

========================================  =====  ====================  ==========================
Instance                                  Pin    Old net               New net
========================================  =====  ====================  ==========================
``u_ahb.u_running_sync.first_stage``      D      ``u_ahb._182_``       ``eco_c_running``
``spare_101_2b`` (``sg13g2_inv_2``)       A      tie-low               ``u_ahb._001_``
``u_ahb._374_``                           A      ``u_ahb._001_``       ``eco_c_running_seen_n``
``u_ahb._209_``                           C      ``u_ahb._001_``       ``eco_c_running_seen_n``
``u_ahb._204_``                           B      ``u_ahb._001_``       ``eco_c_running_seen_n``
``u_ahb._191_``                           B      ``u_ahb._001_``       ``eco_c_running_seen_n``
``u_ahb._198_``                           C      ``u_ahb._001_``       ``eco_c_running_seen_n``
========================================  =====  ====================  ==========================

The flag's net, driven by ``u_ctrl.running``, takes the name
``eco_c_running``, by which the gate count assigns the first stage to change
C. ``u_ahb._001_``, the second stage's output, now carries ``running_seen``
itself and keeps the scan input of the next flop of its chain, so shifted
data passes no inverter. The inverter that fed the first stage keeps its
input on the flag and drives nothing. The spare inverter lies 113 um from the
second stage in revisions A1 and B1 and 64 um in the grade's A1.

3. Checks
=========

The checks below were run on the three layouts with ``make rev-eco-gates-R
rev-eqcheck-R rev-scan-shift-R rev-clock-report-R rev-xor-R
rev-spare-coverage-R`` (R is a1, b1 or 140-a1), on the layouts whose DEFs
begin 4ce141df (A1), 36b3ff75 (B1) and 3ed9d2de (the grade's A1).

=========================  ======================  ======================  ======================
Check                      A1                      B1                      The grade's A1
=========================  ======================  ======================  ======================
Spare cells, limit 30      1                       16, 10 and 1            1
Added, removed, resized    0                       0                       0
Equivalent to patched RTL  Yes                     Yes                     Yes
Scan shift, 9 chains       2,382 shifts pass       2,382 shifts pass       2,478 shifts pass
Latest clock sink          2.230 ns                2.233 ns                2.192 ns
Register skew              0.155 ns                0.155 ns                0.201 ns
Least SRAM lead            0.543 ns                0.543 ns                0.810 ns
XOR below Metal1           5 layers identical      5 layers identical      5 layers identical
Spares in use              1                       27                      1
Free spare share           3.44%                   3.39%                   3.21%
Farthest point, free       145.6 um                143.5 um                145.6 um
=========================  ======================  ======================  ======================

Equivalence was proved by the equivalence checker against the synthesis of
each patched copy (change C on revision A's or the grade's RTL, or on
changes A and B). The clock figures are those of the base as built, since
change C touches no clock net: revision A and the grade give 2.230 and
2.192 ns, and revision B 2.231 ns. The XOR compares each GDS with its base's,
revision A's for A1 and B1 and run G8's for the grade's A1. The free spares
are counted with ``scripts/spare_coverage.py --free``, which leaves out every
spare whose output is read or whose flop data pin is off its tie, against a
share of at least 2% of the cell area and a reach of at most 150 um from
each point of the core to the centre of a group with a free logic spare.

4. The Kit's Extra DRC Rules
============================

The whole sign-off run leaves the kit's extra DRC rules out at this size, so
``make drc-full`` ran them once on the GDS of each revision with change C,
with the configuration's ``extra_rules`` set and only the DRC group run.
Revision A1's run was started from commit 9ecb527 and the other two from
137437f; neither commit changes the target, the configurations or the
layouts. The runs of B1 and the grade's A1 went side by side on eight threads
each.

=================  ===============  ===============  =====  =======  ========
Revision           DEF              GDS              Rules  Markers  Time
=================  ===============  ===============  =====  =======  ========
A1                 4ce141df...      04395d16...      862    0        4,968 s
B1                 36b3ff75...      8162449c...      862    0        6,206 s
The grade's A1     3ed9d2de...      7a55a513...      862    0        4,998 s
=================  ===============  ===============  =====  =======  ========

Each run also found no database shape missing from the GDS and no cell that
differs between them. As in the whole run, the SRAMs are black boxes whose
inside is the kit's and is not checked, and no density rule was run. The
reports are ``build/drc_full/sccd_a1``, ``sccd_b1`` and ``sccd_140_a1``
(``report.json`` and the marker databases in ``drc/``).
