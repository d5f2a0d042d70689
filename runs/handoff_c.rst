.. ============================================================================
.. handoff_c.rst   Hand-off views of the revisions with change C
.. ============================================================================

=======================================
Hand-off Views, Revisions with Change C
=======================================

1. Views
========

Revisions A1, B1 and the grade's A1 each carry change C on one released
layout (Alnitak-SCCD Specification, section 12). ``make handoff-a1``,
``handoff-b1`` and ``handoff-140-a1`` write their views into
``build/handoff/a1``, ``b1`` and ``140_a1`` from ``build/eco_a1``,
``build/eco_b1`` and ``build/grade140/eco_a1``, and ``make handoff-c`` builds
all three. Each build makes the fifteen views of the released revisions
(Hand-off Views, Revisions A and B, section 1), with the same file and
library names. The grade's A1 takes the grade's period of 7.142 ns and its
constraints, as the grade's own views do. Every view check passed (15 passed,
0 failed for each revision).

The layouts were built from the committed files by ``make synth pnr-final eco
rev-eco-a1 rev-eco-b1`` in 2 min 59 s and ``make grade-final rev-eco-140-a1``
in 2 min 50 s, side by side. All six DEFs have the hashes of the released and
new layouts. The views were then built with the layout targets held, for
example ``make -o rev-eco-a1 handoff-a1
HANDOFF_A1_ACTIVITY=build/signoff/early_a1/activity/activity.tcl``. The
released revisions' views were built again in the same folder, because the
comparison of section 4 reads them. Their power runs took the activity of the
last runs of the released configurations (``/var/cache/sccd-build/signoff/sccd``,
``sccd_respin`` and ``sccd_140``). The inputs of each build are listed below,
as its ``logs/inputs.txt`` gives them.

===============  ===============  ===============  ===============================
Revision         DEF (SHA-256)    GDS (SHA-256)    Activity (SHA-256)
===============  ===============  ===============  ===============================
A                c91324c7...      fa574bd5...      735fb20f..., ``sccd``
B                9304af3e...      d72bb501...      5e3ed9f0..., ``sccd_respin``
Grade            900e93fd...      943c3cff...      4edd482f..., ``sccd_140``
A1               4ce141df...      113b8d98...      e3547c6c..., ``early_a1``
B1               36b3ff75...      e3a789f8...      3ddfc88b..., ``early_b1``
Grade's A1       3ed9d2de...      3aac2f85...      6fe017cc..., ``early_140_a1``
===============  ===============  ===============  ===============================

Each GDS was merged again by the layout build, so its hash differs from that
of the file that a sign-off run checked, while the DEF is the same. The
activity of revision A1 comes from the partial run in this build folder and
equals that of ``/var/cache/sccd-build/signoff/early_a1`` byte for byte. Every
pin of each layout found its activity (168,208 pins, 181,801 for the grade's
A1), the spare inverter of change C included.

2. Sign-off Reports
===================

The recorded runs A1-1, B1-1 and GA1-1 were not yet available when the
views were compared, so the comparison read partial runs on the same DEFs,
listed below. Each holds ``parasitics/`` and ``timing/`` as a whole run
does. The recorded runs were compared with them afterwards, file by file.
For A1 and the grade's A1 the slow-corner SPEF differs only in its date
line, and the slack tables (``sta.tsv``) of the slow and fast corners, the
effective SDC and the activity are equal byte for byte. For B1 the slack
tables differ only in the path of the worktree in 22 lines that name the SDC
file, and the activity is equal. The figures of this record are therefore
also those of runs A1-1, B1-1 and GA1-1. The views were not built again from
the recorded runs' folders.

===============  ================================================  ====================================
Revision         Report folder                                     Run
===============  ================================================  ====================================
A1               ``/var/cache/sccd-build/signoff/early_a1``        All groups but the testbench's, 25
                                                                   checks passed, ``goals`` in error
B1               ``build/signoff/early_b1``                        ``--only slack,clocks,power``, 3 of
                                                                   3 passed, 7 min 54 s
Grade's A1       ``/var/cache/sccd-build/signoff/early_140_a1``    All groups but the testbench's, 25
                                                                   checks passed, ``goals`` in error
===============  ================================================  ====================================

The runs of revision A1 and the grade's A1 leave out ``bench``, ``coverage``,
``mutants``, ``gatesim``, ``rebuilt``, ``levels``, ``faults`` and ``record``.
Their ``goals`` check ends in error only because the goal on
``bench_frame_cycles`` reads a figure of the testbench, which did not run. No
partial run of revision B1 was given, so ``signoff run signoff/sccd_b1.toml
-j 4 --only slack,clocks,power --out build/signoff/early_b1`` made one. The same
command on revision A1 (``build/signoff/early_a1``, 5 min 49 s) gave the
activity of section 1. ``make handoff-compare-c`` ran with
``HANDOFF_A1_SIGNOFF``, ``HANDOFF_B1_SIGNOFF`` and ``HANDOFF_140_A1_SIGNOFF``
set to the three folders above.

