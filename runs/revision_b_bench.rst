.. ============================================================================
.. revision_b_bench.rst   Testbench of revision B and its runs
.. ============================================================================

=========================
Revision B Testbench Runs
=========================

1. Testbench
============

Revision B's testbench is ``eco/bench.patch``, applied by ``make
respin-tree`` after the two RTL patches. It changes the copy's top-level
testbench, unit testbenches, vectors, model and design description, and
leaves revision A's bench as it is. The copy's design description passes
``+cases=`` with the copy's vector folder, which the testbench reads in place
of ``tests/cases/``. It follows the Alnitak-SCCD Interface Description,
section 8.1, in the form of commit 4f72555: ready falls with exactly two
entries free, and a beat is taken when ready was high one or two cycles
before. The testbench of this form is commit a96bfa0.

Change A first took beats for as long as valid stayed high after a taken
beat (findings R13 and R14 of the Design Review, section 2), and the window
was then bounded to two cycles after ready (commit 7e3a1fc). Release 1.0
still decoded the registered pointer alone, so ready fell when the filling
pair held 509 beats or more, with two or three entries free. Commit 4f72555
adds the beat of the current cycle to that count. Ready is now low in cycle
t+1 when the other pair holds a complete frame or one being decoded in cycle
t, and the filling pair holds 510 beats or more in cycle t, or holds 509 and
takes a beat. The two forms differ only in a cycle in which 509 beats are
held and no beat is taken, where the 1.0 form lowers ready and the current
form keeps it high with three entries free.

The stream source of every run registers ``s_axis_tready``. It offers a beat
only in a cycle after one in which it saw ready high and counts each beat it
offers as taken. The ``ready`` run also uses it with a latency of two cycles
and as a faulty source that keeps valid high after it sees ready low. A
checker (``tb/sccd_ready_check.sv``) judges ready in every cycle of every run
against the rules of section 8.1 and revision A's rule, three cycles late. It
tracks the beats held by the filling pair from the ports, and it takes the
end of a frame's decoding from its word 0, which the specification (section
5.5) places two cycles after the output's start pulse. Ready must be high in
every cycle in which neither rule holds and low in every cycle in which one
does. From the same state the checker fails any beat that the acceptance
rule takes into a pair holding a complete frame or one being decoded, and it
counts the cycles in which ready stayed high with three entries free and the
falls that last a single cycle. The testbench also records, at every fall,
how many beats of the current frame the source had sent. The input monitor
checks that every beat offered is taken under the same rule, and counts the
refused beats where a phase allows them.

For change B the reference model reports, for each iteration, the lowest and
highest outer extrinsic before saturation, the count outside -127 to 127 and
the last such step (``OuterSaturation`` in ``model/sccd_model.py``, listed for
a range of frames by ``model/channel.py --saturation``). The vector sets carry
these per frame in four new ``.cfg`` columns. The testbench keeps a model of
STATUS.EXT_SATURATED, set by every decoded frame that saturates and cleared by
a write of 1 and by a main reset, and every STATUS read at the end of a run or
phase compares against it.

2. Runs
=======

The twelve runs are listed below with the main-clock cycles they simulate and
their time in the sign-off bench check (``signoff run`` with ``--only
lock,design,bench -j 4``, Verilator) of run ``tb_b3/so_cur``, on the copy
``build/tb_b3/cur_tree`` with the bench of commit a96bfa0. The two stalls
seeds of revision A form one run of two rounds. All runs together took 3.6 s
(the simulation time that the check reports), against the design
description's 8 s and the bench limit of 40 s, and the bench group took 115 s
with the build of the simulation model. The ``ready`` run grew from 125,153
to 199,935 cycles with the new cases, and its watchdog from 200,000 to
300,000 cycles. The cases of section 5 (bench of commit 7042353) then added
one phase and 8,706 cycles to it. In the whole sign-off run B5 of revision B,
with that bench on ``build/respin``, every run passed, all runs together took
3.63 s, the ``ready`` run 1.04 s, and the bench group 212 s.

==============================  ======================================================  =======  ======
Run                             Checks                                                  Cycles   Time
==============================  ======================================================  =======  ======
``workload``                    Revision A's workload and ``FIGURE frame_cycles``,       53,051  0.29 s
                                frame intervals with the late last beat
