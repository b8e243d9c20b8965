.. ============================================================================
.. R30_release.rst : release runs from an empty build folder
.. ============================================================================

=================================================
R30 Release Runs from an Empty Build Folder
=================================================

1 Changes since R29
===================

Nothing that makes a layout, a view or a constraint changed after R29 (record
of R28 and R29). The commits since add the top's own views to
``make signoff``, the hand-off, the memory plate check, ``patience = 3`` in
the top's sign-off configuration, the open item of the top's M4.W.3 markers
and the documents.

Two points of the sign-off command's notes on closing (``signoff help closing``),
for ASAP7, were checked against the flow before
this run, and neither called for a change:

- Each timing view is written in a session with one corner loaded
  (``flow/abstract.tcl``, run once a corner by ``make abstract-LEVEL`` and
  ``make views-pmc_top``). On the R29 build the views differ by corner as
  they should: the clock-to-output of the bank's ``mem_ar_valid`` at the
  smallest slew and load reads 284.4 ps in ``pmc_bank_ss.lib``, 213.4 ps in
  ``pmc_bank_tt.lib`` and 175.2 ps in ``pmc_bank_ff.lib``.
- The views are written from an SDC without ``set_driving_cell``: the
  abstract stage leaves out each level's ``drivers.sdc``, which holds the
  driving cells and loads.

2 The Open DRC Item Tried Again
===============================

The item ``pmc_top:drc:rule/M4.W.3`` stands in ``signoff/pending`` because
the top's DRC reads the memories inside the partitions without their LEF
pins (record of R28 and R29, section 4). The top's configuration named the
memories with a model only. A copy of it that also names each memory's LEF
from the platform (``lef = ".../asap7/lef/fakeram_256x128.lef"`` and so on)
was run on the R29 build:

- ``--only macros`` passed (11 of 11 items, 382 s), with the note for each
  memory that it is not placed at this level, so its views were not compared.
- ``--only drc`` was stopped once its 231 windows were written, 16 minutes
  in. Those windows were read with KLayout (merged M4, layer 40/0): 28 of
  the 231 hold the bank grid's 0.216 x 0.096 um M4 plates standing alone, 19
  to 58 in each and 991 in all, and none holds an M4 shape of 0.096 um height
  longer than 1 um, as a memory's supply stripe would be. The window from x
  293.3 to 304.3 um and y 18.9 to 30.0 um, which holds R29's first marker at
  (293.32, 24.86) um, has 28 such plates.

Naming the memories' LEFs at the top therefore does not change what its DRC
reads, and the copy was not committed. The pending row now says so. R30's
release run of the top gives the item again (section 4).

3 How It Ran
============

R30 is ``make -j 2 signoff THREADS=7 SIGNOFF_LEVEL_JOBS=8
SIGNOFF_JOBS_pmc_top=12 SIGNOFF_ARGS=--release``, started at 19:18:35 on
2026-12-21 at commit ``f0f7ad7`` from an empty build folder. Each level's
whole sign-off is therefore its release run, on the databases that the
hand-off copies.

A start of the same command with ``SIGNOFF_ARGS="--record --release"`` at
19:02 built every level to GDS and views, and each sign-off step then stopped
at once, as in R28, with ``SIGNOFF ERROR: CI and releases compare figures
with the record; write it in a run of your own``. The build folder was
emptied and the run started again with ``--release`` alone. The record check
of a release run compares the figures with ``runs/signoff.csv`` from R29.

The flow repeats with its pinned thread counts. The final ``metrics.txt``,
the DEF and the three timing views of every level equal R29's byte for byte,
and the GDS files differ from R29's only in the date records of the library
and of each structure (``BGNLIB``, ``BGNSTR``).

4 Release Runs
==============

Each level's whole run in R30 is its release run. The figures below come from
each level's ``report.json``; they equal R29's at every level.

========================  ===============  ===============  =================
Figure                    ``pmc_bank``     ``pmc_xlate``    ``pmc_top``
========================  ===============  ===============  =================
Verdict, ``--release``    SIGNOFF PASS     SIGNOFF PASS     SIGNOFF FAIL
Checks passed             29               29               29, drc failed
Setup WNS, SS             +12.8 ps         +32.0 ps         +34.3 ps
Hold WNS, FF              +3.7 ps          +13.2 ps         +13.8 ps
IR drop, VDD and VSS      0.62%, 0.53%     0.50%, 0.74%     0.68%, 0.79%
Power, workload at TT     51.2 mW          36.0 mW          254.1 mW
Mutants, all and control  87%, 95%         93%, 70%         90%, 85%
DRC markers (not stock)   0                0                1,722 (M4.W.3)
Clock latency, skew       201 ps, 28.6 ps  241 ps, 19.1 ps  388 ps, 46.2 ps
Placed cells              21,137           22,429           57,859
Record, within 2%         18 of 18         18 of 18         19 of 19
Whole run                 41 min, 8 jobs   44 min, 8 jobs   88 min, 12 jobs
========================  ===============  ===============  =================

