.. ============================================================================
.. specification.rst   Decoding definition, architecture and physical design
.. ============================================================================

==========================
Alnitak-SCCD Specification
==========================

1. Design Overview
==================

Alnitak-SCCD (block ``sccd``) is the decoder of a 16-ary FSK link with a
serially concatenated convolutional code. A frame of 1,024 information bits is
sent as 512 symbols, each one of 16 orthogonal tones. The block receives the
sixteen 8-bit tone energies of every symbol, iterates between an inner SISO for
the two-state accumulator and an outer SISO for the rate-1/2 eight-state
convolutional code, and returns the 1,024 decisions as 32 words. The two SISOs
exchange 8-bit extrinsic values through four interleaved SRAM banks.

The block is one flat level on IHP SG13G2. The datapath runs on the main clock
``clk`` at 120 MHz (8.333 ns). Only the AHB-Lite front end runs on the fabric
clock ``hclk`` at 60 MHz. Ports, registers and their behaviour are given in the
Alnitak-SCCD Interface Description. The algorithm is defined bit for bit in
section 2, and the reference model (``model/sccd_model.py``) is its executable
form.

A frame takes at most 14,000 main-clock cycles at eight iterations, which is
1,024 x 120 MHz / 14,000 = 8.78 Mbit/s, so the block sustains 8.8 Mbit/s. At
the planned window length W = 16 the RTL takes 13,008 cycles (section 6), or
9.45 Mbit/s. Early stop shortens a frame further.

The SISO window length W (RTL parameter ``WINDOW``) sizes both window buffers.
It is 16, and every value from 12 to 24 is supported. The units and their main
storage at W = 16 are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Unit
     - Function
     - Main storage
   * - ``sccd_in``
     - AXI4-Stream sink, frame-length check, frame-store write control,
       pair state, settings copy per pair
     - 128-bit input register, two setting sets
   * - ``sccd_fstore``
     - Frame store of two ping-pong pairs, read request delay, pair select
     - Four 512 x 64 single-port SRAMs, 256 capture flops
   * - ``sccd_inner``
     - Inner SISO: a-priori butterflies, branch metrics, two-state forward
       and backward recursions, posteriors and bit extrinsics
     - Window buffer W x 197 bits, boundary store 31 x 10 bits
   * - ``sccd_qpp``
     - Interleaver addresses of the four inner lanes, read and write channels
     - Frame constants
   * - ``sccd_xbar``
     - Extrinsic banks, lane crossbar, outer bank-pair select
     - Four 512 x 16 two-port SRAMs, 64 capture flops
   * - ``sccd_outer``
     - Outer SISO: windowed max-log-MAP with acquisition, extrinsics and
       decisions
     - Window buffer W x 84 bits
   * - ``sccd_ctrl``
     - Frame and iteration sequencing, early stop, decision buffer, register
       file
     - 1,024 decision flops in 32 words
   * - ``sccd_out``
     - AXI4-Stream source of decoded words
     - Output register
   * - ``sccd_ahb``
     - AHB-Lite slave on ``hclk``, request and acknowledge handshake
     - Holding registers

SRAMs, clock gates and synchronizers sit behind the wrappers
``sccd_sram_sp``, ``sccd_sram_tp``, ``sccd_icg``, ``sccd_sync`` and
``sccd_rst_sync``.

2. Decoding Definition
======================

This section defines every value that the decoder computes. The reference
model and the RTL agree with it bit for bit, and the testbench checks the
decisions and the iteration count of every frame against the model.

2.1 Notation
------------

The frame has 512 symbols k, 1,024 outer steps n and 2,048 coded bits i. All
values are integers, and sat(x, m) = min(max(x, -m), m). The parity of a
4-bit symbol u is p(u) = u\ :sub:`0` xor u\ :sub:`1` xor u\ :sub:`2` xor
u\ :sub:`3`.

Both SISOs work in windows of W indices. Window w covers the indices wW to
min((w+1)W, N) - 1, where N is 512 for the inner SISO and 1,024 for the outer
SISO, so the last window is short when W does not divide N. There are
ceil(512/W) inner and ceil(1,024/W) outer windows, 32 and 64 at W = 16.

2.2 Code and bit order
----------------------

The transmitter encodes the information bits b(n) with a feed-forward code of
generators 15 and 17 (octal). The state before step n is the 3-bit number
s = 4 b(n-1) + 2 b(n-2) + b(n-3), so s\ :sub:`2` is the most recent bit. The
encoder starts in state 0 and is not terminated. Step n emits

.. math::

   c(2n)   &= b(n) \oplus s_2 \oplus s_0 \\
   c(2n+1) &= b(n) \oplus s_2 \oplus s_1 \oplus s_0

and moves to state 4 b(n) + floor(s/2). Generator 15 (binary 1101) thus takes
the input, s\ :sub:`2` and s\ :sub:`0`, and generator 17 (binary 1111) the input
and all three state bits.

The coded bits are permuted by a quadratic polynomial interleaver,
v(j) = c(pi(j)) with pi(j) = (f1 j + f2 j\ :sup:`2`) mod 2,048. The defaults
are f1 = 31 and f2 = 64. The register file keeps f1 odd and f2 even, so pi is
always a permutation.

Symbol k groups four interleaved bits, u(k)\ :sub:`t` = v(4k + t) for lanes
t = 0 to 3. The accumulator holds acc(-1) = 0 and
acc(k) = acc(k-1) xor p(u(k)), and the tone sent is
x(k) = 8 u\ :sub:`3` + 4 u\ :sub:`2` + 2 u\ :sub:`1` + acc(k).

The bit orders at the ports and in the banks are as follows.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Quantity
     - Order
   * - Input beat k
     - Symbol k. ``s_axis_tdata[8n+7:8n]`` holds the unsigned energy
       E\ :sub:`k`\ (n) of tone n
   * - Decision d(n)
     - Information bit of outer step n. Output word m, bit p holds d(32m + p)
   * - Coded bit i
     - c(i). Bits 2n and 2n+1 belong to outer step n
   * - Lane t of symbol k
     - Coded bit pi(4k + t). Its extrinsics travel in bits 8t+7 to 8t of the
       inner SISO's 32-bit a-priori and extrinsic words
   * - Extrinsics of coded bit i
     - Bank i mod 4, address i div 4. Bits 15:8 hold the inner-to-outer value,
       bits 7:0 the outer-to-inner value, both 8-bit two's complement

2.3 Inner SISO
--------------

One inner pass runs per iteration. For symbol k it takes the tone energies
C(n) = E\ :sub:`k`\ (n) and the a-priori values La(t), the outer-to-inner
extrinsics of coded bits pi(4k + t). In iteration 1 every La(t) is 0. The
a-priori sum of symbol u and the branch metric from state s' with symbol u are

