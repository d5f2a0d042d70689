.. ============================================================================
.. runs.rst   Table of implementation runs of both revisions
.. ============================================================================

===================
Implementation Runs
===================

1. Table
========

Every run that decided something is listed below, failed ones too. Timing is
at the slow corner (1.08 V, 125 C) with 5% OCV and the specification's
uncertainty. Hold is the worst over all corners and modes of the run. Area is
the standard-cell area without macros, and cells are placed instances
(synthesized cells for the synthesis row). A dash means the run did not reach
the stage that gives the figure.

=====  ==========================  ============  =========  ======  =========  ========  =====  ===========  ======
Run    Netlist or flow commit      Stage         WNS (ns)   TNS     Hold (ns)  Overflow  DRC    Area (um2)   Cells
=====  ==========================  ============  =========  ======  =========  ========  =====  ===========  ======
S1     397cda7 (window 16)         synthesis     +0.08 est  0       n/a        n/a       n/a    688,321      33,654
P1     397cda7                     placement     +0.295     0       n/a        n/a       n/a    823,219 est  33,654
L1     a256f4a (earlier form)      floorplan     n/a        n/a     n/a        n/a       n/a    n/a          n/a
L2     a256f4a (earlier form)      clock tree    n/a        n/a     n/a        n/a       n/a    n/a          n/a
L3     a256f4a (earlier form)      GDS           +0.789     0       +0.016     0         0      n/a          n/a
L4     a256f4a (earlier form)      GDS           +0.868     0       +0.002     0         0      n/a          n/a
L5     a256f4a                     GDS           +0.849     0       +0.037     0         0      955,110      45,509
L6     93fdd13                     sign-off      +0.993     0       +0.053     0         0      953,569      45,810
C1     first trunk (not kept)      GDS           +0.80      0       n/a        0         0      n/a          n/a
C2     1b205ea                     sign-off      +1.033     0       +0.068     0         0      965,417      45,230
A1     af76131 (kept nets)         sign-off      +0.919     0       +0.064     0         0      971,160      45,913
A2     409a4c1 (held outline)      sign-off      +0.629     0       +0.051     0         0      966,743      45,751
B1     6e06427 (ECO on A2)         ECO, partial  +0.629     0       +0.051     n/a       0      966,743      45,751
B2     6e06427 (ECO on A2)         sign-off      +0.629     0       +0.051     n/a       0      966,743      45,751
B3     7e3a1fc (bounded window)    sign-off      +0.629     0       +0.051     n/a       0      966,743      45,751
B4     4f72555 (two free entries)  sign-off      +0.629     0       +0.051     n/a       0      966,743      45,751
B5     4f72555 (two free entries)  sign-off      +0.629     0       +0.051     n/a       0      966,743      45,751
G1     grade, 124384d RTL          placement     -0.214     -60.85  n/a        0         n/a    907,857 est  43,544
G2     grade, SRAM lead 0.55       global route  +0.107     0       +0.094     0         n/a    n/a          n/a
G3     grade, SRAM lead 0.85       global route  +0.437     0       +0.095     0         n/a    n/a          n/a
G4     grade, SRAM lead 0.85       sign-off      +0.407     0       +0.042     0         0      981,090      46,539
G5     grade, 90ef503 (outer mod)  sign-off      +0.477     0       +0.051     0         n/a    n/a          n/a
G6     grade, inner parallel       sign-off      +0.257     0       +0.047     0         n/a    n/a          n/a
G7     grade, inner early sums     sign-off      +0.282     0       +0.082     0         n/a    n/a          n/a
G8     grade, 3f9ed19              sign-off      +0.477     0       +0.051     0         0      1,029,855    49,940
G9     grade, ECO trial on G8      sign-off      +0.477     0       +0.051     n/a       n/a    n/a          n/a
A3     439c0f2 (phase bench, A2)   sign-off      +0.629     0       +0.051     0         0      966,743      45,751
B6     439c0f2 (phase bench, B5)   sign-off      +0.629     0       +0.051     n/a       0      966,743      45,751
G10    439c0f2 (phase bench, G8)   sign-off      +0.477     0       +0.051     0         0      1,029,855    49,940
A4     656ef6d (bench 1.3, A2)     sign-off      +0.629     0       +0.051     0         0      966,743      45,751
B7     656ef6d (bench 1.3, B5)     sign-off      +0.629     0       +0.051     n/a       0      966,743      45,751
G11    656ef6d (bench 1.3, G8)     sign-off      +0.477     0       +0.051     0         0      1,029,855    49,940
A1-1   656ef6d (change C on A2)    sign-off      +0.629     0       +0.051     n/a       0      966,743      45,751
B1-1   656ef6d (change C on B5)    sign-off      +0.629     0       +0.051     n/a       0      966,743      45,751
GA1-1  656ef6d (change C on G8)    sign-off      +0.477     0       +0.051     n/a       0      1,029,855    49,940
LP1    401707f (revision L)        sign-off      +0.982     0       +0.068     0         0      971,152      46,355
LP2    0880a0a (lead on rules)     sign-off      +0.685     0       +0.051     0         0      961,238      46,483
LPAB   0880a0a (A and B on LP2)    ECO, partial  +0.682     0       +0.051     n/a       0      961,238      46,483
CP1    89af7f0 (revision S)        sign-off      +1.137     0       +0.055     0         0      969,761      46,973
CP2    control held north (trial)  global route  +0.30      0       n/a        37,345    n/a    n/a          n/a
CP3    control counted east        global route  +0.66      0       n/a        3         n/a    n/a          n/a
CPAB   89af7f0 (A and B on CP1)    ECO, partial  +1.137     0       +0.055     n/a       0      969,761      46,973
LB1    18ed03b (A and B on LP2)    sign-off      +0.683     0       +0.051     n/a       0      961,238      46,483
SB1    18ed03b (A and B on CP1)    sign-off      +1.137     0       +0.055     n/a       0      969,761      46,973
=====  ==========================  ============  =========  ======  =========  ========  =====  ===========  ======

