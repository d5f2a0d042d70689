.. ============================================================================
.. handoff_grade.rst   Hand-off views of the 140 MHz grade
.. ============================================================================

====================================
Hand-off Views of the 140 MHz Grade
====================================

1. Targets
==========

The hand-off scripts typed revision A's period of 8.333 ns into the ideal
clocks of the comparison sessions, and the view build read revision A's two
SDC files by name. Both are now variables of ``tools/handoff.mk``, with
revision A's values as defaults (``HANDOFF_PERIOD``, ``HANDOFF_SDC_func``,
``HANDOFF_SDC_shift``) and the grade's beside them (``HANDOFF_GRADE_PERIOD``
at 7.142 ns, ``constraints/sccd_140_func.sdc`` and
``constraints/sccd_140_shift.sdc``). ``make handoff-grade`` writes the
grade's views into ``build/handoff/grade`` from
``build/grade140/pnr/sccd.def`` and ``sccd.gds``, the same fifteen views as
for revision A. ``make handoff-compare-grade`` compares them with the
grade's sign-off run in ``build/signoff/sccd_140``, and ``make
handoff-compare`` now runs it after both revisions. ``make handoff`` builds
the grade's views as well.

The comparison script now takes the period and fails when it differs from
the clock of the views' functional SDC, so the flat sessions can't be timed
at another period than the views. ``make handoff-compare-fault`` also
compares revision A's views at 7.142 ns, which fails with ``FAIL clk period
7.142 ns given, 8.333 ns in the views' functional SDC``.

2. Revision A Unchanged
=======================

Revision A's views were built twice in this build, from the DEF and GDS of
run A2 (``c91324c7...``, ``529666f4...``) and run A2's activity: once from
the files of commit 44de02b, before any change, and once from the changed
files. Both took ``make -o pnr-final handoff-a`` with ``HANDOFF_A_DEF``,
``HANDOFF_A_GDS`` and ``HANDOFF_A_ACTIVITY`` set to those files. The results
are listed below.

================================================  ==========================================
Views                                             Changed files against the earlier files
================================================  ==========================================
Six timing models (``*.lib``)                     Byte for byte equal
Three parasitics views (``*.spef``)               Equal but for the ``*DATE`` line
``sccd.lef``, ``sccd.v``, ``sccd_pg.v``           Byte for byte equal
``sccd_func.sdc``, ``sccd_shift.sdc``             Byte for byte equal
``sccd.gds``                                      Byte for byte equal
``logs/power.txt``, ``check.log``,                Byte for byte equal
``abstract.log``
================================================  ==========================================

The same fifteen views also equal those of the recorded build of revision
A's views in the same way. ``make handoff-compare`` with
``HANDOFF_A_SIGNOFF`` at run A2's reports gave a ``report.txt`` for revision
A that equals the recorded one, and the same holds for its ``spef_*.txt``
and ``abstract.txt``. The script's ``revisions`` report on the recorded
views of both revisions equals the recorded ``revisions.txt``. Revision B's
views were not built again. Its abstract, rebuilt by the changed
``scripts/abstract_antenna.py`` from the recorded router abstract and DEF,
equals its recorded ``sccd.lef``. ``make handoff-fault``,
``handoff-fault-power`` and ``handoff-compare-fault`` passed on revision A's
views.

3. Final Layout
===============

The views were built from the grade's final layout, the DEF of sign-off run
G8 (``900e93fd...``). That DEF was first built by ``make grade-final`` from
commit 44de02b in 2 min 14 s on eight threads, and the build of run G8 from
commit 3f9ed19 gave it again byte for byte. The views were compared with a
sign-off run of only the groups that they need, ``signoff run
signoff/sccd_140.toml -j 4 --only slack,clocks,power``, which passed all
three in 4 min 53 s on the same DEF.

That run stands for run G8. Its inputs (DEF, constraints, design
description, RTL and testbench) have run G8's hashes, its 44 figures equal
run G8's, and the files that the comparison reads from it equal run G8's but
for the ``*DATE`` line of each parasitics file and the path of the
constraint files in each ``sta.tsv``. The power runs took run G8's activity
(``19c3dece...``). The figures below therefore hold against run G8.

``make -o grade-final handoff-grade`` took 3 min 50 s and passed its view
check (15 passed, 0 failed), and ``make handoff-compare-grade`` took
4 min 32 s and passed. The views' figures against run G8 are listed below.