.. math::

   A(u) = \sum_{t=0}^{3} u_t \, L_a(t), \qquad
   \gamma_k(s', u) = C\big(2\lfloor u/2 \rfloor + s\big) + A(u),
   \qquad s = s' \oplus p(u)

so the tone of a branch has the bits 3 to 1 of u and the state s reached.

The forward recursion runs over the whole frame, and state 0 is subtracted
after every step.

.. math::

   \alpha_{-1} = (0, -256), \qquad
   a(s) = \max_{s' \oplus p(u) = s} \big[ \alpha_{k-1}(s') + \gamma_k(s', u) \big],
   \qquad \alpha_k(s) = a(s) - a(0)

The backward recursion runs window by window. At the last symbol of window w
it starts from Bstart(w), and it steps down to the first symbol of the window.

.. math::

   b(s') = \max_{u} \big[ \gamma_k(s', u) + \beta_k(s' \oplus p(u)) \big],
   \qquad \beta_{k-1}(s') = b(s') - b(0)

Bstart of the last window is (0, 0). Bstart(w) of every other window is the
value that the backward recursion of window w+1 reached in the previous
iteration after it processed symbol (w+1)W, which is
beta\ :sub:`(w+1)W-1`. In iteration 1 every Bstart is (0, 0).

The posterior of symbol u and the extrinsic of lane t are

.. math::

   P(u) &= \max_{s'} \big[ \alpha_{k-1}(s') + \gamma_k(s', u) + \beta_k(s' \oplus p(u)) \big] \\
   L_e(t) &= \mathrm{sat}\Big( \max_{u_t = 1} P(u) - \max_{u_t = 0} P(u) - L_a(t),\ 127 \Big)

Le(t) is the inner-to-outer extrinsic of coded bit pi(4k + t).

2.4 Outer SISO
--------------

One outer pass follows each inner pass. Lin(i) is the inner-to-outer extrinsic
of coded bit i. Step n uses L0 = sat(Lin(2n), 63) and L1 = sat(Lin(2n+1), 63).
The branch from state s with bit b goes to next(s, b) = 4b + floor(s/2), its
code bits c0 and c1 are those of the encoder, and its metric is
gamma\ :sub:`n`\ (s, b) = c0 L0 + c1 L1.

The forward recursion runs over the whole frame from an all-zero start. The
known start state of the encoder is not used, because the all-zero start keeps
the metrics bounded (section 3.2).

.. math::

   \alpha_{-1}(s) = 0, \qquad
   a(t) = \max_{\mathrm{next}(s, b) = t} \big[ \alpha_{n-1}(s) + \gamma_n(s, b) \big],
   \qquad \alpha_n(t) = a(t) - a(0)

The backward recursion runs window by window with the same normalization.

.. math::

   b(s) = \max_{b} \big[ \gamma_n(s, b) + \beta_n(\mathrm{next}(s, b)) \big],
   \qquad \beta_{n-1}(s) = b(s) - b(0)

At the last step of window w it starts from Bacq(w). Bacq of the last window
is all zero. For every other window, an acquisition recursion starts from all
zero at the last step of window w+1 and runs the backward recursion over that
whole window. Its value after step (w+1)W is Bacq(w). Nothing is kept from one
iteration to the next.

The outputs of step n are computed from the sixteen branch totals.

.. math::

   M(s, b) &= \alpha_{n-1}(s) + \gamma_n(s, b) + \beta_n(\mathrm{next}(s, b)) \\
   L_{e0} &= \mathrm{sat}\Big( \max_{c_0 = 1} M - \max_{c_0 = 0} M - L_0,\ 127 \Big) \\
   L_{e1} &= \mathrm{sat}\Big( \max_{c_1 = 1} M - \max_{c_1 = 0} M - L_1,\ 127 \Big) \\
   L_b &= \max_{b = 1} M - \max_{b = 0} M, \qquad d(n) = 1 \text{ if } L_b > 0, \text{ else } 0

Le0 and Le1 are the outer-to-inner extrinsics of coded bits 2n and 2n+1.

2.5 Iterations and early stop
-----------------------------

Iteration i, for i = 1 to I (I = CONTROL.MAX_ITER + 1, 1 to 8), is one inner
pass followed by one outer pass, which yields the decisions
d\ :sub:`i`\ (n). When CONTROL.EARLY_STOP is 1, decoding stops after iteration
i of at least 2 if d\ :sub:`i`\ (n) = d\ :sub:`i-1`\ (n) for all 1,024 bits.
Otherwise it stops after iteration I. The frame's output is the decisions of
the last iteration run, and RESULT.ITERATIONS reports that iteration's number.
The settings used are those copied for the frame (Alnitak-SCCD Interface
Description, section 3.3).

2.6 Saturation points
---------------------

Values are saturated at the points below and nowhere else. Every sum inside
the SISOs is computed exactly.

=========================  ===========  ==========================================
Value                      Range        Rule
=========================  ===========  ==========================================
Inner a-priori La(t)       -127 to 127  Bank bits 7:0 as written, 0 in iteration 1
Inner extrinsic Le(t)      -127 to 127  sat(x, 127), written to bank bits 15:8
Outer inputs L0, L1        -63 to 63    sat(Lin, 63) at the outer SISO's input
Outer extrinsics Le0, Le1  -127 to 127  sat(x, 127), written to bank bits 7:0
Decision metric Lb         not limited  Only its sign is used
State metrics              not limited  Normalized to state 0, exact in 10 bits
=========================  ===========  ==========================================

No value written to a bank is -128. Every bank byte that a pass uses was
written earlier in the same frame, because the inner SISO of iteration 1
ignores the bytes that it reads.

3. Quantization
===============

3.1 Inner state metrics
-----------------------

After normalization alpha(0) and beta(0) are 0, so only state 1 is kept. Its
range follows from a one-step argument. Symbols u and u xor 1 have the same
bits 3 to 1, opposite parities and a-priori sums that differ by La(0). From a
given state s', one of them reaches state 0 and the other state 1, on tones
that differ only in bit 0. The best branches G(s', 1) and G(s', 0) therefore
differ by at most 255 + 127 = 382, whatever the previous metrics are, and so

.. math::

   |\alpha_k(1)| \le 255 + 127 = 382 \quad (k \ge 0)

For the backward direction, symbol u from state 0 and symbol u xor 1 from
state 1 reach the same state on the same tone, so their sums differ by La(0)
alone and

.. math::

   |\beta_{k-1}(1)| \le 127

Bstart values are beta values and lie within the same bound, and
alpha\ :sub:`-1`\ (1) = -256. The same pairing bounds G(0, s) - G(1, s) by
127. Every state metric fits 10-bit two's complement (-512 to 511), and the
RTL stores beta and the forward thresholds in 9 bits.

3.2 Outer state metrics
-----------------------

Every outer branch metric is one of 0, L0, L1 and L0 + L1, so with
\|L0\|, \|L1\| <= 63 two branches of one step differ by at most 126. The code
is feed-forward with three memory bits, so after three steps the state depends
only on the last three bits, and from every state s' exactly one path of three
steps reaches each state t. With P(s', t) the metric of that path,

.. math::

   \alpha_n(t) - \alpha_n(0) \le \max_{s'} \big[ P(s', t) - P(s', 0) \big] \le 3 \times 126 = 378

and the same holds from below, for n >= 2. For n = 0 and 1 the all-zero start
gives at most 126 and 252. A start that marked the unreached states with a
large negative value would carry that value through the first three steps and
break the bound, which is why the known start state is not used. The backward
recursion obeys the same argument, since it always starts from all zero, at
the top of an acquisition or of the last window.

Hence \|alpha\| and \|beta\| <= 378, and 10-bit metrics are exact with 133 to
spare. The bound is not tight. Searches over every metric vector reachable from
the all-zero start, with the inputs on grids of three and of seven levels
between -63 and 63, find no magnitude above 252 (4 x 63) in either direction.

The unsaturated outer extrinsic is bounded by two branch totals and the input,
2 x (378 + 378 + 126) + 63 = 1,827, so it fits 12 bits. The RTL registers it at
12 bits before the saturation (``ext0_raw``, ``ext1_raw``), which a metal-only
change uses (section 12).

3.3 Widths in the RTL
---------------------

The widths of the quantities that the RTL keeps are listed below with the
bounds that fix them (u unsigned, s two's complement).

==========================================  ====  ==================
Quantity                                    Bits  Bound
==========================================  ====  ==================
Tone energy C(n)                            8 u   0 to 255
Inner a-priori La(t), extrinsic Le(t)       8 s   -127 to 127
Symbol a-priori sum A(u)                    10 s  -508 to 508
Branch metric, transition metric G          11 s  -508 to 763
Inner ACS thresholds                        12 s  exact differences
Inner alpha(1), beta(1)                     10 s  382, 127
Stored beta and forward thresholds          9 s   127
Stored forward step G(0,1) - G(0,0)         10 s  382
Posterior P(u)                              12 s  -1,017 to 1,272
Inner extrinsic before saturation           13 s  2,416
Outer input Lin                             8 s   -127 to 127
Outer L0, L1 after saturation               7 s   -63 to 63
Outer branch terms (L0 + L1, L0 - L1, ...)  8 s   -126 to 126
Outer state metrics 1 to 7                  10 s  378 (state 0 is 0)
Outer ACS comparison                        11 s  exact differences
Outer branch totals M(s, b)                 11 s  882
``ext0_raw``, ``ext1_raw``                  12 s  1,827
Outer extrinsic output                      8 s   -127 to 127
==========================================  ====  ==================

4. Memories
===========

4.1 Organisation
----------------

The eight macros and their contents are listed below. The instance names are
those of the wrappers, and each macro is the wrapper's ``u_macro``
(``u_fstore/fs_lo0/u_macro`` and so on).

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Instances
     - Macro
     - Content and address
   * - ``u_fstore/fs_lo0``, ``fs_lo1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist, 784.48 x 191.34 um
     - Tones 0 to 7 (``s_axis_tdata[63:0]``) of pairs 0 and 1, address =
       symbol k
   * - ``u_fstore/fs_hi0``, ``fs_hi1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist, 784.48 x 191.34 um
     - Tones 8 to 15 (``s_axis_tdata[127:64]``) of pairs 0 and 1, address =
       symbol k
   * - ``u_xbar/xb0`` to ``xb3``
     - RM_IHPSG13_2P_512x16_c2_bm_bist, 402.61 x 219.77 um
     - Coded bit i in bank i mod 4 at address i div 4, inner-to-outer byte in
       bits 15:8, outer-to-inner byte in bits 7:0

Pair p consists of ``fs_lo<p>`` and ``fs_hi<p>``. A pair is free, filling,
full or decoding. The input stream fills one pair while the inner SISO reads
the other, and a pair is never written and read in one cycle (assertion
``pair_one_owner`` in ``sccd_fstore``). The single-port macros keep A_REN high,
so a write also drives A_DOUT, which no one reads during filling.

Port A of each bank only reads and port B only writes. The bit mask selects
one byte, so the inner SISO writes bits 15:8 and the outer SISO bits 7:0. The
A_DLY and B_DLY pins are tied to 1 and every BIST pin is tied inactive.

4.2 Contention-free access
--------------------------

Inner lane t of symbol k uses coded bit pi(4k + t). Since

.. math::

   \pi(4k + t) = 4\,(f_1 k + 4 f_2 k^2 + 2 f_2 k t) + f_1 t + f_2 t^2 \quad (\mathrm{mod}\ 2048)

the bank of lane t is (f1 t + f2 t\ :sup:`2`) mod 4, the same for every k.
For t = 0 to 3 it is 0, f1 + f2, 2 f1 + 4 f2 and 3 f1 + 9 f2, modulo 4. With
f1 odd and f2 even these are 0, an odd value, 2, and the other odd value,
since lanes 1 and 3 differ by 2 f1 + 8 f2, which is 2 modulo 4. The lanes
therefore always occupy four different banks, in one of two orders.

========  ========  =========================  =========
f1 mod 4  f2 mod 4  Banks of lanes 0, 1, 2, 3  Lane swap
========  ========  =========================  =========
1         0         0, 1, 2, 3                 no
1         2         0, 3, 2, 1                 yes
3         0         0, 3, 2, 1                 yes
3         2         0, 1, 2, 3                 no
========  ========  =========================  =========

The defaults (31, 64) swap lanes 1 and 3. The swap is f1[1] xor f2[1], set once
per frame. With g = f2/2 and c(t) = f1 t + f2 t\ :sup:`2`, the address of lane
t is

.. math::

   \big( f_1 k + 8\,(g k^2\ \mathrm{mod}\ 64) + 4t\,(g k\ \mathrm{mod}\ 128) + \lfloor c(t)/4 \rfloor \big)\ \mathrm{mod}\ 512

which ``sccd_qpp`` forms from the products f1 k, g k and g k\ :sup:`2`, each kept
only to the bits that reach the address. The bank number c(t) mod 4 never
carries into the address.

Outer step n uses coded bits 2n and 2n+1, which lie in banks 2 (n mod 2) and
2 (n mod 2) + 1 at address n div 2. Even steps use banks 0 and 1, odd steps
banks 2 and 3. The acquisition stream reads one cycle behind the main stream,
at the main stream's previous step plus 2W. Within a window the main stream
steps down by one each cycle, so the two streams are 2W + 1 steps apart. In
the first cycle of each window the main stream jumps up to the next window,
and they are 1 step apart. Both offsets are odd, so the streams always read
opposite bank pairs (Alnitak-SCCD Plan Review Findings, R1).

A read and a write never meet on one address in one cycle. In an inner pass,
each bank serves one fixed lane, so two different symbols have different
addresses in it, and a symbol is written only after it has been read. In an
outer pass, a read and a write on one address would be the same step, and
both streams read a step before its extrinsics are written. The assertions
``one_read_per_bank``, ``one_write_per_bank`` and ``read_write_apart`` in
``sccd_xbar`` check this in every run.

4.3 Capture and pin registers
-----------------------------

Every SRAM output goes straight to a capture register in its wrapper, with no
logic in between. There are 64 per frame-store macro and 16 per bank, 320 in
all. The
layout keeps these nets from repair. Every driven SRAM input comes straight
from a pin register, so the delay cells that meet the input hold requirement
sit on these nets alone. The pin registers are ``enable_q``, ``write_q``,
``address_q`` and ``data_q`` in ``sccd_fstore`` (172 flops), and
``read_enable_q``, ``read_address_q``, ``write_enable_q``,
``write_address_q``, ``write_byte_q``, ``mask_high_q`` and ``mask_low_q`` in
``sccd_xbar`` (120 flops).

4.4 SRAM timing
---------------

The macro timing figures below are read from the Liberty views in
``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib``. The nominal columns are at
a clock and pin transition of 0.11 ns and a 5 fF load, over rising and falling
edges. The worst columns are the largest table entries for clock transitions
up to 0.19 ns and loads up to 64 fF.

.. list-table::
   :header-rows: 1
   :widths: 22 14 12 10 12 10

   * - Figure (ns)
     - Macro
     - Slow nominal
     - Slow worst
     - Fast nominal
     - Fast worst
   * - Clock to DOUT
     - 1P 512x64
     - 6.35 to 6.47
     - 6.61
     - 2.33 to 2.37
     - 2.43
   * - Clock to DOUT
     - 2P 512x16
     - 6.30 to 6.41
     - 6.55
     - 2.31 to 2.34
     - 2.40
   * - Hold, ADDR
     - both
     - 0.70 to 0.85
     - 1.02
     - 0.28 to 0.34
     - 0.43
   * - Hold, DIN and BM
     - 1P 512x64
     - 0.87 to 0.99
     - 1.11
     - 0.32 to 0.37
     - 0.43
   * - Hold, DIN and BM
     - 2P 512x16
     - 0.69 to 0.76
     - 0.87
     - 0.25 to 0.28
     - 0.34
   * - Hold, MEN, WEN, REN
     - both
     - 0.37 to 0.41
     - 0.57
     - 0.16 to 0.19
     - 0.28

The slow corner is 1.08 V and 125 C and the fast corner 1.32 V and -55 C (the
standard cells' fast corner is at -40 C). Only at a clock transition of 0.6 ns
do the tables reach 1.38 ns (address) and 1.22 ns (data and mask) of hold and
6.73 ns of clock to output. Section 9 sets the SRAM clock lead and the delay
cells against these figures.

5. Units and Pipelines
======================

Cycle numbers in this section count from the cycle in which a unit's start
input is high (cycle 0). Requests between units are registered outputs of the
requesting unit.

5.1 Input stream and frame store
--------------------------------

A beat is accepted in the cycle in which ``s_axis_tvalid`` and the registered
``tready_q`` are both high. The next cycle holds the beat in ``tdata_q``, which
loads every cycle, together with the write pointer and the fill pair. The
frame-store pin registers follow one cycle later, and the SRAM writes at the
end of that cycle. ``tready_q`` is computed from the next pair state, so it
falls in the cycle after the beat that fills the last free pair. Frame-length
errors set STATUS.LENGTH_ERROR two cycles after the beat with
``s_axis_tlast``.

In revision B a beat is taken when ``s_axis_tvalid`` is high and
``window_q`` is high, and ready also falls as the filling pair reaches two
free entries (section 12).

A frame-store read requested in cycle c passes two request stages, the pin
registers in c+3 and the SRAM access at the end of c+3. DOUT settles in c+4,
the capture registers hold it in c+5, and the pair select after them presents
``rd_energy`` in c+5.

5.2 Address generator and crossbar
----------------------------------

``sccd_qpp`` has a read and a write channel of two stages each. The first
captures the symbol and the second registers the products of section 4.2, and
the four bank addresses are summed in front of the bank pin registers. An
inner read in cycle c reaches the pin registers in c+3, and the swapped lanes present
``inner_rd_apriori`` in c+5. An inner write in cycle c carries its data through
``extrinsic_q`` and the lane swap in ``bank_extrinsic_q`` and is written at the
end of c+3. An outer read in cycle c reaches the pin registers in c+1 and
returns in c+3 through the bank-pair select. An outer write in cycle c is
written at the end of c+1.

5.3 Inner SISO
--------------

The inner pass is one stream of reads in window order, each window last
symbol first, followed by a backward unit, a window buffer and a forward unit.
Its pipeline is as follows.

==========  ====================================================  ===================================
Cycle       Step                                                  Registers
==========  ====================================================  ===================================
1           First read request, symbol W-1                        ``rd_valid``, ``rd_symbol``
6           Energies and a-priori values arrive                   (crossbar and frame store)
7           Input registers, a-priori forced to 0 in iteration 1  ``energy_input``, ``apriori_input``
8           Sixteen a-priori sums A(u) by butterflies             ``symbol_sum_q``
9           Four transition metrics G(s', s), best of eight       ``transition_q``
9 + j       Backward step on the j-th symbol read, buffer write   ``beta``, window buffer
9 + W + k   Buffer read of symbol k                               ``read_address``
10 + W + k  Forward step                                          ``read_data_q``, ``alpha``
11 + W + k  Sixteen posteriors P(u)                               ``posterior_q``
12 + W + k  Maxima for each lane and bit value                    ``best_one_q``, ``best_zero_q``
13 + W + k  Extrinsics, write request of symbol k                 ``wr_extrinsic``, ``wr_valid``
525 + W     Pass done                                             ``done``
==========  ====================================================  ===================================

The backward unit processes one symbol per cycle without gaps. At the end of
each window it loads the start metric of the next window from the boundary
store, and from window 1 on it pushes the metric that it reached into the
store for the next iteration. The boundary store is a shift register of ceil(512/W) - 1 entries of
10 bits behind one clock gate.

The window buffer holds W entries of 197 bits, which are the 128 bits of
energies, the 32 bits of a-priori values, beta(1) in 9 bits, the forward step
in 10 bits and the two forward thresholds in 9 bits each. Each entry is
written through its own clock gate. Even windows are written upwards and odd
windows downwards, and the forward unit reads each window in the opposite
order, so it reads every entry in the cycle in which
the next window overwrites it. The forward unit lags the backward unit by one
window and runs continuously over the frame.

5.4 Outer SISO
--------------

The outer read sequencer works in slots of W cycles. Slot 0 (cycles 1 to W) is
a virtual window below step 0. In slot s the main stream reads window s-1 and
the acquisition stream reads window s+1, each last step first. The last window
is read from step 1,023 without a gap. The acquisition reads of window 0 do
not exist, so a pass makes 1,024 main and 1,024 - W acquisition reads.

Data of a read in cycle c arrive in c+3 and are captured in c+4. The main
stream passes one more register and reaches the recursion units in c+5, so
that a unit sees the last acquisition step and the first main step of a
window in consecutive cycles. Two backward units alternate by window. Unit
(s mod 2) acquires over window s+1 in slot s and runs straight on through
window s in slot s+1, so the acquired metrics never pass a multiplexer. Each
unit saturates its inputs to 63, forms the branch terms and holds them in the
branch-metric registers beside its metric register of 7 x 10 bits.

The main stream writes the window buffer, W entries of 84 bits (beta of states
1 to 7 and the saturated L0 and L1), each behind its own clock gate, with the
same alternating address order as the inner buffer. The forward unit starts
with the first write of window 1 and runs for 1,024 cycles. Its pipeline is as
follows.

===========  ==================================================  ==============================
Cycle        Step                                                Registers
===========  ==================================================  ==============================
2W + 7 + n   Buffer read of step n                               ``read_address``
2W + 8 + n   Branch terms, forward step                          ``forward_l0`` etc., ``alpha``
2W + 9 + n   Sixteen branch totals M(s, b)                       ``total``
2W + 10 + n  First two levels of six maximum trees               ``partial``
2W + 11 + n  Unsaturated extrinsics and decision                 ``ext0_raw``, ``ext1_raw``
2W + 12 + n  Saturated extrinsics, write and decision of step n  ``wr_extrinsic``, ``dec_bit``
2W + 1,036   Pass done                                           ``done``
===========  ==================================================  ==============================

5.5 Control and output
----------------------

``sccd_ctrl`` takes the oldest complete frame with its copied settings and
waits six cycles in SETUP for the address generator's frame constants. It then
alternates the inner and outer passes. After each done pulse in cycle T it
registers done in T+1, lets the crossbar commit the last writes up to T+5,
switches ``pass_outer`` in T+6 and raises the next start in T+8. The first
outer pass of a frame also waits until the previous frame's last output word
has been accepted.

Decisions arrive one per cycle and are merged into a working word. A word is
written back through its own clock gate when the next decision falls into
another word or the pass ends, and a change against the stored bit sets the
early-stop flag ``changed``. After the last iteration, ``sccd_out`` fetches the
32 words and presents word 0 two cycles after its start pulse, then one word
per cycle while ``m_axis_tready`` is high.

5.6 Clock gates
---------------

Every clock gate is ``sccd_icg`` (sg13g2_slgcp_1) with its test enable on
``scan_en``. There is one per entry of each window buffer, one for the boundary
store and one per decision word, 2W + 33 in all and 65 at W = 16.

5.7 One-cycle recursions
------------------------

Two recursions must close in one cycle, because each step needs the previous
step's metrics. Each is an add, compare, select and normalize on 10-bit
metrics held in one register.

The two-state recursion (``sccd_inner_acs``) is used twice, for beta in the
backward unit and for alpha in the forward unit. With state 0 fixed at 0, the
new metric is one of four outcomes, chosen by comparing the old metric with
two thresholds. The outcomes are a constant or one subtraction or addition of
the metric, formed beside the comparators and kept apart in synthesis, so the
loop is one comparator and one adder in parallel and a multiplexer. The
outcomes are taken modulo 1,024, which is exact because the selected one
always fits 10 bits.

The eight-state recursion (``sccd_outer_acs``) is used in both backward units
and the forward unit. State 0 stays 0. Its new value before normalization is
max(0, y) with y the metric of its upper predecessor plus L0 + L1, and every
other state compares its two branches. Each candidate is formed both with and
without the subtraction of y, directly from registered values, so the
normalization needs no adder after the selection.

6. Schedule and Throughput
==========================

Passes run in series. The outer pass starts only after the last inner write
has been committed, and the inner pass of the next iteration only after the
last outer write. The cycle budget of one frame and the RTL figures are given
below. A pass counts from its start pulse to its done pulse, and a pass change
from a done pulse to the next start.

.. list-table::
   :header-rows: 1
   :widths: 30 20 16 16 18

   * - Step
     - Budget
     - Budget, W = 16
     - RTL, W = 16
     - RTL, W = 24
   * - Inner pass
     - 512 + W + 24
     - 552
     - 541 (525 + W)
     - 549
   * - Outer pass
     - 1,024 + 2W + 25
     - 1,081
     - 1,068 (1,036 + 2W)
     - 1,084
   * - Pass changes
     - 2 x 8
     - 16
     - 16
     - 16
   * - Eight iterations
     - 8 x (inner + outer + changes)
     - 13,192
     - 13,000
     - 13,192
   * - Frame start and end
     - 100
     - 100
     - 8
     - 8
   * - Total
     - limit 14,000
     - 13,292
     - 13,008
     - 13,200

One iteration takes 1,577 + 3W cycles in the RTL, so a frame of I iterations
takes I (1,577 + 3W) + 8 cycles in a back-to-back stream. The 8 cycles are
the release of the decoded pair, the take of the next full pair and the six
SETUP cycles. The workload run of the testbench (early stop off, eight
iterations, no stalls) reports ``FIGURE frame_cycles 13008``, as derived.

Loading and output overlap decoding. A frame's 512 beats fill the free pair
while the previous frame is decoded, and its decoding starts eight cycles
after its last beat when the block is idle. The 32 output words leave in the
34 cycles after the frame's end, while the next frame's first inner pass runs.
The last output word of a frame is accepted I (1,577 + 3W) + 41 cycles after
its last input beat when nothing stalls, 13,041 cycles at W = 16 and eight
iterations.

The first outer pass of a frame overwrites the decision buffer, so it waits
until the last output word of the previous frame has been accepted
(Alnitak-SCCD Plan Review Findings, R2). Without stalls the output has ended
more than 500 cycles before that pass starts, so the rule costs nothing. A
stalled ``m_axis_tready`` stretches decoding and never corrupts a frame.

With early stop a frame ends after iteration i of at least 2 whose decisions
equal those of iteration i-1, so a frame that settles in three iterations
takes 3 (1,577 + 3W) + 8 = 4,883 cycles at W = 16.

7. Clocks, Resets and Modes
===========================

7.1 Clocks and modes
--------------------

The clocks of each mode are listed below. Setup uncertainty is 0.25 ns and
hold uncertainty 0.05 ns on every clock in both modes, and timing takes a
derate of 5% on cells and nets.

======  ========  ==================================  ==============  ==================================
Clock   Port      Mode ``func``                       Mode ``shift``  Registers
======  ========  ==================================  ==============  ==================================
Main    ``clk``   8.333 ns                            40 ns           Everything but the front end
Fabric  ``hclk``  16.667 ns, asynchronous to ``clk``  40 ns           ``sccd_ahb`` and its synchronizers
======  ========  ==================================  ==============  ==================================

In ``func`` both ``scan_en`` and ``test_mode`` are 0. In ``shift`` both are 1,
the clock gates are open and the reset ports reach the flops directly.

7.2 Resets
----------

``rst_n`` is the main-domain reset. It asserts asynchronously through
``sccd_rst_sync`` and is released from the second of two stages on ``clk``.
In ``func`` the synchronized reset is that second stage alone, which clears
asynchronously with the port, so the raw port reaches no other flop. When
``test_mode`` is 1 it follows the port. Flops that hold control state reset on
it, and datapath flops have no reset.

``hresetn`` resets the front end's flops directly. The bus releases it
synchronously to ``hclk``, and its recovery and removal are timed like the bus
inputs, so a transfer in the first cycle after the release is taken
(Alnitak-SCCD Plan Review Findings, R10). In the revisions with change C
(section 12) the front end answers that transfer and the next with ERROR
until the running flag has crossed. What each reset does at the ports is
given in the Alnitak-SCCD Interface Description, section 6.

Each reset must be held low for at least four ``hclk`` cycles (66.7 ns, eight
``clk`` cycles). This length covers the following:

- The front end sees a main-domain reset. The flag ``running`` falls with
  ``rst_n`` and stays low until three ``clk`` edges after its release. The
  front end's two-stage synchronizer samples it low at four ``hclk`` edges at
  least, so a crossing request ends with ERROR and ``request`` falls within
  three ``hclk`` cycles (50 ns), while the main domain is still in reset.
- The main domain clears at once. Every flop that holds control state resets
  asynchronously, and the reset synchronizer releases two ``clk`` edges
  (16.7 ns) after the port rises.
- The handshake is idle when ``hresetn`` ends. ``request`` falls with
  ``hresetn``, the main side sees it within two ``clk`` edges, and
  ``acknowledge`` falls at most two edges later, 33.3 ns in all. The front
  end's acknowledge synchronizer is held at 0 until the release, so after it
  both sides agree and the first transfer starts a new handshake. A shorter
  pulse could leave ``acknowledge`` high and complete the next transfer with
  the previous one's data.

7.3 Crossings
-------------

The crossings between the two clocks are listed below. Every path between the
clocks is bounded to one main-clock period without a hold check, so held data
settle before the synchronized edge that qualifies them.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Signal
     - Direction
     - Scheme
   * - ``request``
     - hclk to clk
     - Four-phase handshake, two stages (``u_request_sync``)
   * - ``acknowledge``
     - clk to hclk
     - Four-phase handshake, two stages (``u_acknowledge_sync``)
   * - ``request_address``, ``request_write``, ``request_write_data``
     - hclk to clk
     - Held without reset from the accepted transfer until acknowledge, read
       only when the synchronized request is served
   * - ``read_data``
     - clk to hclk
     - Held without reset, loaded in the serving cycle one cycle before
       acknowledge rises
   * - ``running``
     - clk to hclk
     - Level cleared only by the main reset, two stages (``u_running_sync``)
       resetting to "running", or to "in reset" with change C
   * - ``rst_n``
     - to clk
     - Asynchronous assertion, two-stage release

8. Floorplan
============

8.1 Outline
-----------

The outline is a 3:2 rectangle sized for 53% starting utilization, counted as
standard cells and macros over the core area. The floorplan script measures
the cell area of the netlist with every flop at the area of its scan twin and
without tie cells. At RTL freeze it measured 820,200 um2 of such cells, and
the macros take 954,336 um2 (4 x 150,102 + 4 x 88,482), so the core is

.. math::

   A = \frac{820{,}200 + 954{,}336}{0.53} = 3{,}348{,}181 \text{ um}^2, \qquad
   w = \sqrt{1.5\,A} = 2{,}241.0 \text{ um}, \qquad h = w / 1.5

rounded to 4,669 sites of 0.48 um and 395 rows of 3.78 um, which gave
53.03% utilization. The outline is held at that size since. The layout of
commit 409a4c1 measures 821,649 um2 of such cells, 53.07% utilization. A
margin of 24 sites and 3 rows on each side carries the pins. The outline is
listed below as measured by the sign-off run of commit 1f58f67, where the
routed cells (966,743 um2) and the macros fill 57.4% of the core.

======  ===================  ==========
Figure  Size (um)            Area (um2)
======  ===================  ==========
Core    2,241.12 x 1,493.10  3,346,216
Die     2,264.16 x 1,515.78  3,431,968
======  ===================  ==========

8.2 Regions
-----------

The macros obstruct Metal1 to Metal4 and have all signal pins on Metal2 along
one long edge, so no vertical route crosses a macro. They stand in two columns
in the order of the data flow, each pair with its pin edges facing a shared
channel (orientation MX below the channel, R0 above it), and keep a 20 um
halo. The regions are listed below, with coordinates from the south-west core
corner.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Region
     - Extent (um)
     - Content
   * - South strip
     - y 0 to 42.68
     - Halo and six rows under both columns, for spare groups and the clock
       feed to the eastern spine
   * - Frame-store column
     - x 20.58 to 805.06, y 42.68 to 1,108.04
     - ``fs_lo0`` (MX), CH_L, ``fs_lo1`` (R0), CH_M, ``fs_hi0`` (MX), CH_H,
       ``fs_hi1`` (R0). Input registers, write drivers and capture registers
       in CH_L and CH_H, write controller in CH_M
   * - Inner region
     - x 825.06 to 1,331.28
     - Inner SISO
   * - Bank column
     - x 1,351.28 to 1,753.89, y 42.68 to 1,241.76
     - ``xb0`` (MX), CH_X0, ``xb1`` (R0), 80 um gap, ``xb2`` (MX), CH_X1,
       ``xb3`` (R0). Capture registers, pin registers and crossbar in the
       channels
   * - North of the banks
     - y 1,261.76 to 1,493.10, over the bank column
     - Control, register file, AHB-Lite front end
   * - East region
     - x 1,773.89 to 2,241.12
     - Outer SISO, decision buffer, output stream

The bank column is placed where the free rows on either side hold the units
of that side at one density. The free area west of it (less the frame-store
column with its halos) and the free area east of it (plus the strip north of
it) stand in the ratio of the west units (``u_in``, ``u_fstore``,
``u_inner``) to the east units (``u_outer``, ``u_ctrl``, ``u_out``,
``u_ahb``), with at least 100 um of free region on each side. For the layout
of commit 409a4c1 the script measured 471,789 um2 of west units and
308,423 um2 of east units, which fill 1,224,389 um2 and 800,419 um2 of free
area to 38.5% each. This leaves the inner region 506.2 um wide and the east
region 467.2 um.

8.3 Channels
------------

A channel holds the capture and pin registers of the two macros facing it, and
its height follows from their count along the macro's length. Its rows lie
between the two 20 um halos. The estimate below counts the registers of the
RTL at the scan flop's area (sg13g2_sdfrbpq_1, 63.50 um2), two delay cells
(sg13g2_dlygate4sd3_1, 16.33 um2) on each driven SRAM input net, and the
logic of the first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 14 38 14

   * - Channel
     - Height (um)
     - Rows
     - Row area (um2)
     - Contents (estimate)
     - Use
   * - CH_L, CH_H
     - 100
     - 15
     - 44,480
     - 278 flops (128 capture, 64 write data, 22 address and control, 64
       input), 86 nets with delay cells and the read select, in all 21,300 um2
     - 48%
   * - CH_M
     - 100
     - 15
     - 44,480
     - Write controller and settings, about 7,000 um2
     - 16%
   * - CH_X0, CH_X1
     - 120
     - 21
     - 31,960
     - 108 flops (32 capture, 60 pin, 16 lane bytes), 60 nets with delay
       cells and the crossbar, in all 10,800 um2
     - 34%
   * - Bank gap
     - 80
     - 10
     - 15,220
     - Shared with the channels' remainder
     -

The frame-store channels are 784.48 um long and reach about half use at
100 um, which leaves room for the clock ribs, the spare groups and repair.
The bank channels hold fewer registers on half the length, but they and the
gap also take the lane address generator (``sccd_qpp``, about 23,000 um2 with
scan flops), which feeds all four banks. With it the bank column's channels
reach (2 x 10,800 + 23,000) / (2 x 31,960 + 15,220) = 56%. Channels of 100 um
would give 73%, too dense beside the macros' pin edges. CH_M keeps the
column's pitch and faces the stream's handshake pins. The project's floorplan
check measures every channel width and macro orientation on the placed design.

The columns then fit the core height. The frame-store column needs
4 x 191.34 + 3 x 100 = 1,065.36 um and ends at 1,128.04 um with its halo. The
bank column needs 4 x 219.77 + 2 x 120 + 80 = 1,199.08 um and ends at
1,261.76 um, which leaves 231.3 um north of it for control and the front end.
Across, the two columns with their halos take 824.48 + 442.61 = 1,267.09 um of
2,241.12 um.

8.4 Pins
--------

The pins are placed by edge as listed below. Every port's budget is measured
from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1
   :widths: 10 10 48 32

   * - Edge
     - Layer
     - Ports and position
     - Budget
   * - West
     - Metal3
     - ``s_axis_tdata[63:0]`` across CH_L, ``s_axis_tdata[127:64]`` across
       CH_H, ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tready`` across CH_M
     - 3.3 ns on ``clk``
   * - East
     - Metal3
     - ``m_axis_*`` over the middle third of the core height
     - 3.75 ns on ``clk``
   * - North
     - Metal2
     - ``hclk``, ``hresetn``, AHB-Lite inputs, then outputs, over the bank
       column
     - 8.3 ns on ``hclk``
   * - South
     - Metal2
     - ``rst_n``, ``clk``, ``scan_en``, ``test_mode`` within 40 um of the
       middle. ``scan_in[k]`` and ``scan_out[k]`` below the middle of strip k
       of eight equal strips, chain 8 below the bank column
     - 3.3 ns in ``func``, 10 ns in ``shift``

Inputs are driven by sg13g2_buf_2. Outputs carry 10 fF, and the east edge
20 fF. Every output comes from a flop, and every switching port has a buffer
of its own next to its pin.

9. Clock Tree
=============

9.1 Structure
-------------

No clock wire can cross a macro from south to north, and no buffer can stand
on one, so the main clock follows the free regions on a trunk of a root, two
spines and ribs. The trunk is built of sg13g2_buf_16 before the tree builder
runs, with repeaters at most 400 um apart, and is held. Its parts are listed
below, with x from the west core edge.

.. list-table::
   :header-rows: 1
   :widths: 18 44 28 10

   * - Part
     - Position
     - Feeds
     - Taps
   * - Root
     - Above the clock pin at the middle of the south edge, x 1,120.6, in the
       south strip
     - Both spines, rib along the south strip to the west
     - 3
   * - Western spine
     - x 1,078.2, the middle of the inner region, with a node at CH_L, CH_M,
       CH_H and the strip north of the frame store
     - Ribs west along those channels, inner region
     - 16
   * - Eastern spine
     - x 2,007.5, midway between the bank column's halo and the east core
       edge, fed along the south strip, with a node beside CH_X0, the bank
       gap, CH_X1 and the strip north of the banks
     - Ribs west across the bank column, south strip under it, east region
     - 14

A rib is cut into segments of at most 300 um, each with a tap at its middle.
The inner and east regions are cut into one band around each spine node, with
a tap at the middle of each band. Every register and clock gate hangs on the
tap of the region it lies in, 33 taps in all. Before that, each of the 65
clock gates is moved to the centroid of its registers, so that its own branch
spans at most half their spread.

One call of the tree builder then builds and balances everything below the
held buffers, gated branches included, with leaf clusters of at most 8 sinks
(the library's fanout limit), buffers at most 400 um apart and a skew target
of 0.05 ns. The SRAM clock pins are off the clock while it runs (section 9.3).
The fabric clock enters at the north edge beside the AHB-Lite pins and drives
only the front end.

9.2 Insertion delay
-------------------

The insertion delay is at most 2.7 ns at the slow corner at every sink, SRAM
clock pins included. The estimate below was made for the planned floorplan,
on the branch that runs from the south pin about 60 um to the western spine,
867 um north to the middle of CH_H (42.68 + 3 x 191.34 + 2 x 100 + 50), and
1,010 um west along CH_H to the far end of the frame store, 1,937 um in all.
It assumes the platform's clock wire (2.49 ohm/um, 0.145 fF/um), repeaters at
387 um, a tree of fanout 8 over about 9,500 registers (four branching levels
over 100 um each), and the slow-corner Liberty tables with input transitions
near 0.1 ns.

======================================================  =====  ==========  ========
Stage                                                   Count  Each (ns)   Sum (ns)
======================================================  =====  ==========  ========
Port driver (sg13g2_buf_2) to root, 60 um                  1    0.19        0.19
Trunk repeaters (sg13g2_buf_16, then sg13g2_buf_8)         5    0.20        0.99
Branching, sg13g2_buf_8 to 8 buffers over 100 um           4    0.19        0.77
Leaf, sg13g2_buf_8 to 8 flops over 60 um                   1    0.15        0.15
Total                                                     11                2.09
With the 5% late derate                                                     2.20
======================================================  =====  ==========  ========

The remaining 0.5 ns covers balancing and slew repair. The project's clock
report measures the built tree at every sink at the slow corner with the late
derate, and its figures are the ones that count. On the routed layout of
commit 409a4c1 it gives the figures below for the 9,460 register clock pins.

==========================  ==========
Figure                      Value (ns)
==========================  ==========
Latest register arrival     2.230
Mean register arrival       2.160
Earliest register arrival   2.075
Register skew               0.155
Margin to the 2.7 ns limit  0.470
==========================  ==========

The latest sink lies 0.03 ns beyond the estimate. It is a register of the
inner SISO's window buffer, placed in the strip north of the frame store
about 410 um west and 330 um north of its entry's clock gate, so nine tree
buffers and the gate lie between it and the tap of the inner region. The
longest held path is longer than the estimated branch. It runs from the root
along the south strip, up the eastern spine and west along the strip north
of the banks, about 2,830 um from the pin to its last tap through 12 held
buffers.

9.3 SRAM clock lead
-------------------

The SRAM clock pins are taken off the clock while the tree builder runs, so
that it does not balance them with the registers. Each SRAM then gets a
branch of its own from the spine node that feeds the rib of the channel its
pins face, ending in an sg13g2_buf_8 in that channel. Delay buffers
(sg13g2_buf_2) are added in front of that buffer, with the arrivals measured
again after each round, until the branch leads the mean register arrival by
0.55 ns within 0.05 ns. The lead is set on placement parasitics.

The early edge adds setup slack to the read path. Sign-off applies 5% of
late variation to the SRAM's clock to output as to every cell, which makes
the worst 6.61 ns into 6.94 ns. With a capture setup of about 0.3 ns and
0.25 ns of uncertainty, the read path keeps
8.333 + 0.55 - 1.05 x 6.61 - 0.3 - 0.25 = 1.39 ns at the target lead.

The early edge also covers part of the input hold requirement, and hold is
worst at the fast corner. There the branch's delay buffers are about twice
as fast as at the slow corner, so the lead at the worst pin falls to about
0.16 ns, while the data pins need a hold time of 0.36 ns. A pin register
launches 0.16 ns after the SRAM edge, so its data must stay for
0.36 - 0.16 + 0.05 = 0.25 ns after its own clock edge, against a clock to
output of about 0.15 ns. One hold buffer of 0.07 to 0.10 ns on the net
closes the gap. At the slow corner the lead is larger and the hold time is
0.73 ns, against a clock to output of about 0.37 ns, and the same buffer
leaves more slack there. One or two delay cells are budgeted on every
driven SRAM input net, on paths with about 5 ns of setup slack.

The routed layout of commit 409a4c1 has three to eight delay buffers in each
branch. Its clock report and the project's SRAM hold and read checks
(``make pnr-sram-hold`` and ``make pnr-sram-read``, on the rebuild of
release 1.2.1 to the same DEF) give the figures below. The read check
applies the 5% variation of sign-off.

=======================================  ======  ==============
Figure                                   Corner  Value (ns)
=======================================  ======  ==============
SRAM lead, frame store                   slow    0.543 to 0.564
SRAM lead, banks                         slow    0.580 to 0.600
SRAM lead at the worst hold pin          fast    0.159
Worst read slack, frame store            slow    +1.364
Worst read slack, banks                  slow    +1.434
Worst hold slack at a driven SRAM input  slow    +0.157
Worst hold slack at a driven SRAM input  fast    +0.068
=======================================  ======  ==============

After routing every branch leads by 0.543 to 0.600 ns at the slow corner,
within 0.05 ns of the target. The worst read keeps +1.364 ns, 0.03 ns below
the estimate, because the frame store's branches lead a little less than
the target.

10. Power Grid
==============

The grid consists of the layers listed below. TopMetal2 is left to the chip
top.

============  ===========  ==========  ===============  ========================================================
Layer         Direction    Width (um)  Pitch (um)       Role
============  ===========  ==========  ===============  ========================================================
Metal1        east-west    0.44        3.78 (rows)      Rails, stacked to TopMetal1 at every crossing
Metal5, core  east-west    2.00        52.92 (14 rows)  Centred between two rails, joined to TopMetal1
Metal5, SRAM  east-west    2.00        25.20            Over each macro, joined to its Metal4 pins and TopMetal1
TopMetal1     north-south  2.20        75.60            Straps, the block's supply pins
============  ===========  ==========  ===============  ========================================================

The core Metal5 straps stay off the rails because a strap over a rail would cut
that rail's via stacks to TopMetal1, and their pitch is a whole number of row
pairs to keep them centred. The TopMetal1 straps run over the whole core
height and are the block's supply pins, 29 for VDD and 30 for VSS. The SRAMs'
VDD!, VDDARRAY! and VSS! pins run north-south on Metal4, and each macro has a
grid of its own whose Metal5 straps cross them.

The static drop is at most 3% of the supply on VDD and on VSS, 36 mV at the
typical corner (1.2 V). This limit is the block's share, because the drop of
the chip top's grid adds to it. Sign-off computes the drop with ideal supplies
over the whole length of the TopMetal1 pins, at the power of the workload run.
The sign-off run of commit 1f58f67 gives the figures below, at 71.2 mW in
all, of which 21.9 mW is in the macros and 13.3 mW in the clock tree.

===  =========  ======  =====================================
Net  Drop (mV)  Share   Worst point
===  =========  ======  =====================================
VDD  1.38       0.115%  Clock leaf buffer in the inner region
VSS  1.08       0.090%  Clock buffer in the inner region
===  =========  ======  =====================================

The drop stays far inside the limit because every rail meets a TopMetal1 pin
every 75.6 um. The top's grid must feed these pins often enough. Fed only at
their two ends, the 1,494 um pins (14.3 ohm each) would each carry about
2.0 mA of the measured power and add about 3.7 mV.

11. Test
========

11.1 Scan
---------

Every flip-flop is replaced by its scan twin (sg13g2_df* by sg13g2_sdf*) with
the scan enable on ``scan_en``. The chains are stitched by location after
global placement. The ``clk`` registers are sorted from west to east into
eight strips of equal count, one chain each, and the ``hclk`` registers form
chain 8. Each chain runs up the western half of its strip and down the eastern
half in bands of 20 um, so it starts and ends near its pins on the south edge.
No chain ends on the first stage of a synchronizer. The clock gates are
sg13g2_slgcp_1 with the test enable on ``scan_en``, so every gated flop
shifts. Scan shift runs both clocks at 25 MHz with ``test_mode`` at 1 and is
timed in its own mode.

The layout of commit 409a4c1 has 9,540 scan flops, the spare flops of
section 11.2 included, in the chains listed below.

==========  ========  ===============================================  ======
Chain       Clock     Registers                                        Length
==========  ========  ===============================================  ======
0, 2, 4, 6  ``clk``   Main-clock registers and spare flops of a strip  1,183
1, 3, 5, 7  ``clk``   Main-clock registers and spare flops of a strip  1,182
8           ``hclk``  74 front-end registers, 6 spare flops            80
==========  ========  ===============================================  ======

11.2 Spare cells
----------------

Spare-cell groups serve the metal-only changes of section 12. A group is two
rows high and holds the cells below, 250 um2 without its tie cells.

=========================================  =========
Cell                                       Count
=========================================  =========
Scan flop (sg13g2_sdfrbp_1) on ``clk``     2
NAND2, NOR2, inverter, buffer              2 each
AOI21, OAI21, MUX2, XOR2                   1 each
Scan flop on ``hclk``, near the front end  2
Tie-low cell, one per 8 inputs, tie-high   as needed
=========================================  =========

The spare flops join the ungated clock net and the scan-enable net of the
nearest register of their clock, so they hang on existing leaves and are then
stitched into the chains. Their data inputs are tied low and their resets
high. All gate inputs are tied low, and the spare gates and tie nets are kept
from repair.

Every core point, macros included, must lie within 150 um of a group. Groups
are placed on free rows by a script in three steps:

- Along both long edges of every macro. A group stands a halo and a row off
  the edge, so the middle of a macro of height h lies d = h/2 + 20 + 5.7 um
  from the group row, and the spacing s along the edge keeps the macro's
  middle within reach when (s/2)\ :sup:`2` + d\ :sup:`2` <= 148\ :sup:`2`.
  This gives d = 121.3 um and five groups 157 um apart along each
  frame-store edge, and d = 135.6 um and four groups 101 um apart along each
  bank edge, 72 groups in all.
- On an even grid of about 200 um pitch in the open regions, where no group
  stands within 100 um.
- Then at the farthest point from any group, until every point of a 10 um
  raster is within 148 um and the groups hold 2.5% of the placed cell area.

The 2 um and 0.5% margins leave room for the clock tree and repair, so the
spare share stays above 2% of the routed cell area. A script of the project
measures the reach on the 10 um raster and the share of the cell area. On the
layout of commit 409a4c1 the steps placed 72, 51 and 8 groups, and the script
gives the figures below.

================================  ==========
Figure                            Value
================================  ==========
Groups                            131
Spare cells, tie cells aside      33,214 um2
Share of the placed cell area     3.68%
Share of the routed cell area     3.44%
Farthest core point from a group  145.6 um
================================  ==========

The farthest point lies in the halo west of ``xb3``.

12. Metal-Only Changes
======================

Revision A is the base and ships without either change. Revision B adds both,
each as an RTL patch and an engineering-change script on the routed base
database that rewires spare cells on Metal1 to Metal5 and their vias, with at
most 30 gates per change. No cell is added or moved, and every layer below
Metal1 stays as in the base. The base keeps the structures that the changes
need.

Change A makes the input stream tolerate a demodulator that registers
``s_axis_tready``. Ready falls while two entries are still free in the filling
pair when no other pair is free, and a beat is taken while ready was high in
one of the two cycles before. The base drives ``s_axis_tready`` from the register
``tready_q`` and keeps the write pointer (``write_pointer``, 9 bits) and the
state of both pairs (``pair_state``, 2 bits each) as named registers of
``sccd_in``. The change then needs only a comparison on the pointer, the
other pair's state and two spare flops, one holding the last ready
(``ready_prev_q``) and one the OR of the last two (``window_q``), which
decides whether a beat is taken. The next
pointer arrives too late behind the stream's 3.3 ns input budget, so the
comparison is made on the registered pointer and only the beat of the current
cycle is added: ready falls after a cycle that holds 510 beats or more, or 509
beats and a beat taken. It therefore falls with exactly two entries free. The
Interface Description, section 8.1, gives the exact rule.

Change B adds STATUS bit 1, EXT_SATURATED. It sets when an outer extrinsic
saturates, that is when ``ext0_raw`` or ``ext1_raw`` of a valid step lies
outside -127 to 127, and it clears when 1 is written to it. A set and a clear
in one cycle leave it set. The base provides:

- ``ext0_raw`` and ``ext1_raw``, the 12-bit unsaturated extrinsics, registered
  in ``sccd_outer`` with their valid flag ``raw_valid``,
- STATUS bit 1 reserved and reading 0, with the read-data registers of the
  register file (``read_data``) and the front end (``ahb_hrdata``) kept at
  full width in synthesis,
- STATUS.LENGTH_ERROR, whose sticky, write-1-to-clear register
  (``status_length_error``) is the pattern to copy,
- spare flops on ``clk`` leaves near the outer SISO and the register file,
- the nets ``ext0_clipped`` and ``ext1_clipped`` (the saturation condition of
  each extrinsic) and ``serve``, ``status_select`` and ``status_write`` (the
  serving strobe, the STATUS decode and the STATUS write strobe of the
  register file), kept by name in synthesis. Without them change B would
  decode the saturation from the raw registers and the address, over 30
  gates.

Revision B uses 16 spare cells for change A and 10 for change B. The map, the
equivalence of the changed layout to the patched RTL and revision B's
sign-off are given in the Revision B Engineering Change Record and the
Sign-off of Revision B.

Change C removes the reset-release write (Alnitak-SCCD Plan Review Findings,
R43; Alnitak-SCCD Interface Description, section 6.4). The front end's
synchronizer of the main domain's running flag, ``u_running_sync``, resets to
0 instead of 1 under ``hresetn``. With both resets released together, the
front end then refuses every transfer until the main domain's running flag
has crossed, instead of taking a write that the main domain serves on leaving
reset and then ending it with ERROR when the flag's low level from during the
reset arrives. After a fabric reset alone, transfers taken at the first and
second ``hclk`` rise end with ERROR. No crossing is added.

Synthesis built the reset value of 1 from reset-only scan flops that hold the
flag inverted: the first stage samples an inverter of ``running``, and the
second stage's output is the inverted ``running_seen`` that the front end's
logic reads. Change C rewires the first stage's data pin to ``running``
itself, so both flops hold the true value and their reset gives 0, and one
spare inverter (``sg13g2_inv_2``) on the second stage's output drives the
front end's five gates that read the inverted value. The scan chain keeps the
second stage's output, so shifted data passes no inverter, and the inverter
that fed the first stage keeps its input and loses its load. The change is
made on three databases, each with one spare cell: revision A's routed base
(revision A1), revision B's database (revision B1, whose changes A and B leave
the spare free) and the grade's routed base (the grade's revision A1). The
script finds the registers, nets and spare by query and stops if the
synchronizer no longer holds the inverted flag.

13. Speed Grade at 140 MHz
==========================

13.1 Scope
----------

The 140 MHz grade is a second base layout of the block, for terminals with a
higher symbol rate. ``clk`` runs at 7.142 ns. Every other target of this
specification holds unchanged: ``hclk`` at 60 MHz and asynchronous, scan
shift at 25 MHz, 0.25 ns of setup and 50 ps of hold uncertainty, 5% on-chip
variation, setup at the slow corner and hold at the fast corner too, the
west, east and AHB-Lite budgets of 3.3, 3.75 and 8.3 ns, at most 2.7 ns of
main-clock insertion, Metal1 to Metal5 for signals, static IR drop within 3%
per rail, spare cells of at least 2% of the cell area within 150 um of every
core point, full scan, clock gating, and at most 14,000 cycles per frame at
eight iterations.

The grade drops into the chip top in the place of revision A. It keeps the
outline (die 2,264.16 x 1,515.78 um, section 8.1), the pin sides, the macro
arrangement of section 8.2 and, where timing allows, the pin positions. It
keeps revision A's cycle timing at every port (section 6): an inner pass of
525 + W cycles, an outer pass of 1,036 + 2W, one iteration of 1,577 + 3W and
a frame interval of I x 1,625 + 8 cycles at W = 16 in a back-to-back stream.
No pipeline register adds a cycle to a pass. The same testbench, unchanged,
checks that figure for every frame.

The grade's revision B (the two metal-only changes of section 12) is tried
once on its routed database and not signed off in this release.

13.2 How the grade is built
---------------------------

The 120 MHz part stays as released, and both of its revisions rebuild to the
DEFs of their sign-off runs byte for byte. The grade's differences therefore
live where the 120 MHz build does not read them:

- RTL: code under the define ``SCCD_GRADE_140``, which only the grade's design
  description (``design_140.json``) and its make targets set. A define keeps
  one source for both parts, so every fix reaches both, and revision A's
  preprocessed text, and with it its netlist, is unchanged. A patch on a copy,
  as revision B uses, would suit a change made after release; the grade is a
  new base, and its differences are tested as part of the sources.
- Constraints: its own SDC of each mode, ``constraints/sccd_140_func.sdc``
  and ``constraints/sccd_140_shift.sdc``. They differ from revision A's in the
  period of ``clk``, the bounds on the crossings (one main-clock period,
  7.142 ns) and the bound on ``rst_n`` (3.8 ns, what the south budget leaves of
  one period).
- Flow: its own settings, ``flow/config_140.mk``, which read revision A's and
  change only what follows from the period, the SRAM clock lead among them.
- Sign-off: ``signoff/sccd_140.toml``, which includes the limits of the grade.

``make signoff`` checks revision A's and revision B's DEFs against their
recorded hashes before it builds the grade.

13.3 Outer SISO: modulo normalization
-------------------------------------

At 7.142 ns revision A's outer recursions miss by about 0.4 ns. They stay
one cycle per step, so their add, compare and select gets shorter: under the
define the subtraction of state 0's metric goes, and the metrics wrap
around instead. Every register and every window-buffer entry then carries
all eight states, since a wrap-around form that implied state 0 as zero
would read every pair sum through state 0 low (Alnitak-SCCD Plan Review
Findings, G3). Every compare takes the sign of a wrapped difference, which is
exact while the two values lie less than half the modulus apart.

The spreads that the compares see follow from the argument of section 3.2,
counted per code bit: any state reaches any other by exactly one path of
three steps, so two metrics differ by at most 63 times the number of code
bits in which two such paths differ. ``model/outer_spread.py`` computes the
bounds from the trellis, searches every metric vector reachable from equal
metrics with inputs of 0 and +-63, and fails when a bound reaches half the
modulus (``make outer-spread``; at 10 bits it fails, ``make
outer-spread-fault``).

=================================  =====  =====  ================
Spread                             Bound  Model  Half the modulus
=================================  =====  =====  ================
Metrics across states              315    252    1,024
ACS candidates                     441    378    1,024
alpha + beta within a branch pair  504    441    1,024
Branch sums, trees and decision    693    630    1,024
Extrinsic before saturation        630    315    1,024
=================================  =====  =====  ================

The plan's 10-bit metrics do not serve: a sum of two 10-bit wrapped values
is known only modulo 1,024, and the branch sums reach 630, above 511. The
grade's metrics, buffer entries and compares are therefore 11 bits wide, and
a buffer entry is 8 x 11 + 14 = 102 bits against 84. The compare in the ACS
is the sign of the leading minus the trailing metric plus the gain step,
kept apart from the two candidate adders, so only a multiplexer follows it in
the loop. ``ext0_raw`` and ``ext1_raw`` are taken as the wrapped difference
of the two maxima less the lane and sign-extended. The 1,827 of section 3.2
would not fit that form; the per-bit argument bounds the value by 630, within
the +-1,023 that 11 bits recover, so both equal revision A's values, which
change B reads. The outer SISO grows from 9,290 to 11,955
cells, 384 of them registers, most of them in the window buffer.

13.4 Inner SISO
---------------

Revision A's record places the inner maxima tree and the posterior adder at
about -0.56 and -0.51 ns at 7.142 ns, taken as revision A's slack less the
change of period. Synthesized at 7.142 ns, the same RTL builds them faster:
at placement they read +0.31 (posterior) and +0.52 ns (maxima), and at
sign-off +0.478 ns, level with the SRAM reads. Two rebudgets were built under
the define and measured to sign-off, with no cycle added and bit-exact
results:

- both outcomes of every posterior summed ahead of the choice, the tone-pair
  gaps registered a stage earlier, and the first compare of the maxima moved
  back into the posterior stage, where it waits only for the path choices;
- the sums alpha + beta and alpha - beta and the tone-pair gaps formed a
  cycle early, from the next alpha of the forward recursion and the window
  buffer's read data, so that every choice of the posterior stage starts at
  registers.

Both read worse at sign-off than the unchanged stages (+0.257 and +0.282 ns,
both on the posterior stage), because the wider operand fan-out of the state
metrics cost more in wire than the logic saved. The grade keeps revision A's
inner SISO, and the two forms are kept as patches beside their runs
(Runs of the Layout, 140 MHz grade).

13.5 Clocks and the SRAM clock lead
-----------------------------------

The clock tree is built as in section 9. The grade's settings raise the SRAM
clock lead from 0.55 to 0.85 ns. Hold at a driven SRAM input is checked
against the macro's own clock pin, so a larger lead moves that requirement
earlier with the edge, adds hold slack there and costs setup at the SRAM
inputs, which keep over 3.7 ns. The read paths gain the lead:
7.142 + 0.85 - 1.05 x 6.61 - 0.3 - 0.25 = 0.50 ns at the worst clock to
output with the 5% late derate. At 0.55 ns the frame-store reads were the
worst paths of the grade at global route (+0.107 ns); at 0.85 ns they read
+0.437 ns there, and +0.502 ns (frame store) and +0.477 ns (banks) at
sign-off (run G8).

13.6 Floorplan and pins
-----------------------

The grade keeps revision A's outline, regions, channels and macro
arrangement. The floorplan script would place the bank column by the unit
areas, 3.36 um east of revision A's for the grade's larger netlist, which
would move the north pins; the grade's settings hold it at revision A's
1,362.80 um. Every pin then stands where revision A's does: the pin section
of the grade's DEF equals revision A's. The grade's netlist fills the held
outline to 54.6% at the floorplan (scan flops in, tie cells out), against
53.07% for revision A, and the floorplan check holds it to that figure
within one point.

The paths from ``s_axis_tvalid`` and ``s_axis_tlast`` into the ready logic
keep at least 0.45 ns of slack, so that change A's two spare gates fit later
(Alnitak-SCCD Plan Review Findings, G2). ``make grade-ready-slack`` reads it
from the grade's sign-off run.

13.7 Cycle timing and tests
---------------------------

No pipeline register is added: an inner pass takes 525 + W cycles, an outer
pass 1,036 + 2W, and the workload run of the released testbench reports
``frame_cycles`` 13,008 on the grade's RTL and netlists. The grade runs
the same testbench as revision A with its own period, and every run passes
at 7.142 ns since the bench's clock phases were fixed (section 14). The
outer SISO's unit benches, among them the directed case at the largest
branch metrics, run with and without the define.

14. Verification
================

14.1 Testbench clocks
---------------------

The top-level testbench drives both clocks on whole picoseconds, its time
precision. The ``clk`` period is the run's period rounded up to an even
number of picoseconds, which gives 8,334 ps at 8.333 ns and 7,142 ps at
7.142 ns. ``hclk`` runs at 16,667 ps plus a period offset, and starts
toggling after a start offset. Both are run parameters, listed below.

==========================  =======  =======================================================
Parameter                   Default  Use
==========================  =======  =======================================================
``+period_ns``              8.333    ``clk`` period, appended by sign-off to every run
``+hclk_start_ns``          5.3      Time of the first ``hclk`` toggle
``+hclk_period_offset_ps``  25       Added to 16,667 ps; the bench fails an offset beyond 1%
==========================  =======  =======================================================

With the default offset ``hclk`` is 16,692 ps. At 8.333 ns that is
2 x 8,334 + 24 ps, so each ``hclk`` rise falls 24 ps later in the ``clk``
cycle than the one before, and the phase sweeps the whole cycle in 347
``hclk`` cycles (5.8 us). At 7.142 ns three rises span seven ``clk`` cycles
plus 82 ps (3 x 16,692 - 7 x 7,142), so the three interleaved sequences of
rises drift by 82 ps and sweep the cycle in 261 ``hclk`` cycles (4.4 us).
The shortest run lasts 158 us, so every run sweeps the phase more than 30
times, with ``hclk`` rises within a few picoseconds before and after ``clk``
rises. Each run prints the closest approach and the widest gap of the
phases it reached.

The released testbench of releases 1.0 to 1.2 had no period offset. Its
``hclk`` half period of 8.3335 ns rounded to 8,334 ps, so at 8.333 ns the
clocks kept exactly 2:1 and every crossing of revision A and revision B was
simulated with each ``hclk`` rise 1.133 ns after a ``clk`` rise, and each
bus drive 1 ns later.

14.2 Phase rules of the testbench
---------------------------------

The stream source drives 1 ns after a ``clk`` rise, the bus master 1 ns
after an ``hclk`` rise and a reset pulse starts 2 ns after an ``hclk`` rise.
Each task that assumes such a phase checks it and fails the run when it is
entered at another, and the stream source aligns itself to its clock before
each beat. Reset edges keep 0.3 ns clear of both ``clk`` edges, and nothing
is driven in the time step of a clock edge. ``make bench-phase-fault`` runs
a copy with one mistimed reset pulse, which must fail on the phase check.

14.3 Runs at other phases
-------------------------

Revision A and the grade add a twelfth run, ``resets`` with seed 13 and
``hclk`` started at 9.5 ns, whose first ``hclk`` rise falls 9 ps before a
``clk`` rise at 7.142 ns. Revision B already has the twelve runs that
sign-off allows, so its run ``resets`` with seed 23 takes that start offset.
``make phase-sweep`` repeats every run of the three variants (revision A's
RTL, revision B's patched copy and the grade's RTL) at 33 periods from 6.9
to 8.4 ns, including 7.142 and 8.333 ns, and four ``hclk`` start offsets,
in Verilator and in the four-state simulator.

15. Low-Power Base
==================

15.1 Scope
----------

The low-power base, revision L, is a third base layout of the 120 MHz part
for the next full-layer tapeout. Its level is ``sccd_lp`` and its sign-off
configuration ``signoff/sccd_lp.toml``. It takes the place of revision A1 at
the chip top: same outline, pin positions, macro placement, supply pins,
clocks, modes and port budgets, change C's function, and the same cycles at
every port as revision A1 on the workload (13,008 per frame). Only the clock
distribution of the registers and the write data of the window buffers
change. The power goal of its limits, 62.0 mW, comes from the estimate of
section 15.4.

15.2 Where the power goes
-------------------------

Revision A1's sign-off layout (run A1-1, commit 661e001) was priced at the
typical corner with its own parasitics and the activity of its workload
simulation, every instance by itself, in the timer whose counting sign-off's
power follows (Power Breakdown of Revision A1). That timer gives 70.97 mW,
0.28% under sign-off's 71.17 mW. The groups below add up to its total.

===================================  ======  ==========  ================
Group                                Cells   Power (mW)  Clock pins (mW)
===================================  ======  ==========  ================
Registers on ungated clocks           3,710   21.93       16.03
SRAMs                                8       21.90       n/a
Main-clock tree buffers              1,022   12.53       n/a
Logic                                        7.15        n/a
Inner window buffer registers        3,152   3.41        0.26
Outer window buffer registers        1,344   3.17        0.21
Buffers below clock gates            1,291   0.48        n/a
Other (gates, ``hclk`` tree, gated)  1,418   0.42        0.03
Total                                        70.97
===================================  ======  ==========  ================

The units are busy as follows over the workload (four frames of eight
iterations, 53,030 cycles), counted at every ``clk`` rise of an RTL run of
the same bench run.

========  ====================================  =============  ==========
Unit      Busy while                            Busy fraction  Power (mW)
========  ====================================  =============  ==========
u_in      a frame is being received             0.039          1.01
u_fstore  a frame-store write or read           0.319          8.32
u_inner   start pulse to done pulse of a pass   0.327          14.82
u_xbar    a bank read or write                  0.969          18.83
u_outer   start pulse to done pulse of a pass   0.645          12.02
u_ctrl    main domain running                   1.000          1.01
u_out     send start to send done               0.003          0.18
u_ahb     a transfer taken, of ``hclk`` cycles  0.0003         0.19
========  ====================================  =============  ==========

The clock tree (13.17 mW) and the spare flip-flops (1.41 mW) come on top.
Three findings set the measures. The clock pins of registers on ungated
clocks draw 16.0 mW, 10.9 mW of it in ``u_inner``, ``u_outer`` and
``u_fstore``, which idle for much of the workload. The window buffers are
gated per entry and their clock pins draw only 0.46 mW, but the D pins of
all 16 entries follow the shared write data, each bit of which makes 0.19
(inner) and 0.44 (outer) transitions a cycle, and draw 5.74 mW. The 268
spare flip-flops, which never load, draw 1.37 mW on their clock pins. An idle SRAM clock
rise costs 0.31 to 0.35 pJ against 20 to 91 pJ for an access, and the SRAM
enables already follow real accesses, so the SRAMs give almost nothing.
The decision buffer, gated per word, draws 0.06 mW.

Sign-off's timer counts two clock-pin tables of an idle scan flip-flop,
where the router's timer counts one (Alnitak-SCCD Integration Notes,
section 7.3). It counts the D pin of a flip-flop whose clock is stopped in
the same way. The router's timer therefore gives 60.60 mW for the same
layout, and every saving below is stated in both.

15.3 Measures
-------------

The base takes the measures below. A measure gates the registers of a unit
or register group only on taps where the group has at least 8 registers;
the few others stay on their tap. The saving is that of the clock pins and
of the tree below the tap in the share of the gated registers, in the
cycles the gate is closed, less the gates' own power at the mean of the 65
gates of revision A1 (1.99 uW each). The isolation's saving is three
quarters of the window buffers' D-pin power, which the timer gives with the
D pins stilled, less the AND gates, charged at one output transition for
every change of the write data.

====================================================  =========  =====  ==========  ==========  ==========
Measure                                               Registers  Cells  Open        Saving      Other timer
====================================================  =========  =====  ==========  ==========  ==========
Unit gates, ``u_inner`` outside the window buffers    1,342      13     0.335       6.21 mW     4.73 mW
Unit gates, ``u_outer`` outside the window buffers    774        5      0.653       1.76 mW     1.37 mW
Frame store's data, address, request and capture      418        8      0.638       0.89 mW     0.60 mW
Control's settings, request and result registers      102        4      0.024       0.69 mW     0.44 mW
Inner window buffer write data, 4 groups              3,152      788    n/a         2.09 mW     0.99 mW
Outer window buffer write data, 4 groups              1,344      336    n/a         1.99 mW     0.95 mW
Total                                                 7,132      1,154              13.62 mW    9.08 mW
====================================================  =========  =====  ==========  ==========  ==========

Without any saving in the tree, the same measures give 10.09 mW. The frame
store's gates are counted open in twice the cycles the store is accessed,
and control's in IDLE, TO_INNER and 0.1% more, which bounds both from
above. Three effects are left out, and all three add to the saving. The
unit gates also stop the SISOs' input registers, which load from the frame
store's and the crossbar's capture registers in every cycle; with the unit
clocks stopped, 41% (inner) and 32% (outer) of the window buffers'
write-data transitions vanish (Plan Review Findings, R53). The isolated
groups also hold still between writes, which leaves 17.1% and 19.8% of the
D-pin transitions where the estimate leaves a quarter (R53, about 0.35 mW).
An open gate draws more than the mostly closed gates of revision A1 that
price it, which takes back at most a few tenths of a milliwatt.

The following were weighed and are not taken:

- Gates on the spare flip-flops. The 268 spare flip-flops draw 1.37 mW on
  their clock pins, and a gate with its enable tied off on each of 22 taps
  would save about 1.64 mW. The requirements place the spare flip-flops on
  existing clock leaves, and a change that takes one would also have to
  open its gate in metal (R51), so they stay on their leaves.
- Smaller trunk and tap buffers. The 73 held buffers (``sg13g2_buf_16``)
  draw 2.04 mW, and ``sg13g2_buf_8`` would save about half of that, but each
  trunk stage would slow by more than the 0.13 ns that the gates leave to
  the insertion cap (section 15.6).
- Gates on the stream units and the front end. A beat can arrive or leave in
  any cycle, so a gate would need a port event to open (Low-Power Base
  Review, L3). ``u_in``'s beat register (128 flip-flops, 0.59 mW) and
  ``u_out``'s output register (0.13 mW) load on a port handshake, and the
  front end draws 0.19 mW in all.
- The crossbar's registers (2.39 mW), busy in 97% of the cycles.
- Gates on the SRAM clocks. Idle clock rises of the eight SRAMs cost at most
  0.5 mW, and a gate would sit in the branches that set the SRAM lead.
- Operand isolation in the SISOs' logic (6.4 mW in both SISOs). Its idle
  share falls with the unit gates, which stop the input registers, and the
  rest switches while the unit is busy.

15.4 Estimate and goal
----------------------

The estimate of revision L on the sign-off workload, in sign-off's figure,
is 71.17 - 13.62 = 57.6 mW, and 61.1 mW if no tree power is saved at all.
The measures add 1,154 cells (3.6% of the logic cells, most of them
two-input ANDs), which moves utilization by about 0.3%. The goal
on ``power_mw`` is 62.0 mW, 12.9% under revision A1. It keeps 4.4 mW
(33% of the estimated saving) against the estimate, for the tree that the
builder makes again below the new gates, the balancing of gated and ungated
leaves, the open gates and the wiring of the isolated write data. If the
tree saved nothing, it would still allow 0.9 mW of growth, 7% of revision
A1's tree buffers. In the router's timer the same layout would read about
51.5 mW.

The goal of 62.0 mW is fixed in revision L's limits and is not set again.
Revision L's clock tree, built on its placement, is still priced by the
breakdown scripts with the workload's activity before routing, and its
groups are compared with this estimate (R52). A trial above the goal is a
cause to find and fix in revision L's own layout. The workload, the typical
corner, the period and the testbench are never changed for power.

15.5 Gates and enables
----------------------

Every gate is ``sccd_icg`` (``sg13g2_slgcp_1``) with its test enable on
``scan_en``, so scan shift clocks every flip-flop. Its enable is an output
of a main-domain register, or one gate's function of at most three such
outputs, timed by the gating check. No enable comes from a port or from a register on ``hclk``.
The RTL has one gate per unit or register group. The layout's clock step,
which assigns every sink to the tap of its region (section 9.1), clones
each such gate once per tap that holds at least 8 of its registers, and
places each clone at the centroid of its registers, as it places the 65
gates of revision A1. The registers of a group on any other tap join the
nearest clone of the same gate, because on the ungated clock they would load
while their group is stopped. The clones are named after the gate and their
tap, and the gates to clone are listed in revision L's flow settings. The
tree check of the routed layout finds every sink below a unit gate in that
gate's unit.

The unit gates and control's settings and result gates also pass the clock
while the main domain is in reset, their enable being ORed with the
inverted output of the reset synchronizer (the frame gate opens in IDLE,
which reset forces). A simulation that starts with the reset already low
sees no falling reset edge, and the gated registers with a nonzero reset
value then take it at the first clock rise, as the ungated ones do. The
result gate opens on state bits 2 and 0, which are both set only in
TO_INNER.

The unit gates take their enables from two registers in ``u_ctrl``, set
from control's next state. Control's states are given in cycles, each
cycle ending at the ``clk`` rise that the gate passes or stops:

=====================  ==========================================  ==========================================
Enable                 High in the cycles                          Reason
=====================  ==========================================  ==========================================
``inner_clock_on``     SETUP, TO_INNER, INNER, and the first        Open 6 cycles before ``inner_start``;
                       cycle of TO_OUTER                            ``inner_done`` falls and the last write
                                                                    leaves while the clock runs
``outer_clock_on``     TO_OUTER, OUTER, and the first cycle of     Open at least 6 cycles before
                       TO_INNER                                     ``outer_start``; the same at the end
=====================  ==========================================  ==========================================

A frame ends in IDLE through TO_INNER, which opens ``u_inner``'s gate for
a start that does not come. Early stop and a maximum of one iteration end
in the same way. The gates on taps with registers of ``u_inner`` are the 13
taps inner_0 to inner_3 (294, 312, 356 and 140 registers), store_high_1 and
_2 (15, 60), store_low_1 and _2 (20, 41), store_middle_1 and _2 (10, 16)
and store_north_0 to _2 (11, 10, 57). Those of ``u_outer`` are the 5 taps
east_0 to east_2 (384, 60, 276) and bank_high_1 and bank_low_1 (40, 14).
The eight registers of ``u_inner`` and the one of ``u_outer`` on other taps
join a neighbouring clone. The inner boundary store keeps its own gate on the
ungated clock, as the window buffers do.

The window-buffer gates stay on their taps and are not placed below the
unit gates, so no branch gets two gate stages.

The register-group gates take the load condition of their group:

==========================================  ===========================================  ====================
Registers                                   Enable                                       Taps gated
==========================================  ===========================================  ====================
``u_fstore`` write data (128)               ``wr_valid`` (``u_in``'s store register)     store_high_*, store_low_*,
``u_fstore`` addresses (36)                 ``wr_valid`` or the second request stage     store_middle_1,
``u_fstore`` request stages (20)            ``rd_valid`` or the first request stage      store_north_1
``u_fstore`` read capture (64 per SRAM)     a copy of the SRAM's enable register
``u_ctrl`` settings and read data           the request's second synchronizer stage
``u_ctrl`` frame settings                   control in IDLE (state register)             bank_north_0 and _1
``u_ctrl`` results                          control in TO_INNER (state register)
==========================================  ===========================================  ====================

A register is gated only where its next value equals its present value
whenever its group's enable is low, and no gated group holds a register
that an event outside control's schedule sets. The frame store's SRAM
enable and write registers (``enable_q``, ``write_q``), its pair select
(``select_pair_q``) and its request valid stages (``request_valid_q``)
therefore stay on the ungated clock, since they must fall after an access
(R50), and so does ``status_length_error``, which ``u_in`` sets in any cycle
(R49). The frame store's write data then hold between writes, where they
now follow the stream. They reach the SRAM only with its write enable, so
no read or write changes.

15.6 Insertion delay and skew
-----------------------------

One ``sg13g2_slgcp_1`` stage adds 0.27 to 0.34 ns at the slow corner with
the derate. The latest sink of revision A1 (2.230 ns) is already a
window-buffer register below its gate, so the slowest branches have a gate
stage today, and the new gated branches, of the same form and shorter, need
not lengthen them. If the builder still adds one stage on every branch, the
latest sink reaches about 2.57 ns against 2.7 ns. The tree must hold:

=================================  ===============================
Figure (slow corner, late derate)  Bound
=================================  ===============================
Latest sink, SRAM pins included    2.7 ns (limit)
Register skew                      0.20 ns (revision A1: 0.155 ns)
SRAM clock lead on register mean   0.55 ns within 0.05 ns
=================================  ===============================

Gated and ungated leaves are balanced to one mean, and the SRAM lead is set
on that mean, as in section 9.3. Revision L builds its tree and sets the lead
on estimates from the extraction rules, which follow the routed tree within
about 0.03 ns, and trims each SRAM branch by its buffer cells. The lead is
aimed at 0.535 ns, because routing still adds 0.01 to 0.03 ns of it. The gating check keeps about 1 ns of hold
and 7 ns of setup margin on the enables, which leave registers one cycle
ahead.

15.7 Window buffer write data
-----------------------------

Each window buffer's entries form four groups of four. Every bit of the
write data reaches a group through a two-input AND with the group's select,
``write_enable`` and the entry address's upper two bits, so the D pins of
the twelve entries outside the written group hold at 0. An entry is clocked
only when it is written, and then its group is selected, so every entry
stores what it stores now. The groups are selected by bits 3 and 2 of the
write address in both buffers (bit 4 is 0 for all 16 entries), and the
window must be a multiple of four (R54). The ANDs (197 x 4 in ``u_inner`` and 84 x 4 in
``u_outer``) lie on the write path, not on a clock. The buffers stop the
elaboration at any other depth, so the outer windows of 14 and 15, which the
outer unit's testbench also runs, are not built under ``SCCD_LOW_POWER``.

15.8 Spare cells
----------------

Spare cells keep their share (2% of the area free), reach (150 um) and
groups, and the spare flip-flops stay on existing clock leaves and scan
chains, ungated. The held taps and the clock step change only by the new
gates, so each spare flip-flop hangs on the tap of its region as in
revision A1. Changes A and B are tried once by their scripts on the routed
database of revision L, to show that each still fits in 30 spare gates.
That trial is judged by its gate count, by equivalence with the RTL with
its change patch, and by the testbench on its netlist, and it is not signed
off.

15.9 Build
----------

The RTL differences live under the define ``SCCD_LOW_POWER``, which only
revision L's design description (``design_lp.json``) and its make targets
set, in a copy of the sources patched with change C as revision A1's is.
The gate cloning is a flow setting of revision L's own configuration
file. Every released configuration therefore reads the
sources it reads now and rebuilds to its released DEF byte for byte, which
``make signoff`` checks against ``signoff/released_defs.sha256``.

15.10 Checks
------------

=================================================  =============================================
Check                                              How
=================================================  =============================================
Same cycles at every port as revision A1           Every port's value at every clock edge in all
                                                   twelve bench runs of both RTL copies, compared
                                                   by the project's script, which must fail on a
                                                   copy whose inner gate closes in the cycle of
                                                   ``inner_done`` (L5)
Closed gate implies an idle unit                   Assertions: ``u_inner`` and ``u_outer`` not
                                                   busy, ``done`` low, no read, write or
                                                   decision valid, no window-buffer write enable
Gated groups hold while closed                     Assertion: every register of a gated group
                                                   keeps its value while the enable is low (R49)
SRAM accesses unchanged                            Each SRAM's enabled cycles on the workload equal
                                                   revision A1's (R50)
One isolation group per write                      Assertion: exactly one group is selected in a
                                                   write cycle and none otherwise (R54)
Enable window against the schedule                 Unit testbench of control, with mutants on
                                                   each enable's start and end (L2)
Back-to-back frames with a stalled output stream   Testbench (L1)
Equivalence of the netlists                        Against revision L's RTL, clock gates as
                                                   enables
Scan shift reaches every flip-flop                 Scan-shift simulation of the routed netlist
Tree: unit gates hold only their unit's sinks      Clock report of the routed layout
Power against the goal                             Sign-off's power check
=================================================  =============================================

The enable table keeps one cycle of margin at each end of both windows, so a
gate that opens a cycle late or closes a cycle early still leaves every port
of all twelve runs unchanged. The port-trace comparison therefore cannot see
that fault, and its own fault closes the inner gate in the cycle of
``inner_done``, which the unit's assertion stops. Control's unit testbench
checks both enables in every cycle, and its mutants move each start and end
by one cycle either way.

16. Compact Derivative
======================

16.1 Scope
----------

The compact derivative, revision S, lays out revision L's RTL and netlist,
unchanged (change C, the low-power gates, WINDOW 16), in a smaller outline
for a chip top with less room. Its level is ``sccd_compact`` and its sign-off
configuration ``signoff/sccd_compact.toml``, which includes
``signoff/sccd_compact.limits.toml``: revision L's limits with the outline
goal ``die_area_um2`` at most 2,825,000 um2 in place of 3,432,000 (17.7%
less). It keeps revision L's clocks, modes, port budgets, pin sides, supply
layers, cell ceiling, IR-drop limit, SRAM clock lead, spare-cell rules and
power goal (62.0 mW). Its outline, pin positions, macro positions, grid
extent, spare groups, clock tree and views are new, so the chip top
integrates it as a layout of its own, not in revision L's place
(Integration Notes, section 12).

Revision S starts at 65% utilization, where the base outline of section 8.1
starts at 53%. This departs from the base's figure by design, and the 65%
stands in revision S's limits, in this section, in the floorplan check that
CI runs on revision S and in the README. Every other configuration keeps its
own target.

16.2 Outline
------------

The outline is sized as in section 8.1, from the scan-size cell area that
the floorplan step measures on revision L's netlist (830,891.8 um2, flops at
the area of their scan twins, tie cells left out) and the macros
(954,336 um2), at 65%:

.. math::

   A = \frac{830{,}891.8 + 954{,}336}{0.65} = 2{,}746{,}504 \text{ um}^2, \qquad
   w = \sqrt{1.5\,A} = 2{,}029.72 \text{ um} = 4{,}228.6 \text{ sites}

The width is rounded down to 4,228 sites, so that the utilization is not
below 65%, and the height to the nearest row, 2,029.44 / 1.5 / 3.78 = 357.9,
so 358 rows. With revision A's margin of 24 sites and 3 rows on each side
for the pins:

======  ===================  ==========
Figure  Size (um)            Area (um2)
======  ===================  ==========
Core    2,029.44 x 1,353.24  2,746,319
Die     2,052.48 x 1,375.92  2,824,048
======  ===================  ==========

The floorplan measures 65.00%. The die leaves 952 um2 under the goal, so
the outline cannot take another row or two more site columns: a floorplan
that does not route is changed inside this outline, never by growing it.
The settings are named only in revision S's flow file
(``flow/config_compact.mk``): ``FLOORPLAN_UTILIZATION = 65``,
``FLOORPLAN_CELL_AREA = 830900`` and ``FLOORPLAN_WIDTH_ROUNDING = floor``.

16.3 Regions and the bank column
--------------------------------

The macros keep their columns, orientations, channels and halos
(sections 8.2 and 8.3), so the frame-store column, its channels and the
south strip stand where revision L has them, and the outline removes width
and height from the free regions only. Narrowing the bank channels gains no
room: they hold the capture registers, the crossbar and the lane address
generator (about 44,600 um2), and at 100 um they would be 73% full for a
40 um gain (Compact Derivative Review, S2). Control, the register file and
the AHB-Lite front end no longer fit north of the bank column, whose halo
ends at 1,261.76 um, 91.5 um below the core's top.

The regions of the layout of run CP1 are listed below, from the south-west
core corner. Free area is the row area left by the macros and their halos.

.. list-table::
   :header-rows: 1
   :widths: 24 30 16 30

   * - Region
     - Extent (um)
     - Free (um2)
     - Content (placed)
   * - South strip
     - y 0 to 42.68
     - 46,028
     - Spare groups, clock feed, spill of the inner and outer SISOs
   * - Frame-store channels
     - x 0 to 825.06 between the frame-store macros
     - 140,343
     - Frame store, input stream, part of the inner SISO's inputs
   * - North of the frame store
     - x 0 to 825.06, y 1,128.04 to 1,353.24
     - 184,005
     - AHB-Lite front end (all), 17% of the inner SISO, 12% of control,
       part of the input stream
   * - Inner region
     - x 825.06 to 1,334.64, y 42.68 to 1,353.24
     - 677,719
     - Inner SISO (72%), half the crossbar, a quarter of the outer SISO
   * - Bank column
     - x 1,334.64 to 1,777.25, y 42.68 to 1,261.76
     - 85,326
     - Channels and gap: crossbar, lane address generator
   * - North of the banks
     - y 1,261.76 to 1,353.24 over the bank column
     - 40,154
     - 16% of control
   * - East region
     - x 1,777.25 to 2,029.44
     - 335,355
     - Outer SISO (55%), control (71%), output stream

The bank column stands where the free rows on either side hold the units
counted to that side at one density (section 8.2). Revision S counts
control and the front end to the west, where the plan puts them north of
the frame-store column with the north pins above them: 577,964 um2 of west
units and 211,381 um2 of east units fill 1,043,039 um2 and 381,872 um2 of
free area to 55.4% each, and the column stands at x 1,354.64 um, 3.4 um
east of revision L's. The inner region keeps 509.6 um of revision L's
506.2 um, and the east region is 252.2 um wide.

The placer does not keep control there. It puts 71% of control in the east
region and 16% north of the banks, next to the outer SISO and the output
stream that it drives, and a quarter of the outer SISO then moves into the
inner region. The count of the balance therefore does not describe the
placement (Compact Derivative Review, S4), although the densities that
result are close to equal on both sides (inner region 63.5%, east region
61.9%). Two other arrangements were routed globally to follow S4
(Sign-off of the Compact Derivative, section 2): control and the front end held north
of the frame store by a region, where the balance counts them (trial CP2),
and control and the front end counted east, where the placer puts control,
with the north pins over the bank column (trial CP3). Both were worse than
run CP1 at global routing, so revision S keeps run CP1's arrangement, and its
departure from S4's count stands in the review table with its reason.

16.4 Pins
---------

The pins keep their edges, layers and budgets (section 8.4). Positions:

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - Edge
     - Layer
     - Ports and position (die coordinates, um)
   * - West
     - Metal3
     - As revision L: ``s_axis_tdata[63:0]`` across CH_L (y 245.36 to
       345.36), ``s_axis_tdata[127:64]`` across CH_H (y 828.04 to
       928.04), ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tready``
       across CH_M
   * - East
     - Metal3
     - ``m_axis_*`` over the middle third of the core height, y 462.42 to
       913.50
   * - North
     - Metal2
     - ``hclk``, ``hresetn``, AHB-Lite inputs, then outputs, over the
       frame-store column, x 32.10 to 816.58
   * - South
     - Metal2
     - ``rst_n``, ``clk``, ``scan_en``, ``test_mode`` within 40 um of the
       middle (x 1,026.24). ``scan_in[k]`` and ``scan_out[k]`` below the
       middle of strip k of eight equal strips of 253.68 um, chain 8 below
       the bank column

16.5 Clock tree and SRAM lead
-----------------------------

The spines, ribs and taps follow the macros as in section 9.1, so they move
with the bank column and the outline and need no setting of their own: the
western spine runs up the middle of the inner region (x 1,079.85 um), the
eastern one up the middle of the east region (x 1,903.35 um), fed along the
south strip, and each frame-store and bank channel and the strips north of
both columns get a rib cut into segments of at most 300 um. The gate clones
of revision L (section 15.5) are made on revision S's taps.

The longest branch is the one of section 9.2: from the south pin (x
1,026.24 um) about 65 um to the western spine, 867 um north to the middle of
CH_H and about 1,080 um west along CH_H to the far end of the frame store,
2,012 um in all against revision L's 2,018 um, because the frame-store
column keeps its size and place. The insertion delay therefore stays near
revision L's 2.361 ns against the limit of 2.7 ns. The SRAM lead is set as
revision L sets it (section 15.6): on estimates from the extraction rules,
each branch trimmed below one delay buffer's step, aimed at 0.535 ns. The
project's clock report of the routed layout of run CP1 gives:

===================================  ==========  ==============
Figure (slow corner, late derate)    Revision S  Bound
===================================  ==========  ==============
Latest sink, SRAM pins included      2.270 ns    2.7 ns (limit)
Register skew                        0.169 ns    0.20 ns
SRAM clock lead on register mean     0.531 to    0.55 ns within
                                     0.584 ns    0.05 ns
===================================  ==========  ==============

Every sink below the 22 clones of the unit gates lies in the gate's unit.

16.6 Grid and spare cells
-------------------------

The power grid keeps its layers, widths and pitches (section 10) over the
smaller core, and the macro grids are unchanged. Spare groups keep their
contents and rules (section 11.2): at least 2% of the routed cell area free
within 150 um of every core point, spare flip-flops on existing ungated
leaves and chains. The groups along the macro edges (72) stay, because the
channels are unchanged. The grid over the open regions needs 32 groups in
place of revision L's 51 on the smaller free area, and 9 more close the
gaps for reach: 113 groups in place of 131, 28,707 um2 (2.96% of the routed
cell area, revision L 3.46%), with the farthest core point 147.7 um from a
group. A grid of 300 um in place of 200 um was tried and recovered nothing
(112 groups, 2.95%), because the groups for reach then fill the gaps, so
the grid pitch stays. Changes A and B are tried once by their scripts on
revision S's routed database, to show that its spares still take each in 30
gates; the trial is judged as on revision L (section 15.8) and is not
signed off.

16.7 Build
----------

Revision S has a copy of the sources of its own (``make rev-tree-compact``),
patched as revision L's, which holds its design description
(``design_compact.json``). Its layout reads revision L's synthesized netlist,
so both revisions carry the same gates into layout. Its settings stand in
``flow/config_compact.mk``, which includes revision L's, and only revision
S's design description and make targets name it. Every released
configuration therefore rebuilds to its released DEF byte for byte, which
``make signoff`` checks against ``signoff/released_defs.sha256``.

16.8 Checks
-----------

=================================================  =============================================
Check                                              How
=================================================  =============================================
Outline, utilization 65%, aspect, pin sides,       The project's floorplan check with revision
channels, keep-outs, macro orientation, chains,    S's own target, in CI; it must fail with
layers                                             revision L's 53.3% target on revision S's
                                                   layout, and with a macro turned
Density and congestion by region                   The region report and congestion map of the
                                                   tree stage and of the global route
Equivalence of the placed and routed netlists      Against revision L's RTL
Scan shift through every chain                     Scan-shift simulation of the routed netlist,
                                                   which must fail with a chain cut open
Control outputs known after reset                  Four-state reset simulation of the routed
                                                   netlist, which must fail without a reset
Locked testbench on the netlists                   Sign-off's gate-level simulation, all twelve
                                                   runs
Insertion, skew, SRAM lead, tree                   The project's clock report of the routed
                                                   layout, which must fail with a control
                                                   register moved below an inner clone
Spare share and reach                              The project's spare-cell check, which must
                                                   fail with every other group removed
SRAM hold and read                                 The project's SRAM checks, which must fail
                                                   with 1 ns of hold uncertainty and with a
                                                   6.5 ns clock
Die area, power and every other limit              Sign-off's run of ``signoff/sccd_compact.toml``
=================================================  =============================================

17. Revisions LB and SB
=======================

17.1 Scope
----------

Revisions LB and SB carry changes A and B (section 12) on the two bases of
the low-power line. Revision LB is revision L (section 15) with both
changes, and revision SB is revision S (section 16) with them. Change C is
already in both bases. A chip top that takes revision L or S in place of
revision A1 needs the two changes once they are approved, as revision B1
carries them on revision A, and it then takes revision LB in place of
revision L or revision SB in place of revision S (Integration Notes, section
13). Each keeps its base's level, outline, pins, macros, supply pins,
clocks, modes, port budgets and limits. The two changes are released
together, as in revision B, and no revision carries one of them alone.

The two revisions and their configurations are listed below.

========  ==========  ==========================  ===============================  ====================================
Revision  Base        Base layout, DEF (SHA-256)  Configuration                    Limits included
========  ==========  ==========================  ===============================  ====================================
LB        Revision L  Run LP2, b3ec59ec...        ``signoff/sccd_lp_b.toml``       ``signoff/sccd_lp.limits.toml``
SB        Revision S  Run CP1, 1e4e58c9...        ``signoff/sccd_compact_b.toml``  ``signoff/sccd_compact.limits.toml``
========  ==========  ==========================  ===============================  ====================================

17.2 Base and frozen layers
---------------------------

Each revision is made on its base's routed database as released, the one
that ``make lp-final`` or ``make compact-final`` rebuilds to the DEF of run
LP2 or run CP1 byte for byte. The changes rewire spare cells only, on
Metal1 to Metal5 and their vias, as in section 12, and everything else stays
as built. The ``[frozen]`` table of each configuration holds the items below
against the base's DEF, as the configuration of revision B1 does, and its
goals allow no cell to be added, removed, moved or resized (section 17.4).

===============================  ===============================================  ==========================================
Item                             Rule against the base                            Checked by
===============================  ===============================================  ==========================================
Placement                        Every cell at its place and orientation          Sign-off's frozen check
Layers below Metal1              Unchanged                                        Frozen check, XOR of the GDS
Clock tree                       As built                                         Frozen check, the project's clock report
Ports, pins, pin order, outline  Unchanged                                        Frozen check
TopMetal1 and TopVia1            Unchanged supply straps                          Frozen check
Wiring                           Changed on Metal1 to Metal5 and their vias only  Frozen check of the layers below and above
===============================  ===============================================  ==========================================

17.3 Changes
------------

The RTL of both revisions is revision L's sources with the patches of
changes A and B and revision B's testbench (``make lp-ab-tree``, in
``build/rev_lp_ab``). Revision SB's copy holds the same sources with
revision S's design description (``make rev-tree-compact-ab``, in
``build/rev_compact_ab``). Both share one netlist synthesized from the
patched copy (``build/lp/synth_ab/sccd.v``), which stands for the changed
function in sign-off, because revision S lays out revision L's netlist.

The change script (``eco/eco.tcl`` with ``eco/change_a.tcl`` and
``eco/change_b.tcl``) runs on the base's routed database with both changes,
as for revision B. It finds the registers and nets that the base keeps for
the changes by name (section 12), takes the free spare of each type nearest
to the change's anchor cell, serves the gates of the late ready path first,
and routes only the nets that it touches. A spare flip-flop is taken only
where its clock pin traces to ``clk``.

Change A adds the beat of the current cycle from ``keep_beat``, which
reaches its loads through repeaters, so the net has several copies. Its gate
taps the copy with a load nearest ``tready_q``, since the root by the west
port would carry a branch of over a millimetre and slow the write pointer's
enable (Revision B Engineering Change Record, sections 2 and 4). A copy that
already drives the library's fanout limit of 8 takes no further load, so the
script takes the nearest copy with room, and it stops only when every copy
is at the limit. Revision S has fewer spare groups than revision L (113
against 131) on a denser placement, and on its database the copy nearest
``tready_q`` was at the limit, where the first trial of the changes stopped.
The same limit holds for every other net that a change loads. A spare
flip-flop joins the reset net of its anchor's register while that net has
room, and otherwise the nearest leaf of the same reset tree with room. A
write-pointer bit that already drives 8 loads feeds the new gate through a
spare buffer, which also takes the bit's scan-input load, and the script
stops if a net would still exceed the limit. On revision L the first form of
the script left the reset leaf of ``tready_q`` with 10 loads and
``write_pointer[4]`` with 9, which sign-off's electrical group failed, and on
revision S the STATUS flop's reset leaf took 9. With these rules change A
takes 16 spare cells on revision L (two flip-flops and the buffer) and 15 on
revision S, change B takes 10 on both (one flip-flop), and every released
revision's map and DEF are unchanged.

17.4 Limits
-----------

Each configuration includes its base's locked limits, so every limit of the
base holds for the revision, revision L's power goal and revision S's
outline goal among them. The limits that the changes can move are listed
below.

==========================================  ======================  ======================
Limit                                       Revision LB             Revision SB
==========================================  ======================  ======================
Workload power (``power_mw``)               62.0 mW                 62.0 mW
Die area (``die_area_um2``)                 3,432,000 um2           2,825,000 um2
Spare cells per change                      30                      30
Cells added, removed, moved, resized        0                       0
Latest sink of ``clk``, SRAM pins included  2.7 ns                  2.7 ns
Register skew                               0.20 ns                 0.20 ns
SRAM clock lead on the register mean        0.55 ns within 0.05 ns  0.55 ns within 0.05 ns
Free spares, share and reach                2%, 150 um              2%, 150 um
Frame time, 8 iterations                    14,000 cycles           14,000 cycles
==========================================  ======================  ======================

17.5 Checks
-----------

Every check below runs on the changed layout of each revision. The
project's checks among them are seen to fail on a bad input by their fault
targets (``make eco-gates-fault``, ``xor-fault``, ``lp-clock-report-fault``,
``lp-spare-coverage-fault``, ``lp-ab-spare-clocks-fault`` and
``compact-ab-spare-clocks-fault``).

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - How
   * - Spare cells per change
     - The project's gate count of the changed netlist against the base's,
       by change and by cell type, at most 30 per change, none added,
       removed or resized
   * - Equivalence with the patched RTL
     - Sign-off's equiv and rtl checks of the changed netlist against the
       patched copy's synthesized netlist and RTL. They stand in for the
       equivalence checker, which gives no answer on netlists with cloned
       gates
   * - Function
     - All twelve runs of revision B's testbench, register reads during
       decoding included, on the patched RTL, its synthesized netlist and
       the changed netlist (sign-off's bench and gatesim groups)
   * - Tree as built
     - The project's clock report of the changed layout: latest sink at
       most 2.7 ns, register skew at most 0.20 ns and SRAM clock lead
       0.55 ns within 0.05 ns on the register mean, every sink below a unit
       gate in that gate's unit
   * - Spare flip-flops on ungated leaves
     - The project's clock-path check of ``u_in.window_q``,
       ``u_in.ready_prev_q`` and ``u_ctrl.status_ext_saturated``: no clock
       gate between ``clk`` and their clock pins. It must fail with
       ``window_q`` moved below ``u_outer``'s gate
   * - Free spares after both changes
     - The project's spare-cell check with every used spare left out: at
       least 2% of the cell area, every core point within 150 um of a group
       with a free logic spare
   * - Layers below Metal1
     - XOR of the revision's GDS with its base's GDS, empty on every layer
       below Metal1
   * - Every limit and the frozen base
     - Sign-off's whole run of ``signoff/sccd_lp_b.toml`` or
       ``signoff/sccd_compact_b.toml``
   * - Kit's extra DRC rules
     - ``make drc-full`` once on each revision's GDS, no marker

17.6 Figures
------------

The figures of the changed layouts are listed below against their bases,
from the whole runs and the project's checks. The base columns give the
trials of the changes where a figure belongs to a change.

====================================  ====================  ===========================  =====================  =================
Figure                                L, LP2                LB, LB1                      S, CP1                 SB, SB1
====================================  ====================  ===========================  =====================  =================
Spare cells, change A                 15 (trial)            16 (2 flip-flops, 1 buffer)  15 (trial)             15 (2 flip-flops)
Spare cells, change B                 10 (trial)            10 (1 flip-flop)             10 (trial)             10 (1 flip-flop)
Cells added, removed, moved, resized  n/a                   0, 0, 0                      n/a                    0, 0, 0
Latest sink, SRAM pins included       2.361 ns              2.365                        2.270 ns               2.270
Register skew                         0.194 ns              0.198                        0.169 ns               0.169
SRAM clock lead on register mean      0.548 to 0.569 ns     0.549 to 0.570               0.531 to 0.584 ns      0.532 to 0.584
Spare flip-flops taken, tap           bank_north_0 (trial)  bank_north_0                 store_north_0 (trial)  store_north_0
Free spares, share and reach          3.46%, 145.6 um       3.41%, 146.1 um              2.96%, 147.7 um        2.92%, 147.7 um
Setup, ``clk``, slow                  +0.685 ns             +0.683                       +1.137 ns              +1.137
Hold, fast                            +0.051 ns             +0.051                       +0.055 ns              +0.055
West stream, setup, hold              +1.783, +0.092 ns     +0.829, +0.092               +1.693, +0.084 ns      +1.682, +0.085
Workload power                        52.30 mW              52.28                        52.34 mW               52.32
XOR against the base, below Metal1    n/a                   empty (5 layers)             n/a                    empty (5 layers)
Whole sign-off run                    SIGNOFF PASS          SIGNOFF PASS                 SIGNOFF PASS           SIGNOFF PASS
Kit's extra DRC rules                 no marker             pass, 121 min                no marker              pass, 48 min
====================================  ====================  ===========================  =====================  =================

17.7 Build
----------

``make lp-ab-eco`` and ``make compact-ab-eco`` make the changed databases in
``build/lp/eco_ab`` and ``build/compact/eco_ab`` from the routed bases that
``make lp-final`` and ``make compact-final`` build. ``make signoff-lp-ab``
and ``make signoff-compact-ab`` run each revision's own checks and then its
whole sign-off run, and ``make signoff`` runs them after their bases. The
change scripts and the bases' sources are those of the released revisions,
so every released configuration rebuilds to its released DEF byte for byte,
which ``make signoff`` checks against ``signoff/released_defs.sha256``.
