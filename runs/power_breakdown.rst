.. ============================================================================
.. power_breakdown.rst   Power of revision A1 by unit and group
.. ============================================================================

=================================
Power Breakdown of Revision A1
=================================

1. Result
=========

Revision A1's sign-off layout draws 70.97 mW on the workload at the typical
corner in OpenROAD, whose counting sign-off's power follows, and 60.60 mW in
the router's timer. Sign-off's own figure for the same run is 71.17 mW. The
parts below add up to each timer's total within 0.001 mW. Registers on
ungated clocks (21.93 mW, 16.03 mW of it on their clock pins), the SRAMs
(21.90 mW) and the main-clock tree (12.53 mW) make up 80% of it. The
measures of the low-power base that follow from it are in the
Alnitak-SCCD Specification, section 15.

2. Inputs and commands
======================

Every input comes from run A1-1 (commit 661e001), the recorded whole run of
revision A1. ``make power-breakdown`` hashes them into
``build/power/inputs.txt``:

======================================  ======================================================================
Input                                   SHA-256
======================================  ======================================================================
Routed DEF (``build/eco_a1/sccd.def``)  4ce141df5d9de1b7a7924646cd235fbf2aca2751cde69b5b6849a5250445b21c
Typical parasitics of run A1-1          bf9c152183f0ad2a0ad2706c0415ac63fd7609734876294d9f24343ddfbfae29
Workload activity of run A1-1           e3547c6cc017cf3e792e5bf2721bf772d2a6457ef82d9ece68dcfda7cb04eb54
Report of run A1-1                      724f8441248114cd4358cc0c4d1f10fe31f98489a4529bc1bd89ffdb97b692b8
Functional constraints                  cc9297794bfcf73e05f5a9dad3b55399da7010a2c6a8e95bb774ad11e04faef5
======================================  ======================================================================

The target runs, in this order:

1. ``make power-busy`` builds revision A1's RTL and testbench with a wrapper
   (``tests/power/sccd_busy_tb.sv``) as sign-off builds the bench, runs
   ``+test=workload`` at 8.333 ns (BENCH PASS) and counts the cycles in which
   each unit is busy.
2. ``scripts/power_breakdown.tcl`` reads the typical libraries, the DEF, the
   parasitics, the functional constraints and the activity (168,208 pins
   annotated), and writes every instance's internal, switching and leakage
   power, its pins and nets and the timer's own group totals. It then stops
   every pin of every register but the clock pin (duty kept) and writes each
   register's power again, first with only its D pin stilled, then with
   every pin but the clock stilled, which leaves its clock-pin internal
   power and its leakage. OpenROAD and the router's timer each run the same script.
3. ``scripts/power_breakdown.py`` traces the clock network from ``clk`` and
   ``hclk`` (2,332 tree cells, 65 clock gates, 9,548 sinks), gives every
   instance its unit by name (``u_inner.`` and so on), the tree, the spare
   cells (``spare_``), port buffers or physical cells by query, and the cells
   that the layout added the unit of the logic that drives them, and sums
   them by unit and group. It fails when a unit matches no instance or when
   the parts differ from a timer's total by more than 0.5%.
4. ``scripts/power_estimate.py`` prices the measures of the low-power base
   from the same dumps (section 5).

``make power-breakdown-fault`` gives the check two bad inputs, and both
fail:

::

  FAIL power_breakdown: unit u_nonesuch matches no instance in build/power/openroad.tsv
  FAIL power_breakdown: build/power/fault.tsv: internal parts add up to 53.6908 mW, the timer reports 57.6641 mW

The second is a dump with one bank's SRAM taken out. In CI, ``make
power-breakdown-selftest`` sums a small dump of both timers, written by
``tests/power/make_fixture.py``, which must pass, and must fail with a unit
that matches nothing and with a timer total that its parts miss.

3. Power by unit
================

The units' power is listed below in mW. The tree share spreads the power of
every tree cell over the units by the sinks below it, and is not part of the
unit's figure. The busy fraction is counted in the RTL run of step 1, over
53,030 ``clk`` cycles (``hclk`` cycles for the front end).

=====================  ========  ============  ==========  ==============  ===================================
Unit                   OpenROAD  Router timer  Tree share  Busy fraction   Busy while
=====================  ========  ============  ==========  ==============  ===================================
u_in                   1.008     0.553         0.510       0.0385          a frame is being received
u_fstore               8.316     7.474         1.323       0.3190          a frame-store write or read
u_inner                14.824    10.618        5.019       0.3271          start to done of an inner pass
u_xbar                 18.828    18.215        1.247       0.9691          a bank read or write
u_outer                12.022    9.040         2.540       0.6451          start to done of an outer pass
u_ctrl                 1.014     0.602         0.836       1.0000          main domain running
u_out                  0.182     0.107         0.119       0.0026          send start to send done
u_ahb                  0.189     0.096         0.148       0.0003          a transfer taken
Reset synchronizers    0.011     0.005         0.011
Clock tree             13.166    13.166
Spare cells            1.406     0.719         1.413
Port buffers           0.004     0.004
Physical cells         0.000     0.000
Total                  70.969    60.600
=====================  ========  ============  ==========  ==============  ===================================