``early``                       Early stop, frame intervals                              25,361  0.14 s
``stalls +seed=11 +rounds=2``   Both former stalls runs, seeds 11 and 21                 45,801  0.23 s
``registers +seed=12``          Revision A's register checks, STATUS with the flag       50,739  0.34 s
``resets +seed=13``             Revision A's reset checks with the registered source     61,189  0.31 s
``resets +seed=23``             As above, other seed                                     66,479  0.42 s
``malformed +seed=14``          Length errors with the registered source                 52,451  0.32 s
``extreme``                     Extreme energies, frames with and without saturation     31,883  0.20 s
``params``                      Other settings                                           22,175  0.21 s
``threshold``                   Frames near the threshold, one with a -128 alone         23,789  0.13 s
``ready +seed=15``              Change A in 19 phases (below)                           199,935  0.99 s
``saturation +seed=16``         Change B in four phases (below)                          80,441  0.41 s
==============================  ======================================================  =======  ======

The ``ready`` run first streams four frames back to back, so the pointer
passes 509 and 510 on consecutive beats. Ready falls in pair 1, pair 0 and
pair 1 after beat 510, and one beat is taken after each fall. It then pauses
the source for a cycle at the fall, so beats 511 and 512 both follow the
rise. The directed cases of the two-entry rule follow. Each is sent behind a
decoding frame and followed by a frame that fills the other pair, and both
are decoded to the end and checked word by word. The table lists what each
case requires, besides the checker's verdict in every cycle.

=======================================  =======================================================
Case                                     Required
=======================================  =======================================================
Pause of 1, 2 and 40 cycles with         Ready high in every cycle of the pause (1, 2 and 40
509 beats taken                          cycles with three entries free), the fall after beat
                                         510 in both frames, one beat taken after each fall
tlast on beat 510                        Length error, ready low for exactly one cycle, the
                                         next frame's first beat taken in that cycle, the
                                         next fall after its beat 510
tlast on beat 510 after a pause          As above, with a one-cycle pause at 509 beats
tlast on beat 511                        Frame dropped, ready back at once, the pair fills
                                         again behind the decoding frame
Late source, last two entries            Source two cycles late: beats 511 and 512 taken in
                                         the two cycles after the fall, so the frame is
                                         complete while the other pair decodes
Late source, after a pause               As above, with a one-cycle pause at 509 beats
Late source, two beats too many          The 512th beat has no tlast, so the pair discards
                                         it, and ready rises again (no beats held) before
                                         the other pair is released. Length error
=======================================  =======================================================

The output is then held for 4,000 cycles behind a waiting frame. Four phases
follow for the bounded window. A source that sees ready two cycles late, with
30% random gaps in valid, streams four frames, and then three more with a
gap forced in the cycle of each fall, so that beat 511 is taken only because
ready was high two cycles before. Every frame must decode bit-exactly, no
beat may be refused and STATUS must read no LENGTH_ERROR. Then a faulty
source keeps valid high for three cycles after it sees ready low, while the
other pair decodes. The window takes beats 511 and 512 of the frame, and the
next frame's first two beats are refused, so that frame ends with tlast on
its 510th beat and LENGTH_ERROR. The same source with a gap before beat 510
now has the same result, because ready stays high in the gap. Before commit
4f72555 the gap made ready fall one beat earlier and both frames were
discarded as one. In both cases the decoding frame and the frame after the
dropped one are checked word by word, and the refused beats are counted (2
in each).

Last, a main reset is asserted while ready is low with 511 beats taken, and a
one-beat frame offered only in the first cycle of ready high must not be
taken (no LENGTH_ERROR). Each frame's words are checked, so a beat lost or
taken twice fails the run. A few lines of its log in run ``tb_b3/so_cur``
follow.

::

  back to back: ready fell with 510 510 510 beats of the frame sent
  s_axis_tready fell in cycle 28238 with 510 beats in pair 1
  pause of 1 at beat 509: ready fell with 510 510 beats of the frame sent
  pause of 1 at beat 509: ready high in 1 cycles with three entries free
  pause of 40 at beat 509: ready high in 40 cycles with three entries free
  tlast on beat 510 after a pause: ready fell with 0 510 beats of the frame sent
  late source, last two entries after a pause: 2 early falls, 4 beats taken while ready was low, 2 of them with tlast
  late source, two beats too many: 2 early falls, 4 beats taken while ready was low, 1 of them with tlast
  valid kept high after a gap: 3 early falls, 4 beats taken while ready was low, 1 of them with tlast
  simulated 1666.3 us, 199935 main clock cycles