==========================================  ===================  ===================
Figure                                      Views                Run G8
==========================================  ===================  ===================
Worst setup / hold, func, slow (ns)         +0.477 / +0.157      +0.477 / +0.157
Worst setup / hold, func, fast (ns)         +2.123 / +0.049      +2.121 / +0.051
Worst setup / hold, shift, slow (ns)        +3.104 / +0.157      +3.104 / +0.157
Largest model arc against flat timing       2.8 ps               n/a
Latest ``clk`` sink, slow, less sign-off    -0.0882 ns, of       n/a
                                            which the port
                                            driver -0.0881
Workload power, typical (mW)                82.798 (OpenROAD),   83.034
                                            70.664 (router)
Leakage slow / typical / fast (uW)          74.601 / 15.653 /    15.653 (typical)
                                            34.707
==========================================  ===================  ===================

The workload took 378,972 ns against revision A's 442,048 ns, with
31,467 nJ against 31,459 nJ, so the power rose with the clock. The PINS
section of the grade's DEF equals revision A's entry by entry for all 278
pins, supply straps included, and ``scripts/pin_table.py`` gives the same
tables from both. The clock report (``make -o grade-final grade-clock-report
NUM_CORES=4``) gave a latest register arrival of 2.192 ns, a register skew of
0.201 ns and SRAM leads of 0.855 to 0.860 ns on the frame store and 0.810 to
0.853 ns on the banks, the same figures as the clock report of run G8's
build.

Each call of the final stage merges the GDS again. The views copied
``0c1f72a9...``, and run G8 checked ``c37468b2...``, merged later from the
same DEF. A record-by-record comparison of the two files finds them equal
but for the dates of the library and of its 352 structures.

4. Abstract of the Grade
========================

The first ``make handoff-grade`` stopped in the abstract check with two
lines.

.. code-block:: text

   FAIL s_axis_tdata[43]: the abstract gives ANTENNADIFFAREA 2.0154 on Metal3, the cells 2.0154 on Metal5
   FAIL s_axis_tdata[44]: the abstract gives ANTENNADIFFAREA 2.0154 on Metal3, the cells 2.0154 on Metal5

On both pins the router placed a diode (``ANTENNA_6`` and ``ANTENNA_4``)
next to the pin and joined it on Metal3 and below, while the pin's input
buffer lies 220 to 350 um away and is reached over Metal5. The router's
abstract writer states the diode's diffusion on Metal3 and the buffer's gate
on Metal5, which is where each joins the pin. The check stated every area on
the highest layer of the whole net, which held for every pin of revisions A
and B but not here.

``scripts/abstract_antenna.py`` now traces each net's routed wiring from
the pin's shape to each cell's pin shapes and states the gate and diffusion
areas on the highest layer along that path. Where no path is found it falls
back to the highest layer of the net and says so. On the final layout every
cell was reached, and the check agreed with the writer on all
statements (7 diodes, 85 diffusion and 186 gate statements). It was seen to
fail in both directions, as listed below.

==================================================  ===================================================
Bad input                                           Result
==================================================  ===================================================
Grade's router abstract, ``s_axis_tdata[43]``       FAIL on ``s_axis_tdata[43]``, diffusion stated on
diffusion raised from Metal3 to Metal5              Metal5 where the cells give Metal3, exit 1, by hand
Revision A's router abstract,                       FAIL on ``s_axis_tdata[45]``, diffusion stated on
``s_axis_tdata[45]`` diffusion lowered from         Metal3 where the cells give Metal5, exit 1, no LEF
Metal5 to Metal3 (``make handoff-fault-antenna``)   written, target exit 0
==================================================  ===================================================

5. Open
=======

- The grade is not signed off. Run G8 ends SIGNOFF OPEN on the testbench's
  run ``test=malformed,seed=14``, which fails at 7.142 ns (Grade Testbench
  Failure). The views and the comparison do not use that run, and the power
  check's workload passed.
- ``make handoff-compare-grade`` was not run on run G8's own folder. It ran
  on the three-group run of section 3, whose files equal run G8's as stated
  there.
- The raised diode of section 4 was tried by hand only, and no target
  covers it.
- Revision B's views were not built again in this build.
