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
section 8, as changed in commit 6e06427 (ready from the registered pointer at
509 beats) and in commit 7e3a1fc (a beat is taken when ready was high one or
two cycles before).

Change A first took beats for as long as valid stayed high after a taken
beat. A source that kept valid high through a fall then wrote the next
frame's first beats into the pair being decoded, and a source that saw ready
two cycles late lost the beat after a gap in the fall cycle (findings R13
and R14 of the Design Review, section 2). The window is now bounded to two
cycles after ready, and the testbench models that rule and covers both
cases.

The stream source of every run registers ``s_axis_tready``. It offers a beat
only in a cycle after one in which it saw ready high and counts each beat it
offers as taken. The ``ready`` run also uses it with a latency of two cycles
and as a faulty source that keeps valid high after it sees ready low. A
checker (``tb/sccd_ready_check.sv``) judges ready in every cycle of every run
against the rules of section 8.1 and revision A's rule, three cycles late. It
tracks the beats held by the filling pair from the ports, and it takes the
end of a frame's decoding from its word 0, which the specification (section
5.5) places two cycles after the output's start pulse. From the same state it
fails any beat that the acceptance rule takes into a pair holding a complete
frame or one being decoded. The input monitor checks that every beat offered
is taken under the same rule, and counts the refused beats where a phase
allows them.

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
lock,design,bench``, Verilator, on ``build/tb_b2/respin_tree``). The two
stalls seeds of revision A form one run of two rounds. All runs together
take 4.8 s, against a budget of 40 s, and the bench group took 102 s with
the build of the simulation model.

==============================  ======================================================  =======  ======
Run                             Checks                                                  Cycles   Time
==============================  ======================================================  =======  ======
``workload``                    Revision A's workload and ``FIGURE frame_cycles``,       53,051  0.27 s
                                frame intervals with the late last beat
``early``                       Early stop, frame intervals                              25,361  0.23 s
``stalls +seed=11 +rounds=2``   Both former stalls runs, seeds 11 and 21                 45,803  0.49 s
``registers +seed=12``          Revision A's register checks, STATUS with the flag       50,739  0.46 s
``resets +seed=13``             Revision A's reset checks with the registered source     61,189  0.51 s
``resets +seed=23``             As above, other seed                                     66,479  0.63 s
``malformed +seed=14``          Length errors with the registered source                 52,451  0.42 s
``extreme``                     Extreme energies, frames with and without saturation     31,883  0.20 s
``params``                      Other settings                                           22,175  0.22 s
``threshold``                   Frames near the threshold, one with a -128 alone         23,789  0.12 s
``ready +seed=15``              Change A in eleven phases (below)                       125,153  0.72 s
``saturation +seed=16``         Change B in four phases (below)                          80,441  0.57 s
==============================  ======================================================  =======  ======

The ``ready`` run streams four frames back to back. Ready falls in pair 1,
pair 0 and pair 1 with 510 beats held, and one beat is taken after each fall.
It then pauses the source for a cycle at the fall, so beats 511 and 512 both
follow the rise, and for two cycles with 509 beats taken, which leaves three
entries free. A frame with tlast on beat 511, the beat taken after the fall,
is dropped and frees the pair. The output is held for 4,000 cycles behind a
waiting frame.

Four phases follow for the bounded window. A source that sees ready two
cycles late, with 30% random gaps in valid, streams four frames, and then
three more with a gap forced in the cycle of each fall, so that beat 511 is
taken only because ready was high two cycles before. Every frame must decode
bit-exactly, no beat may be refused and STATUS must read no LENGTH_ERROR.
Then a faulty source keeps valid high for three cycles after it sees ready
low, while the other pair decodes. At full rate the window takes beat 512 of
the frame, and the next frame's first two beats are refused, so that frame
ends 510 beats long with LENGTH_ERROR. With a gap before beat 510 the window
takes beats 510 and 511, the tlast beat and the next frame's first beat are
refused, and both frames are discarded as one. In both cases the decoding
frame and the frame after the dropped ones are checked word by word, and the
refused beats are counted (2 in each).

