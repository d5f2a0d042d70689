.. ============================================================================
.. release_notes.rst   Releases of the block and their sign-off
.. ============================================================================

==========================
Alnitak-SCCD Release Notes
==========================

1. Release 1.6
==============

1.1 Content
-----------

Release 1.6 adds revisions LB and SB (Specification, section 17). Revision
LB is revision L with changes A and B, and revision SB is revision S with
them. Change C is already in both bases. Each is made by the change scripts
of revision B (``eco/change_a.tcl`` and ``eco/change_b.tcl``) on its base's
routed database, on spare cells and in metal only, with the clock tree as
built, so a chip top that takes revision L or S gets the two changes as
revision B1 gives them on revision A (Integration Notes, section 13). The
top-level testbench also reads the registers while frames decode (section
1.3). The eight configurations of release 1.5 keep their layouts, and their
whole runs are repeated with the new testbench.

The README now gives the four base layouts and the revisions made by a
change in two tables, and it keeps only the open items that bear on
integration or function. Section 1.7 gives every item carried from earlier
releases in full.

1.2 Revisions LB and SB
-----------------------

Revision LB is made on the routed database of run LP2 and revision SB on
that of run CP1 (``make lp-ab-eco`` and ``compact-ab-eco``). Their
configurations, ``signoff/sccd_lp_b.toml`` and
``signoff/sccd_compact_b.toml``, include their base's locked limits and add
the frozen base and the goals of no cell added, removed, moved or resized,
as ``signoff/sccd_b1.toml`` does. Revision L's power goal of 62.0 mW and
revision S's outline goal of 2,825,000 um2 therefore hold for them. Change A
takes the nearest copy of ``keep_beat`` with room under the fanout limit, as
it has since release 1.5. The whole runs of both revisions are compared with
their bases below.

==================================  =================  =================  =================  =================
Figure                              L, LP2             LB, LB1            S, CP1             SB, SB1
==================================  =================  =================  =================  =================
Whole sign-off run                  SIGNOFF PASS       SIGNOFF PASS       SIGNOFF PASS       SIGNOFF PASS
Spare cells, changes A and B        15 and 10 (trial)  A 16, B 10         15 and 10 (trial)  A 15, B 10
Cells added, moved, resized         n/a                0, 0, 0            n/a                0, 0, 0
XOR against the base, below Metal1  n/a                empty (5 layers)   n/a                empty (5 layers)
Setup, ``clk``, slow (ns)           +0.685             +0.683             +1.137             +1.137
Hold, fast (ns)                     +0.051             +0.051             +0.055             +0.055
West stream, setup, hold (ns)       +1.783, +0.092     +0.829, +0.092     +1.693, +0.084     +1.682, +0.085
Latest sink (ns)                    2.361              2.365              2.270              2.270
Register skew (ns)                  0.194              0.198              0.169              0.169
SRAM leads (ns)                     0.548 to 0.569     0.549 to 0.570     0.531 to 0.584     0.532 to 0.584
Free spares, share and reach        3.46%, 145.6 um    3.41%, 146.1 um    2.96%, 147.7 um    2.92%, 147.7 um
Workload power (mW)                 52.30              52.28              52.34              52.32
Static IR drop                      0.081%             0.081% (0.968 mV)  0.074%             0.074% (0.887 mV)
Frame cycles, workload              13,008             13,011             13,008             13,011
Mutants, all and control            27/30, 16/20       27/30, 17/20       27/30, 16/20       27/30, 17/20
DRC, kit's extra rules              pass, 99 min       pass, 121 min      pass, 59 min       pass, 48 min
==================================  =================  =================  =================  =================

The spare cells of the base columns are those of the trials of changes A
and B in releases 1.4 and 1.5, which were not signed off. The outline is
frozen with the base, so revision SB keeps revision S's die of 2,824,048
um2. The first form of the scripts left two nets of revision L over the
library's fanout limit of 8 (the reset leaf of ``tready_q`` with 10 loads
and ``write_pointer[4]`` with 9) and one of revision S (the STATUS flop's
reset leaf with 9), which sign-off's electrical group failed. A spare flop
now joins the nearest reset leaf with room, and a write-pointer bit at the
limit feeds the new gates through a spare buffer, so change A takes 16
spare cells on revision L. Revisions B, A1, B1 and the grade's A1 keep their
released DEFs with the new scripts (Sign-off of Revisions LB and SB, section
2).

1.3 Register reads during decoding
----------------------------------

The top-level testbench reads RESULT, STATUS and the other registers whose
value the Interface Description fixes, at random points while a frame
decodes, and compares every read with the value that the Interface
Description gives for that point (Register Reads During Decoding). Revision
B's testbench, which revisions B1, LB and SB run, makes the same reads.
Revision L's seventh surviving mutant made RESULT.ITERATIONS show the count
so far during decoding, which the locked testbench never read (Mutant Runs
and Survivors, section 5). The reads catch mutant 94 in every run of revision
L's copy, and the mutants check of revision L's sources rises from 16 to 17
of 20 in control logic (27 of 30 in all), as do those of revisions LB and SB
on their patched sources. Revision A keeps 29 of 30 and 18 of 20. The six
survivors of revision L change no port value in functional mode, and mutant
104's reported difference needs ``test_mode`` high and a reset pulse
shorter than a ``clk`` cycle (Mutant Runs and Survivors, section 5). No
read disagreed with the Interface Description, whose section 5.5 now gives
every status and result change against the stream ports. The clock-phase
sweep ran on revision L's RTL and synthesized netlist in both simulators
with both testbenches, and on its routed netlist with the new one, 14,568
runs with no failure (Clock-Phase Sweep of Revision L).

1.4 Release run
---------------