3. Comparison with Sign-off
===========================

``make handoff-compare-c`` compares each revision's views with flat timing
on the same layout and with its sign-off folder, as ``make handoff-compare``
does for the released revisions, and writes ``build/handoff_compare/a1``,
``b1`` and ``140_a1``. It then compares each revision's timing models and
parasitics with those of the revision it replaces (section 4). The whole
target took 15 min 20 s on four threads a session and passed. The main figures
are listed below.

=========================================  ===================  ===================  ===================
Figure                                     A1, ``early_a1``     B1, ``early_b1``     Grade's A1
=========================================  ===================  ===================  ===================
Largest model arc against flat timing      1.9 ps               1.8 ps               2.8 ps
Latest ``clk`` sink, slow, less sign-off   -0.0888 ns, of       -0.0888 ns, of       -0.0882 ns, of
                                           which the port       which the port       which the port
                                           driver -0.0883       driver -0.0883       driver -0.0881
Parasitics views against sign-off's        0 of 44,680 nets     0 of 44,701 nets     0 of 48,867 nets
                                           over 0.01 fF         over 0.01 fF         over 0.01 fF
Worst setup / hold, func, slow, views      +0.629 / +0.179      +0.629 / +0.179      +0.477 / +0.157
Same, sign-off                             +0.629 / +0.179      +0.629 / +0.179      +0.477 / +0.157
Worst setup / hold, shift, slow, views     +5.018 / +0.179      +5.009 / +0.179      +3.102 / +0.157
Same, sign-off                             +5.018 / +0.179      +5.009 / +0.179      +3.102 / +0.157
Abstract against the cells                 Agrees, 5 diodes     Agrees, 5 diodes     Agrees, 7 diodes
=========================================  ===================  ===================  ===================

