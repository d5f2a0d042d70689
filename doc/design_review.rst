.. ============================================================================
.. design_review.rst   Plan review findings and their cover
.. ============================================================================

=====================================
Alnitak-SCCD Plan Review Findings
=====================================

1. Findings
===========

The plan was reviewed against the requirements before design work, by working
concrete cases through it. Each finding below held for the plan as first
written. The table gives the failing case, its severity, the fix that the
specification now carries, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With the acquisition stream exactly 2 windows ahead of the main stream,
       both read the same bank pair in every cycle of the outer pass (step 15
       and step 47 both use banks 2 and 3 at WINDOW = 16). Serial reads would
       stretch a frame to about 21,500 cycles.
     - serious
     - The acquisition reads one cycle behind, so its step is 2 WINDOW + 1
       ahead (odd) and it always uses the idle bank pair. One register on the
       main stream's input aligns the acquired metrics. Outer pass 1,081 cycles.
     - Bank-port assertions in the crossbar, active in every testbench run.
       ``frame_cycles`` of the workload run against 14,000.
   * - R2
     - The MAC holds ``m_axis_tready`` low for 1,200 cycles after frame n is
       decoded. Frame n+1's first outer pass overwrites the decision buffer
       about 650 cycles in, and its bits leave as frame n.
     - serious
     - The first outer pass of a frame waits until the last output beat of
       the previous frame has been accepted.
     - Testbench run ``stalls`` holds ``m_axis_tready`` low across the next
       frame's first outer pass and checks every word.
   * - R3
     - Early stop can't be turned off, so the eight-iteration frame time is
       never measured (about 5,000 cycles at the operating point).
     - minor
     - CONTROL.EARLY_STOP enables early stop. The workload runs with it off
       and the maximum at 8.
     - Workload run, goal ``bench_frame_cycles``.
   * - R4
     - An ``hresetn`` pulse in mid-request clears the address and data
       holding registers while the main domain still sees the request, and a
       register is written with 0.
     - serious
     - Holding registers without reset, loaded only on an accepted address
       phase. A main-domain reset ends a crossing request with ERROR. A write
       in flight at either reset may or may not take effect.
     - Testbench run ``resets``: each reset in every cycle of a crossing,
       at the minimum length, every register checked afterwards.
   * - R5
     - Spare-cell groups on a 200 um grid alone: about 30 of 88 points fall
       on macros or halos, the rest give 1.6 to 1.9% of the cell area, and a
       point on a bank's centre line is 164 um from a group.
     - serious
     - Groups also along both long edges of every macro and in every
       channel, at least 74 groups.
     - Spare-cell coverage script on the placed design (10 um raster) and
       spare area against 2% of the cell area.
   * - R6
     - F1 = 30 puts lanes 0 and 2 on bank 0 and is no permutation. A maximum
       of 0 never ends. A write during decoding desynchronizes the address
       generator and the crossbar.
     - minor
     - F1 bit 0 reads 1 and F2 bit 0 reads 0. MAX_ITER holds the maximum less
       one. Settings are copied at a frame's first beat.
     - Testbench run ``registers``: illegal values and writes during
       decoding, next frames checked bit for bit.
   * - R7
     - An H-tree over the die needs north-south clock wires across the macro
       columns, where Metal1 to Metal4 are blocked and Metal5 runs east-west.
     - serious
     - Two spines in the macro-free regions, ribs along every channel, SRAM
       branches taken from the ribs.
     - First clock-tree run, insertion-delay script at the slow corner.
   * - R8
     - SRAM hold reaches 1.22 ns and clock-to-output 6.73 ns at the slow
       corner, so a 0.5 ns early SRAM clock leaves each input about 0.2 ns
       short of hold.
     - minor
     - Figures taken from the Liberty views. One or two delay cells budgeted
       for each driven SRAM input.
     - Hold at the slow and fast corners in the first full sign-off run.
   * - R9
     - Frame n+1 already waits in the other pair when software writes F1 and
       then F2. If the settings were copied at the start of decoding, frame
       n+1 would be decoded with an interleaver it was not sent with, or with
       the new F1 and the old F2.
     - serious
     - F1 and F2 share the INTERLEAVER register. All settings are copied when
       a frame's first beat is accepted and stay with its pair.
     - Testbench run ``registers``: settings written after a frame's first
       beat, that frame and the next checked bit for bit.
   * - R10
     - ``hresetn`` is released just after an ``hclk`` edge and a NONSEQ write
       is driven in that cycle. A two-stage release would hold the front end
       in reset through the address phase, and the write would end OKAY
       without effect.
     - serious
     - The front-end flops are reset directly by ``hresetn``, which AHB-Lite
       releases synchronously to ``hclk``. Recovery and removal are timed.
     - Testbench run ``resets``: an access in the first cycle after
       ``hresetn`` rises.
   * - R11
     - ``rst_n`` asserts while acknowledge of a served read is crossing. A
       reset read-data register would be captured as zero and returned OKAY.
     - serious
     - The main-side read-data holding register has no reset and is loaded
       before acknowledge rises.
     - Testbench run ``resets``: ``rst_n`` in every cycle of a read crossing.
   * - R12
     - The outcome of a frame whose ``s_axis_tlast`` is not on beat 512 (a
       main-domain reset after beat 200, or a missing tlast) was undefined.
     - minor
     - Such a frame is discarded through its tlast, STATUS.LENGTH_ERROR
       sets, nothing is output, and the next beat starts a new frame.
     - Testbench run ``malformed``.

