.. ============================================================================
.. interface.rst   Ports, registers and behaviour at the boundary
.. ============================================================================

==================================
Alnitak-SCCD Interface Description
==================================

1. Overview
===========

Alnitak-SCCD takes one frame of 512 received 16-ary FSK symbols on an AXI4-Stream
sink, decodes its 1,024 information bits, and sends them on an AXI4-Stream source
as 32 words. An AHB-Lite slave on its own clock holds the settings and status.
This document gives everything that can be seen at the ports and registers. The
decoding itself is defined bit for bit in the Alnitak-SCCD Specification,
section 2, and the reference model follows it.

2. Ports
========

The ports are listed below by edge. All stream and register ports are sampled
and driven on the rising edge of their clock. Every output is driven straight
from a flip-flop.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 8 52

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Main clock, 120 MHz in functional mode
   * - ``rst_n``
     - in
     - 1
     -
     - Main-domain reset, active low, asynchronous assertion
   * - ``hclk``
     - in
     - 1
     -
     - AHB-Lite fabric clock, 60 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - AHB-Lite reset, active low, asserted asynchronously and released
       synchronously to ``hclk``
   * - ``s_axis_tdata``
     - in
     - 128
     - ``clk``
     - Tone energies of one symbol, tone n in bits 8n+7 to 8n, unsigned
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - Beat valid
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - Last beat of a frame (beat 512)
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - Beat accepted when high together with ``s_axis_tvalid`` (revision B:
       section 8.1)
   * - ``m_axis_tdata``
     - out
     - 32
     - ``clk``
     - Decoded word. Word m, bit p holds information bit 32m+p
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - Word valid
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - Last word of a frame (word 31)
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - Downstream ready
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     - Slave select
   * - ``ahb_haddr``
     - in
     - 12
     - ``hclk``
     - Byte address
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - Transfer type (IDLE, BUSY, NONSEQ, SEQ)
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - Write when high
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - Transfer size. Only 3'b010 (word) is accepted
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - Write data, in the data phase
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - Bus ready (previous data phase complete)
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - Read data
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - Slave ready
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - 0 OKAY, 1 ERROR
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - Test mode. Selects both reset ports directly. 0 in functional mode
   * - ``scan_in``
     - in
     - 9
     -
     - Scan chain inputs. Chains 0 to 7 on ``clk``, chain 8 on ``hclk``
   * - ``scan_out``
     - out
     - 9
     -
     - Scan chain outputs

3. Input Stream
===============

3.1 Frames
----------

A frame is 512 beats, one per symbol in transmission order, with
``s_axis_tlast`` high on beat 512 only. The block holds two frame-store pairs.
``s_axis_tready`` is high whenever a pair is free to be filled or the current
frame is being discarded. A complete frame waits in its pair until decoding
starts, and the pair is freed when decoding of that frame ends. Frames are
decoded in the order in which they arrived.

3.2 Frame-length errors
-----------------------

A frame whose ``s_axis_tlast`` is not on beat 512 is discarded through its
tlast. This covers an early tlast and a missing tlast on beat 512. In the
second case the beats after beat 512 are accepted and dropped until a beat with
tlast arrives. A discarded frame produces no output and sets
STATUS.LENGTH_ERROR. The beat after its tlast starts a new frame in the same
pair.

3.3 Settings copy
-----------------

The settings EARLY_STOP, MAX_ITER, F1 and F2 are copied when the first beat of
a frame is accepted, and stay with that frame until its decoding ends. A
register write therefore takes effect with the first frame whose first beat is
accepted after the write has completed on the bus. A frame that has already
started loading keeps its settings.

4. Output Stream
================

Each decoded frame leaves as 32 words, word 0 first, with ``m_axis_tlast`` on
word 31. ``m_axis_tdata``, ``m_axis_tvalid`` and ``m_axis_tlast`` hold while
``m_axis_tready`` is low. The decisions of one frame live in a single buffer, so
the first outer pass of the next frame waits until the last word of the
previous frame has been accepted. A stalled output therefore slows decoding but
never corrupts a frame. With neither stream stalled, early stop off and the
maximum at 8 iterations, one frame is decoded every 14,000 clock cycles or
fewer.

5. Registers
============

5.1 Map
-------