``make signoff SIGNOFF_FLAGS=--release`` started at 04:52 UTC from a fresh
clone of commit 2bfdfba with HOME unset and build/ empty, with the ten
sign-off runs in six chains of three jobs each (revisions A and A1, B and the
grade's A1, the grade and B1, L and S, LB, and SB). The clone was
fast-forwarded while it ran to commit f90804d, which adds only the records of
runs LB1 and SB1, the documents, the CI lanes and the two new DEF hashes, so
that the record checks of revisions LB and SB and the DEF check could read
them. The layouts were rebuilt in about 10 minutes, and each run took about an
hour beside five others. At the last landing (06:21 UTC) the run had not
finished. The results at that time are given below.

==============  =======================  ======================
Configuration   Verdict (--release)      Released DEF (SHA-256)
==============  =======================  ======================
sccd            SIGNOFF PASS, 30 checks  c91324c7..., run A2
sccd_respin     not finished             9304af3e..., run B5
sccd_140        SIGNOFF PASS, 30 checks  900e93fd..., run G8
sccd_a1         not finished             4ce141df..., run A1-1
sccd_b1         not finished             36b3ff75..., run B1-1
sccd_140_a1     not finished             3ed9d2de..., run GA1-1
sccd_lp         SIGNOFF PASS, 30 checks  b3ec59ec..., run LP2
sccd_compact    not finished             1e4e58c9..., run CP1
sccd_lp_b       not finished             636e9a85..., run LB1
sccd_compact_b  not finished             2a9eac58..., run SB1
==============  =======================  ======================

The three runs that finished gave setup +0.629, +0.477 and +0.685 ns, hold
+0.051 ns and 71.16, 83.03 and 52.30 mW (revisions A, the grade and L), the
figures of their records, and revision L's mutants check caught 27 of 30 and
17 of 20 with the new testbench. ``make released-defs released-defs-fault``,
run in the clone once every layout was built, found all ten DEFs equal to
their released hashes and failed on its copy of revision A's DEF with one die
coordinate changed. The runs of revisions B, LB and SB, and after them A1, the
grade's A1, B1 and S, had not finished and were stopped with the session.
Revisions LB and SB give SIGNOFF PASS in their recorded runs LB1 and SB1
(section 1.2), and the other five configurations keep their layouts and DEFs
of release 1.5, but release 1.6's run under the release bars is not complete.

1.5 Tests
---------

CI adds ``bench-result-load-fault``, which builds revision L's copy with
mutant 94 and requires a RESULT failure in the workload and early runs. On a
fresh clone of commit f51a70f with HOME unset its 49 steps passed in 24 min 29
s, beside the release run. The same steps before the lanes were rebalanced
took 27 min 15 s (commit a35ce97), also beside it. ``make signoff`` runs the
own checks of revisions LB and SB ahead of their sign-off runs, as the
Specification, section 17.5, lists them.

1.6 Open items
--------------

The items below stand at release 1.6.

- The release run of release 1.6 did not finish before the last landing.
  Revisions A, the grade and L gave SIGNOFF PASS under the release bars and
  all ten DEFs equal their released hashes, but the runs of revisions B, A1,
  B1, the grade's A1, S, LB and SB under the release bars are still to be
  run (section 1.4). Each run took about an hour beside five others, and the
  record runs of LB and SB about 110 minutes.
- The equivalence checker gave no answer on the trials of changes A and B
  on revisions L and S, whose netlists hold cloned gates, so sign-off's
  equiv and rtl checks prove the netlists of revisions LB and SB.
- The kit's extra DRC rules run once on each new GDS (``make drc-full``),
  not in CI or the release run.
- Revision LB's register skew is 0.198 ns, 2 ps inside its bound, after
  the two spare flops joined their leaves (base 0.194 ns).
- Change A costs the ready path 1.20 ns on revision L and 0.34 ns on
  revision S with spares at like distances; the difference was not traced.
  Revision LB's west stream keeps +0.829 ns of setup.
- The change scripts' stop on a net left over the fanout limit has not been
  seen to trigger; sign-off's electrical group, which failed on the first
  form, is the check. Change B alone was not made on either base.
- Mutants 102 (revision A) and 104 (revision L) reach a port only with
  ``test_mode`` high and a reset pulse shorter than a ``clk`` cycle. That no
  functional sequence reaches them rests on an argument and a 70-step
  bound, not a proof. The arguments for mutants 5, 29 and 99 rest on the
  minimum reset length and on simulation.
- The clock-phase sweep with the new testbench ran the synthesized and
  routed netlists in the four-state simulator at three periods only, and not
  the coincident start on the RTL. The two-state netlist runs take the cells
  from their Liberty functions. Revision S's routed netlist and those of
  revisions LB and SB were not swept.
- The record runs LB1 and SB1 took about 110 minutes each beside each other,
  most of it in the mutants and gate-level groups.
- The README runs to about 180 lines, over the 160 planned, because of its
  two tables.

1.7 Items carried
-----------------

The items below stand from earlier releases. The README lists those that
bear on integration or function in short.

- Revisions B, B1, LB and SB need a source that registers ready, which is
  no AXI4-Stream handshake (Interface Description, section 8.1), and
  revisions B and B1 take 13,011 cycles per frame on the workload.
- Revisions A and B and the grade keep the reset-release write (Interface
  Description, section 6.4; ``reset-release-write`` in ``tb/pending``).
- With change C, address phases at the first two ``hclk`` rises after a
  fabric reset alone end with ERROR (Interface Description, section 6.2).
- The grade's revision B (15 and 10 spare cells, west stream +0.571 ns) is
  a trial, not signed off.
- Power leaves out glitches, scan shift and reset. OpenROAD's figure lies
  0.2 mW under sign-off's for revisions A1 and L, untraced, and the router's
  timer reads 5 to 10 mW less.
- The timing models hold no arcs on ``scan_en`` and ``test_mode``, no
  crossing and no internal or switching power, the LEF obstructs every layer
  up to TopMetal1, and the GDS holds no metal fill (Integration Notes,
  section 7).
- Sign-off's decks run no density rules. The kit's extra rules run only in
  ``make drc-full``, once on each signed-off GDS, not in CI or the release
  run.
- Revision S places the bank column by the balance with control and the
  front end counted west, as planned, but the placer puts 71% of control in
  the east region, so the count does not describe the placement (review
  S4). Holding control north of the frame store and counting it east both
  routed worse at global routing (Sign-off of the Compact Derivative,
  section 2).
- Revision S keeps the 72 spare groups along the macro edges and recovers
  only grid groups (113 against 131, 2.96%). Groups shared by both edges of
  a channel were not tried. Changes A and B took 15 and 10 spare cells in
  the trial on revision S, and release 1.6 signs them off as revision SB.
- Revision S's SRAM lead reaches 0.584 ns, 16 ps inside its bound, with
  revision L's aim of 0.535 ns.
- Revision L's mutant figures, which revision S shares, are 27/30 and
  16/20, below the released 29/30 and 18/20. Six survivors change no port
  value. The seventh makes RESULT.ITERATIONS show the count so far during
  decoding, which the locked testbench never read (Mutant Runs and
  Survivors, section 5). The testbench of release 1.6 reads RESULT during
  decoding (section 1.3), and its figures are 27/30 and 17/20 for revisions L, S, LB and SB.
- The equivalence checker proves revision L's synthesized and placed
  netlists and revision S's placed one but gives no answer on netlists with
  cloned gates (the tree stage, the final layout and the trials of changes
  A and B). Sign-off's equiv and rtl checks prove those netlists.
- Revision L's register skew keeps 6 ps to its bound of 0.20 ns, and its
  SRAM lead is aimed at 0.535 ns from the correlation of one run. The tree
  is built on estimates from the extraction rules, which the router applies
  to placement estimates as well.
- A gate that opens a cycle late or closes a cycle early leaves every port
  unchanged, so the port-trace fault closes the inner gate at
  ``inner_done``, and control's unit testbench catches the one-cycle moves
  (Specification, section 15.10).
- Revisions L and S build no window of 14 or 15. The clock-phase sweep did
  not run on them before release 1.6, which sweeps revision L's RTL and
  netlists (section 1.3). Changes A and B on revision L were a trial in
  release 1.4 (15 and 10 spare cells), which release 1.6 signs off as
  revision LB.
- Change C's testbench checks did not run on revision B's or the grade's
  RTL, and no first beat meets a crossing CONTROL write (section 4.7).
- The grade's inner posterior and maxima (+0.478, +0.490 ns) and bank reads
  (+0.477 ns) limit it, and two rebudgets read worse (runs G6 and G7).
- The grade fills revision A's outline to 54.59% at the floorplan, and
  revision L fills it to 53.35%, above the 53% it was sized for.
- The outer unit testbench compares saturated extrinsics only (revision B's
  patched unit testbench compares the raw ones).
- Three directed cases of revision B cannot tell release 1.0's ready from
  release 1.1's, and the race assertions miss a change 1 ps from a clock
  edge (section 7.4).
- GDS files are compared by their layers, since merges differ in time
  stamps.
- The spare-cell groups exceed the planned minimum (131 groups, 3.44%).
- Eight surviving mutants of the released revisions change no port value
  and are argued, not killed.

2. Release 1.5
==============

2.1 Content
-----------

Release 1.5 adds revision S, the compact derivative (Specification, section
16). It lays out revision L's RTL and netlist, unchanged, in a 3:2 outline
at 65% starting utilization, 2,052.48 x 1,375.92 um (2,824,048 um2 against
the goal of 2,825,000 um2 and revision L's 3,431,968 um2). It keeps revision
L's clocks, modes, port budgets, pin edges, supply layers and power goal,
and the top integrates it as a layout of its own with new pin positions and
views (Integration Notes, section 12). The seven configurations of release
1.4 rebuild to their released DEFs and are unchanged.

2.2 Revision S
--------------

The macros keep their columns, channels, orientations and halos, and the
outline takes width and height from the free regions. The bank column is
placed by the balance with control and the AHB-Lite front end counted west,
with the AHB-Lite pins over the frame-store column; two other arrangements
routed worse at global routing (Sign-off of the Compact Derivative, section
2). Run CP1 gave SIGNOFF PASS with setup +1.137 ns, hold +0.055 ns, no
overflow at global routing, the latest sink at 2.270 ns, register skew
0.169 ns, SRAM leads of 0.531 to 0.584 ns and 52.34 mW on the workload. Its
figures were recorded in commit 0d9faa9. Changes A and B ran once on its
database with 15 and 10 spare cells, and that trial is not signed off.
Change A's script now takes the nearest copy of ``keep_beat`` with room
under the fanout limit, which revision S needed; every released DEF
rebuilds unchanged with it. The kit's extra DRC rules found no marker in
run CP1's GDS (``make drc-full``, 3,560 s).

2.3 Release run
---------------

``make signoff SIGNOFF_FLAGS=--release`` ran from a fresh clone of commit
e81257c with HOME unset and build/ empty, in 94 min 0 s, with the eight
sign-off runs in four chains side by side (revision S after revision L).
The CI test command ran beside it for its first 12 minutes. The results are
given below.

=============  ===================  ===============================
Configuration  Verdict (--release)  DEF (SHA-256)
=============  ===================  ===============================
sccd           SIGNOFF PASS, 30     c91324c7..., equal to run A2
sccd_respin    SIGNOFF PASS, 31     9304af3e..., equal to run B5
sccd_140       SIGNOFF PASS, 30     900e93fd..., equal to run G8
sccd_a1        SIGNOFF PASS, 31     4ce141df..., equal to run A1-1
sccd_b1        SIGNOFF PASS, 31     36b3ff75..., equal to run B1-1
sccd_140_a1    SIGNOFF PASS, 31     3ed9d2de..., equal to run GA1-1
sccd_lp        SIGNOFF PASS, 30     b3ec59ec..., equal to run LP2
sccd_compact   SIGNOFF PASS, 30     1e4e58c9..., equal to run CP1
=============  ===================  ===============================

Each run under the release bars also passes the record check. Setup is
+0.629 ns for revisions A, B, A1 and B1, +0.477 ns for the grade and its
A1, +0.685 ns for revision L and +1.137 ns for revision S, and hold is
+0.051 ns in all but revision S (+0.055 ns). Revision S draws 52.34 mW, and
the others their figures of release 1.4. ``make released-defs`` passed for
all eight DEFs, and its copy of revision A's DEF with one die coordinate
changed failed it. The project's own checks of every configuration passed,
revision S's among them.

2.4 Tests
---------

CI adds revision S's flow through global placement, its early check, the
equivalence of its placed netlist, its floorplan check at 65% and that
check's fault at revision L's 53% target. On a fresh clone of commit
e81257c with HOME unset its 48 steps passed in 12 min 11 s, beside the
release run. ``make signoff`` runs
revision S's own checks ahead of its sign-off run: the floorplan, clock,
scan-shift, four-state reset, spare-cell and SRAM checks on its routed
layout and netlist, each with its fault.

2.5 Open items
--------------

Revision S places the bank column with control counted west while the
placer puts control east (review S4), recovers only the grid's spare
groups, and shares revision L's mutant figures and the equivalence
checker's gap on cloned gates. Section 1.7 lists these with the items of
earlier releases that still stand.

3. Release 1.4
==============

3.1 Content
-----------

Release 1.4 adds revision L, the low-power base of the 120 MHz part
(Specification, section 15). It is a layout of its own, built from the
sources with change C and the low-power gates under ``SCCD_LOW_POWER``, and
takes revision A1's place at the chip top with the same outline, pins,
macros, supply pins, clocks, modes and port budgets (Integration Notes,
section 11). Its workload power is 52.30 mW against the goal of 62.0 mW,
which stands in its limits, and 71.17 mW for revision A1. The six revisions
of release 1.3 rebuild to their released DEFs and are unchanged.

3.2 Revision L
--------------

Two unit gates stop ``u_inner`` and ``u_outer`` outside their passes, from
two registers that control sets from its next state, and seven group gates
stop the frame store's and control's registers while they hold. The window
buffers' write data reach only the written group of four entries. The clock
step copies each of the 12 new gates onto every tap that holds at least 8
of its registers (40 copies), and the tree and the SRAM lead are set on
estimates from the extraction rules. Run LP2 gave SIGNOFF PASS with setup
+0.685 ns, hold +0.051 ns, the latest sink at 2.361 ns, register skew
0.194 ns and SRAM leads of 0.548 to 0.569 ns. Its figures were recorded in
commit e025318 (Sign-off of the Low-Power Base). The trial tree, priced
before routing, gave 53.04 mW against 72.22 mW for revision A's tree stage.
Changes A and B ran once on revision L's database with 15 and 10 spare
cells, and that trial is not signed off. The kit's extra DRC rules found no
marker in run LP2's GDS (``make drc-full``, 5,965 s).

3.3 Release run
---------------

``make signoff SIGNOFF_FLAGS=--release`` ran from a fresh clone of commit
e025318 with HOME unset and build/ empty, in 89 min 43 s, with the
seven sign-off runs in four chains side by side. The CI test command ran
beside it for its first 9 minutes. The results are given below.

=============  ===================  ===============================
Configuration  Verdict (--release)  DEF (SHA-256)
=============  ===================  ===============================
sccd           SIGNOFF PASS, 30     c91324c7..., equal to run A2
sccd_respin    SIGNOFF PASS, 31     9304af3e..., equal to run B5
sccd_140       SIGNOFF PASS, 30     900e93fd..., equal to run G8
sccd_a1        SIGNOFF PASS, 31     4ce141df..., equal to run A1-1
sccd_b1        SIGNOFF PASS, 31     36b3ff75..., equal to run B1-1
sccd_140_a1    SIGNOFF PASS, 31     3ed9d2de..., equal to run GA1-1
sccd_lp        SIGNOFF PASS, 30     b3ec59ec..., equal to run LP2
=============  ===================  ===============================

Each run under the release bars also passes the record check. Setup is
+0.629 ns for revisions A, B, A1 and B1, +0.477 ns for the grade and its A1
and +0.685 ns for revision L, and hold is +0.051 ns in all. Revision L draws
52.30 mW, and the others their figures of release 1.3. ``make
released-defs`` passed for all seven DEFs, and its copy of revision A's DEF
with one die coordinate changed failed it. The project's own checks of every
configuration passed, revision L's among them.

3.4 Tests
---------

CI adds revision L's synthesis and flow through global placement, its early
check, the equivalence of its placed netlist, its floorplan check, control's
enable tests and the port-trace comparison. On a fresh clone of commit
e025318 with HOME unset its 43 steps passed in 9 min 16 s, beside the
release run. ``make signoff`` runs revision L's own checks ahead of its
sign-off run, among them the port-trace comparison with revision A1 in all
twelve runs, the directed frames and resets, control's enable mutants, the
frame, clock, scan, spare-cell and SRAM checks, each with its fault.

3.5 Open items
--------------

Revision L's mutant figures (27/30, 16/20) stay below the released ones, the
equivalence checker gives no answer on netlists with cloned gates, and its
skew keeps 6 ps to its bound. Section 1.7 lists these with the items of
earlier releases that still stand.

4. Release 1.3
==============

4.1 Content
-----------

Release 1.3 fixes the reset-release write of release 1.2.1 (section 5.2) by a
third metal-only change, change C, on every released base, and closes the
front end's testbench gaps. Revisions A and B and the grade stay as released,
with their DEFs, and keep the fault as a documented deviation (Interface
Description, section 6.4). The revisions with change C are the ones to
integrate (Integration Notes, section 10).

Change C resets the front end's synchronizer of the main domain's running
flag to "in reset", so after ``hresetn`` rises no transfer is taken before the
flag has crossed. It takes one spare inverter on each database and rewires
the synchronizer's first stage and five gates of the front end on Metal1 to
Metal5 (Change C Engineering Change Record). Revision B1 is made on revision
B's database and leaves 3.39% of the cell area in free spares, with every
point within 143.5 um of a group. In the revisions with change C an address
phase at the first or second ``hclk`` rise after ``hresetn`` rises ends with
ERROR and has no effect.

4.2 Revisions
-------------

The six revisions handed over in release 1.3 are listed below.

==============  ==========  =======  =============  ===================  ===================
Revision        Base        Changes  DEF (SHA-256)  Reset-release write  Sign-off run, 1.3
==============  ==========  =======  =============  ===================  ===================
A               Revision A  None     c91324c7...    Deviation            A4, SIGNOFF PASS
B               Revision A  A, B     9304af3e...    Deviation            B7, SIGNOFF PASS
Grade, 140 MHz  The grade   None     900e93fd...    Deviation            G11, SIGNOFF PASS
A1              Revision A  C        4ce141df...    Fixed                A1-1, SIGNOFF PASS
B1              Revision A  A, B, C  36b3ff75...    Fixed                B1-1, SIGNOFF PASS
Grade's A1      The grade   C        3ed9d2de...    Fixed                GA1-1, SIGNOFF PASS
==============  ==========  =======  =============  ===================  ===================

The layouts of revisions A and B and the grade are those of runs A2, B5 and
G8. Runs A4, B7 and G11 read them with the strengthened testbench and gave
the same figures as runs A3, B6 and G10 of release 1.2.1. The six whole
sign-off runs with ``--record`` (A4, B7, G11, A1-1, B1-1, GA1-1) each give
SIGNOFF PASS, with the figures of the Sign-off of Release 1.3, section 1. The
figures of runs A1-1, B1-1 and GA1-1 were recorded in commit 661e001.

The figures of the four revisions made by a change at the targets that the
README's table of those revisions leaves out are listed below, from the same
runs and the project's own checks.

=======================================  ===============  ===============  ===============  ===============
Figure                                   B                A1               B1               Grade's A1
=======================================  ===============  ===============  ===============  ===============
Fabric clock ``hclk``, setup, hold (ns)  +6.053, +0.131   +6.053, +0.131   +6.054, +0.131   +6.031, +0.139
Scan shift mode, setup (ns)              +5.020           +5.018           +5.009           +3.102
East stream, setup, hold (ns)            +1.795, +0.139   +1.796, +0.138   +1.795, +0.139   +0.578, +0.128
AHB-Lite, setup, hold (ns)               +6.053, +0.131   +6.053, +0.131   +6.054, +0.131   +6.381, +0.139
Frame time, 8 iterations (cycles)        13,011           13,008           13,011           13,008
Mutants caught, all and control          29/30, 18/20     29/30, 18/20     29/30, 18/20     29/30, 18/20
Coverage, lines and branches             99.6%, 99.4%     99.6%, 99.3%     99.6%, 99.4%     99.6%, 99.4%
Die area (um2)                           3,431,968        3,431,968        3,431,968        3,431,968
Starting utilization (floorplan)         53.07%           53.07%           53.07%           54.59%
Logic cells                              32,080           32,080           32,080           35,531
Free spare cells, area and reach         26 of them used  3.44%, 145.6 um  3.39%, 143.5 um  3.21%, 145.6 um
=======================================  ===============  ===============  ===============  ===============

4.3 Verification
----------------

An independent review of change C before its layout (Plan Review Findings,
section 6, R45 to R48) found the change right in every case worked and asked
for the testbench, document, test-target and script changes that this
release makes.

The testbench checks every access in the first cycles after each reset and
in each cycle of a crossing in the revisions with change C. It judges each
step of the crossing sweep by its own write's wait count (review R40),
measures the front end's bounds of the Interface Description, section 6.1,
and takes a first beat while a settings write crosses (Front-End Bench).

``make phase-sweep-c`` ran every testbench run of A1, B1 and the grade's A1 at
33 periods from 6.9 to 8.4 ns and four ``hclk`` start offsets, in Verilator and
in the four-state simulator, 3,168 runs of each, and 792 more of each at the
start of 5.301 ns. All 11,880 runs pass (Clock-Phase Sweep, Revisions with
Change C).

4.4 Release run
---------------

Release 1.3 is built from commit 661e001. ``make signoff
SIGNOFF_FLAGS=--release`` from a fresh clone of that commit with HOME unset
and build/ empty rebuilt every layout and ran all six configurations under
the release bars in 81 min 48 s. The CI test command ran beside it for its
first 25 minutes, and a phase sweep on four jobs throughout. The results are
listed below.

==========================================  =======================================================
Item                                        Result
==========================================  =======================================================
sccd, sccd_140                              SIGNOFF PASS, 30 checks each
sccd_respin, sccd_a1, sccd_b1, sccd_140_a1  SIGNOFF PASS, 31 checks each
Setup, every configuration                  +0.629 ns (+0.477 ns for the grade and its A1)
Hold, every configuration                   +0.051 ns
The six DEFs                                Equal to the hashes of ``signoff/released_defs.sha256``
An altered DEF                              Fails the hash check
==========================================  =======================================================

The commits after 661e001 add the records and documents, the step list of
the tools' README and the picture target of revision A1, which the layouts,
the project's checks and the sign-off runs do not use.

4.5 Sign-off build
------------------

``make signoff`` builds every layout from a clean checkout, one after the
other, and then runs three chains side by side with five threads each:
revisions A and A1, revision B and the grade's A1, and the grade and revision
B1. Each runs the project's own checks of its configuration ahead of its
whole sign-off run, and ``SIGNOFF_FLAGS`` passes ``--record`` or
``--release`` to every run. The own checks of each configuration are listed
below.

- Revision A: scan shift, four-state reset check, insertion delay, SRAM input
  hold at both corners, SRAM read slack with 5% variation and its fault,
  spare-cell reach and floorplan targets, all on the final layout.
- Revision B: the patched copy is built, the change is made on the routed
  base, and the checks are the spare-cell count, the equivalence of the
  changed layout to the patched RTL, the scan shift, the clock report and the
  XOR of both GDS below Metal1, each count and XOR with a planted fault. The
  whole run is that of ``signoff/sccd_respin.toml``.
- The 140 MHz grade, built in ``build/grade140``: unit testbenches and the
  four-state check with its define, floorplan and spare-cell checks,
  equivalence of the final netlist, scan shift, insertion delay, SRAM input
  hold and read slack on its final layout, and the whole run of
  ``signoff/sccd_140.toml``. The grade's stages and reports have targets of
  their own (``make grade-synth``, ``grade-place``, ``grade-final``,
  ``grade-report``, ``grade-images``).
- Each revision with change C (``make signoff-a1``, ``signoff-b1``,
  ``signoff-140-a1``): the unit testbenches of its patched copy, the
  spare-cell count, the equivalence of the changed layout to the patched
  RTL, the scan shift, the clock report, the XOR against its base's GDS and
  the free-spare coverage.

The DEFs of all six are then checked against the hashes of their release in
``signoff/released_defs.sha256`` (``make released-defs``, with an altered
copy that must fail).

``make handoff`` builds the views of revisions A and B and of the 140 MHz
grade for the chip top: GDS, LEF with antenna data, Liberty of the functional
and the scan shift mode at three corners with the block's leakage, netlists
with and without supply pins, SPEF at three RC corners extracted as sign-off
extracts, SDC of each mode, and the workload power (Integration Notes,
sections 7 and 9). It reads the workload activity of each configuration's
sign-off run. ``make handoff-c`` builds the same views of the revisions with
change C (Integration Notes, section 10). ``make handoff-compare`` compares
the views with the sign-off runs (Hand-off Views, Revisions A and B, and
Hand-off Views of the 140 MHz Grade).

4.6 Tests
---------

The test command, ``bash .ci/run``, runs the steps of ``make ci`` one by one
and prints a pass and fail count. At release 1.3 they are the vector check,
the outer spread proof and its fault, the unit testbenches, the four-state
reset check and its fault, the top-level testbench with mutants and coverage
(sign-off groups ``lock``, ``design``, ``bench``, ``mutants``, ``coverage``),
the copy of the testbench with one mistimed reset pulse, the checks of change
C listed below, synthesis with the pin-register check, equivalence of the
synthesized and of the placed netlist (and a planted fault), the scan shift
on the placed netlist (and a cut chain), the early sign-off on the placed
DEF, and the floorplan, scan and spare-cell checks (and a turned macro). For
revision B they build the patched copy and run its unit testbenches and its
``lock``, ``design`` and ``bench`` groups. For the 140 MHz grade they run its
``lock``, ``design`` and ``bench`` groups, its synthesis and placement, the
equivalence of its placed netlist, its early sign-off and its floorplan check.

Release 1.3 adds six steps to the landing checks: the testbench checks of
change C and the directed benches of the reset-release write and of every
first access after a reset, each on revision A (which must fail) and on A1.
These are ``make bench-c-fault``, ``unit-ahb-c-fault``,
``reset-release-write-fault``, ``reset-release-write-a1``,
``reset-first-access-fault`` and ``reset-first-access-a1``, which show the
testbench checks of change C failing on revision A and the fix passing on A1
(Front-End Bench; Plan Review Findings, R47). On a fresh clone of commit
a089c34 with HOME unset all 34 steps passed in 19 min 47 s, with a four-job
phase sweep running beside the first eight minutes. Revision B's testbench
groups (``bench-b``) took 4 min 37 s of it and the mutants 4 min 8 s.

Outside CI, ``make phase-sweep`` repeats every testbench run of the three
released variants over periods, ``hclk`` start offsets and both simulators
(``SWEEP_PERIODS``, ``SWEEP_OFFSETS``, ``SWEEP_JOBS``, about 37 minutes on 12
jobs), and ``make phase-sweep-fault`` shows that it reports a failing and a
timed-out run. ``make phase-sweep-c`` sweeps the three revisions with change
C as ``make phase-sweep`` sweeps the released ones (Clock-Phase Sweep,
Revisions with Change C). ``make reset-release-write`` runs the directed
bench of the listed design finding and fails on revision A (``-b-fault`` and
``-140-fault`` for revision B and the grade), and ``make
reset-release-write-a1``, ``-b1`` and ``-140-a1`` pass on the revisions with
change C.

4.7 Open items
--------------

The items below stand at release 1.3. The README and section 1.7 list those
that still stand in short.

- Revisions A and B and the grade keep the reset-release write as released:
  a register write in the first ``hclk`` cycle after ``rst_n`` and ``hresetn``
  are released together ends with ERROR and still takes effect (Reset Release
  Write). It stands as a deviation in the Interface Description, section 6.4,
  and as a listed miss (``reset-release-write`` in ``tb/pending``). ``make
  reset-release-write-fault``, ``-b-fault`` and ``-140-fault`` fail on their
  sources as expected. The revisions with change C fix it and should be
  integrated in their place.
- In the revisions with change C, address phases at the first two ``hclk``
  rises after a fabric reset alone end with ERROR while the main domain
  decodes (Interface Description, section 6.2). Software that accesses the
  block right after ``hresetn`` must retry or wait two cycles.
- The testbench checks of change C run on the RTL of A1, B1 and the grade's
  A1 and are seen to fail on revision A's. They were not run on revision B's
  or the grade's RTL, which the directed benches of ``make
  reset-release-write`` cover instead. A first beat against a crossing
  CONTROL write is not made, since its two fields show only through the
  iteration count (Front-End Bench).
- Revisions A and B and the grade were not swept over clock phases again with
  the testbench of release 1.3. It ran on them at the default phase in their
  sign-off runs and in CI, and their last sweep used the testbench of release
  1.2.1 (Clock-Phase Sweep, Revisions with Change C, section 7).
- CI took 19 min 47 s on a fresh clone beside a four-job sweep, close to its
  bound of 20 minutes. Revision B's testbench groups and the mutants take over
  40% of it.
- The hand-off views of the revisions with change C were compared with
  partial sign-off runs whose timing, constraints, parasitics and activity
  equal those of runs A1-1, B1-1 and GA1-1 file by file, and were not built
  again from the recorded runs' folders (Hand-off Views, Revisions with Change
  C).
- The kit's extra DRC rules ran once on the signed-off GDS of revisions A and
  B and of the grade, and were not run on the GDS of the revisions with
  change C.
- The grade's revision B was tried once on its routed database (15 and 10
  spare cells, west stream +0.571 ns) and is not signed off.
