.. ============================================================================
.. eco_revision_b.rst   Spare-cell map and gate count of revision B
.. ============================================================================

=====================================
Revision B Engineering Change Record
=====================================

1. Result
=========

Both changes of revision B fit the spare cells of the routed base. The
engineering-change script (eco/eco.tcl with eco/change_a.tcl and
eco/change_b.tcl, run by ``make eco``) rewires 26 spare cells and the pins of
five existing cells on Metal1 to Metal5 and their vias, adds, moves and
resizes no cell, and routes the touched nets again in about 15 s. The count
below comes from ``make eco-gates`` (scripts/eco_gates.py), which compares the
base netlist with the changed one.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 48

   * - Change
     - Spare cells
     - Flip-flops
     - Limit
     - Cells
   * - A, ready
     - 16
     - 2
     - 30
     - 5 NAND2, 3 NOR2, 1 OAI21, 1 AOI21, 1 MUX2, 2 INV, 1 BUF, 2 scan
       flops
   * - B, flag
     - 10
     - 1
     - 30
     - 4 NAND2, 1 OAI21, 1 AOI21, 2 INV, 1 BUF, 1 scan flop

The changed layout's netlist is equivalent to the patched RTL (``make
eqcheck-eco``, 23 s with the synthesis of the patched copy). Sign-off's frozen, slack and electrical groups on
revision B pass with setup +0.629 ns and hold +0.051 ns, the same worst
figures as the base, whose worst paths lie in the inner SISO.

2. Map
======

The script takes the spare of each type nearest to an anchor cell of the
change, gates on the late ready path first. Each used spare flop keeps its
clock leaf and scan chain, and its output net takes the name of its RTL
register, so that the logic checks pair the two. The map below is printed by
``make eco-map``.

.. list-table::
   :header-rows: 1
   :widths: 8 16 18 30 28

   * - Change
     - Spare
     - Cell
     - Output
     - Inputs
   * - A
     - spare_99_5b
     - sg13g2_o21ai_1
     - eco_a_ready_d_n
     - busy_high_n, last_two_n, old data input of tready_q
   * - A
     - spare_99_2b
     - sg13g2_inv_2
     - eco_a_ready_d, to tready_q/D
     - eco_a_ready_d_n
   * - A
     - spare_99_4b, spare_99_5a
     - buf, a21oi
     - eco_a_last_two_n
     - write_pointer[1:0], the copy of keep_beat nearest tready_q
   * - A
     - spare_99_0a
     - sg13g2_sdfrbp_1
     - u_in.window_q
     - eco_a_window_d, main reset leaf of tready_q
   * - A
     - spare_99_0b
     - sg13g2_sdfrbp_1
     - u_in.ready_prev_q
     - tready_q, main reset leaf of tready_q
   * - A
     - spare_99_4a, spare_99_1b
     - nor2, inv
     - eco_a_window_d
     - tready_q, ready_prev_q
   * - A
     - spare_99_6a
     - mux2
     - eco_a_other_busy
     - pair_state[1], pair_state[3], fill_pair_q
   * - A
     - spare_99_2a, spare_99_1a, spare_68_1a, spare_68_2a
     - nand2
     - write_pointer pairs 8-7, 6-5, 4-3, and bit 2 with other_busy
     - write_pointer[8:2], eco_a_other_busy
   * - A
     - spare_99_3a, spare_68_3a, spare_98_2a
     - nor2, nor2, nand2
     - eco_a_busy_high_n
     - the pairs above
   * - B
     - spare_112_5b, spare_112_3b
     - o21ai, buf
     - eco_b_set_far_n
     - ext0_clipped, ext1_clipped, raw_valid
   * - B
     - spare_101_0b
     - sg13g2_sdfrbp_1
     - u_ctrl.status_ext_saturated
     - eco_b_flag_d, main reset leaf of status_length_error
   * - B
     - spare_101_2a, spare_101_1a, spare_102_1a
     - nand2
     - eco_b_flag_d
     - status_write, request_write_data[1], the flag, the set term
   * - B
     - spare_102_2a, spare_102_1b, spare_102_5a, spare_102_2b
     - nand2, inv, a21oi, inv
     - eco_b_read_d, to read_data[1]/D
     - status_select, the flag, serve, old data input of read_data[1]

