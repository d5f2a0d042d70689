.. ============================================================================
.. synthesis_window.rst   Trial synthesis for the SISO window length
.. ============================================================================

==========================================
Trial Synthesis for the SISO Window Length
==========================================

1. Run
======

The full RTL was synthesized at window lengths of 12, 16, 20 and 24 with the
functional constraints at the slow corner (1.08 V, 125 C), four threads, and
the settings of the project's synthesis script. The cells were counted per
unit with ``scripts/unit_cells.py``, which leaves buffers and tie cells aside.
Every netlist was produced without error. The one at 16 was proved equal to
the RTL by the equivalence checker, and sign-off's own comparison with the RTL
passed too, with 9 of 29,790 compare points (constant bits of the interleaver's
product registers) resting on random runs.

2. Results
==========

The totals at each window length are listed below. Cell area includes the
eight macros (954,336 um2), and the standard-cell area is given beside it.
Slack is the synthesis estimate of the layout (wires, clock tree and port
buffers), before any repair.

======  ===========  =======  =======  =========  ===============  ============
WINDOW  Logic cells  Inner    Outer    Registers  Std cells (um2)  Slack (ns)
======  ===========  =======  =======  =========  ===============  ============
12      30,193       15,030    8,660    8,268     628,159          +0.08
16      32,086       16,452    9,175    9,281     688,321          +0.08
20      34,151       17,849    9,784   10,348     751,318          +0.06
24      36,317       19,283   10,424   11,432     816,118          +0.06
======  ===========  =======  =======  =========  ===============  ============

Each step of four in the window length adds about 1,400 cells to the inner
SISO and about 600 to the outer SISO, about half of them flip-flops of the
window buffers. From 16 to 24 the design grows by 13% in logic cells and 19% in
standard-cell area. The window length moves the critical path only slightly.
At every length the latest paths are the outer state-metric recursion
(``u_outer/alpha_state``, ``u_outer/g_unit[0].metric``) and the inner
transition sums (``u_inner/transition_q``), which the plan already names as
the main timing risk.

The cells per unit at the planned window of 16 are listed below. The bank
unit ``u_xbar`` includes the interleaver address generator ``u_xbar.u_qpp``
(1,630 logic cells, 119 registers).

===============  =====  =========  =======  ====  ======
Unit             Logic  Registers  Buffers  Ties  Macros
===============  =====  =========  =======  ====  ======
(top)                2          0        7    11       0
u_ahb              241         74       19     0       0
u_ctrl            2666       1202      231     0       0
u_fstore           753        453      170     0       4
u_in               431        205       26     0       0
u_inner          16452       4812      560     0       0
u_out              130         41       11     0       0
u_outer           9175       2119      358     0       0
u_rst_sync_main      2          2        0     0       0
u_xbar            2234        373      167     0       4
total            32086       9281     1549    11       8
===============  =====  =========  =======  ====  ======

Against the plan's estimates the inner SISO is 27% larger (16,452 against
13,000), the outer SISO 15% larger (9,175 against 8,000) and the interleaver
address generator about twice its estimate. The total of 32,086 logic cells is
close to the planned 32,000 and far inside the sign-off bound.

3. Notes
========

The synthesis report that times paths with ideal clocks and fan-out wire
loads alone shows a worst slack of -1.29 ns at 16 (-1.39 to -1.53 ns at the
other lengths), on the same recursion paths. That report is not calibrated to
the layout, but it shows that these paths have no margin to lose in
placement.

Not checked here: timing after placement and routing, hold, and the decoding
performance at each window length, which the reference model and the
testbench judge.