The registers are 32-bit words at the byte addresses below. Addresses not
listed read as 0 and ignore writes, with an OKAY response. Bits not listed read
as 0.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 8 10 46

   * - Address
     - Register
     - Bits
     - Access
     - Reset
     - Function
   * - 0x000
     - CONTROL
     - [0]
     - rw
     - 1
     - EARLY_STOP. Stop after iteration i (i of at least 2) when no decision
       changed from iteration i-1
   * -
     -
     - [6:4]
     - rw
     - 7
     - MAX_ITER. Maximum number of iterations less one (1 to 8 iterations)
   * - 0x004
     - INTERLEAVER
     - [10:0]
     - rw
     - 31
     - F1. Bit 0 reads 1 and ignores writes
   * -
     -
     - [26:16]
     - rw
     - 64
     - F2. Bit 16 reads 0 and ignores writes
   * - 0x008
     - STATUS
     - [0]
     - rw1c
     - 0
     - LENGTH_ERROR. Set when a frame is discarded for its length. Writing
       1 clears it
   * -
     -
     - [1]
     - ro
     - 0
     - Reserved, reads 0
   * -
     -
     - [8]
     - ro
     - 0
     - RECEIVING. A frame is partly received
   * -
     -
     - [9]
     - ro
     - 0
     - DECODING. A frame is being decoded
   * -
     -
     - [10]
     - ro
     - 0
     - SENDING. Decoded words wait to be sent
   * - 0x00C
     - RESULT
     - [3:0]
     - ro
     - 0
     - ITERATIONS. Iterations run for the last decoded frame
   * -
     -
     - [31:16]
     - ro
     - 0
     - FRAMES. Frames decoded since reset, modulo 65,536

Because F1 is always odd and F2 always even, every programmed interleaver is a
permutation and keeps the four lanes on different banks.

5.2 Transfers
-------------

A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are
high in an address phase. IDLE and BUSY transfers get a zero-wait OKAY. A word
transfer to an aligned address crosses to the register file in the ``clk``
domain. ``ahb_hreadyout`` is low while it crosses, and the transfer ends with
OKAY and, for a read, the data. ``ahb_hreadyout`` is low for at most 12
``hclk`` cycles of a transfer while ``clk`` runs at least as fast as ``hclk``,
and for at most 8 at the rated clocks, in the 140 MHz grade too, and for up to
two cycles more than these when ``rst_n`` is asserted during the transfer
(section 6.1).

The cases below end with a two-cycle ERROR response (``ahb_hreadyout`` low with
``ahb_hresp`` high, then both high), and have no effect:

- ``ahb_hsize`` other than 3'b010,
- ``ahb_haddr[1:0]`` other than 0,
- the main domain is in reset, as seen by the front end.

In the revisions with change C (section 9), the front end takes the main
domain to be in reset from the assertion of ``hresetn`` until the running flag
has crossed after its release. A transfer taken at the first or second
``hclk`` rise after ``hresetn`` rises therefore ends with ERROR in those
revisions, whatever the state of the main domain. Revisions A and B and the
140 MHz grade keep one deviation from this section, given in section 6.4.

5.3 Meeting requests
--------------------

The register file serves one request at a time, so two AHB-Lite transfers
never meet. A register write and a hardware update of the same register can
meet only in STATUS.LENGTH_ERROR. When a frame is discarded in the same cycle as
a write of 1 clears the bit, the bit is set afterwards. The status and result
fields are sampled when the request is served in the ``clk`` domain.
RESULT.ITERATIONS and RESULT.FRAMES change when the decoded frame's pair is
released, and STATUS.SENDING falls one cycle after the last word of a frame is
accepted. Section 5.5 gives the cycle of every change against the stream
ports.

5.4 Clock phases
----------------