Five existing cells change pins: tready_q and read_data[1] take new data
inputs, the two internal loads of tready_q move to window_q and to its
inverted output, and one scan input of write_pointer[1] moves to a spare
buffer, because that register already drives the library's fanout limit of 8.
The beat of the current cycle is taken from the copy of ``keep_beat`` whose
loads lie nearest tready_q, the output of an inverter 0.7 mm from the west
edge whose loads sit beside tready_q (``net17375`` in this database). Its root, by the port, would have
carried a branch of over a millimetre and slowed the write pointer's enable by
0.47 ns.

3. Changes to the base
======================

The first map was made on the routed base of the RTL freeze, before the
base was final. Two needs of the changes were met in the base, and revision
A was signed off again on the result.

- The saturation condition of each outer extrinsic, and the serving strobe,
  the STATUS address decode and the STATUS write strobe of the register file,
  were not nets of the netlist. Decoding the saturation from the two 12-bit
  raw registers alone takes about 15 gates each, so change B would have
  needed over 30. The RTL now keeps them as named nets (ext0_clipped,
  ext1_clipped, serve, status_select, status_write), which the saturation and
  the LENGTH_ERROR clear use, and synthesis grew by 189 cells.
- That growth moved the die by one site column past the outline goal, since
  the floorplan sized the core from the measured area (3,433,400 against
  3,432,000 um2). The floorplan now holds the outline measured at RTL freeze.

4. Runs that decided the map
============================

Nine faults of the earlier forms were found by the checks and by the design
review of revision B, and fixed at their cause. The table lists them in the
order met.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Check
     - Finding
     - Fix
   * - Equivalence, change B
     - Spare flop on ``hclk``: the groups by the front end also hold fabric
       flops
     - Flops are taken only where the clock pin traces to ``clk``
   * - Equivalence, change B
     - ahb_hrdata[1] differs: read_data[1] also carries F1 bit 1 and
       ITERATIONS bit 1, which a multiplexer on serve dropped
     - The flag is ORed into the existing data input
   * - Equivalence, change A
     - s_axis_tready followed window_q: the port's repeater chain holds two
       inverters, and the first drives internal logic too
     - Loads are moved by polarity, the inverted ones to the flop's Q_N
   * - Equivalence, both
     - Inconclusive: window_q paired with no register by name or behaviour
     - The output nets of used spare flops take their registers' names
   * - Sign-off slack
     - -4.81 ns into window_q and 2.86 ns slew on a pointer bit: the
       threshold used the next write pointer, which arrives 8.5 ns into the
       cycle behind the 3.3 ns input budget
     - Threshold and window taken from registers; ready now falls with two
       or three entries free (Interface Description, section 8.1)
   * - Sign-off electrical
     - write_pointer[1] at fanout 9 against 8
     - Its scan load moves behind a spare buffer
   * - Design review (Plan Review Findings, R13 and R14)
     - With beats taken while valid stayed high after a taken beat, a source
       that kept valid high wrote into the pair being decoded, and a
       two-cycle-late source with a gap lost a beat
     - The window is ready high one or two cycles before: a second spare flop
       holds the last ready, and two gates replace the window's AOI21 and
       inverter
   * - Release 1.0 review of the interface
     - Ready fell with two or three entries free, since the threshold took
       the registered pointer alone (509 beats or more)
     - The beat of the current cycle is added in one AOI21 ahead of the last
       two gates: ready falls after 510 beats or more, or 509 and a beat kept
   * - Sign-off slack, first form of that fix
     - The AOI21 took ``keep_beat`` at its root by the west port, and the
       branch of over 1 mm cut the write pointer's enable from +1.421 to
       +0.948 ns (west stream +0.948 ns)
     - The gate takes the copy of ``keep_beat`` nearest tready_q: west
       stream +1.163 ns, the new port path +2.467 ns

5. Clock tree
=============

The clock report of revision B (``make eco-clock-report``) equals the base's
within 4 ps, so every clock target holds as built. The table compares the
two at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Revision A
     - Revision B
     - Limit
   * - Latest register arrival
     - 2.230 ns
     - 2.233 ns
     - 2.7 ns
   * - Register skew
     - 0.155 ns
     - 0.155 ns
     -
   * - Least SRAM lead
     - 0.543 ns
     - 0.543 ns
     - about 0.5 ns, planned

6. Not checked here
===================

The whole sign-off run of revision B, its extra DRC rules and the XOR of both
GDS below Metal1 are recorded in the sign-off record of revision B.