- The grade keeps revision A's inner SISO. Two rebudgets of its posterior and
  maxima stages were built bit-exact and read worse at sign-off (runs G6 and
  G7). The inner posterior and maxima (+0.478, +0.490 ns) and the bank reads
  (+0.477 ns) limit the grade.
- The grade's netlist fills revision A's outline to 54.59% at the floorplan,
  above the 53% for which the outline was sized. The outline is held as the
  chip top requires.
- The outer unit testbench compares the saturated extrinsics only. The raw
  values are compared by revision B's patched unit testbench, which runs on
  revision A's RTL and, since review R23, on the grade's (``make
  grade-respin-unit``).

5. Release 1.2.1
================

5.1 Content
-----------

Release 1.2.1 signs off all three configurations of the block with a
testbench whose clock phases walk through the whole ``clk`` cycle in every
run. The design is unchanged from release 1.2, and each configuration
rebuilds to its released DEF byte for byte.

Revision A (run A3) and revision B (run B6), the 120 MHz part, and the
140 MHz grade (run G10) each give SIGNOFF PASS in their whole sign-off run
(29, 30 and 29 checks), with every one of their twelve testbench runs passing
on the RTL and on both netlists. The figures are recorded in commit d010228
(Sign-off of Release 1.2.1). The grade is signed off for the first time. Its
revision B stays a trial (run G9) and is not signed off.