2. Revision B
=============

Revision B's two changes were reviewed the same way once their RTL and
spare-cell map were written, by working sources of each kind through the
input stream cycle by cycle and every cycle relation of the new flag. The
table gives the faults found and their cover.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R13
     - With beats taken while valid stayed high after a taken beat, a source
       that keeps valid high through the fall had beat 0 of the next frame
       taken into the pair being decoded, one cycle after its own frame
       filled the other pair. The frame's settings and stored symbols were
       overwritten (14 of 30 frames lost in a unit run).
     - serious
     - A beat is taken only while ready was high one or two cycles before, so
       at most two beats follow a fall, which the two free entries hold
       (Interface Description, section 8.1).
     - Unit testbench of the input stream, scenario with valid held high
       through a fall; testbench run ``ready``.
   * - R14
     - A source that sees ready two cycles late and leaves a gap in valid in
       the cycle of the fall offered beat 511 one cycle later, when the
       window was already closed. The frame ended with 511 beats and was
       discarded with LENGTH_ERROR.
     - serious
     - The same bounded window takes that beat.
     - Unit testbench scenario with a two-cycle-late source at 70% valid;
       testbench run ``ready``.
   * - R15
     - The interface description said a source that holds a beat while ready
       is low would have it taken twice. It is taken in every cycle of the
       window.
     - minor
     - The description now says so.
     - Review of the Interface Description, section 8.1.

The review found no fault in change B: a set wins over a clear in the same
cycle, a write of 0 leaves the flag, a main reset clears it, -128 sets it and
+127 and -127 do not, and bit 1 of INTERLEAVER and RESULT reads unchanged.
The spare-cell map was traced cell by cell against the patched RTL.

3. Revision B, Ready at Two Free Entries
========================================