A fall that follows tlast on beat 510 is logged with 0 beats, since the
source has started the next frame by then.

The ``saturation`` run decodes the five frames of the new ``saturation`` set
one at a time. Their outer extrinsics before saturation reach exactly -128,
exactly 128, exactly -127 and 127 (flag clear), -147 to 138 in the first of
three iterations only, and -315 to 315. After each, STATUS is read, written
with 0 and with FFFFFFFD (flag kept) and with 2 (flag cleared). A quiet frame
after a saturating one leaves the flag set, a fabric reset keeps it and a main
reset clears it. Last, a write of 1 is swept against the single saturated
value of a one-iteration frame, with the address phase from 40 cycles before
to 8 after the cycle of that value::

  clear against saturation, write offsets -40 to 8: 1111111111111111100000000

In a debug build with a probe on the register file, not part of the bench,
the write at offset -8 (the last 1) was served in the very cycle of the
saturation, and the flag stayed set as specified.

3. Unit testbenches
===================

``make respin-unit`` (``tools/sim.mk``) runs the copy's unit testbenches in
the copy after ``make respin-tree``. On ``build/tb_b3/cur_tree`` with the
bench of commit a96bfa0 they passed in 1.9 s. Three of them test the changes
with their inputs driven directly.

======================  ==================================================================
Testbench               Revision B checks
======================  ==================================================================
``sccd_in_tb``          Reference model with the two-entry ready rule and the taken rule.
                        A source with a ready latency of two has both free entries
                        taken after each early fall (3 falls, 6 beats), once with beats
                        back to back and once with a gap before beat 510, in which ready
                        must stay high. A beat offered only in the first cycle of ready
                        high is not stored. In every cycle the unit's own ``accept`` must
                        follow the window and ``keep_beat`` must never reach a pair that
                        is full or decoding. Scenario B1: valid kept high for three
                        cycles after the source sees ready low, behind a decoder of 1,200
                        cycles (3 of 4 frames complete, one length error and 2 refused
                        beats, both at full rate and with a gap before beat 510).
                        Scenario B2: ready seen two cycles late at 70% valid, 16 frames,
                        13 early falls, 5 beats taken after a gap in the fall cycle, none
                        refused and no length error.
``sccd_outer_tb``       ``ext0_raw``, ``ext1_raw`` and ``ext_saturated`` of every step
                        of seven passes against ``unit_outer_raw_wN.hex``, at windows
                        12, 14, 15 and 16. A new seventh pass puts values on the bounds:
                        at window 16, 17 steps with -128, 9 with -127, 14 with 127 and
                        13 with 128, the other value inside -127 to 127.
``sccd_ahb_tb``         Flag set, writes of 0 and FFFFFFFD, clear by 1, a pulse in the
                        cycle before, in and after the cycle that serves a clear (cleared,
                        set, set) and a read (reads 1, 0, 0), each sticky bit cleared
                        only by its own bit, kept through fabric resets, cleared by a
                        main reset.
======================  ==================================================================

4. Seen to fail
===============

The bench of commit a96bfa0 was run through the same sign-off groups on five
copies in ``build/tb_b3``, each built by the ``respin-tree`` recipe with
``RESPIN_TREE`` and ``RESPIN_PATCHES`` set, and judged by a copy of the
revision B configuration that names it. The 1.0 form of change A is
``eco/change_a.patch`` of commit ab5164d. The unit testbenches were run in
each copy by ``make -k respin-unit``. The table gives, for each run in
``build/tb_b3``, the first failure in the order of the runs, the runs that
failed and the time of the bench group with its build.

===============  ==========================  =============================================================  ======  ======================
Run              Copy                        First failure of the top-level runs                            Bench   Unit testbenches
                                                                                                            group   failing
===============  ==========================  =============================================================  ======  ======================
``so_reva``      Revision A RTL, bench       ``workload``: ``s_axis_tready: cycle 1115 reads 1, expected 0  116 s   in, outer (4), ahb,
                 patch only                  (pair 1 held 509 beats in the cycle before, full rule 0,               ctrl
                                             near-full rule 1)``. 12 of 12 runs fail
``so_noa``       Change A left out           As above. 12 of 12 runs fail                                   123 s   in
``so_nob``       Change B left out           ``workload``: ``workload end: 008 reads 00000000, expected     125 s   outer (4), ahb, ctrl
                                             00000002``. 12 of 12 runs fail
