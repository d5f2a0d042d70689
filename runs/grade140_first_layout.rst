.. ============================================================================
.. grade140_first_layout.rst   First layout of the 140 MHz grade
.. ============================================================================

====================================
First Layout of the 140 MHz Grade
====================================

1. Runs
=======

The grade was built with ``make grade-synth``, ``grade-place`` and
``grade-final`` from the RTL of revision A, with the define
``SCCD_GRADE_140`` set but no code under it yet. Synthesis read the grade's
constraints at 7.142 ns and gave 34,246 cells (32,737 logic cells), against
33,600 at 8.333 ns. It estimated the clock missed by 0.02 ns, on the SRAM read
of ``fs_hi1``. The floorplan kept revision A's outline, macros and pins, and
reached 53.27% starting utilization. Runs G1 to G4 of the table of runs
followed.

The first placement used revision A's settings unchanged. Its bank column
then stood 3.36 um east of revision A's, because the floorplan places the
column by the unit areas, and the grade's areas differ. That moved the north
pins and scan port 8, and the power grid left 35 Metal5 to TopMetal1 vias out
at the column's east edge (PDN-0110). ``BANK_COLUMN_X`` in
``flow/config_140.mk`` now holds the column at revision A's 1,362.80 um. The
pin section of the placed DEF is then identical to revision A's, and the
warnings are gone. G1 to G4 were run with it.

2. Placement
============

The worst placed paths of each class are listed below (``make
grade-report`` and a session of the same kind by class), at the slow corner
with placement parasitics and ideal clocks. Revision A's placement at
8.333 ns is given less 1.191 ns, the difference of the periods.

==============================  ==============  ========================
Class                           Grade (ns)      Revision A less 1.191 ns
==============================  ==============  ========================
SRAM read, frame store          -0.214          -0.211
SRAM read, banks                -0.148          -0.150
Inner transition metrics        +0.191          -0.271
Inner posterior                 +0.306          -0.255
Inner maxima                    +0.521          -0.061
Outer backward recursion        +0.266          +0.003
Outer forward recursion         +0.305          +0.035
Outer extrinsic                 +0.724          +0.252
``s_axis_tvalid`` to any        +0.249          +0.410
``m_axis_tready`` to any        +0.944          +0.941
Crossing ``clk`` to ``hclk``    +5.952          n/a
Crossing ``hclk`` to ``clk``    +4.030          n/a
==============================  ==============  ========================

Only the SRAM reads miss, and only because an ideal clock gives them no lead.
Synthesis at the grade's period gained about 0.5 ns on the inner SISO and
0.3 ns on the outer recursions, so the review's figures for these paths,
taken from revision A less 1.191 ns, do not apply to the grade's netlist.
The worst port path runs from ``s_axis_tvalid`` into ``write_pointer[8]``.
The handshake registers of ``u_in`` (``tready_q``, ``pair_state``,
``fill_pair_q``) are placed near x = 1,300 um and y = 1,290 um, next to the
control unit, about 2,000 um from their west pins, and the two port nets
carry chains of two and four inverters.

Global routing of the placed design had no overflow, with Metal2 at 44% and
Metal3 at 37% of their capacity. The crowded parts lie in the inner SISO east
of the frame store and in channels CH_L and CH_H.

3. Clock Tree and Routing
=========================

With revision A's SRAM lead of 0.55 ns (G2), the frame-store branches came
out at 0.53 ns, and the reads were again the worst paths. The SRAM inputs had
over 4 ns of setup slack, so the lead was raised. ``SRAM_CLOCK_LEAD`` in
``flow/config_140.mk`` sets it, and ``flow/clock_sram.tcl`` keeps 0.55 ns
when it is unset. At 0.85 ns (G3) the frame-store branches arrive 0.83 ns
ahead of the register mean and the banks 0.89 to 0.90 ns, within one delay
buffer of the target. The worst slack by class at global route, at the slow
corner, is as follows.

==============================  ==============  ==============
Class                           Lead 0.55 (ns)  Lead 0.85 (ns)
==============================  ==============  ==============
SRAM read, frame store          +0.107          +0.437
SRAM read, banks                +0.225          +0.533
Inner transition metrics        +0.152          +0.528
Inner posterior                 +0.214          +0.516
Inner maxima                    +0.362          +0.518
Outer backward recursion        +0.339          +0.517
Outer forward recursion         +0.447          +0.525
Outer extrinsic                 +0.314          +0.438
Ready logic from the west port  +1.150          +1.133
SRAM inputs, setup              +4.284          +3.717
Hold, fast corner               +0.094          +0.095
==============================  ==============  ==============

The logic classes gain as well, because repair after the tree no longer
spends its effort on the read paths, whose nets it may not touch. Hold at the
read capture registers stays above 1.8 ns at the fast corner.

4. Sign-off
===========

G4 is the whole run of ``signoff/sccd_140.toml`` on the final layout with a
lead of 0.85 ns. Slack, clocks, electrical, placement, grid, routing, antenna,
IR drop, DRC and LVS passed, and the project's own checks on the layout passed
as well (equivalence of the placed and final netlists, scan shift, insertion
delay 2.267 ns at the latest sink with SRAM leads of 0.80 to 0.94 ns, SRAM
input hold +0.099 ns at the fast corner, floorplan and spare-cell checks). The worst
paths by class at the slow corner are listed below.

==============================  ==========  ==============================================
Class                           Slack (ns)  Path
==============================  ==========  ==============================================
Outer extrinsic                 +0.407      ``g_tree[3].code_value`` to ``ext0_raw[11]``
Outer backward recursion        +0.433      ``g_unit[0].l01`` to ``g_unit[0].metric``
Inner posterior                 +0.453      ``read_data_q`` to ``posterior_q[10][9]``
SRAM read, frame store          +0.456      ``fs_lo1`` to its ``read_data[51]``
Inner maxima                    +0.500      ``posterior_q`` to ``best_zero_q[2][9]``
Outer forward recursion         +0.507      ``alpha_state`` to ``alpha_state``
SRAM read, banks                +0.548      ``xb1`` to its ``read_data[9]``
Inner transition metrics        +0.561      ``energy_sum`` to ``transition_q[37]``
Ready logic from the west port  +1.089      ``s_axis_tvalid`` to ``tready_q``
==============================  ==========  ==============================================

Hold is +0.042 ns at the fast corner, on ``s_axis_tdata[43]``. The workload
power is 82.42 mW and the static drop 0.127%.

The testbench failed one run, ``test=malformed,seed=14``: after the case
with tlast on beat 511, STATUS.LENGTH_ERROR reads 0 where 1 is expected, and
the frames that follow come out one place late. Coverage, mutants and the
gate-level runs stop on the same run, and the record check has no row for the
grade yet. The same binary passes that run at 8.333, 7.5 and 7.0 ns and fails
it at 7.142 ns whatever the simulator's seed, and a build with one more
monitoring module failed it at 7.0 ns too. The outcome therefore depends on
the order in which the main-clock and fabric-clock events meet at this
ratio of the periods. The cause was found later in the testbench's source,
which counts a beat one edge late when it starts in the second half of a
clock cycle (Grade Testbench Failure).

5. Open Points
==============

- The testbench run above fails on the grade's RTL and netlists.
- The ready logic keeps 1.09 ns from the west port, against the 0.45 ns
  that change A needs, only because it sits far from the control unit's
  critical paths. If the grade's RTL takes that margin, its registers can be
  held near the west pins in channel CH_M by a placement region.
- The revision B changes were not tried on this database; they were tried
  on run G8's (Sign-off of the 140 MHz Grade, section 5).