``clk`` and ``hclk`` are asynchronous. The block assumes no phase between
their edges and only that ``clk`` runs at least as fast as ``hclk``, and
sections 3, 5 and 6 hold at every phase, including an ``hclk`` edge that
falls in the same instant as a ``clk`` edge, with the one deviation that
section 6.4 gives. The phase changes only the number of cycles that a crossing
takes, as given below.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Event
     - Guarantee at every phase
   * - Register transfer
     - The request and its acknowledge each pass two synchronizer stages.
       Where the receiving edge falls against the change decides whether each
       takes one cycle of its receiving clock more, so only the length of the
       transfer depends on the phase. The address, write data and read data
       are held for the whole handshake, so the data that a transfer returns
       or writes does not.
   * - Settings written while a frame loads
     - A write has reached the register file before ``ahb_hreadyout`` rises.
       Every frame whose first beat is accepted after that ``hclk`` edge takes
       the new settings, and a frame whose first beat was accepted before the
       write's address phase keeps the old ones. A first beat accepted while
       the write crosses takes either the register's old or its new value,
       never a mixture of the two.
   * - Main-domain reset
     - ``rst_n`` acts at once, whatever the phase, and a beat counts as
       accepted only at a ``clk`` rise before the assertion. The release is
       synchronized to ``clk`` and the front end's view of it to ``hclk``, so
       the bounds of section 6.1 hold at every phase.
   * - Fabric reset
     - ``hresetn`` acts only on the ``hclk`` domain. A request that crosses
       when it asserts completes in the main domain with its own address and
       data, or not at all, at every phase.

5.5 Status and result against the ports
---------------------------------------

Every change of a status or result field falls on a ``clk`` rise that can be
told from the stream ports, as the table below gives. A beat is taken at a
``clk`` rise at which ``s_axis_tvalid`` and ``s_axis_tready`` are high (in
revision B, as section 8.1 gives), and a word is accepted at a rise at which
``m_axis_tvalid`` and ``m_axis_tready`` are high. The release of a decoded
frame's pair is the ``clk`` rise two cycles before the one at which
``m_axis_tvalid`` rises with word 0 of that frame. The value after a rise is
the one that a request served at the next rise returns.

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Field
     - Becomes
     - At the ``clk`` rise
   * - STATUS.RECEIVING
     - 1
     - That takes a beat with ``s_axis_tlast`` low
   * -
     - 0
     - That takes a beat with ``s_axis_tlast`` high
   * - STATUS.DECODING
     - 1
     - The later of the rise after the one that takes beat 512 of the frame
       (with ``s_axis_tlast`` high) and the rise at which ``m_axis_tvalid``
       rises with word 0 of the frame decoded before it
   * -
     - 0
     - Release of the decoded frame's pair
   * - STATUS.SENDING
     - 1
     - Release of the decoded frame's pair
   * -
     - 0
     - After the one that accepts word 31
   * - STATUS.LENGTH_ERROR
     - 1
     - After the one that takes the beat with ``s_axis_tlast`` of a discarded
       frame (section 3.2)
   * - RESULT.ITERATIONS
     - Iterations of the frame
     - Release of the decoded frame's pair
   * - RESULT.FRAMES
     - Count plus one
     - Release of the decoded frame's pair

A main-domain reset returns every field to its reset value at once, and no
other event changes these fields, apart from a write of 1 to
STATUS.LENGTH_ERROR (section 5.3). RESULT therefore holds the previous
frame's values through the whole decoding of a frame, and through the cycles
between the last word of the previous frame and the release. Between two
frames decoded back to back, STATUS.DECODING reads 0 for two cycles, in which
STATUS.SENDING already reads 1. A frame that completes while another is
decoded waits with STATUS.RECEIVING at 0, and STATUS.DECODING stays 1 until
the release and rises again two cycles after it.

A read returns the fields as they stood at the ``clk`` rise that serves it,
which lies after the address phase and before the response. Where a change
of the table falls between the two, the read returns the value before or the
value after that change. At any other time it returns exactly the value of
the table. CONTROL and INTERLEAVER change only with a write and a main-domain
reset, and unlisted addresses and bits read 0, also while a frame is decoded.

6. Resets
=========

6.1 Main-domain reset
---------------------

``rst_n`` asserts asynchronously and is released through a two-stage
synchronizer on ``clk``. While the main domain is in reset, and until its
synchronizer releases, ``s_axis_tready`` and ``m_axis_tvalid`` are low, the
frame-store pairs are empty, any frame in flight is lost, and the registers
return to their reset values. A frame whose beats continue after the reset is
taken as a new frame and normally discarded for its length. The AHB-Lite front
end sees the reset within three ``hclk`` cycles. A request that is crossing then
ends with ERROR, or with OKAY when its acknowledge has already reached the
front end, and requests during the reset end with ERROR. The front end
sees the main domain running again up to five ``hclk`` cycles after ``rst_n``
rises, and transfers end with ERROR and have no effect until then. This
holds when ``hresetn`` is released together with ``rst_n`` in the revisions
with change C, and in the other revisions except for the write of section 6.4.