Change A was reviewed again once ready was made to fall at exactly two free
entries (release 1.1), from the Interface Description, section 8, and the
patch alone, by working gaps, resets, the first cycles after a reset, frame
ends at beats 509 to 514 and releases around the fall through the RTL cycle by
cycle, and by random runs of the input stream with sources that see ready one
and two cycles late. No beat was lost, repeated or written into a pair that
held a frame, for any source that section 8.1 allows. The table gives the
faults found in the testbench and the documents, and their cover.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R16
     - The testbench still modelled the previous rule (ready low after 509
       beats held), so the ready checker, the unit model and the ``ready``
       run failed on the new RTL, and revision B had no passing testbench run
       of the change in ``eco/``.
     - serious
     - Checker, unit model and the ``ready`` run follow the new rule, with
       directed cases at beats 509 and 510 that fail on the previous rule.
     - Ready checker and unit model in every run; ``ready`` run cases with
       pauses at beat 509 (Revision B Testbench Runs, sections 1 and 4).
   * - R17
     - Testbench race: the source raised valid in the time step of a clock
       edge after a drain, so one simulator took beat 0 of the next frame
       twice while the sign-off simulator did not.
     - minor
     - The source changes its outputs away from the clock edge, and an
       assertion fails any change of valid or last at a rising edge.
     - Assertions ``source_at_edge`` and ``edge_at_source``; runs
       ``ready`` and ``malformed`` in both simulators.
   * - R18
     - Section 8.1 said a beat offered outside the source's view of ready is
       not taken. The block takes every beat offered while ready was high in
       one of the two cycles before.
     - minor
     - Section 8.1 states the window rule for every beat.
     - Unit testbench case of a one-cycle-late source offering after it
       sees ready low, with a marker beat outside the window.
   * - R19
     - Section 8.1 said the beat offered before ready first rises after a
       reset is not taken. A held beat is taken in each window cycle, twice
       for a source that sees ready two cycles late, and its frame is then
       discarded.
     - minor
     - Section 8.1 says so and requires the source to offer only when it
       sees ready high, after a reset too.
     - Unit testbench cases after a reset with three sources, one of them
       two cycles late and holding beat 0.
   * - R20
     - Section 8.1 gave one rise time after a release. It holds only while
       the filling frame is incomplete.
     - documentation
     - Section 8.1 gives the three cases.
     - Unit testbench cases of a release with the frame incomplete, with
       its last beat and after it (2, 2 and 1 cycles).
   * - R21
     - Specification section 12 still described the unbounded window of R13
       and misnamed the two window flops, and section 5.1 had no note for
       revision B.
     - documentation
     - Both sections corrected.
     - Review of the text against the unit scenario with valid held high
       through a fall.
   * - R22
     - Section 8.1 left unsaid that the port is no AXI4-Stream handshake in
       revision B, that a one-cycle-late source's last beat waits for the
       release with STATUS.RECEIVING high, and it gave a narrower source rule
       than the integration notes.
     - documentation
     - Section 8.1 and the integration notes, section 8.7, say so with one
       source rule.
     - Unit testbench case of a one-cycle-late source behind a decoding
       frame, and the ``ready`` run's STATUS read while the last beat waits.

4. 140 MHz Grade
================