``so_old10``     Change A of commit          ``stalls``: ``s_axis_tready: cycle 2035 reads 0, expected 1    119 s   in
                 ab5164d (1.0), change B     (pair 1 held 509 beats in the cycle before, full rule 0,
                                             near-full rule 0)``. ``ready`` fails as well, 2 of 12
``so_cur``       Both changes                None, 12 of 12 runs pass                                       115 s   None
===============  ==========================  =============================================================  ======  ======================

The first failures of the unit testbench ``sccd_in_tb`` were ``cycle 3093:
tready 1, expected 0`` (scenario back-pressure) on revision A's RTL and with
change A left out, and ``cycle 14577: tready 0, expected 1`` (two beats after
the fall, gap before beat 510) on the 1.0 form. The outer, ahb and ctrl unit
testbenches fail to build without change B, because the port
``ext_saturated`` is missing.

On the 1.0 form the ``ready`` run fails first at ``cycle 28237 reads 0,
expected 1 (pair 1 held 509 beats ...)``, in the one-cycle pause at 509 beats.
Its case checks fail as listed below, and every case passes on the current
form (run ``tb_b3/so_cur``).

===============================================  ==================================================================
Case                                             1.0 form of change A (run ``tb_b3/so_old10``)
===============================================  ==================================================================
Back to back                                     Pass
Pause of 1, 2 and 40 at beat 509                 Fail, each: ``ready fell with 509 510 beats of the frame sent,
                                                 expected 510 510`` and ``ready high in 0 cycles with three
                                                 entries free, expected 1`` (2, 40)
tlast on beat 510                                Pass
tlast on beat 510 after a pause                  Fail: ``ready fell with 509 510 beats ..., expected 0 510`` and
                                                 ``ready low for a single cycle 0 times, expected once``
Late source, random gaps                         Fail: ``late source: 2 early falls, expected 3``
Late source, last two entries                    Pass
Late source, after a pause                       Fail: ``expected 2 early falls, 4 late beats and 2 late tlast
                                                 beats`` (1 tlast beat taken while ready was low)
Late source, two beats too many                  Pass
Valid kept high after a gap                      Fail: ``frame 0 word 0 reads 153ea94f, expected 177d6eb4`` (the
                                                 frame is discarded)
===============================================  ==================================================================

The cases that pass on the 1.0 form take a beat in every cycle in which 509
beats are held, where the two forms give the same ready. They are kept for
other faults of the comparison. Two such faults were made by hand in scratch
copies of the current tree, and the ``ready`` run alone was built with the
sign-off check's Verilator command and run on each.

=======================================  ==================================================================
Alteration of ``near_full``              First failures of the ``ready`` run
=======================================  ==================================================================
510 beats or more only (falls a cycle    ``cycle 1051 reads 1, expected 0 (pair 1 held 509 beats ...)``, then
late)                                    ``back to back: ready fell with 511 511 511 beats of the frame
                                         sent, expected 510 510 510``
509 beats and a beat taken only          ``cycle 1052 reads 1, expected 0 (pair 1 held 510 beats ...)``, and
(rises after one cycle)                  the frame store's assertion ``pair 0 is written and read in one
                                         cycle`` stops the run
=======================================  ==================================================================

The runs below were made with earlier forms of the bench and were not
repeated. The bench of commit 9f792dd (bounded window) was run on change A
as it was before commit 7e3a1fc, whose window stays open while valid stays
high. ``sccd_in_tb`` failed in scenario B1 with ``cycle 29641: beat taken
with ready low in both cycles before`` and in B2 with ``cycle 31476:
store_valid 0, expected 1``, and the ``ready`` run with ``cycle 70339 reads 1,
expected 0`` after a lost beat, then ``frame 1 word 0 reads 153ea94f,
expected f162dd26``. The bench of commit cefb019 was run on the RTL of commit
6e06427 altered by hand, and caught each of these faults: ready rising one
cycle early, ready falling at 510 beats held instead of 509 (the rule of that
time), the window open in the first cycle of ready high, the flag missing
-128 or set by -127 and 127, the flag ignoring ``ext1_raw``, and a clear that
wins over a saturation in the same cycle.

5. Cases of the Second Review
=============================

The second review of change A (Design Review, section 3) found a race in the
top-level testbench (R17), and text in the Interface Description, section
8.1, and in the specification that the RTL did not follow (R18 to R22).
Section 8.1 was rewritten in commit 09bc93c, and the cases below are written
from that text. R21 concerns the specification's wording alone and has no
simulation.