The testbench of releases 1.0 to 1.2 rounded both clocks to exactly 2:1 at
8.333 ns. The crossings of revision A and revision B (the register
handshake, settings written while a frame loads, and each reset in
mid-transfer) were therefore simulated with every ``hclk`` rise 1.133 ns after
a ``clk`` rise and at no other phase. Its figures for those releases stand,
but those phases were not exercised. The fixed testbench, its phase checks
and its default ``hclk`` period offset of 25 ps are described in the
Specification, section 14, and in Testbench Clock Phases.

``make phase-sweep`` ran every testbench run of the three variants at 33
periods from 6.9 to 8.4 ns and four ``hclk`` start offsets, in Verilator and
in the four-state simulator: 3,168 runs of each variant, all passing, and 792
more of each at the start of 5.301 ns, where rises coincide exactly.

5.2 Reset-release write
-----------------------

An independent reading of the testbench (Plan Review Findings, section 5)
found a fault of the block. A register write in the first ``hclk`` cycle
after both resets are released together ends with ERROR and still takes
effect (Reset Release Write, ``make reset-release-write``). It is present in
all three configurations and is not fixed in release 1.2.1. It stands as a
listed miss in the pending list and as a deviation in the Interface
Description, section 6.4. Release 1.3 fixes it in the revisions with change
C.

