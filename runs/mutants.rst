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
