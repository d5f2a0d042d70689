.. ============================================================================
.. mutants.rst   Surviving mutants and their answers
.. ============================================================================

============================
Mutant Runs and Survivors
============================

1. Runs
=======

The mutants check of the sign-off command was run on three draws (default,
seed 2, seed 3) with the testbench of commit 9273d8f. Each draw meets its
bars. The figures are listed below.

=========  ==================  ======================  ===========
Draw       All modules         Control logic           Stage time
=========  ==================  ======================  ===========
default    29 of 30 caught     18 of 20 caught         217 s
seed 2     28 of 30 caught     18 of 20 caught (1      252 s
                               proved equivalent)
seed 3     30 of 30 caught     19 of 20 caught         224 s
=========  ==================  ======================  ===========

2. Survivors answered by tests
==============================

Four survivors of earlier benches were killed by new tests.

====================================================  ==========================================
Mutant                                                Test that catches it
====================================================  ==========================================
``u_inner.u_boundary.read_index[1]`` inverted         Run ``threshold``: frames at 4 to 6 dB
(window 1 starts from window 2's boundary metric)     with 3 or more iterations
``u_ctrl.u_request_sync.second_stage`` no reset       Run ``resets``: read crossings start from
                                                      non-reset register values
``u_ctrl`` gap counter IDLE case (2 extra cycles      Runs ``workload`` and ``early``: every frame
per frame)                                            interval against the exact schedule
``u_rst_sync_main.first_stage`` no reset              Every run: streams idle through the second
                                                      clock edge after ``rst_n`` rises
====================================================  ==========================================

3. Survivors that no port can see
=================================

The survivors below change no port value in any cycle. Each was also run
through all eleven testbench runs on its own, and each passed. The reasons
are as follows.

- ``u_outer.stream_step`` without reset. It feeds only bank addresses and
  pipeline flags that are used with ``rd_main_valid`` or ``rd_acq_valid``,
  which stay low until ``start`` loads the step.
- ``u_outer.forward_index[2]`` inverted. The window counter then visits
  4, 1, 6, 3, 0, 5, 2, 7, 12, 9, 14, 11, 8, 13, 10, 15 and still reaches the
  window end after 16 cycles. At WINDOW = 16 every outer window is 16 steps
  long, and the index is cleared at each window end.
- ``u_ctrl.served`` without reset. Its input is 0 throughout a reset, and the
  synchronizer guarantees at least two clock edges in reset before any use.
- A bank read enable stuck at 1. It adds reads in idle cycles, and every
  consumer takes capture data only in step with its own valid pipeline.
- ``u_outer.forward_direction`` and ``u_inner.wr_symbol`` without reset. Each
  is reloaded at the start of a pass before any valid use.
- The inner forward-start condition stuck at 1. It moves only the window
  buffer's read address while the forward recursion is idle.
- ``u_ctrl.work_valid`` without reset. After a reset in an outer pass it
  merges decision 0 into a stale working word, but decisions 0 to 31 rewrite
  all 32 bits before the word is stored.

4. Weak points
==============

The interval check holds the schedule figure of WINDOW = 16 (1,625 cycles per
iteration plus 8 per frame). A change of WINDOW or of the schedule must update
it together with the specification.

5. Revision L
=============

5.1 Runs
--------

Revision L's RTL gives its own default draw. The mutants check ran it with
the twelve testbench runs of revision L's design description, which are those
of the released revisions. The runs go in the order of the plusargs, a mutant
stops at its first failing run, and each run is limited to 13 s of processor
time.

Before the testbench gained register reads during decoding, both revisions
were run again with the testbench of commit 4f81978, on a copy of that
commit, with ``--only design,bench,mutants``. The lock group was left out
because it finds no lock from a copy outside the project's folder. Both were
then run with the testbench of commit d29faa6, which reads the registers
while frames decode (Register Reads During Decoding), with ``--only
lock,design,bench,mutants`` (``make mutants`` and its revision L
counterpart, folders under ``build/signoff``). The figures are given below,
with the earlier runs of revision L.

===========================  ==================  ======================  ===========
Run                          All modules         Control logic           Stage time
===========================  ==================  ======================  ===========
L, whole sign-off            27 of 30 caught     16 of 20 caught (1      1,790 s
                                                 proved equivalent)
L, check alone               27 of 30 caught     16 of 20 caught (1      311 s
                                                 proved equivalent)
L, 4f81978 (``h2_mut_lp``)   27 of 30 caught     16 of 20 caught (1      476 s
                                                 proved equivalent)
A, 4f81978 (``h2_mut_a``)    29 of 30 caught     18 of 20 caught (1      425 s
                                                 proved equivalent)
L, d29faa6 (``mutants_lp``)  27 of 30 caught     17 of 20 caught (1      1,323 s
                                                 proved equivalent)
A, d29faa6 (``mutants``)     29 of 30 caught     18 of 20 caught (1      1,121 s
                                                 proved equivalent)
===========================  ==================  ======================  ===========

The longer stage times of the later runs came from a loaded machine. Each
meets the bars of 26 and 14. Revision A keeps the survivors of section 3
(mutants 25, 99 and 102 of its list) with both testbenches. With the
testbench of commit 4f81978 revision L stays below the released default draw
(29 and 18) with seven survivors. Six change no port value in functional
mode, and the seventh, mutant 94, can be seen at the bus during decoding
(section 5.3). The reads during decoding of commit d29faa6 catch mutant 94,
which takes revision L's control figure to 17 of 20. The six others survive
with both testbenches, so revision L keeps 27 of 30 and 17 of 20, below the
released 29 and 18 by those survivors alone.

5.2 Survivors that no port can see
----------------------------------

The check's proof ended early on the three gate-enable mutants (20, 29, 99),
because the gate's own enable pin differs in the first cycle. Its second
analysis ran out of time on five of them and reported a difference on
mutant 104 (section 5.4). Each passed all twelve runs. The reasons follow, by
the numbers of the check's list.

- 5, ``u_outer.main_valid_pipe`` without reset. The outer gate is open while
  the main domain is in reset, and ``rd_main_valid`` resets to 0, so every
  ``clk`` rise in reset shifts a zero into the five stages. The synchronizer
  alone gives only two such rises after ``rst_n`` rises, so the argument rests
  on the minimum reset length of eight ``clk`` cycles (Alnitak-SCCD
  Specification, section 7.2), which empties the pipe before the release. A
  stage left at 1 would wait behind the closed gate and be taken at the next
  pass start.
- 20, the frame store's request gate stuck open. The two request stages then
  load in every cycle. In each cycle with the second valid stage high, the
  gate was open for both loads before it, so the stages hold the same request
  as with the gate. In other cycles the second stage reaches only the address
  register of a macro that is not enabled in the next cycle. No read or write
  changes, and the capture registers load only after an enabled access.
- 29, ``~rst_n`` inverted in the outer gate's enable, which becomes
  ``clock_on | rst_n``. In reset the gate then follows ``outer_clock_on``,
  which resets to 0, so the unit's flops without reset hold instead of
  loading. They are cleared or reloaded at each pass start before any valid
  use, as for the released revisions, and the flops with a reset still clear
  asynchronously. Every outer flop resets to 0, so even a simulation that
  starts from zeros in reset sees no difference. Out of reset the gate never
  closes, as under mutant 99.
- 95, the load condition of ``decode_pair`` stuck at 1. The frame gate passes
  the clock only in IDLE, so ``decode_pair`` follows ``frame_pair`` in every
  IDLE cycle. It takes the same value in the cycle that takes a frame and
  holds outside IDLE. Its only reader is the frame store's request stage,
  which loads behind inner read requests, and the inner pass starts after the
  six SETUP cycles.
- 99, the inner gate stuck open. The unit is then clocked as in revision A1,
  whose inner and outer units differ from revision L's only in their clock.
  The gate closes only while the unit is idle (no start, done, access,
  decision or window-buffer write, by assertion), and the port-trace
  comparison finds every port of revision L equal to revision A1's in all
  twelve runs.
- 104, ``u_ctrl.served`` without reset, also mutant 102 of revision A. The
  flop stays on the ungated clock and is read only by ``serve`` and
  ``acknowledge``. While the synchronized reset is low, ``request_seen`` and
  ``acknowledge`` are held at 0, so a stale ``served`` reaches nothing. In
  functional mode ``test_mode`` is 0, and the synchronized reset then rises
  only at a ``clk`` rise, the second after ``rst_n`` rises, however short the
  pulse. At that rise ``serve`` is still 0, so the flop loads 0 and leaves the
  reset equal to the original. The resets run asserts each reset in every
  ``hclk`` cycle of a crossing write and read, and passes with this mutant.

5.3 Survivor seen at the bus, now caught
----------------------------------------

Mutant 94 inverts the load condition of ``result_iterations``, which then
loads in every TO_INNER cycle except the one that ends the frame. After the
outer pass of iteration k it holds k, and in the last TO_INNER it takes the
final count before the cycle that ends the frame, so RESULT is right once the
frame has been released. RESULT.FRAMES is not affected. RESULT changes only
when the decoded pair is released (Alnitak-SCCD Interface Description,
section 5.3), so during decoding RESULT.ITERATIONS must read the previous
frame's count. Under the mutant it reads the outer passes finished so far in
the current frame.

The change can be seen by a RESULT read that is served after the end of a
frame's first outer pass and before the frame's release. At W = 16 that is
from about 1,625 cycles after the frame is taken (six SETUP cycles, 541 inner,
the pass change and 1,068 outer) to about 13,000 cycles at eight iterations,
so about 87% of a workload frame. The table below gives the values in the
workload run.

=========================  ====================  ====================
Read served                RESULT.ITERATIONS     RESULT.ITERATIONS
                           expected              under mutant 94
=========================  ====================  ====================
Before outer pass 1 ends   previous frame's      previous frame's
                           count (8, or 0        count
                           before any frame)
After outer pass k, k < 8  previous frame's      k
                           count
After the release          8                     8
=========================  ====================  ====================

A copy of the testbench, not kept, whose RESULT read waited 2,500 cycles after
each frame's last word, read 1 where 8 was expected on every workload frame
but the last with this mutant. Without the mutant the same copy raised no
RESULT error, and failed only its drain time, which the delay had exceeded.

The testbench of commit 4f81978 checked RESULT only where that interval
cannot fall: after each frame's last output word, within 700 cycles, while
the next frame's first outer pass (1,068 cycles, Alnitak-SCCD Specification,
section 6) cannot yet have ended, at once after a main reset, and around the
crossing resets, with no frame in flight. The testbench of commit d29faa6
reads RESULT at random points while every frame decodes and compares it with
the previous frame's count and frame number, accepting either frame's values
only for a read whose transfer overlaps the release (Alnitak-SCCD Interface
Description, section 5.5). The mutants check of revision L then catches
mutant 94, and ``make bench-result-load-fault`` builds the mutated copy and
requires a RESULT failure in the workload and early runs (Register Reads
During Decoding, section 4).