In the top-level testbench ``drain()`` returned on the clock edge, and the
next frame's first beat raised valid with a blocking assignment in the same
time step. The project's simulator let the block sample the new valid at that
edge, so beat 0 was taken twice and the ``ready`` and ``malformed`` runs
failed. Verilator ordered the two processes the other way and hid the race.
``drain()`` now returns 1 ns after the edge, as ``send_beat()`` does. Two
assertions (``source_at_edge`` and ``edge_at_source``) fail any change of
``s_axis_tvalid`` or ``s_axis_tlast`` in a time step that holds a rising
``clk`` edge, in either order of the processes.

The other cases are listed below. In ``sccd_in_tb`` the directed cases drive
the source and ``frame_release`` cycle by cycle and log the unit's outputs,
while the reference model and the output checks run as in every scenario.

=======  ==========================================  ==============================================================
Finding  Case                                        Required
=======  ==========================================  ==============================================================
R18      ``sccd_in_tb``, source one cycle late,      Behind a decoding frame the source offers its last beat in
         beat offered after it sees ready low        the cycle in which it sees ready low, with ready high two
                                                     cycles before. It is stored at address 511 and completes the
                                                     frame. A marker in the next cycle, with ready low in both
                                                     cycles before, is not stored
R20      ``sccd_in_tb``, release with the frame      Source two cycles late. The other pair is released in the
         incomplete, with the last beat, after the   cycle of the fall, with the tlast beat, or two cycles after
         last beat                                   it. Ready rises 2, 2 and 1 cycles after the release
R22      ``sccd_in_tb``, source one cycle late       Release 301 cycles after the fall. Beat 512 is taken in the
         behind a decoding frame, 512 and 513        third cycle after the release, and ``receiving`` is high in
         beats                                       all 814 cycles after beat 0 up to it, and low after it in a
                                                     frame of 512 beats. The frame of 513 beats gives one length
                                                     error, after its last beat
R19      ``sccd_in_tb``, after a reset: two cycles   Beat 0, held from the first cycle by the source two cycles
         late holding beat 0, one cycle late         late, is stored twice, and the frame gives one length error
         holding it, two cycles late offering on     and is not handed over. In the two other cases it is stored
         ready                                       once and the frame is decoded
R22      ``ready``, last beat behind a decoding      A frame of the early set decodes while a frame of the short
         frame                                       set waits with 511 beats. STATUS, read 20 cycles into the
                                                     wait, must show RECEIVING and DECODING, and the last beat
                                                     must be taken three cycles after the release
=======  ==========================================  ==============================================================

The top-level case takes the release as two cycles before word 0, as the
ready checker does. In a debug copy with a probe on the unit's
``frame_release``, not part of the bench, the release came in cycle 196773
and the beat was taken in cycle 196776.

The runs of the patched bench on ``build/tb_r17/tree`` are given below. The
new top-level case adds 8,706 cycles to the ``ready`` run, which now
simulates 208,641 cycles in 1.11 s, and all twelve runs took 3.7 s.

===============================================  ==============  ============================  ========
Run                                              Simulator       Result                        Time
===============================================  ==============  ============================  ========
``make respin-unit``                             Project's       All unit testbenches pass,    1.8 s
                                                                 directed cases 0 errors
Bench group, ``tb_r17/signoff_final``            Verilator       12 of 12 runs pass            113 s
The twelve runs, ``tb_r17/poppy_final``          Project's       12 of 12 runs pass            11.7 s
                                                                 (``ready``, 208,679 cycles)   (``ready``)
===============================================  ==============  ============================  ========

The times of the bench group and of the ``ready`` run in the project's
simulator include the build. Each new check was seen to fail on the bad input
listed below. RTL alterations were made in copies of ``rtl/sccd_in.sv`` in
``build/tb_r17/mutants``, and bench alterations in copies in
``build/tb_r17/tbfault``. The full ``sccd_in_tb`` fails on every RTL
alteration. The failures quoted for it come from a scratch copy that runs the
directed cases alone and prints every error, because the reference model's
own errors fill the 20 printed lines first.