The top's four timing checks that ran past the 60-minute time-out in R29
passed in its whole run with ``patience = 3``, and the run took 88 minutes
in all. Its one failing check is the open DRC item, which a release run does
not allow:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 3290 s
   PASS  exceptions   3 of 3 items passed, 4966 s
   PASS  constrained  19 of 19 items passed, 4968 s
   PASS  clocks       16 of 16 items passed, 4968 s
   PASS  sdc          21 of 21 items passed, 4972 s
   FAIL  drc          3 of 4 items passed, 5070 s
           fail rule/M4.W.3: 1722 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (293.54, 24.86) in pmc_top, (293.32, 24.86) in pmc_top, (293.82, 25.25) in pmc_top and 1719 more; stock blocks have none [open: tool: the top's DRC reads the memories inside the partitions' cells without their LEF pins, ...]
           note: the deck ran on 231 of the die's 1152 windows; --seed draws others
           note: 311239 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  routing      6 of 6 items passed, 5289 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL pmc_top (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults

The partitions' release runs end as follows:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2315 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_64x28, fakeram_256x128
           note: the deck ran on 36 of the die's 144 windows; --seed draws others
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pmc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pmc_xlate: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The bank's DRC notes that it takes its memories as their LEF pins. The top's
DRC gives no such note, for the memories nor for the partitions, which
matches the cause entered in the pending row. The count and the first three
places of the markers equal R29's.

5 Flat Timing, Own Checks and Hand-off
======================================

``make signoff`` went on to flat timing, the own checks and the top's
floorplan check after the top's run, and every one passed with R29's
figures. Its exit status is 1 because the top's sign-off failed
(``build/signoff/failed.txt``: ``signoff-pmc_top failed``).

.. code-block:: text

   flat  ss func   setup 10.0 ps  hold 27.9 ps  limit 0  PASS
   flat  ff func   setup 178.4 ps  hold 10.5 ps  limit 0  PASS
   flat  ss shift  setup 165.0 ps  hold 27.9 ps  limit 0  PASS
   flat  ff shift  setup 541.0 ps  hold 10.5 ps  limit 0  PASS
   ir  rail        1.54%  top and pmc_xlate  limit 3.0%  PASS
   memory plates  pmc_bank   2820 plates of even height, 0 off a memory pin,  940 memory pins  limit 0 off  PASS
   cells  total       136851      plan 138000  difference  -1149 (-0.8%)  limit 5%  PASS
   clock  skew, 47871 sinks               59.4 ps         limit 100 ps      PASS
   floorplan check: passed

The five worst flat paths each way are those of R29 (record of R28 and R29,
section 4), since the netlists and extractions are the same files.

The checks below ran on the R30 build while the sign-off runs went on:

==========================================  ============================================
Run                                         Result
==========================================  ============================================
``make flat-timing-bad-case``               fails as it should: setup -360.0 ps at SS
``make check-bad-cases``                    10 of 10 fail as expected
``make handoff``, ``make check-handoff``    61 files, 1,393.5 MB, PASS; the manifest
                                            names each level's release run
``make check-handoff-bad-case``             fails as it should (missing FF view)
==========================================  ============================================

6 Plain Run of the Top
======================

A plain whole run of the top, ``signoff run signoff/pmc_top.toml -j 12 --out
build/signoff-open/pmc_top``, was started on the R30 build at 22:20, after
the release runs, to show the verdict that ``make signoff`` gives without
``--release``. It took 94 minutes and ended:

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 4944 s
   PASS  exceptions   3 of 3 items passed, 5399 s
   PASS  clocks       16 of 16 items passed, 5400 s
   PASS  constrained  19 of 19 items passed, 5401 s
   PASS  sdc          21 of 21 items passed, 5406 s
   PASS  routing      6 of 6 items passed, 5637 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN pmc_top (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults

Every failure of the top is therefore on the pending list, and the only item
that keeps it from SIGNOFF PASS is the open DRC row.


7 Open
======

- ``pmc_top:drc:rule/M4.W.3`` stays in ``signoff/pending`` as a fault of the
  sign-off command, tried again in section 2. The block is not signed off.
- The top's LEF gives the ends of its M1, M2 and M8 supply shapes at the west
  and east edges as pins beside the M9 straps, and its Liberty views keep the
  arcs to ``scan_out[19:0]`` in func mode (Buchite-PMC Integration Notes,
  sections 6.1 and 8).