Ten tie cells with no power stay unattributed. The control states of the RTL
run agree with the duties of the activity, which sign-off took from its own
simulation of the netlist (state bit 1: 0.33128 against 0.33120, bit 2:
0.64929 against 0.64913).

4. Power by group
=================

The main groups are listed below in mW, with the clock-pin share of the
registers and the mean number of clock rises per ``clk`` cycle at their
clock pins. Registers on ``hclk`` rise 0.5 times a ``clk`` cycle.

======================================  ======  ======  =========  ==========  ============  =======
Unit and group                          Cells   Total   Clock pin  Other pins  Router timer  Rises
======================================  ======  ======  =========  ==========  ============  =======
u_inner, ungated registers              1,350   8.113   5.743      2.370       5.508         1.000
u_inner, window buffer registers        3,152   3.413   0.255      3.158       1.842         0.019
u_inner, boundary registers (gated)     310     0.066   0.023      0.043       0.042         0.019
u_inner, logic                          14,988  3.197                          3.192
u_outer, ungated registers              775     5.582   3.136      2.446       4.072         1.000
u_outer, window buffer registers        1,344   3.166   0.205      2.961       1.699         0.039
u_outer, logic                          8,560   3.239                          3.236
u_fstore, ungated registers             453     2.185   2.045      0.140       1.334         1.000
u_fstore, four SRAMs                    4       6.004                          6.015
u_xbar, ungated registers               364     2.391   1.535      0.856       1.765         1.000
u_xbar, four SRAMs                      4       15.895                         15.911
u_ctrl, ungated registers               178     0.862   0.840      0.022       0.480         1.000
u_ctrl, decision buffer registers       1,024   0.061   0.002      0.059       0.032         0.001
Spare flip-flops                        268     1.406   1.373      0.033       0.719         0.989
Clock gates, all units                  65      0.129                          0.127
Main-clock tree buffers                 1,022   12.528                         12.528
Buffers below clock gates               1,291   0.479                          0.479
``hclk`` tree buffers                   19      0.160                          0.160
======================================  ======  ======  =========  ==========  ============  =======

The other pins of a window-buffer register draw nine tenths of its power
with its clock stopped, and its D pin alone 2.943 mW (inner) and 2.799 mW
(outer) in all, as the third pass of the script gives with only the D pins
stilled. Every entry's D pins follow the shared write data,
whose bits make 0.19 (inner) and 0.44 (outer) transitions a cycle, while
the outputs change 0.007 and 0.018 times. The router's timer gives about
half of that D-pin power and half of every idle clock pin, because it counts
one of the two tables that OpenROAD adds (Alnitak-SCCD Integration Notes,
section 7.3). Of the main-clock tree, the 73 held trunk and tap buffers draw
2.04 mW, the builder's 881 buffers below the taps 10.08 mW and the SRAM
branches 0.41 mW. An SRAM clock rise with the memory enable low costs
0.31 to 0.35 pJ in the SRAMs' typical Liberty views, against 20 to 91 pJ for
an access, and the enables follow real accesses.

5. Estimate of the measures
===========================

``scripts/power_estimate.py`` selects each measure's registers by unit,
group and name, finds the held tap above each, and gates only taps with at
least 8 of them. Its figures, in mW, are those of the Specification,
section 15.3, where the method is given. The first estimate also priced 12
registers that no enable covers (the frame store's SRAM enable, write, pair
select and request valid registers, and STATUS.LENGTH_ERROR), gates on the
spare flip-flops, and the isolation on every pin but the clock, and gave
15.54 mW. The figures below follow the fixes of the plan's review (Plan
Review Findings, R49 to R53).

==========================================================  =====  ======  ======  =======  =======
Measure                                                     Cells  Open    Saving  No tree  Router
==========================================================  =====  ======  ======  =======  =======
Unit gates on u_inner outside the window buffers            13     0.3354  6.210   3.770    4.729
Unit gates on u_outer outside the window buffers            5      0.6529  1.755   1.077    1.367
Gates on the frame store's pin and capture registers        8      0.6380  0.888   0.666    0.598
Gates on control's settings, request and result registers   4      0.0236  0.689   0.497    0.441
Inner window buffer write data isolated in 4 groups         788            2.090   2.090    0.992
Outer window buffer write data isolated in 4 groups         336            1.987   1.987    0.948
Measures taken                                              1,154          13.620  10.086   9.075
Gates on the spare flip-flops, not taken                    22     0       1.636   1.075    1.078
==========================================================  =====  ======  ======  =======  =======

6. Not done
===========

The clock-pin share is measured by stopping the other pins of each register,
so the switching of a register's output net counts among its other pins. The
tree share is split by sink count, not by pin and wire capacitance. The
activity holds no glitches, and sign-off's figure lies 0.20 mW above
OpenROAD's, untraced, as in revisions A and B (Hand-off Views, Revisions A
and B, section 3.8). The busy fractions come from an RTL run of the same
bench run, not from sign-off's netlist simulation. The estimate is not a
layout: the tree that the builder makes below the new gates, the balancing
of gated and ungated leaves and the wiring of the isolated write data are
covered only by the margin of the goal.