P1 was timed with ideal clocks and placement parasitics. L1 to L5 ran on a
netlist from before commit 057a513. L6 and C2 are whole sign-off runs with
SIGNOFF PASS, on the stock clock tree and on the designed trunk.

A1 rebuilt revision A with the five nets that the RTL keeps for revision B.
Its whole sign-off run passed every check except the outline goal, with the
die at 3,433,400 um2 against 3,432,000 um2 (``build/signoff_a1.log``). Its
area is rounded to five digits as that log prints it, and its cell count is
taken from the DEF of the hand-off views built on it. A2 held the outline
frozen with the RTL and gave SIGNOFF PASS (figures recorded in commit
1f58f67, reports in ``build/signoff_a_rec``). A2 is the database of revision
A that is handed off.

B1 and B2 are revision B, the engineering change on the routed database of
A2. B1 ran only sign-off's frozen, slack and electrical groups
(``build/signoff_b_t.log``), so its DRC count is the router's. B2 is the
whole run of revision B, with SIGNOFF PASS (figures recorded in commit
6d6a40b). The design review of revision B then found that change A's window
could take beats into a pair being decoded (Plan Review Findings, R13 and
R14). B3 is the whole run of the bounded window, with SIGNOFF PASS (figures
recorded in commit 865bb64, reports in ``build/signoff_b3_rec``), and is the
database of revision B of release 1.0. B4 and B5 are whole runs of release
1.1, in which ready falls at exactly two free entries. B4 used the testbench
of release 1.0 and failed its bench groups only (Plan Review Findings, R16).
B5, with the testbench of commit 7042353, gave SIGNOFF PASS (figures recorded
in commit 6623e50, reports in ``build/signoff_b_rec``) and is the database of
revision B that is handed off. The change adds, removes and
resizes no cell, so the area and cell count are A2's. It routes again only the nets that it touches, so no
overflow figure results.

The RTL was frozen at commit a41fa8e, before run L6. From then on an RTL
change needs a reason from a report, a review or a failing test. It changed
once after freeze, in commit af76131, for the metal-only changes. Change B
needs the saturation condition of each outer extrinsic, the serving strobe
and the STATUS decode and write strobe, which synthesis had folded into
other logic. Decoding the saturation again from the raw extrinsics would
have taken over 30 spare gates, the limit of one change, so the RTL now keeps
the five signals as named nets (Revision B Engineering Change Record,
section 3). At the floorplan of C2 the scan-inserted standard cells measured
820,200 um2 and the macros 954,336 um2, which gives a core of 2,241.12 x
1,493.10 um and a die of 2,264.16 x 1,515.78 um at 53.03% starting
utilization. The floorplan holds that outline since commit 409a4c1, and A2
reaches 53.07% with 821,649 um2 of such cells.

G1 to G4 are the first layout of the 140 MHz grade, on the RTL of revision
A with the grade's define, constraints and synthesis at 7.142 ns. G1 was
timed with ideal clocks, so its SRAM reads have no clock lead. G2 and G3 were
timed at the slow corner with global-route parasitics, hold at the fast
corner. G4 is the grade's whole sign-off run, which failed only the
testbench and the checks that run it (First Layout of the 140 MHz Grade).