5.3 Layout of the grade
-----------------------

The picture below is generated by ``make grade-readme-image``
(``scripts/layout_image.tcl``) from the grade's routed layout of run G8, which
run G10 signs off.

.. image:: images/sccd_140_layout.png
   :width: 600
   :alt: Routed layout of the 140 MHz grade, the same macro arrangement as revision A

5.4 Release run
---------------

Release 1.2.1 is built from commit ff3c08b. ``make signoff`` from a fresh
clone of that commit with HOME unset and build/ empty, each configuration run
under the release bars (``--release``), took 64 min 5 s, with the CI test
command running beside it for 22 of those minutes. The results are listed
below.

=============  ===================  ====================================
Configuration  Verdict (--release)  DEF (SHA-256)
=============  ===================  ====================================
sccd           SIGNOFF PASS, 30     c91324c7..., equal to that of run A2
sccd_respin    SIGNOFF PASS, 31     9304af3e..., equal to that of run B5
sccd_140       SIGNOFF PASS, 30     900e93fd..., equal to that of run G8
=============  ===================  ====================================

An altered DEF failed the hash check. The commits after ff3c08b add the
records and documents, and build the two directed benches of the Makefile
without C++ optimization. None of them touches the RTL, the testbench, the
constraints, the flow or a sign-off configuration.