The plan of the grade (specification, section 13) carries five findings of
its own review, G1 to G5, listed first with the test or run that covers each
in the grade as built. The grade was then reviewed again from the
requirements, the plan and the grade's RTL, by working the largest metric
spreads against the modulus, compares across a wrap, the first steps after
reset and at frame and window starts, early stop, the saturation that
change B reads, the inner stage budgets and SRAM input setup and hold under
the lead, with model runs, unit testbench runs and copies of the RTL with
planted faults. Its findings are R23 to R31. The review ran no layout, timing
or sign-off run of its own; its slack figures were synthesis estimates, and
the figures below that come from layouts name their run.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A pipeline register between two levels of the inner maxima adds a
       cycle per pass: an eight-iteration frame takes 13,016 cycles against
       the bench's 13,008.
     - serious
     - No register is added to any pass (section 13.7).
     - The released testbench, unchanged, on the grade's RTL and both
       netlists: ``frame_cycles`` 13,008 in run G8.
   * - G2
     - Change A's port path would read -0.028 ns at 7.142 ns, and a
       metal-only change cannot resize or move a cell.
     - serious
     - The base paths from ``s_axis_tvalid`` and ``s_axis_tlast`` into the
       ready logic keep at least 0.45 ns; revision B's change scripts are
       tried once on the grade's routed database.
     - ``make grade-ready-slack`` on run G8: +0.972 ns (``s_axis_tlast`` to
       ``tready_q``) and +1.144 ns (``s_axis_tvalid``); trial G9 with both
       changes: +0.571 and +1.088 ns, 15 and 10 spare cells (Sign-off of
       the 140 MHz Grade, section 5).
   * - G3
     - A wrap-around form that implies state 0 as zero reads every pair sum
       through state 0 low (126 after one step at L0 = L1 = +63).
     - serious
     - Every register and buffer entry carries all eight states at 11 bits
       (section 13.3).
     - The directed unit case at the largest branch metrics, with and
       without the define, and its planted fault (7 of 8 passes fail);
       ``make outer-spread`` and its fault at 10 bits; bit-exact extrinsics
       in the released testbench.
   * - G4
     - The inner maxima and posterior stages are consecutive; moving work
       between them leaves one short.
     - minor
     - Both stages and the forward recursion were budgeted together; two
       rebudgets were built and measured (section 13.4).
     - Runs G6 and G7 (+0.257 and +0.282 ns on the posterior stage) against
       G5 and G8 (+0.478 ns with revision A's inner SISO), so the grade keeps
       revision A's form.
   * - G5
     - Nothing carries the grade's period: revision A's SDC and clock-tree
       script hold 8.333 ns and the lead.
     - serious
     - The grade has its own SDC of each mode, flow settings and define.
     - ``make released-defs`` in ``make signoff`` (revisions A and B against
       their hashes; an altered DEF fails); run G8 at 7.142 ns.
   * - R23
     - The outer unit testbench is given the unsaturated extrinsics but
       compares only the saturated byte, which is equal for 127 and 128. A
       copy of the RTL that reports 127 where the value is 128 passes the
       directed case.
     - serious
     - Revision B's patched unit testbench compares ``ext0_raw`` and
       ``ext1_raw`` at every valid step; it now also runs on the grade's RTL
       with the define.
     - ``make grade-respin-unit`` (all unit benches of the patched copy with
       the define, the raw compare among them). The base unit testbench,
       whose block has no change B, still compares the byte only.
   * - R24
     - The plan's form, 10-bit metrics with sums compared modulo 2^11, is
       unsound: a sum of two 10-bit wrapped values is known only modulo
       1,024. At L0 = L1 = +63, step 1, pair 5 it picks the smaller sum; over
       the directed vectors it gives 2,265 wrong raw extrinsics.
     - minor
     - The grade uses 11 bits, for the bounds of section 13.3.
     - ``make outer-spread`` and its fault at 10 bits.
   * - R25
     - Sections 3.2 and 3.3 bound the raw extrinsic by 1,827, beyond the
       +-1,023 that an 11-bit wrapped difference recovers.
     - minor
     - Section 13.3 gives the bound the grade relies on, 630, from the same
       per-bit argument.
     - The extrinsic row of ``make outer-spread``; R23's compare.
   * - R26
     - The outer change adds 2,665 cells and takes the held outline to 54.6%
       at the floorplan, and had no layout when reviewed.
     - minor
     - Laid out and measured: the outer recursions went from +0.433 and
       +0.507 ns (G4, revision A's RTL) to +2.145 and +1.878 ns (G8), and the
       worst path from +0.407 to +0.477 ns, so the change is kept. The
       grade's floorplan check expects 54.6% in the held outline.
     - Runs G4 and G8; the grade's floorplan check.
   * - R27
     - The read-path margin of sections 9.3 and 13.5 left out the 5% late
       derate on the SRAM's clock to output (0.33 ns).
     - minor
     - Section 13.5 gives 7.142 + 0.85 - 1.05 x 6.61 - 0.3 - 0.25 = 0.50 ns
       and section 9.3 gives 8.333 + 0.55 - 1.05 x 6.61 - 0.3 - 0.25 =
       1.39 ns, each with the measured read slack.
     - SRAM read classes of run G8 (+0.477 banks, +0.502 frame store);
       ``make pnr-sram-read`` and ``grade-sram-read`` with the 5% variation
       (revision A +1.364 ns, the grade +0.467 ns).
   * - R28
     - Section 9.3 reasons SRAM input hold with the slow-corner lead, while
       the worst hold is at the fast corner, where the lead is about
       0.15 ns.
     - note
     - Section 9.3 reasons hold at the fast corner, with the lead of
       0.16 ns and the hold time of 0.36 ns found at the worst pin.
     - ``make grade-sram-hold`` and ``pnr-sram-hold``, both corners.
   * - R29
     - At 7.142 ns the ``resets`` run fails in a four-state simulator for
       seeds 4, 5, 7 and 13 on both the grade's and revision A's RTL: the
       source takes its reset count 1 ns after an edge, and a reset that
       falls in that gap is missed.
     - minor
     - Bench fault; the testbench is locked. Sign-off runs it in Verilator,
       where seed 13 passes at 7.142 ns.
     - Grade Testbench Failure, section 3.
   * - R30
     - The first inner rebudget is bit-exact but reads slower at synthesis
       (maxima stage -0.98 against -0.57 ns before repair).
     - note
     - Not taken into the grade (section 13.4); kept as a patch beside its
       run.
     - Run G6.
   * - R31
     - The last line of the plan's review of the grade says that revision
       A's record states the opposite about the lead.
     - note
     - Revision A's record states it correctly since it was corrected.
     - Runs G2 and G3 (lead 0.55 and 0.85 ns).