G5 to G9 were timed by sign-off's slack check (G5 to G7 and G9) or its whole
run (G8). G5 added the outer SISO's modulo normalization: the outer
recursions rose from +0.433 and +0.507 ns to above +1.8 ns. G6 and G7 tried
two rebudgets of the inner posterior and maxima stages on top of G5 (the
patches ``runs/patches/grade140_inner_parallel.patch`` and
``grade140_inner_early_sums.patch``); both read worse on the posterior stage
and were dropped, so G8 is G5's RTL. G8 is the grade's recorded whole run,
SIGNOFF OPEN on the testbench (Sign-off of the 140 MHz Grade). G9 is
revision B's change scripts tried on G8's database. Area and cells of G8
are sign-off's standard-cell area and placed cells.

A3, B6 and G10 are the whole runs of release 1.2.1 on the databases of A2,
B5 and G8, rebuilt byte for byte, with the testbench whose clock phases walk
through the ``clk`` cycle. Each gave SIGNOFF PASS (figures recorded in commit
d010228, Sign-off of Release 1.2.1). G10 is the grade's first signed-off run.

A4, B7 and G11 are the whole runs of release 1.3 on the databases of A2, B5
and G8 with the strengthened front-end testbench. A1-1, B1-1 and GA1-1 are
the first whole runs of revisions A1, B1 and the grade's A1, change C made
on the databases of A2, B5 and G8 (Change C Engineering Change Record). A run
name such as A1-1 counts the runs of a revision, and is not run A1 above.
All six gave SIGNOFF PASS (figures recorded in commit 661e001, Sign-off of
Release 1.3). Partial runs of the three new revisions before their testbench
was ready (logic, layout, decks and timing groups) gave the same timing.

LP1 and LP2 are the low-power base, revision L, a layout of its own from
the sources with change C and the low-power gates. LP1's whole run passed
every check but the record, which it did not write, and its layout missed
the SRAM lead of the clock report (0.484 ns against 0.50 ns). LP2 sets the
tree and the lead on estimates from the extraction rules and gave SIGNOFF
PASS at 52.30 mW (figures recorded in commit e025318). LPAB is changes A and
B tried once on LP2's database, judged by sign-off's logic, gate-level bench
and slack groups, and not signed off (Sign-off of the Low-Power Base).

CP1 to CP3 are the compact derivative, revision S: revision L's netlist in
a 3:2 outline at 65% starting utilization. CP1 counts control and the
front end west of the bank column, as planned, and gave SIGNOFF PASS at
2,824,048 um2 and 52.34 mW (figures recorded in commit 0d9faa9). CP2 holds
control and the front end north of the frame store by a region, and CP3
counts them east; both are trials of the arrangement through global
routing, judged there and not routed. CPAB is changes A and B tried once
on CP1's database (Sign-off of the Compact Derivative).

LB1 and SB1 are revisions LB and SB, changes A and B made by the change
scripts on the databases of LP2 and CP1, with the scripts' fanout rules of
commit 18ed03b. Both gave SIGNOFF PASS with the testbench of commit d29faa6
(figures recorded in commit 600ddf1). The changes add, remove and resize
no cell, so the area and cell count are their bases'.

2. Records
==========

- Trial Synthesis for the SISO Window Length (S1).
- First Layout Runs, Placement to GDS (P1, L1 to L5).
- Main-Clock Trunk Trials (L6 against C1 and C2).
- Sign-off of Revision A (A2, with C2 as history).
- The Project's Own Checks, Revision A (A2).
- Mutant Runs and Survivors.
- Revision B Engineering Change Record (B1).
- Sign-off of Revision B (B5, with B3 and B4 as history, and the clean
  rebuild and release runs of both revisions in Sign-off of Revision A,
  section 3).
- XOR of the Revisions below Metal1.
- Revision B Testbench Runs.
- Hand-off Views, Revisions A and B.
- First Layout of the 140 MHz Grade (G1 to G4).
- Sign-off of the 140 MHz Grade (G5 to G9).
- Grade Testbench Failure.
- Testbench Clock Phases (sweep of the three variants).
- Reset Release Write (design finding of the clock-phase review).
- Sign-off of Release 1.2.1 (A3, B6, G10).
- Change C Engineering Change Record (A1-1, B1-1, GA1-1 layouts).
- Front-End Bench.
- Sign-off of Release 1.3 (A4, B7, G11, A1-1, B1-1, GA1-1).
- Hand-off Views, Revisions with Change C.
- Hand-off Views of the 140 MHz Grade (G8's layout).
- Power Breakdown of Revision A1 (run A1-1's layout and activity).
- Sign-off of the Low-Power Base (LP1, LP2, LPAB, the trial tree and the
  breakdown of revision L).
- Sign-off of the Compact Derivative (CP1 to CP3, CPAB, regions and views of
  revision S).
- Register Reads During Decoding (testbench of release 1.6).
- Clock-Phase Sweep of Revision L.
- Sign-off of Revisions LB and SB (LB1, SB1).