6.2 Fabric reset
----------------

``hresetn`` resets the AHB-Lite front end directly. It is released
synchronously to ``hclk``. In revisions A and B and the grade an address phase
in the first cycle after the release is taken. In the revisions with change C
the front end first waits two ``hclk`` cycles for the main domain's running
flag to cross, and a transfer taken (section 5.2) at the first or second
``hclk`` rise after the release ends with ERROR and has no effect. The main
domain keeps decoding. The address and write-data holding registers have no
reset, so a request that was crossing completes in the main domain with the
data it was sent with or not at all.

6.3 Both resets
---------------

A register write that was crossing when either reset asserted may or may not
take effect. Every other register keeps its value, or its reset value after a
main-domain reset.

6.4 Minimum length and first cycle
----------------------------------

Each reset must be held low for at least four ``hclk`` cycles. This covers the
synchronizers of both domains and lets the front end see a main-domain reset.
After ``rst_n`` rises, ``s_axis_tready`` rises within four ``clk`` cycles when no
frame is pending, and a beat offered in the first cycle waits for it. After
``hresetn`` rises, the first transfer is served as the table gives. Every
transfer that ``hresetn`` does not cut short either ends with OKAY and takes
effect, or ends with ERROR and leaves the registers as they would be without
it, except for the deviation below.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Transfer taken after ``hresetn`` rises
     - Revisions A and B, the grade
     - Revisions with change C
   * - First ``hclk`` rise
     - Taken. ERROR if the main domain is still in reset, or else normal
     - ERROR, no effect
   * - Second ``hclk`` rise
     - ERROR while the front end sees the main domain in reset, or else
       normal
     - ERROR, no effect
   * - Third ``hclk`` rise and later
     - ERROR while the front end sees the main domain in reset, or else
       normal
     - ERROR while the front end sees the main domain in reset, or else
       normal

Revisions A and B and the 140 MHz grade deviate from this and from section
5.2 in one case. When ``rst_n`` and ``hresetn`` rise together, a write in the
first ``hclk`` cycle after them ends with ERROR and still takes effect,
because the main domain leaves reset and serves it before the front end sees
that the main domain had been in reset. Software should not take ERROR there
as "not written": it should wait five ``hclk`` cycles after releasing both
resets before the first access, or write the register again. The revisions
with change C do not have this deviation.

7. Modes
========

In functional mode ``scan_en`` and ``test_mode`` are 0. In scan shift mode both
are 1, both clocks run at 25 MHz, and the nine chains shift from ``scan_in`` to
``scan_out``. Every flip-flop is on a chain. Clock gates pass the clock while
``scan_en`` is high.

8. Revision B
=============

Revision B is revision A with two changes made in metal only. Everything in the
sections above holds for both revisions unless this section says otherwise.

8.1 Input stream for a registered ready
---------------------------------------

In revision B the stream source is expected to register ``s_axis_tready``, so
it sees ready one or two cycles late and may offer a beat after ready falls.
The port is then no longer an AXI4-Stream handshake, and the definition of
section 2 and the ready rule of section 3.1 are replaced by the two rules
below. A protocol checker on this link must be set up for them. Cycle t is
the ``clk`` period that begins at rise t, so a beat taken in cycle t is taken
at rise t+1, and the cycle of the release is the one that begins at the
release rise of section 5.5.

- ``s_axis_tready`` is low in cycle t+1 when no pair is free to fill, as in
  revision A, and also when the other pair holds a complete frame or a frame
  being decoded in cycle t, and the filling pair holds 510 beats or more of
  its frame in cycle t, or holds 509 and a beat is taken in cycle t. A pair
  that is discarding a frame (section 3.2) holds no beats. Ready
  therefore falls in the first cycle in which the filling pair has exactly two
  free entries, whatever gaps the source leaves in ``s_axis_tvalid``.
- A beat is taken in cycle t when ``s_axis_tvalid`` is high and
  ``s_axis_tready`` was high in cycle t-1 or in cycle t-2. A beat offered in a
  cycle in which ready was low in both cycles before is not taken. Every other
  beat offered is taken, whether or not the source saw ready high. At most two
  beats are therefore taken after ready falls, in the cycle of the fall and
  the cycle after it, and the free entries of the filling pair hold them.