The SDC views give the worst slacks of each partial run to 1 ps at every
corner and in both modes, and to 2 ps at the fast corner of the grade's A1,
as for the grade. With sign-off's own constraints and parasitics, OpenROAD
gives the worst setup and hold of the slow corner's ``sta.tsv`` exactly
(+0.6288 / +0.1789 ns in A1 and B1, +0.4774 / +0.1572 ns in the grade's A1).
Every model meets flat timing within the target's 5 ps, and the largest
differences lie on the same arcs as in the released views (Hand-off Views,
Revisions A and B, section 3.1, and Hand-off Views of the 140 MHz Grade,
section 3).

4. Against the Released Revisions
=================================

Each revision's twelve timing models were compared arc by arc with those of
the revision it replaces, at the first value of each table
(``build/handoff_compare/revisions_a1.txt``, ``revisions_b1.txt`` and
``revisions_140_a1.txt``). The comparison groups the pins into the streams,
the AHB-Lite port with ``hresetn``, the clocks, and the reset and test pins,
and it fails when an arc of the streams moves by more than 0.1 ps, when an
arc is found in one revision only, or when the abstracts differ. All three
pass. Every model has the same 1,051 arcs (1,052 in shift mode) as its
counterpart, and each abstract equals its counterpart's byte for byte. The
order of equal moves in these reports changed from run to run, so it was
fixed after the target ran, and the three reports were written again by the
same commands with the same figures. The
largest moves in the functional models are listed below, in ps. A negative
value is a smaller figure in the new revision.

=====================  =====================  =====================  =====================
Pins                   A1 against A           B1 against B           Grade's A1 against
                       (slow, typ, fast)      (slow, typ, fast)      the grade
=====================  =====================  =====================  =====================
Streams, 166 pins      0.00, 0.00, 0.00       0.00, 0.00, 0.00       0.00, 0.00, 0.00
AHB-Lite, 75 pins      -5.33, -3.28, -2.00    -5.46, -3.41, -2.07    +2.39, -1.37, -0.71
Clocks                 0.06, 0.03, 0.03       0.06, 0.02, 0.03       +1.69, +0.94, +0.55
Reset and test         0.04, 0.03, 0.02       0.10, 0.06, 0.04       0.02, 0.01, 0.01
=====================  =====================  =====================  =====================

In revisions A1 and B1 the setup of ``ahb_haddr[1:0]`` and ``ahb_hsize``
falls by about 5.3 ps at the slow corner, that of ``ahb_haddr[10]``,
``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` rises by 2 to 3 ps, and
the hold of ``hresetn`` rises by 1.6 ps. At the slow corner, 50 pairs of an
AHB-Lite pin and arc type move by 0.05 ps or more in revision A1 and 56 in
revision B1. In the grade's A1 the largest moves are the hold and setup of
``ahb_hwdata[3]`` (+2.39 and -2.36 ps) and the hold of ``hresetn``
(+1.94 ps), and 16 pairs move. Its largest clock arc is the minimum period of ``hclk``, 1.69 ps
longer, which is set by a path inside the front end. The clock-tree arcs of
``clk`` and ``hclk`` move by less than 0.05 ps in every revision, and the
only test arcs that reach 0.05 ps are the setup and hold of ``scan_in[8]``
in revision B1 (0.10 ps), whose chain runs through the front end. The leakage
rises by 1 to 2 nW at the slow corner and stays within 1 nW elsewhere.

The nominal parasitics differ by more than 0.01 fF in 53 nets in revision
A1, 54 in revision B1 and 72 in the grade's A1
(``build/handoff_compare/spef_revisions_*.txt``). The largest difference lies
on ``u_ahb._001_`` in revision A1 (1.46 fF more) and in the grade's A1
(4.32 fF less). The nets ``eco_c_running``
and ``eco_c_running_seen_n`` of the change stand in for ``_375_`` and
``u_ahb._182_`` (``u_ahb._176_`` in the grade). Worst slacks stay as in the
released views, except the worst setup of shift mode, which belongs to the
bounded crossing from the front end's address register to
``u_ctrl.interleaver_f2[5]`` (``[10]`` in the grade). It falls from +5.021 to +5.018 ns in revision
A1, from +5.020 to +5.009 ns in revision B1 and from +3.104 to +3.102 ns in
the grade's A1. In revision B1 the gates ``u_ctrl._1834_`` and
``rebuffer12856`` on that path are 7 and 3 ps slower.

The workload power of revision A1 at the typical corner equals that of
revision A to 0.001 mW in both timers (70.969 mW in OpenROAD, 60.600 mW in
the router's timer), and so do B1 against B (70.940 mW) and the grade's A1
against the grade (82.798 mW against 82.797 mW). The partial runs give
71.166, 71.141 and 83.033 mW, and the last runs of the released
configurations 71.166, 71.141 and 83.032 mW.

5. Checks Seen to Fail
======================

``make handoff-compare-c-fault`` copies revision A1's models, makes the first
hold value of ``s_axis_tdata[0]`` in the slow functional model 1 ps larger
and compares the copy with revision A. It then compares the grade's A1 with
revision A, whose clock differs. The target passes only if both comparisons
fail, and it passed:

.. code-block:: text

   FAIL func slow_1p08V_125C stream moved by 1.00 ps, more than 0.10 ps
   FAIL clk period 8.333 ns in A, 7.142 ns in grade-A1

6. Run Times
============

Each view build took 3 min 10 s to 4 min 8 s on four threads a session, with
two or three builds and a partial sign-off run side by side (``make -o
rev-eco-a1 handoff-a1`` 3 min 10 s, ``handoff-b1`` 3 min 51 s,
``handoff-140-a1`` 4 min 8 s). ``make handoff-compare-c`` took 15 min 20 s for all
three revisions.

7. Rebuilt from the Recorded Runs
=================================

After release 1.3 the views of all six revisions were built again from the
folders of the recorded runs A4, B7, G11, A1-1, B1-1 and GA1-1, which are the
targets' defaults, with the layout targets held:

::

  make -o pnr-final -o eco -o grade-final -o rev-eco-a1 -o rev-eco-b1 \
       -o rev-eco-140-a1 handoff-a handoff-b handoff-grade handoff-a1 \
       handoff-b1 handoff-140-a1
  make handoff-compare handoff-compare-grade handoff-compare-c

The builds took 17 min 45 s in all and the comparisons 34 min 49 s, beside a
clock-phase sweep and a DRC run. Every build passed its view checks (15
passed, 0 failed each), and every comparison passed. The DEFs have the
released hashes, and the GDS of A1, B1 and the grade's A1 have the hashes
that runs A1-1, B1-1 and GA1-1 read (``04395d16...``, ``8162449c...`` and
``7a55a513...``). Each build's power runs read its recorded run's activity
(``logs/inputs.txt``). The figures of sections 3 and 4 came out the same:
largest model arc against flat timing 1.9, 1.8 and 2.8 ps, no parasitic net
over 0.01 fF from sign-off's, worst setup and hold of the slow corner as in
sign-off, streams unmoved against the released revisions, and the AHB-Lite
arcs of A1 against A moved by at most 5.33, 3.28 and 2.00 ps at the three
corners. The workload power at the typical corner in OpenROAD is 70.969 mW
for A and A1, 70.940 mW for B and B1, and 82.797 and 82.798 mW for the grade
and its A1.

8. Open
=======

- Revision B1's partial run holds only the slack, clock and power groups. Its
  DRC, LVS, antenna and frozen-layer checks were not run in this build.
- The GDS of the views of revision A and the grade are later merges of the
  same DEFs than those that runs A4 and G11 read, and were not compared
  record by record.
- The view build's own fault targets (``handoff-fault``,
  ``handoff-fault-power``, ``handoff-fault-antenna``) were not run on the new
  views. Their scripts are unchanged.
- Glitch power, scan-shift power and reset power are left out, as for the
  released revisions.