Last, a main reset is asserted while ready is low with 511 beats taken, and a
one-beat frame offered only in the first cycle of ready high must not be
taken (no LENGTH_ERROR). Each frame's words are checked, so a beat lost or
taken twice fails the run. A few lines of its log follow.

::

  s_axis_tready fell in cycle 1051 with 510 beats in pair 1
  s_axis_tready rose in cycle 5425, low since cycle 1051
  back to back: 3 early falls, 3 beats taken while ready was low, 0 of them with tlast
  pause at the fall: 1 early falls, 0 beats taken while ready was low, 0 of them with tlast
  s_axis_tready fell in cycle 28237 with 509 beats in pair 1
  tlast on beat 511: 2 early falls, 2 beats taken while ready was low, 1 of them with tlast
  held output: ready stayed low for up to 7851 cycles
  late source: 3 early falls, 4 beats taken while ready was low, 2 of them after a gap
  gap in the fall cycle: 2 early falls, 2 beats taken after a gap
  valid kept high: 3 early falls, 4 beats taken while ready was low, 1 of them with tlast
  valid kept high after a gap: 1 early falls, 2 beats taken while ready was low, 0 of them with tlast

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
the copy after ``make respin-tree``, in 2.0 s. Three of them test the changes
with their inputs driven directly.

======================  ==================================================================
Testbench               Revision B checks
======================  ==================================================================
``sccd_in_tb``          Reference model with the registered-ready rules and the taken
                        rule. A source with a ready latency of two has both free entries
                        taken after each early fall (3 falls, 6 beats). A beat offered
                        only in the first cycle of ready high is not stored. In every
                        cycle the unit's own ``accept`` must follow the window and
                        ``keep_beat`` must never reach a pair that is full or decoding.
                        Scenario B1: valid kept high for three cycles after the source
                        sees ready low, behind a decoder of 1,200 cycles (3 of 4 frames
                        complete at full rate, 2 of 4 with a gap before beat 510, one
                        length error and 2 refused beats in each). Scenario B2: ready
                        seen two cycles late at 70% valid, 16 frames, 12 early falls,
                        4 beats taken after a gap in the fall cycle, none refused and
                        no length error.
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

The testbench of the bounded window was run through the same sign-off groups
on a copy built with change A as it was before commit 7e3a1fc, whose window
stays open while valid stays high after a taken beat (``make respin-tree
RESPIN_TREE=build/tb_b2/old_tree RESPIN_PATCHES=...``). The unit testbench
``sccd_in_tb`` was run in that copy.

=====================  =====================================================================
Testbench              First failures on the unbounded window
=====================  =====================================================================
``sccd_in_tb``         Scenario B1: ``cycle 29641: beat taken with ready low in both cycles
                       before`` and ``beat written into pair 1 in state 3`` (decoding),
                       then the RTL's own ``frame_release without a frame in decoding``.
                       311,832 errors in all.
``sccd_in_tb``, B2     Scenario B2 alone (B1 cut out in a scratch copy): ``cycle 31476:
                       store_valid 0, expected 1``, then ``length_error 1, expected 0``.
``ready``              Late source with gaps, the first phase of the bounded window:
                       ``cycle 70339 reads 1, expected 0 (pair 1 held 509 beats ...)``
                       after a lost beat, then ``cycle 70342 takes a beat into pair 0,
                       which holds a complete frame or one being decoded`` and
                       ``frame 1 word 0 reads 153ea94f, expected f162dd26``. The run
                       later stops on the frame store's assertion ``pair 0 is written
                       and read in one cycle``.
``ready``, B1          Faulty source alone (the late-source phases cut out in a scratch
                       copy): the frame store's assertion ``pair 1 is written and read
                       in one cycle`` stops the run at the fall in cycle 64450. With the
                       simulator's error limit raised, ``cycle 64453 reads 1, expected
                       0``, ``cycle 64454 takes a beat into pair 1, which holds a
                       complete frame or one being decoded`` and ``frame 2 word 0 reads
                       f162dd26, expected 153ea94f``.
Other 11 runs          Pass, as their sources offer a beat only after ready was high
=====================  =====================================================================

The table below compares the testbench before and after the bounded window.