==========================================  ======================================================================
Bad input                                   First failure of the new check
==========================================  ======================================================================
Bench without the ``drain()`` fix           Project's simulator: ``s_axis_tvalid or s_axis_tlast changes at a
                                            rising clk edge (cycle 18506)`` in ``ready``, then ``frame 4 word 0
                                            reads 177d6eb4, expected 576f2c09``. Cycle 41718 in ``malformed``.
                                            Verilator: the same assertion, 7 times in ``ready`` and once in
                                            ``malformed``, with no other failure
tlast toggled at a rising edge (bench)      An added process toggles tlast at 45.837 ns. Project's simulator:
                                            ``rising clk edge where s_axis_tvalid or s_axis_tlast changes (cycle
                                            5)``. Verilator runs the clock first and fails all 12 runs by
                                            ``source_at_edge``
Window of ready at t-1 only                 ``marker stored at address 511 reads 0, expected 1``
Window of ready at t-1 to t-3               ``second marker stored reads 1, expected 0``
Window after two cycles of ready high       ``two cycles late, holding beat 0: beat 0 stored 1 times, expected
                                            2`` and ``length error reads 0, expected 1``
Other pair's state of the next cycle        ``release with the frame incomplete: ready rose 1 cycles after the
                                            release, expected 2`` (also with the last beat), ``beat 512 taken 2
                                            cycles after the release, expected 3``, and at the top level ``taken
                                            in cycle 196753, expected 196754``
Ready from the registered pair state        ``release after the last beat: ready rose 2 cycles after the
                                            release, expected 1``
``receiving`` low at 510 beats, pair busy   ``receiving low in 302 cycles while the frame waited for the
                                            release``, and at the top level ``STATUS reads 00000202, expected
                                            RECEIVING and DECODING``
``receiving`` high with other pair full     ``receiving after beat 512 reads 1, expected 0``
Compliant source made holding (bench)       ``two cycles late, offering on ready: beat 0 stored 2 times,
                                            expected 1``
Holding flag ignored (bench)                ``two cycles late, holding beat 0: beat 0 not offered in the first
                                            cycle``
STATUS read 20,000 cycles late (bench)      ``STATUS read after the decoding ended``
Word 0 never recorded (bench)               ``no word 0 seen``
==========================================  ======================================================================

The frame counts and length-error checks of the directed cases failed on the
window alterations as well, for example ``late last beat: 1 frames taken,
expected 2`` and ``length error after the 513th beat reads 0, expected 1``.

6. Weak points
==============

- The back-to-back case, tlast on beat 510 without a pause, and two of the
  late-source cases cannot tell the 1.0 form from the current one, because
  both forms give the same ready whenever a beat is taken at 509 beats. They
  were shown to fail only on the hand alterations above.
- ``FIGURE frame_cycles`` reads 13,011 in revision B (run ``tb_b3/so_cur``)
  against 13,008 in revision A. With a source that is always ready, the
  queued frame waits with 511 beats for the release of the decoding pair,
  ready rises two cycles after it, and the last beat follows one cycle later.
  The specification's figure of 13,008 holds for revision A only.
- The specification, section 12, still says that beats are accepted until
  ``s_axis_tvalid`` falls, which is the window before commit 7e3a1fc. The
  testbench follows the Interface Description, section 8.1.
- The release of a pair cannot be seen at the ports. The ready checker takes
  it as two cycles before the frame's word 0, which assumes that the pair is
  released with the output's start pulse.
- At the top level a write that overlaps the saturation may clear the flag
  or not. The top-level sweep cannot tell a clear that wins in the same cycle
  from one served a cycle later. The unit testbench covers that cycle.
- Revision A's stray one-beat frames after a reset were held from the first
  cycle. In revision B such a beat is lost when ready rises, so the stray
  frames now come from the registered source. Section 6.4's beat held from
  the first cycle is tested in the unit testbench only (section 5).
- The cases of findings R18 to R20 run in the unit testbench only. At the top
  level the window is judged by the ready checker and the input monitor.
- The race assertions compare simulation times exactly, so a change of valid
  1 ps away from the edge passes them.
- The extremes of the ``saturation`` frames hold at window 16 only.
- Nothing at the ports shows which beat the block took, so the refused beats
  of the faulty source are judged from the frames that follow.
- The hand alterations of change B and the ready alterations of commit
  cefb019's time were not repeated with this testbench.
- All runs of this record were made in ``build/tb_b3`` and, for section 5,
  in ``build/tb_r17``, with ``make respin-tree RESPIN_TREE=...`` and copies of
  ``signoff/sccd_respin.toml`` that name each copy, so ``build/respin`` was
  not used.