The following cases come from these rules.

- While the filling pair's frame is incomplete, ready rises again in the
  second cycle after the other pair is released. When that frame completed
  before the cycle of the release, ready rises in the cycle after the
  release, as in revision A. When it completes in the cycle of the release,
  ready rises in the second cycle after it, one cycle later than in revision
  A.
- A frame that ends with ``s_axis_tlast`` on its 510th beat is a length error
  and frees its pair, yet ready is low for one cycle after that beat when the
  other pair is busy.
- A source that sees ready one cycle late has one beat taken after the fall,
  so the last beat of a frame (and the 512th beat of a frame that is too long,
  whose discard starts with it) waits for the release of the other pair. It is
  taken in the third cycle after the release, and STATUS.RECEIVING reads 1
  until then, through the decoding of the previous frame.

A source that sees ready one or two cycles late, and offers a beat only in a
cycle one or two cycles after one in which ready was high, has every offered
beat taken, also with gaps in ``s_axis_tvalid``. Frame boundaries and length
errors follow the beats that were taken. A source that holds a beat while it
sees ready low, as revision A allows, has that beat taken again in each cycle
of the window, and a beat offered in the first cycle of ready high is not
taken when ready was low in the two cycles before, so such a source must not be
used with revision B. After a reset, as at any other time, the source offers
a beat only in a cycle in which it sees ready high. A beat that it holds from
before, as section 6.4 allows in revision A, is taken in each cycle of the
first window, so a source that sees ready two cycles late delivers it twice
and its frame is discarded as a length error. The settings copy and resets
are otherwise as in revision A.

8.2 Extrinsic saturation flag
-----------------------------

STATUS bit 1 becomes EXT_SATURATED in revision B. The table gives the field,
which replaces the reserved bit.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 8 10 46

   * - Address
     - Register
     - Bits
     - Access
     - Reset
     - Function
   * - 0x008
     - STATUS
     - [1]
     - rw1c
     - 0
     - EXT_SATURATED. Set when the outer SISO computes an extrinsic whose
       value before saturation lies outside -127 to 127, in any iteration of
       any frame. Writing 1 clears it

The flag covers both extrinsics of every trellis step, so a value of -128
before saturation sets it, and a value of exactly 127 or -127 does not. A
saturation in the cycle in which a write of 1 is served keeps the flag set. A
write of 0 to bit 1 leaves it unchanged, and a main-domain reset clears it. A
read returns the flag as it stood when the main domain served the request.

The cycle in which the flag sets depends on the data and is not given at the
ports. While a frame whose extrinsics saturate is decoded, a read returns 0
or 1 if the flag was clear when its decoding started, and once it has
returned 1 it returns 1 until a write of 1 to bit 1 or a main-domain reset.
From the release of that frame's pair (section 5.5) the flag reads 1, unless
a write of 1 to bit 1 was served while the frame was decoded, in which case it
reads 0 or 1. A frame whose extrinsics never saturate leaves the flag as it
was.

9. Change C and the Revisions
=============================

9.1 Change C
------------

Change C removes the deviation of section 6.4. It is made in metal only on
each released base, with one spare cell. The front end's synchronizer of the
main domain's running flag resets to "in reset" instead of "running", so after
``hresetn`` rises the front end takes no transfer until it has seen the main
domain running. A write can then no longer be taken while the main domain is
leaving a reset that the front end has not yet seen. The cost is two ``hclk``
cycles after a fabric reset alone in which address phases end with ERROR
(section 6.2). Everything else at the ports and registers is unchanged.

9.2 Revisions
-------------

The table below lists every revision, its changes and whether it carries the
deviation of section 6.4.

.. list-table::
   :header-rows: 1
   :widths: 20 22 18 40

   * - Revision
     - Base
     - Changes
     - Reset-release deviation (section 6.4)
   * - A
     - Revision A
     - None
     - Yes
   * - B
     - Revision A
     - A, B
     - Yes
   * - 140 MHz grade
     - The grade
     - None
     - Yes
   * - A1
     - Revision A
     - C
     - No
   * - B1
     - Revision A
     - A, B, C
     - No
   * - The grade's A1
     - The grade
     - C
     - No

Revision B1 behaves as revision B (section 8) in every other respect, and the
grade's A1 as the grade.
