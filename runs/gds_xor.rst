.. ============================================================================
.. gds_xor.rst   XOR of the revisions below Metal1
.. ============================================================================

====================================
XOR of the Revisions below Metal1
====================================

1. Check
========

Revision B may differ from revision A only on Metal1 to Metal5 and their
vias, so the two GDS files must be identical on every layer below Metal1.
``make xor`` compares ``build/pnr/sccd.gds`` with the revision B GDS
(``XOR_B``, default ``build/eco/sccd.gds``) and passes only when every XOR
is empty. ``make xor-fault`` moves one standard cell in a copy of revision A
and passes only when the XOR fails inside that cell's old and new place.
Both flatten the top cell ``sccd`` and run KLayout's tiling processor on 4
threads with 125 um tiles.

2. Layer Query
==============

The layers come from the kit's KLayout layer table (``sg13g2.lyp``), which
opens with the base process, front end first, and reaches Metal1 as its
first interconnect layer. Every layer that the table names ahead of Metal1
counts as below Metal1, with all the purposes that the table gives it, except
text, label and boundary. Metal1 and everything above it, their pin, text and
resistor purposes, the marker layers and ``prBoundary`` fall outside the rule.

The query gives 41 of the table's 377 entries. They are the drawing, pin,
net, block, fill, mask and OPC purposes of Substrate, Activ, GatPoly, PolyRes,
NWell, nBuLay, PWell, pSD, nSD, SalBlock, ThickGateOx and Cont. A layer of
the query is compared when it holds shapes in either file or when the kit's
own layouts of the block's cells draw it. The last condition makes the check
fail when a layer that the cells must carry is missing from both files, as
after a GDS merge without cell layouts. For revision A the five layers
below are compared, and the table gives their drawn area.

=================  =========  ================  ===========================
Layer              GDS        Area (um2)        Drawn by
=================  =========  ================  ===========================
Activ.drawing      1/0        1,016,068.677     standard cells, SRAMs
GatPoly.drawing    5/0        610,753.659       standard cells, SRAMs
NWell.drawing      31/0       1,524,643.317     standard cells, SRAMs
pSD.drawing        14/0       1,493,485.671     standard cells, SRAMs
Cont.drawing       6/0        142,494.112       standard cells, SRAMs
=================  =========  ================  ===========================

Revision A's GDS holds 29 more layers, none of them compared: Metal1 to
TopMetal1 with their vias, pin, text and resistor purposes, the marker layers
DigiBnd.drawing (16/0), SRAM.drawing (25/0) and Recog.diode (99/31), the text
layer TEXT.drawing (63/0) and prBoundary.boundary (189/4). None of its layers
is missing from the table.

3. Runs
=======

The runs below used the revision A GDS in ``build/pnr`` (75,392,718 bytes).
Times are wall-clock times of the whole command, on 4 threads.

=============================  ================================  =====  =======
Run                            Result                            Time   Memory
=============================  ================================  =====  =======
A against A, 125 um tiles      PASS, 5 layers                    71 s   0.79 GB
A against A, 250 um tiles      PASS, 5 layers                    80 s   n/a
A against A, 500 um tiles      PASS, 5 layers                    88 s   2.1 GB
A against one moved cell       XOR FAIL on 5 of 5, target PASS   77 s   0.75 GB
=============================  ================================  =====  =======

The first row is ``make xor XOR_B=build/pnr/sccd.gds`` and the last is
``make xor-fault``. The two middle rows ran the script alone with ``--tile``.
The 125 um tile was kept because it was the fastest of the three and used
the least memory. The PASS line of A against A reads::

  PASS 5 layers below Metal1 identical over 2265.12 x 1515.78 um (3.433 mm2), 71 s

4. Moved Cell
=============

The fault copy moves the instance of ``sg13g2_nand2_1`` nearest the middle of
the block by 3 um to the east. Every compared layer differs, and the extent
of the differences lies inside the cell's old and new place, as the target
requires. The report reads::

  MOVED sg13g2_nand2_1 at (1131.600, 736.880; 1134.000, 741.270) by (3.000, 0.000) um
  DIFF Activ.drawing          1/0     4 shapes, 3.251 um2, at (1132.80, 738.06) ...
  DIFF GatPoly.drawing        5/0     4 shapes, 1.658 um2, at (1132.39, 738.99) ...
  DIFF NWell.drawing          31/0    1 shapes, 2.362 um2, at (1132.80, 739.67)
  DIFF pSD.drawing            14/0    1 shapes, 3.275 um2, at (1132.80, 739.78)
  DIFF Cont.drawing           6/0     38 shapes, 0.875 um2, at (1132.29, 737.85) ...
  EXTENT 1131.910 737.020 1136.600 740.960
  FAIL 5 of 5 layers below Metal1 differ, 73 s
  PASS xor-fault, differences inside the moved cell

The checks that guard against a run that cannot compare were seen to fail
once each: a layer table without Metal1 (``FAIL the layer table gives no
layer below Metal1``), both files with GatPoly deleted (``FAIL
GatPoly.drawing 5/0 is in neither layout``), a missing top cell and a missing
file. The check of the extent failed when given the area of another place.

5. Revision B
=============

``make xor`` compares revision B's signed-off GDS with revision A's in every
``make signoff-b``. The run of release 1.1 below read the GDS of sign-off run
B5 (``63aa4caf...``, Sign-off of Revision B, section 4) and passed on the same
five layers, with every area equal to revision A's. Its last line reads::

  PASS 5 layers below Metal1 identical over 2264.16 x 1515.78 um (3.432 mm2), 62 s

Release 1.0's GDS passed in the same way in run B3's call.

6. Open Items
=============

The marker layers (DigiBnd, SRAM, Recog) are not mask layers and are left
out, although a moved cell or macro would change them too. The
special-module front-end layers of the table (the bipolar, LDMOS and isolated
well layers) follow Passiv in the table and fall outside the rule. None of
them is in either file, and the script lists any such layer as not compared.