5.5 Tests
---------

Release 1.2.1 adds ``make bench-phase-fault`` to the landing checks, a copy of
the testbench with one mistimed reset pulse that must fail on the phase
check. On a fresh clone of commit 0a457b9 with HOME unset all 28 steps passed
in 17 min 1 s, on an otherwise idle machine.

6. Release 1.2
==============

6.1 Content
-----------

Release 1.2 adds the 140 MHz speed grade, a second base layout of the block
with ``clk`` at 7.142 ns that drops into the chip top in the place of
revision A, with the same outline, macros and pins (Specification, section
13). Its outer SISO uses modulo normalization on 11-bit metrics, under the
define ``SCCD_GRADE_140`` that only the grade's design description sets. Its
other units are revision A's. Its own SDC of each mode and its flow settings
(SRAM clock lead 0.85 ns) are named only by its configuration and its make
targets. At release 1.2 its whole run was SIGNOFF OPEN on a fault of the
testbench's source (Grade Testbench Failure), which release 1.2.1 fixes.

6.2 Release run
---------------

Release 1.2 is built from commit 18affaf. ``make signoff`` from a fresh clone
of that commit with HOME unset and build/ empty, each configuration run under
the release bars (``--release``), took 53 min 36 s. The results are listed
below.

=============  ==============================  ===========================
Configuration  Verdict (--release)             DEF (SHA-256)
=============  ==============================  ===========================
sccd           SIGNOFF PASS, 30                Equal to its released hash
sccd_respin    SIGNOFF PASS, 31                Equal to its released hash
sccd_140       SIGNOFF FAIL, 26 checks passed  900e93fd..., that of run G8
=============  ==============================  ===========================