5.4 Weak points
---------------

- The arguments for mutants 29 and 99 rest on the idle assertions and the
  port-trace comparison, which are simulation results, not a proof.
- The argument for mutant 5 rests on the minimum reset length, not on the
  synchronizer alone.
- The check's second analysis reports a difference for mutant 104 in frame 35
  (``spread104.log``: ``Output 0 of miter "spread" was asserted in frame
  35.``) and for revision A's mutant 102 in frame 11. The check writes no
  counterexample and does not keep the model of that analysis, so its input
  sequence could not be read back. A model check of a slice (reset
  synchronizer, control unit and bus front end, original against mutant, not
  kept in the repository) found one sequence, 20 steps long, that needs both
  of the following:

  - ``test_mode`` at 1 during a register read, so that ``rst_n`` reaches the
    flops without the synchronizer, which functional mode rules out
    (Alnitak-SCCD Specification, section 7.1)
  - an ``rst_n`` pulse that starts just after the ``clk`` rise that sets
    ``served`` and ends before the next rise, far below the minimum length of
    Alnitak-SCCD Interface Description, section 6.4

  The mutant then raises ``acknowledge`` from the stale ``served`` at the next
  ``clk`` rise, and the front end ends the read early. A simulation of the
  whole of revision L with a separate harness, not kept, read CONTROL after a
  write of 0x00000031 and cut the read with a 2 ns pulse. With ``test_mode`` at
  1 the mutant ended the read two ``hclk`` cycles earlier at each of nine
  ``hclk`` phases, with the same OKAY and 0x00000071 as the original, so the
  difference is the time at which ``ahb_hreadyout`` rises. With ``test_mode``
  at 0 both gave the same port values.

  With ``test_mode`` at 0 no such sequence exists, by the argument of section
  5.2, because the synchronized reset then ends only at a ``clk`` rise, at
  which the mutant's ``served`` loads 0. The same slice with ``test_mode`` and
  ``scan_en`` held at 0 showed no difference within 70 steps, where the free
  search needed 20. That is a bound, not a proof. Mutants 102 and 104 stay as
  survivors that no functional input sequence reaches.
