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

5. Testbench Clock Phases
=========================

The top-level testbench as released and revision B's patch of it were read
in full for every place where the bench acts on one clock after waiting on
the other, samples a signal in the time step that changes it, assumes a fixed
phase after a clock edge, or checks a value that depends on the phase between
the clocks. Each place was worked through at 8.333 and 7.142 ns with an
``hclk`` rise just before, at and just after a ``clk`` rise, and with each
clock edge just before and after the change that it meets. Suspected faults
were confirmed in Verilator on copies of the released bench whose ``hclk``
start was made a run parameter (0.2 to 8.2 ns), and one in the four-state
simulator. The reading was made from the released sources, independently of
the phase fix, which was read afterwards and run at the same phases. The RTL
of the front end, the register file, the input stream unit and the
synchronizers was read against section 5.4 of the Interface Description.

The table gives the faults found, the fix and the test, assertion or run that
covers each in the fixed bench (Testbench Clock Phases, sections 2 and 3).

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R32
     - With 1 ps rounding the released bench ran ``clk`` at 8.334 ns and
       ``hclk`` at 16.668 ns, exactly 2:1. At 8.333 ns every ``hclk`` rise
       fell 1.133 ns after a ``clk`` rise and every drive timed from it
       2.133 ns after, so each crossing of revisions A and B was simulated at
       one phase, although the bench's comment claimed a drift. Most faults
       below showed in Verilator only at 7.142 ns, where the phase walks.
     - serious
     - Both clocks on whole picoseconds, ``hclk`` at 16.667 ns plus
       ``+hclk_period_offset_ps`` (25 ps by default) from
       ``+hclk_start_ns``, so the rise walks through the ``clk`` cycle by
       24 ps a cycle at 8.333 ns and 82 ps every third cycle at 7.142 ns.
       A coverage line closes each run.
     - The drifting default in every run (closest 5 ps after and 1 ps
       before a ``clk`` rise at 8.333 ns, 1 ps and 1 ps at 7.142 ns), the
       twelfth run with ``hclk`` from 9.5 ns, ``make phase-sweep``
       (outside CI).
   * - R33
     - Revision A's source entered after a register access, 1 ns after an
       ``hclk`` rise, while ``send_beat`` assumes 1 ns after a ``clk`` rise.
       In the second half of a ``clk`` cycle the block takes the beat at the
       next rise and the source counts it one rise later, so it goes in
       twice. Run ``malformed`` turns the 511-beat case into a legal frame,
       and the frame that closes the case "reset after beat 200" into 513
       beats, which are discarded (hidden in the grade's record behind the
       first miss). ``malformed`` failed for every ``hclk`` rise 3.2 to
       7.3 ns after a ``clk`` rise at 8.333 ns.
     - serious
     - The source moves to ``clk`` rise + 1 ns before each beat, and
       ``send_beat`` checks that phase.
     - ``expect_phase`` in ``send_beat`` (exactly 1,000 ps), ``clk_align``
       in ``send_frame`` and ``send_beats``. Runs ``malformed``,
       ``resets`` and ``registers`` of the fixed bench passed at ten start
       offsets at both periods (80 runs).
   * - R34
     - Revision B's source counts a beat at the first rise after it raises
       valid, so no beat goes in twice. The ready checker and the input
       monitor sample valid at the ``clk`` fall, however, and miss a beat
       raised after it, and the checker's pair model then runs one beat
       short. Runs ``ready``, ``saturation`` and ``malformed`` of the
       released patch failed at 8.333 ns with ``hclk`` started at 0.6, 1.8,
       2.6 and 7.8 ns, first in the second "tlast on beat 510" case.
     - serious
     - The same alignment in B's source and in ``send_paused``.
     - As R33, in the regenerated ``eco/bench.patch``. All twelve runs of
       revision B passed at those four start offsets and at 7.142 ns.
   * - R35
     - ``drain`` returned in the time step of a ``clk`` rise, and run
       ``malformed`` started the decoding frame of its last case there.
       The four-state simulator takes that beat at the same rise and again
       one rise later, and the frame is discarded ("early tlast during
       decoding: 1 frames still owed" on the released bench at 8.333 ns).
     - serious
     - ``drain`` returns at ``clk`` rise + 1 ns.
     - ``clk_align`` at the end of ``drain`` and the phase check of
       ``send_beat``. Run ``malformed`` of the fixed bench passed in the
       four-state simulator at 8.333 and 7.142 ns.
   * - R36
     - ``check_idle_status`` returns in the time step of a ``clk`` fall, and
       run ``ready`` of revision B started ``send_frame`` there twice ("late
       source, last two entries" and "valid kept high"). Valid then rose in
       the step in which the ready checker, the input monitor and the
       source's view of ready sample it. Both simulators ordered it
       favourably.
     - minor
     - The source aligns before each beat.
     - ``clk_align`` in B's ``send_frame`` and the phase check of
       ``send_beat``.
   * - R37
     - ``send_beat`` took the main reset count when it was called, 1 ns
       after the edge that took the previous beat. A reset 0.3 to 1.0 ns
       after that edge was missed, and the source went on with a frame that
       the block had discarded. Run ``resets`` (seeds 13 and 23) failed for
       ``hclk`` rises 6.0 to 7.3 ns after a ``clk`` rise at 8.333 ns, and
       in 18 of 36 runs at 7.142 ns with 18 start offsets. Revision B's
       source checked ``rst_n`` at the next rise, which left only a beat
       taken in the cycle in which ready fell.
     - serious
     - The count is taken when the beats start and at the accepting edge,
       in both benches.
     - Runs ``resets`` with seeds 13 and 23 and the twelfth run, in each
       configuration, and the 80 runs of R33.
   * - R38
     - A reset was kept 0.3 ns clear of ``clk`` rises only. The stream
       monitors sample at the fall, and a reset asserted in that time step
       made the input monitor see the block's ready before the asynchronous
       reset cleared it ("s_axis: ready asserted while the main domain is
       in reset"), at 7.142 ns with ``hclk`` from 2.5 ns (revision A,
       seed 13) and from 3.4 ns (revision B, seed 23).
     - minor
     - ``avoid_clk_edge`` keeps 0.3 ns clear of both ``clk`` edges.
     - The same change, which the first sweep found independently (4 of
       3,168 runs), and every run of ``resets``.
   * - R39
     - ``reset_pulse`` released both resets with the shift chosen for the
       assertion four ``hclk`` cycles earlier. With a walking phase the
       release can fall in the time step of a ``clk`` rise, where the
       bench's release counts and the block's synchronizer may take that
       edge differently, and the checks of sections 6.1 and 6.4 judge one
       edge off. No release fell exactly on a rise at 8.333 or 7.142 ns with
       the released start.
     - minor
     - The release also passes ``avoid_clk_edge``.
     - The same change, every run of ``resets``.
   * - R40
     - The crossing sweep of ``resets`` compares every step with one wait
       count measured at its start. A fabric reset that aborts a write at
       offset ``crossing_waits + 1`` fails the run when that write took one
       wait more. With the default offset a write takes 5 waits at every
       phase at both periods, because acknowledge rises at most four ``clk``
       periods after the request, before the second ``hclk`` rise. The
       fixed bench still failed ("write aborted by a fabric reset in cycle
       6, after it had ended") at 8.4 ns (``+seed=23 +hclk_start_ns=7.2``)
       and at 8.333 ns with offsets of -100 and -150 ps, which the bench
       accepts (seed 13 from 9.1 ns, seed 23 from 5.3 ns).
     - minor
     - Compare each step with the wait count of its own write, or allow one
       wait more.
     - Run ``resets`` compares each step with its own write's wait count
       (Front-End Bench, section 3). Its three runs pass at offsets of -150
       to +150 ps, both periods and the starts named here, on revisions A
       and A1.
   * - R41
     - No run puts an ``hclk`` rise on a ``clk`` rise, although section 5.4
       names that instant. With the default offset the phases reached are
       5 modulo 6 ps at 8.333 ns and odd at 7.142 ns, and the start of
       9.5 ns keeps both classes. A start of 5.301 ns reaches the
       coincidence at both periods, and every run of revision A at both
       periods and of revision B at 8.333 ns passed there in Verilator.
     - note
     - A sweep at a start of 5.301 ns, outside sign-off.
     - ``make phase-sweep-a``, ``-140`` and ``-b`` with
       ``SWEEP_OFFSETS=5.301``: 792 of 792 runs of each variant pass in
       both simulators (Testbench Clock Phases, section 8).
   * - R42
     - Specification section 14.1 says that the released bench had each
       ``hclk`` edge 2.133 ns after a ``clk`` rise. The rise fell 1.133 ns
       after it, and 2.133 ns is the bus master's drive 1 ns later.
     - documentation
     - Section 14.1 gives 1.133 ns for the edge.
     - Specification, section 14.1.
   * - R43
     - A write whose address phase falls in the first ``hclk`` cycle after
       both resets are released together ends with ERROR and still takes
       effect, at every phase. The front end's view of the main domain
       resets to running, so it raises the request, and the main domain has
       left reset when the request arrives. Sections 5.2 (ERROR without
       effect) and 6.4 (ERROR only while the main domain is in reset) are
       wrong for this case. A directed bench of this review wrote 0x41 to
       CONTROL there and read 0x41 back, at both periods and four start
       offsets.
     - minor
     - Interface section 6.4 states the deviation and what software should
       do. The RTL is not changed in release 1.2.1, so the fault stands as a
       listed miss (``reset-release-write`` in the pending list).
     - ``make reset-release-write``, which fails at 8.333 and 7.142 ns and
       four start offsets (Reset Release Write).
   * - R44
     - Section 6.1 says that a request crossing when ``rst_n`` asserts ends
       with ERROR. In the last two ``hclk`` cycles of a crossing the front
       end has already captured acknowledge, and the write ends OKAY. The
       crossing sweep logs this (OKAY from offset 3 of 5 waits) and allows
       it.
     - documentation
     - Section 6.1 says that such a request ends with ERROR, or with OKAY
       once its acknowledge has reached the front end.
     - Interface section 6.1; the crossing sweep of run ``resets``.

The remaining places were found safe at every phase, for the reasons below.

- The bus master drives 1 ns after an ``hclk`` rise and samples at the fall,
  and every access takes the bus through ``ahb_lock``, which waits for a
  rise, so accesses started after a wait on ``clk`` are aligned. The STATUS
  reads while a frame is received, decoded or sent, the idle checks and the
  late-beat read of run ``ready`` leave hundreds of cycles of margin.
- The output sink and the stream monitors work on ``clk`` alone.
- The RESULT check reads within 700 cycles of a frame's last word, and the
  next result is written at least one outer pass later.
- The settings writer of ``play`` writes at least one ``hclk`` cycle after
  the previous frame's first beat, and the next frame waits for the
  read-back.
- The discard-against-clear sweep of ``registers`` and revision B's
  saturation-against-clear sweep judge by the real times of the write's
  address phase and response, which enclose the serving edge at every phase.
  A one-beat frame taken twice at delay 0 is decided by the later take,
  which is the one the source records.
- The crossing sweep accepts the old or the new register value, and its
  check of an OKAY write under a main reset stops two cycles short of the
  earliest OKAY, so one wait more or less does not matter there.
- Loops that test a block output in the time step of a ``clk`` rise, and the
  release of ``output_hold`` at rise + 1 ns, move an event by one cycle that
  no count depends on.
- The frame of the long main reset in ``resets`` started from an ``hclk``
  edge, but ready stayed low for the whole reset. Revision B's four reset
  pulses at ``hclk`` rise + 1 ns had no transfer in flight.

The table below gives each guarantee of section 5.4 of the Interface
Description with the runs that exercise it in the fixed bench and what they
leave out.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Guarantee
     - Exercised by
     - Left out
   * - Register transfer
     - Every access of every run, read back against the model, now at
       walking phases (one phase at 8.333 ns before the fix).
     - The instant of an ``hclk`` rise on a ``clk`` rise (R41).
   * - Settings written while a frame loads
     - Runs ``registers`` and ``params``: settings written after the
       previous frame's first beat and the next frame sent after the
       read-back, both frames checked bit for bit.
     - Nothing further. Run ``registers`` takes a first beat at each of 20
       ``clk`` cycles around an INTERLEAVER write (Front-End Bench,
       section 5).
   * - Main-domain reset
     - Run ``resets`` (three resets in traffic, every cycle of a crossing
       write and read, a long reset) and ``malformed``. The ``clk`` bounds
       of sections 6.1 and 6.4 are checked at every reset.
     - Nothing further. The ``hclk`` bounds of section 6.1 are measured at
       every transfer (Front-End Bench, section 4).
   * - Fabric reset
     - Run ``resets``: each reset in every ``hclk`` cycle of a crossing
       write and read, every register checked afterwards.
     - Nothing further.

The ``hclk`` bounds of section 6.1 rest on three ``clk`` cycles and two
``hclk`` cycles fitting in five ``hclk`` cycles, which holds while ``clk``
is at least as fast as ``hclk``. Section 5.4 says that the block assumes no
ratio of the periods, so that condition belongs beside the bounds.

6. Change C
===========

Change C gives the front end's synchronizer of the main domain's running
flag a reset value of 0, so that after ``hresetn`` rises no transfer is taken
before the flag has crossed (R43). Its RTL patch was read with the front end,
both synchronizers, the register file and the top, changes A and B, the
Interface Description, sections 5.2 to 6.4, and the plan's paragraph on
resets. The spare-cell plan was traced on the routed netlists of revision A
and the grade. Each reset alone and both together were worked edge by edge
through the front end, with ``clk`` from the speed of ``hclk`` to eight times
it, the receiving edge just before, at and after each change, and
``rst_n`` released up to one ``hclk`` cycle before and 40 ns after
``hresetn``. The cases were confirmed in Verilator on copies of revision A's
RTL with and without the patch, with the bench of ``make
reset-release-write``, the released top testbench (run ``resets``, seed 13,
8.333 ns), the front end's unit testbench (seeds 1 and 7), and a directed
bench of this review, ``tests/bench/sccd_reset_first_access_tb.sv``. Each of
its runs works 350 cases, a write or a read at each of the first seven
``hclk`` rises after each reset kind and release shift. It ran at ``clk``
periods of 16.5, 8.333, 7.142, 4.1 and 2.05 ns, each with six ``hclk``
start offsets from 0.2 to 15.1 ns.

Change C removes the fault of R43 and meets the rule of the request in every
case worked. No access ended OKAY without effect, ERROR with effect, hung or
returned wrong data. Revision A's RTL failed every one of the 30 runs, and the
patched RTL passed all of them. The findings below concern the tests and
documents that must follow the change, and the layout script.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R45
     - The released testbenches expect a transfer in the first ``hclk``
       cycle after a fabric reset alone to be taken. With change C the
       front end answers it with ERROR, so revisions A1 and B1 have no
       passing run. Run ``resets`` failed 33 times ("access after a fabric
       clock reset answered ERROR"). The unit testbench failed 119 checks,
       among them the read after power-up and the read in the first cycle
       after each of the 40 fabric resets of its crossing sweep. Its model
       then takes the refused read's data as the register value, so
       further reads of the same register also fail.
     - serious
     - The C revisions' bench patch changes ``first_access`` in the top
       testbench and the fabric-reset cases of the unit testbench. An
       address phase at the first or second rise after ``hresetn`` rises
       must end with the two-cycle ERROR and leave every register as it
       was. One at the third rise must end OKAY while the main domain runs.
       A refused read is never written into the model. No RTL change.
     - Run ``resets`` and the unit testbench with ``eco/bench_c.patch``
       (Front-End Bench, section 2), seen to fail on revision A's RTL by
       ``make bench-c-fault`` and ``make unit-ahb-c-fault``.
   * - R46
     - The documents still describe revision A's behaviour. The Interface
       Description, section 6.2 says that an address phase in the first
       cycle after ``hresetn`` rises is taken, and section 6.4 adds that
       it ends normally once the main domain runs and gives the deviation.
       The Specification, section 7.2 repeats the first-cycle rule (from
       R10), and section 7.3 has the running synchronizer resetting to
       "running". The integration notes, section 9.1, carry the deviation
       into the grade. In A1 and B1, software that accesses the block just
       after a fabric reset gets a bus error while the main domain is
       decoding.
     - minor
     - A section for the C revisions, in the way that section 8 covers
       revision B, replaces the first-cycle sentences of sections 6.2 and
       6.4. After ``hresetn`` rises, alone or with ``rst_n``, an address
       phase at the first or second rise ends with the two-cycle ERROR and
       has no effect. From the third rise a transfer is taken, and it ends
       with ERROR while the front end sees the main domain in reset. The
       deviation of section 6.4 does not apply to A1 and B1. Specification
       sections 7.2 and 7.3 and the integration notes say the same. R10
       keeps its reason, since the refused phase ends with ERROR and not
       with OKAY.
     - Interface Description, sections 5.2, 6.1, 6.2, 6.4 and 9,
       Specification, sections 7.2, 7.3 and 12, and the integration notes,
       sections 9.1 and 10, read against the directed bench's fabric-reset
       cases (ERROR at rises 1 and 2, OKAY from rise 3, in all 30 runs).
   * - R47
     - ``make reset-release-write`` builds revision A's RTL from the
       design list, so it keeps failing as a listed miss and never runs on
       the patched RTL. No target checks R43's fix, or the first accesses
       after a fabric reset alone, on A1 or B1.
     - minor
     - A target for the C revisions runs the bench of
       ``reset-release-write`` and the directed bench of this review on the
       patched copy at both periods, in their CI. Revision A, revision B
       and the grade keep the present target as their listed miss.
     - ``make reset-first-access-a1``, ``-b1`` and ``-140-a1`` and
       ``make reset-release-write-a1``, ``-b1`` and ``-140-a1`` on the
       patched copies, with ``reset-first-access-fault`` and
       ``reset-release-write-fault`` failing on revision A. The A1 and A
       targets run in CI.
   * - R48
     - The plan names revision A's cells. In the grade the two flops are
       sg13g2_sdfrbpq_2, the old inverter is ``u_ahb._360_``, the second
       stage's Q reaches the next chain flop ``request_write_data[3]`` and
       five gates, one of them the repair cell ``remap19954``, and the
       first stage's D net is ``u_ahb._176_``. A script that lists revision
       A's instances would miss loads in the grade's A1.
     - note
     - The script for change C finds the old inverter as the driver of the
       first stage's D and moves every load of the second stage's Q except
       the chain's SCD pin. In B1 it runs after changes A and B, so that
       their 26 spares stay as in revision B and change C takes a free
       inverter.
     - Equivalence checking of each C revision against the patched RTL,
       and ``make rev-eco-gates-b1`` (27 spares, none added, moved or
       resized; Change C Engineering Change Record).

The cases below were worked and found nothing that needs a change. The
directed bench's figures are for A + C unless revision A is named.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Both resets released together
     - Address phases at the first and second rise end with the two-cycle
       ERROR and have no effect, at every ratio and phase. The first OKAY
       comes at the third rise when the flag rose before the first, and by
       the sixth rise when ``clk`` runs at the speed of ``hclk``. Every OKAY
       write took effect, and every OKAY read returned the reset value.
       Revision A wrote the register with ERROR at the first rise in every
       run.
   * - ``rst_n`` released up to one ``hclk`` cycle before or 40 ns after
       ``hresetn``
     - No failure. Revision A failed at the first rise for every shift
       tried, from 16 ns before to 40 ns after, at one ratio or another.
       With the reset value 0 the front end sees 0 for two rises, and then
       the flag as sampled from the first rise. The flag rises once after
       each main reset and falls only when ``rst_n`` asserts, so the front
       end cannot see it running and then see a stale low level. A sample
       that resolves late moves the first OKAY by one cycle.
   * - ``hresetn`` alone, the main domain decoding
     - ERROR without effect at rises 1 and 2, OKAY with effect from rise 3,
       in all 30 runs (R45, R46).
   * - ``hresetn`` alone, then ``rst_n`` asserted 0.3 to 40 ns after the
       release
     - Every access at rises 1 to 7 ends with ERROR and no effect. A
       transfer taken at rise 3 on a flag sampled before the assertion is
       dropped at rise 4 or 5. The main domain is still in reset then and
       never sees the request.
   * - ``rst_n`` alone
     - Unchanged from revision A, since the synchronizer is reset only by
       ``hresetn``. ERROR at rises 1 to 3 after the release at 8.333 ns,
       OKAY after, and the bounds of section 6.1 hold.
   * - Either reset asserted in READY, DATA, WAIT, CROSSING or ERROR, or
       with acknowledge or the flag in flight
     - The assertion paths are unchanged. ``hresetn`` clears the state,
       ``request`` and the acknowledge synchronizer, and the main side's
       acknowledge falls within four ``clk`` edges, before the release. The
       first request after the release now rises at the fourth ``hclk``
       rise at the earliest, and the acknowledge synchronizer has sampled
       the real level from the first rise on.
   * - Changes A and B
     - They touch the input stream, the outer SISO and STATUS, and share no
       net with the front end or the flag. Spare group 101 holds three of
       change B's cells, and its inverter ``spare_101_2b`` is not among
       them.
   * - Netlist mapping and scan shift
     - Traced on revision A's routed netlist. The first stage's D comes
       from ``u_ahb._369_``, whose input is the flag's Q, which also feeds
       the SCD pin of ``interleaver_f1[8]``. The first stage's Q feeds the
       second stage and the chain (``request_address[3]``). The second
       stage's Q feeds five gates and the chain (``request_write_data[0]``).
       After the change the flops store the RTL value, and the new inverter
       gives the five gates their present polarity. The chain keeps its
       order, length and polarity, so the shift simulation is unaffected.
       It is run again on the C netlists.
   * - Test mode
     - ``test_mode`` changes only the main side's reset path. The flag then
       rises one ``clk`` edge after ``rst_n``, and the front end's reset
       is direct in both modes. Both resets are high during shift.
   * - Timing of the rewired nets
     - The crossing loses the inverter and stays under the one-period
       bound of each mode. The flag's Q now drives the wire to the front
       end itself, and the new ``hclk`` path runs through one spare inverter
       within a 16.667 ns period. Slew, capacitance and the crossing bound
       are checked in the C revisions' sign-off. The old inverter keeps its
       input and drives no load, which is harmless.
   * - What the master sees
     - Every refused access showed the two-cycle ERROR, and no access
       waited more than a few cycles. ``ahb_hrdata`` is not valid on
       ERROR, and no OKAY read returned a value other than the register's.

7. Low-Power Base
=================

The plan of the low-power base (Specification, section 15) was read against
the Interface Description, Specification sections 5 to 7, 9, 11 and 12, the
Integration Notes, section 7.3, revision A1's RTL (the sources with change
C), the clock and spare-cell steps of the flow, the power breakdown and
estimate scripts with their output for run A1-1, and the plan's review rules
(Low-Power Base Review, L1 to L5). Every case of the plan was worked edge by
edge through control, both SISOs, the frame store, the crossbar and the
window buffers. The cases marked simulated were run in Verilator on two
copies of revision A1's RTL outside the repository, one unchanged and one
with the plan's gates. In the second copy the unit gates were clock gates
on ``u_inner`` and ``u_outer``, driven by two registers set from control's
next state as the table of section 15.5 gives. The register-group gates
were modelled as holds, each frame-store SRAM got a register set in the
cycle after a read, and the window buffers' write data were split into four
groups. Both copies ran the nine runs of the released testbench (seed 1,
8.333 ns) with a wrapper that recorded every port at every ``clk`` and
``hclk`` rise and counted write-data transitions and SRAM enables. It also
checked in every cycle that a closed unit gate meets no start, done, read,
write or decision valid, window-buffer write enable or boundary push.
Variants of the second copy placed ``status_length_error``, the frame
store's SRAM enable registers and its request-valid stages under the gates
of their neighbours. The window buffers' D-pin power was separated by one
run of the timer on run A1-1's layout, parasitics and activity, with those
D pins stilled. All other cases were read.

The unit gates, the register-group gates as the table of section 15.5
lists them and the isolation keep revision A1's function. In all nine runs
the port traces of the two copies are identical, every run passes, and no
closed gate met a busy unit. The unit gates were closed in 35,406 and
18,566 of the workload's 53,030 cycles, in line with the estimate's open
fractions. The findings below concern registers that the estimate prices
as gated but the enable table does not cover, the spare flip-flops, and the
margin of the goal.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R49
     - The estimate prices ``u_ctrl.status_length_error`` with control's
       settings, request and result registers (103 registers). No enable
       of section 15.5 opens for ``length_error``, which ``u_in`` raises in
       any cycle in which a frame is discarded.
       Under the settings enable (the request's second synchronizer stage),
       a 511-beat frame leaves STATUS.LENGTH_ERROR at 0. Simulated: run
       ``malformed`` failed 8 checks ("early tlast: STATUS.LENGTH_ERROR
       reads 0, expected 1"), run ``registers`` 9 and run ``resets`` 120,
       while the other six runs passed.
     - serious
     - ``status_length_error`` stays on the ungated clock of its tap,
       as change B's ``status_ext_saturated`` will. The plan states that
       no gated group holds a register that is set by an event outside
       control's schedule. The estimate selects exactly the registers of
       the enable table (102 for control).
     - Runs ``malformed``, ``registers`` and ``resets`` of the released
       testbench on revision L's RTL and netlists in its sign-off run.
       ``make lp-port-trace`` compares all twelve runs with revision
       A1's. The assertions ``data_hold``, ``address_hold``,
       ``request_hold``, ``capture_hold``, ``settings_hold``,
       ``frame_hold`` and ``result_hold`` hold every gated group while
       its enable is low, in every run on the RTL.
   * - R50
     - The estimate gates every ``u_fstore`` register on the eight store
       taps (429). These include ``enable_q`` and ``write_q`` on
       store_middle_1 and store_high_1 and ``select_pair_q`` on
       store_high_2, which the enable table does not list. Under the
       address enable (``wr_valid`` or the second request stage) the SRAM
       enables hold 1 after the last access of a burst. Simulated: the
       workload passes with the same port trace, but each frame-store SRAM
       is enabled in 27,031 to 27,427 of 53,030 cycles instead of 9,216.
       Scaled from the breakdown (1.50 mW each), that adds about 11.7 mW
       and fails the goal. Placed in the same way under the request-stage
       enable, ``request_valid_q`` keeps ``read_hit`` high after a pass,
       and the workload stopped at 113,463 ns on "pair 0 is written and
       read in one cycle" (simulated).
     - serious
     - ``enable_q``, ``write_q``, ``request_valid_q`` and
       ``select_pair_q`` stay on the ungated clock. The table of section
       15.5 lists every gated register of the frame store, and the
       estimate takes its selection from that list. Only a register
       whose next value equals its present value whenever the enable is
       low is gated.
     - The group assertions of R49. ``make lp-port-trace`` requires each
       SRAM's enabled cycles in every run to equal revision A1's (9,216
       for each frame-store macro on the workload), and
       ``make lp-sram-fault`` fails with the SRAM enables gated.
   * - R51
     - The spare gates move 216 spare flip-flops off the functional clock
       leaves on which the requirements place them. Their enables are tie
       cells, not register outputs (Low-Power Base Review, L4). Section
       15.8 says that a change ties the gate's enable high, but the
       scripts that the trial runs do not. Changes A and B take three
       spare flip-flops (``u_in.window_q``, ``u_in.ready_prev_q`` and
       ``u_ctrl.status_ext_saturated``), and the shared ECO step connects
       only D, RESET_B and Q. On revision L's database these flops never
       clock. After change A, ``window_q`` keeps its reset value 0 and no
       beat is ever accepted. After change B, STATUS.EXT_SATURATED never
       sets. The trial is judged only by its count of spare gates, so it
       would not show either.
     - minor
     - Section 15.8 gives the deviation from the spare-cell requirement
       and from L4 with its reason. The change scripts gain a step that
       connects the enable of the spare gate above each flip-flop that
       they take to its group's tie-high net, counted among the change's
       edits.
     - Changes A and B tried on revision L (``make lp-ab-gates``,
       ``lp-ab-logic``, ``lp-ab-bench``): the trial netlist against the
       RTL with the change patches, and every run of revision B's
       testbench, ``stalls`` and ``registers`` among them, on the trial
       netlists. ``make lp-ab-spare-clocks`` finds no gate above the
       three spare flip-flops that the changes take.
   * - R52
     - Section 15.4 says the goal still holds if the tree saves nothing.
       That case reads 71.17 - 11.43 = 59.74 mW, 0.26 mW under 60.0 mW.
       The tree can also grow, because the builder balances the new
       gated leaves against the ungated ones with cells that run in every
       cycle. A tree 2% larger than revision A1's (0.26 of 12.53 mW)
       already fails the goal. Each new gate is priced at 1.99 uW, the
       mean of revision A1's 65 gates, which are closed almost always,
       while a unit gate is open in 33% or 65% of the cycles.
     - minor
     - The goal was raised to 62.0 mW and is now fixed in revision L's
       limits. Revision L's clock tree, built on its placement, is priced
       with the same scripts and the workload's activity before routing.
       A trial above the goal is a cause to find and fix in the layout,
       and the goal is not set again. Section 15.4 states the margin
       against the estimate, not against a tree that saves nothing.
     - ``make lp-trial-power`` on revision L's tree before routing, each
       clock group against revision A1's and the estimate. Sign-off's
       power check on the routed layout.
   * - R53
     - The estimate is built on two figures that do not hold. First, its
       D-pin power of the window buffers is the power of all pins but the
       clock (3.137 and 2.939 mW). With only the D pins stilled, the
       timer gives 2.943 and 2.800 mW, the rest being the Q and scan
       pins. Second, the isolation's transitions differ from three
       quarters. A group change at every fourth write adds 17% (inner)
       and 16% (outer) to the group outputs' transitions, and the closed
       groups also remove the transitions between writes. Simulated, the
       D-pin transitions fall to 17.1% and 19.8% of revision A1's, so the
       isolation saves about 2.44 and 2.25 mW before the AND gates,
       against 2.24 and 2.09 mW in the estimate. Stopping the unit clocks
       removed 41% (inner) and 32% (outer) of revision A1's write-data
       transitions. The SISOs' input registers load in every cycle from
       the frame store's and the crossbar's capture registers, so
       "inputs already hold still in an idle pass" (section 15.3) is not
       so, and the unit gates save data and logic power that the
       estimate leaves out.
     - note
     - The isolation is priced on the D pins alone, with the transitions
       of the group outputs. The unit gates' data and logic saving is
       counted or named as margin. The reason given in section 15.3 for
       not isolating the SISOs' logic is corrected.
     - ``make lp-trial-power``, revision L's tree stage priced by the
       same scripts, group by group against the estimate.
   * - R54
     - Section 15.7 selects a group by "the entry address's upper two
       bits". ``u_inner``'s write address has five bits, and bit 4 is 0
       for all 16 entries. Taken literally, bits 4 and 3 make two groups
       of eight, and the D pins of eight entries still follow the data,
       so about half of the inner buffer's D-pin power is saved instead
       of three quarters.
     - note
     - Section 15.7 names bits 3 and 2 of the write address in both
       buffers, and requires WINDOW to be a multiple of 4.
     - The assertions ``group_write_one_hot`` and ``group_idle_none``
       in both window buffers, in every run on the RTL.

Cases worked without a finding are as follows. Each reset alone and both
together, with a gate closed or opening, reset both enables to 0 at once.
The latch either holds a high phase to its end or sees a low clock, so no
clock pulse is cut short. The registers without reset are loaded again
between a start and their first use, and the ``resets`` run passed with
identical traces (simulated).
Early stop and a maximum of one iteration only open ``u_inner``'s gate for a
start that does not come, in runs ``early`` and ``params`` (simulated).
Back-to-back frames with the output held 2,000 cycles pass in run
``stalls`` (simulated), and the outer gate stays open through the wait,
which costs power only. Scan shift opens every gate through ``scan_en``,
and in capture the enables are scan flip-flops (read). Every enable is a
main-domain register output or one gate of such outputs. None comes from a
port or from ``hclk``, and the window-buffer, boundary, decision-buffer and
crossbar enables that depend on gated registers are 0 whenever their unit
gate is closed (read, and simulated in the nine runs). The isolation stores
the same data in every write, the read in the same cycle sees the entry's
Q, and shift uses the scan input (simulated and read). Every sink of
revision A1 arrives by 2.230 ns, so one gate stage on every branch stays
within the 2.57 ns of section 15.6, and the SRAM lead is set on the new mean
(read). The tree share counts only cells below a tap, shared by sinks, and
no measure counts a sink twice (read). The same cycles at every port as
revision A1 hold in all nine runs (simulated). The build rule follows the
grade's define, and ``make signoff`` compares every released DEF with its
hash (read).

Section 15 of the Specification was revised with the fixes. R49, R50, R53
and R54 are taken as written, and the estimate now prices only the
registers of the enable table and the window buffers' D pins alone
(13.62 mW in all). R51 is met by leaving the spare flip-flops ungated on
their leaves, as the requirements place them, rather than by a deviation,
so the change scripts need no new step. R52 raises the goal to 62.0 mW,
with 4.4 mW against the estimate and 0.9 mW of tree growth allowed if the
tree saved nothing. The goal is now fixed in revision L's limits, and the
trial tree is priced before routing to find any cause of a miss.

The rules of the Low-Power Base Review (Alnitak-SCCD Design Review) that
the plan follows are covered by the tests and runs below.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - No.
     - Rule
     - Covered by
   * - L1
     - One gate per tap and unit, holding only that unit's registers on
       the tap, at their centroid, with no sink of another unit below a
       unit gate.
     - The clone table of the clock step and ``make
       lp-clock-report-final``, whose tree check ``make
       lp-clock-report-fault`` fails. ``make lp-directed``: six frames back
       to back with each first output word held 3,000 cycles.
   * - L2
     - A gate stays open until control has left the pass state and opens
       at least one cycle before the first start. A closed gate implies
       neither busy nor done.
     - The assertions ``inner_closed_*`` and ``outer_closed_*`` in every
       run on the RTL. ``make lp-ctrl-unit`` checks both enables in every
       cycle, and ``make lp-ctrl-mutants`` kills all ten mutants on the
       enables' starts and ends.
   * - L3
     - Only ``u_inner`` and ``u_outer`` are gated by the schedule, and
       other units only where the enable needs no port event.
     - ``make lp-port-trace``, every port at every clock rise of all
       twelve runs against revision A1, and the stream cases of the
       testbench in revision L's sign-off run.
   * - L4
     - The power goal is set after a measured breakdown and an estimate
       of each measure.
     - Power Breakdown of Revision A1, ``make lp-trial-power`` and the
       power check of revision L's sign-off run against 62.0 mW.
   * - L5
     - The frame-cycle limit stays at 14,000, and equality of cycles
       with revision A1 is shown by the project's trace comparison.
     - ``make lp-port-trace`` on all twelve runs, and ``make
       lp-port-trace-fault``, whose inner gate closes in the cycle of
       ``inner_done`` (Specification, section 15.10).

8. Compact Derivative
=====================

The plan of the compact derivative (Specification, section 16) was read
against the requirements, the floorplan, clock, grid and spare-cell
sections of the Specification (8 to 11) and revision L's released figures
(Compact Derivative Review, S1 to S4). The outline arithmetic (4,228 sites
by 358 rows, 65.0%, die 2,824,048 um2), the pin counts per edge, the
insertion delay, the SRAM lead, the spare reach and the static drop (about
0.12% at 62 mW and 1.22 times the power density) were worked without a
finding. The findings, their fixes and the runs that cover them are below.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The free area was overstated. Core less macros less the 20 um halo
       rings is 2.12 mm2 for revision L (the regions of section 8.2 give
       2.10) and 1.52 mm2 for revision S, not 2.22 and 1.62, so the
       floorplan density is 54.5% and about 63% placed, not 51% and 59%.
       Balancing the bank column leaves the inner region about 384 um
       wide, and its rows outside the frame-store channels carry about
       58% at floorplan and 67% placed (revision L: 39%). The goal leaves
       under 1,000 um2 over the exact rectangle, so the outline cannot
       grow if the congestion map fails.
     - serious
     - The free area is measured by region from the layout. The first
       floorplan is judged at global routing by its congestion map,
       with the density and overflow of each region recorded, before
       routing. A floorplan that overflows is rearranged inside the
       outline, never by a larger outline.
     - ``make compact-regions`` and ``compact-regions-final`` (region
       report and congestion map of the tree stage and the global
       route) on run CP1: 1.509 mm2 of free rows at 64.3%, inner region
       63.5%, no overflow. Trials CP2 and CP3 (``make compact-trial-fence``,
       ``compact-trial-east``). Sign-off of the Compact Derivative, sections 2 and 3.
   * - S2
     - Narrowing the bank channels cannot give control room. They hold
       about 44,600 um2 (two capture and crossbar groups of 10,800 and the
       lane address generator of 23,000). At 100 um they are 73% full,
       which section 8.3 already rejects, for a 40 um gain; cutting the gap
       to 40 um as well leaves it no rows (98% full). Either way the north
       strip stays under the 231 um that revision L gives control, the
       register file and the AHB-Lite front end.
     - serious
     - Option dropped. The channels keep their widths, and control and
       the front end stand north of the frame store or in a strip east of
       the bank column over the north end of the east region, with the
       AHB-Lite pins above the front end.
     - The floorplan check (channel widths, ``make compact-check``) and
       the region report's table of units by region: in run CP1 the front
       end lies north of the frame store under its pins, and control 71%
       in the east region's north end and 16% north of the banks. The
       placed picture by unit (``pnr-unit-image``), Sign-off of the Compact
       Derivative, section 2.
   * - S3
     - The 53% starting utilization of the requirements was left in place
       by inheritance: revision S measures 65%, so a floorplan check that
       holds 53% fails, or the figure is dropped without a record.
     - serious
     - Revision S departs from the base's 53% by design. Its 65% stands in
       its limits, the Specification (section 16.1), the README and this
       table, and the floorplan check reads each configuration's own
       utilization target.
     - ``make compact-check`` (65.00% against 65.0%) in CI, and ``make
       compact-check-utilization-fault``, which fails on revision S's
       layout with revision L's 53.3% target and on nothing else.
   * - S4
     - The side-balance rule counts control and the front end as east
       units. If they are placed north of the frame-store column, a column
       placed by that rule leaves the west at about 60% and the east at
       about 48%.
     - minor
     - The balance counts each unit on the side where it is placed.
       Departed from, with its reason: revision S counts control and the
       front end to the west, as the plan places them, but the placer
       puts control east, so the count does not describe the placement.
       Holding control north of the frame store by a region (trial CP2)
       and counting it east where the placer puts it (trial CP3) both
       routed worse at global routing, and run CP1's densities came out
       close to equal on both sides (inner 63.5%, east 61.9%).
     - The floorplan log's density by side, the region report of run CP1
       and of trials CP2 and CP3 (Sign-off of the Compact Derivative, section 2).