An altered DEF failed the hash check. The grade's bench, coverage, mutants
and gatesim checks failed, since the release bars allow no pending row.

6.3 Tests
---------

Release 1.2 adds the outer spread proof and its fault to the landing checks,
and six steps of the 140 MHz grade: its ``lock``, ``design`` and ``bench``
groups (OPEN on the listed testbench miss, which ends with exit 0), its
synthesis and placement, the equivalence of its placed netlist, its early
sign-off and its floorplan check. On a fresh clone of commit 18affaf with
HOME unset all 27 steps passed in 11 min 57 s, beside a full rebuild running
on the same machine.

7. Release 1.1
==============

7.1 Content
-----------

Release 1.1 holds both revisions of the block, each signed off by the whole
sign-off run (SIGNOFF PASS) at the targets of the specification.

- Revision A is the routed base, unchanged from release 1.0. Its figures were
  recorded in commit 1f58f67 (run A2).
- Revision B is revision A with the two metal-only changes of the Interface
  Description, section 8 (a ready for a stream source that registers it, and
  STATUS.EXT_SATURATED), made on the routed base by the engineering-change
  scripts in ``eco/``. In release 1.1 its ready falls at exactly two free
  entries of the filling pair: after a cycle with 510 beats or more held, or
  509 and a beat taken, while the other pair is busy. Change A takes 16 spare
  cells and change B 10, against 30 each. No cell is added, moved or resized,
  and the two GDS are identical below Metal1. Its figures were recorded in
  commit 6623e50 (run B5), and its extra DRC rules ran on the GDS that run B5
  read.