==============================  ==================================  ==================================
Item                            Before (unbounded window)           After (bounded window)
==============================  ==================================  ==================================
Acceptance model                Ready in t-1, or a beat in t-1      Ready in t-1 or t-2
Beat into a full or decoding    Not checked                         Checked at the ports and, in
pair                                                                ``sccd_in_tb``, inside the unit
``ready`` run                   70,397 cycles, 0.44 s               125,153 cycles, 0.72 s
All twelve runs                 4.8 s                               4.8 s
``sccd_in_tb`` on the           Pass                                Fail (B1 and B2)
unbounded window
==============================  ==================================  ==================================

The results below were taken with the testbench as it was before the bounded
window, on the RTL of commit 6e06427, and were not repeated. That testbench
was run through the same sign-off groups on three other copies, built by the
``respin-tree`` recipe with the patch list overridden. The unit testbenches
were run the same way.

=====================  ==============================================================  ==================================
Copy                   First failure of the top-level runs                             Unit testbenches failing
=====================  ==============================================================  ==================================
Revision A RTL         ``s_axis_tready: cycle 1115 reads 1, expected 0 (pair 1 held    in, outer (4), ahb, ctrl
                       509 beats in the cycle before ...)`` in ``workload``; 12 of
                       12 runs fail
Change A left out      The same ready failures; 12 of 12 runs fail, and ``workload``   in
                       reads wrong decisions (``frame 2 word 0 reads c5b31598``)
Change B left out      ``workload end: 008 reads 00000000, expected 00000002`` and     outer (4), ahb, ctrl
                       ``frame 0: STATUS reads 00000000, expected EXT_SATURATED 1``;
                       12 of 12 runs fail
=====================  ==============================================================  ==================================

The outer, ahb and ctrl unit testbenches fail on those copies because the
port ``ext_saturated`` is missing. To show that the checks reach the exact
cycles and values, the changed RTL was also altered by hand in scratch
copies, each caught as listed below.

==============================================================  ==============================================
Alteration                                                      Caught by
==============================================================  ==============================================
Ready rises one cycle early (other pair from the next state)    Every top-level run, ``sccd_in_tb``
Ready falls at 510 beats held instead of 509                    Every top-level run, ``sccd_in_tb``
Window also open in the first cycle of ready high               ``ready`` (length error), ``sccd_in_tb``
Flag misses -128 (bound -128 instead of -127)                    ``sccd_outer_tb``, ``saturation`` (frame 0)
Flag set by -127 and 127                                         ``sccd_outer_tb``
Flag ignores ``ext1_raw``                                        ``sccd_outer_tb``
Clear wins over a saturation in the same cycle                   ``sccd_ahb_tb`` (shift 0)
==============================================================  ==============================================

5. Weak points
==============

- ``FIGURE frame_cycles`` reads 13,011 in revision B against 13,008 in
  revision A. With a source that is always ready, the queued frame waits with
  511 beats for the release of the decoding pair, ready rises two cycles after
  it, and the last beat follows one cycle later. The specification's figure
  of 13,008 holds for revision A only.
- The release of a pair cannot be seen at the ports. The ready checker takes
  it as two cycles before the frame's word 0, which assumes that the pair is
  released with the output's start pulse.
- At the top level a write that overlaps the saturation may clear the flag
  or not. The top-level sweep cannot tell a clear that wins in the same cycle
  from one served a cycle later. The unit testbench covers that cycle.
- Revision A's stray one-beat frames after a reset were held from the first
  cycle. In revision B such a beat is lost when ready rises, so the stray
  frames now come from the registered source, and section 6.4's beat offered
  in the first cycle is not tested.
- The extremes of the ``saturation`` frames hold at window 16 only.
- The faulty source of the ``ready`` run keeps valid high only at falls that
  come from the 509-beat rule. Nothing at the ports shows which beat the
  block took, so the refused beats are judged from the frames that follow.
- The three copies of section 4 with revision A's RTL or one change left out,
  and the hand alterations, were not run again with this testbench.
- The copy was built into ``build/tb_b2/respin_tree`` with ``make respin-tree
  RESPIN_TREE=...``, and the sign-off groups ran on a copy of
  ``signoff/sccd_respin.toml`` that names it (``build/tb_b2/signoff``),
  because ``build/respin`` held another job's runs at the time.