The picture below is generated by ``make pnr-readme-image``
(``scripts/layout_image.tcl``) from the routed revision A layout, the database
behind the figures of run A2.

.. image:: images/sccd_layout.png
   :width: 600
   :alt: Routed layout of revision A, frame-store SRAMs on the west, extrinsic banks in the middle

7.2 Release run
---------------

Release 1.1 is built from commit 73cf229. ``make signoff`` rebuilt both
revisions from a fresh clone of that commit, with HOME unset, to the same
DEFs byte for byte. Both runs under the release bars (``--release``) gave
SIGNOFF PASS, sccd with 30 checks and sccd_respin with 31, in 27 min 5 s
(Sign-off of Revision A, section 3). The commits after it add the hand-off
comparison (``make handoff-compare``) and complete the documents and
records. They change only the hand-off make include and scripts, the
documents and the records, which synthesis, the layout, the change, the
project's checks and the sign-off runs do not use.

7.3 Tests
---------

At release 1.1 the landing checks had 19 steps. On a fresh clone of commit
63fc0cb with HOME unset all 19 passed in 7 min 50 s.

7.4 Deviations and weak points
------------------------------

The deviations and weak points below stand since release 1.1, with the
figures of runs A2 and B5. The README and section 1.7 list those that still
stand in short.

- In revision B the stream source must register ready and see it one or two
  cycles late, and offer a beat only one or two cycles after ready was high.
  A source that holds a beat while it sees ready low, as revision A allows, is
  not supported, also not after a reset, and the port is no AXI4-Stream
  handshake (Interface Description, section 8.1).
- With a source that sees ready one cycle late, revision B's last beat of a
  frame waits for the release of the decoding pair, with STATUS.RECEIVING high
  until then. The workload's frame time is 13,011 cycles in revision B
  against 13,008 in revision A (limit 14,000).
- Three directed cases of revision B's testbench (back-to-back beats through
  509 and 510, tlast on the 510th beat, a two-cycle-late source filling the
  last two entries) cannot tell release 1.0's ready from release 1.1's, since
  both fall alike whenever a beat is taken at 509. They were shown to fail on
  two other faults of the fall (Revision B Testbench Runs, section 4). The
  cases of the second review of change A run at unit level, and the race
  assertions do not see a change 1 ps away from a clock edge.
- Power comes from a simulation without cell delays, so glitch power is left
  out, and no power is given for scan shift or reset. The hand-off power
  figures lie 0.2 mW under sign-off's, which was not traced. The router's
  timer reads 10.4 mW less on the same activity, because it counts an idle
  flip-flop's clock-pin power once where OpenROAD, which matches sign-off,
  counts it twice.
- The timing models hold no arcs on ``scan_en`` and ``test_mode``, no
  crossing between the clocks and no internal or switching power. The LEF
  obstructs every layer up to TopMetal1, and the GDS holds no metal fill
  (Integration Notes, section 7).
- The GDS merged from one DEF differs between merges in its time stamps, so
  GDS files are compared by their layers, not byte for byte.
- The density rules are not run by sign-off's decks, and the kit's extra
  rules run outside the whole run, once per signed-off GDS (``make
  drc-full``).
- The spare-cell groups exceed the planned minimum (131 groups, 3.44%),
  because a bank's centre line needs groups about 100 um apart.
- Eight surviving mutants change no port value and are argued in the mutant
  record instead of being killed.

8. Release 1.0
==============

Release 1.0 is built from commit 865bb64 and stays buildable from it. There,
revision B's ready fell with two or three free entries, and the hand-off
views had no shift-mode timing, no power, and parasitics 3.5% above
sign-off's. It was rebuilt and signed off under the release bars in the same
way as release 1.1, in 30 min 32 s.

The RTL was frozen at commit a41fa8e. Commit af76131 then kept five existing
nets by name for the metal-only changes, for the reason given in the
Engineering Change Record of revision B, section 3.
