.. ============================================================================
.. R31_memory_vias.rst : the bank's memory supply vias, and release runs
.. ============================================================================

=========================================================
R31 The Bank's Memory Supply Vias, and the Release Runs
=========================================================

1 Changes since R30
===================

R30's release run of the top failed on one class, 1,722 markers of rule
M4.W.3 inside the four bank copies (R30 Release Runs from an Empty Build
Folder, section 4). It stood in ``signoff/pending`` as a fault of the sign-off
command, because the top's DRC reads the memories inside the partitions
without their LEF pins. This was the third attempt on that row. It looked
again at why the plates stand alone, and found a cause in the layout that
can be mended at the level that draws it. The commits since R30 are:

===========  ================================================================
Commit       Change
===========  ================================================================
``d21e62b``  The bank's grid script redraws each memory supply via with M4
             on its two cuts alone (``flow/pdn_partition.tcl``); the
             Buchite-PMC Design Specification, section 10.3, says why.
``2fa17ef``  ``make check-memory-plates`` takes every M4 plate of a supply via
             over a memory, not only those of even height, and each must lie
             in one of the memory's M4 supply pins.
``888f85a``  The comment of that check's make target says what it holds.
``33ad25c``  The open item is removed with ``signoff/pending``, which held
             only that row, and the README says so.
===========  ================================================================

The translator, the top, the constraints and the RTL did not change.

2 Cause and Fix
===============

2.1 Cause
---------

Where one of the bank's 0.216 um M5 supply straps crosses a memory's 0.096 um
M4 supply bar, the grid generator takes the kit's via rule for that width
(``M5_M4widePWR0p864`` in the kit's technology LEF) and makes the via
``via4_5_216_96_2_1_250_58``: two bar cuts of 0.216 x 0.024 um, 0.034 um
apart, under an M5 plate of 0.216 x 0.082 um and an M4 plate of 0.216 x
0.096 um, as tall as the bar (``ENCLOSURE 0 7`` in the bank's DEF). That
height is four times M4's minimum width of 0.024 um, and rule M4.W.3 forbids
an M4 shape whose vertical width is an even multiple of it. Merged with the
memory's bar, the plate is part of a long stripe and legal; standing alone,
as the top's DRC sees it with the memories two levels down left empty, it is
a marker at each of its short edges. The 2,820 such vias of a bank gave
1,722 markers in the top's 231 sampled windows in R29 and R30.

R26's bank and today's translator have 0.12 um straps, for which the grid
generator takes the kit's fixed via ``VIA45_1_2_58_58``: two cuts side by
side under one M4 plate of 0.104 x 0.024 um, which is legal on its own. That
is why R26's top gave no such marker, which R29 had left unanalysed.

2.2 Probes
----------

The probes below were run on the R30 inputs. Their scripts and outputs were
kept in a scratch folder outside the repository, which a machine restart
emptied; the figures are those noted when they ran.

- The grid generator's ``-max_rows 1`` for that via rule still gave an M4
  plate 0.096 um tall (``ENCLOSURE 0 36`` on one cut), so it was dropped.
- A small GDS with one via each of several forms, on an empty M4, was run
  through the flow's own KLayout deck for the kit. Only the via as the grid
  generator draws it gave M4.W.3. One cut under a 0.072 um plate, two 0.024 um
  plates 0.048 um apart, and two cuts each under its own 0.024 um plate gave
  no marker.

2.3 Fix
-------

After the grid is made, ``flow/pdn_partition.tcl`` looks at every via of the
partition whose M4 is one box of a height that is an even multiple of the
minimum width, with two or more V4 cuts. It defines a copy of each,
``<name>_split``, with the same cuts and M5 plate and with M4 on each cut
alone (two boxes 0.216 x 0.024 um, 0.034 um apart), and swaps it in on every
supply wire of VDD and VSS. The cuts, the M5 and, once the memory's bar is
merged in, the M4 are the same metal as before. The bank's floorplan log
gives::

   pdn: via via4_5_216_96_2_1_250_58, M4 plate 0.096 um tall, drawn as via4_5_216_96_2_1_250_58_split with 2 cuts
   pdn: 2820 memory supply vias drawn with M4 on each cut

The translator has no such via, and its grid is unchanged.

2.4 Side build
--------------

The fix was tried on a side build from R30's inputs with it, before any
whole run. Its build folder was lost in the same machine restart, and the
figures are those noted at the time.

- The flow's timing, metrics, router, antenna and electrical reports of all
  three levels equal R30's byte for byte: the split changes no routing track
  and no timing.
- ``signoff run signoff/pmc_bank.toml --only
  macros,grid,routing,power,ir,drc,lvs`` passed all seven checks, with IR
  drop 0.62% and 51.154 mW as in R30, no DRC marker outside the stock
  classes and 16,216 in them.
- ``signoff run signoff/pmc_top.toml --only drc,lvs``: LVS passed (7 of 7
  items, 2,198 s). DRC was stopped after 90 of its 231 windows had been
  judged, with no M4.W.3 marker in them. In the 28 windows that held R30's
  markers, merged M4 has no box shorter than 0.5 um of even height, where
  R30's window 152 alone had 28.
- The flow's KLayout deck on windows 152 and 189 of both builds: the one
  difference is M4.W.3, 56 markers to 0 and 116 to 0.
- ``make check-memory-plates`` (reworked in ``2fa17ef``): the bank has 5,640
  plates over its memories, none of even height and none off a pin (940
  pins); the translator 2,640, none off a pin (660 pins). Its bad case fails
  with 5,256 plates off a pin. On R30's bank it finds 2,820 plates, all of
  even height and all on a pin.

With the cause mended in the layout, the pending row was removed
(``33ad25c``), so the release runs of R31 judge M4.W.3 like any other rule.

3 How It Ran
============

R31 is ``make -j 2 signoff THREADS=7 SIGNOFF_LEVEL_JOBS=8
SIGNOFF_JOBS_pmc_top=12 SIGNOFF_ARGS=--release``, from an empty build folder
at commit ``33ad25c``. Each level's whole sign-off is therefore its release
run, and its record check compares the figures with ``runs/signoff.csv``
from R29.

A first start of this command, at 02:02:55 on 2026-12-22, was cut off by a
machine restart during the top's sign-off, and its build folder was lost
with it. By then the bank and the translator had given SIGNOFF PASS in
release runs of 50 and 51 minutes with R30's figures, and the top had passed
14 checks. None of its figures are used here. The command was started again
from an empty build folder at 04:52:46 on the same commit, and ran whole:

=========================================  ==========  ==========  ======================
Step                                       Start       End         Result
=========================================  ==========  ==========  ======================
Flow of all levels, to GDS and views       04:52:46    04:58:02    every stage built
Sign-off, ``pmc_bank``                     04:53:44    05:16:06    SIGNOFF PASS, 22 min
Sign-off, ``pmc_xlate``                    05:16:10    05:40:25    SIGNOFF PASS, 24 min
Sign-off, ``pmc_top``                      05:40:30    06:30:39    SIGNOFF PASS, 50 min
Flat timing, own checks, floorplan check   06:30:39    06:31:28    every one PASS
=========================================  ==========  ==========  ======================

``make signoff`` ended without an error: its log holds no make error, and
``build/signoff/failed.txt``, which a failing level writes, was not made. It
took 1 h 39 min from an empty build folder to the last check.

3.1 Against R30
---------------

R30's build was lost too, so R30's flow was built again at its commit
``f0f7ad7`` in a folder of its own (``make abstract-pmc_bank
abstract-pmc_xlate views-pmc_top`` and ``make flat-timing``, ``THREADS=7``)
and compared with R31 file by file:

- The flow's reports of every stage and level (``*.txt``), the DEFs, SPEFs,
  LEFs and timing views of the translator and the top, the top's own views,
  and the bank's SS and FF views and LEF are the same files, but for the
  CPU time and memory peak lines of each level's ``synth/results.txt`` and
  of the top's ``route/wiring.txt``.
- The bank's DEFs differ only in the via: 2,820 supply wire shapes name
  ``via4_5_216_96_2_1_250_58_split`` where R30's named the via without the
  suffix, and the new via is defined.
- The bank's extraction differs in 11 coupling capacitances, each in the
  sixth significant digit (``7.90483e-05`` to ``7.90484e-05``, for example),
  and its TT view in one table value, 267.39 to 267.4 ps.
- The GDS files differ, the bank's in the via and every level's in its date
  records, and the top's because it holds the bank.
- The flat timing reports of all four runs (``build/flat/*/``) are the same
  files; only the logs differ, in the folder they name.

4 Release Runs
==============

Each level's whole run in R31 is its release run. The figures below come
from each level's ``report.json``; they equal R30's at every level, and the
top's DRC no longer gives M4.W.3.

========================  ===============  ===============  =================
Figure                    ``pmc_bank``     ``pmc_xlate``    ``pmc_top``
========================  ===============  ===============  =================
Verdict, ``--release``    SIGNOFF PASS     SIGNOFF PASS     SIGNOFF PASS
Checks passed             29               29               30
Setup WNS, SS             +12.8 ps         +32.0 ps         +34.3 ps
Hold WNS, FF              +3.7 ps          +13.2 ps         +13.8 ps
IR drop, VDD and VSS      0.62%, 0.53%     0.50%, 0.74%     0.68%, 0.79%
Power, workload at TT     51.2 mW          36.0 mW          254.1 mW
Lines, branches covered   99.3%, 99.0%     97.7%, 96.8%     98.8%, 98.6%
Mutants, all and control  87%, 95%         93%, 70%         90%, 85%
Router markers            0                0                0
DRC markers (not stock)   0                0                0
DRC markers, stock rules  16,216           15,728           311,239
Clock latency, skew       201 ps, 28.6 ps  241 ps, 19.1 ps  388 ps, 46.2 ps
Placed cells              21,137           22,429           57,859
Record, within 2%         18 of 18         18 of 18         19 of 19
Whole run                 22 min, 8 jobs   24 min, 8 jobs   50 min, 12 jobs
========================  ===============  ===============  =================

The top's run ends as follows:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2794 s
           note: the deck ran on 231 of the die's 1152 windows; --seed draws others
           note: 311239 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  exceptions   3 of 3 items passed, 2809 s
   PASS  clocks       16 of 16 items passed, 2810 s
   PASS  constrained  19 of 19 items passed, 2810 s
   PASS  sdc          21 of 21 items passed, 2813 s
   PASS  routing      6 of 6 items passed, 3008 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pmc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's DRC ran on 231 of the die's 1,152 windows, as in R30, and its marker file
(``build/signoff/pmc_top/drc/violations.txt``) holds no M4.W.3 line. Its
311,239 markers in stock classes are as many as R30's, so the fix added no
marker of any other rule there. The partitions end:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1180 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_64x28, fakeram_256x128
           note: the deck ran on 36 of the die's 144 windows; --seed draws others
           note: 16216 markers lie in 8 rules that stock blocks break too, and are not judged
   SIGNOFF PASS pmc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pmc_xlate: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

5 Flat Timing and Own Checks
============================

Flat timing, the own checks and the top's floorplan check passed with R30's
figures:

.. code-block:: text

   flat  ss func   setup 10.0 ps  hold 27.9 ps  limit 0  PASS
   flat  ff func   setup 178.4 ps  hold 10.5 ps  limit 0  PASS
   flat  ss shift  setup 165.0 ps  hold 27.9 ps  limit 0  PASS
   flat  ff shift  setup 541.0 ps  hold 10.5 ps  limit 0  PASS
   ir  rail        1.54%  top and pmc_xlate  limit 3.0%  PASS
   memory plates  pmc_bank   5640 via plates over 8 memories, 0 of even height, 0 off a memory pin,  940 memory pins  limit 0 off  PASS
   memory plates  pmc_xlate  2640 via plates over 6 memories, 0 of even height, 0 off a memory pin,  660 memory pins  limit 0 off  PASS
   cells  total       136851      plan 138000  difference  -1149 (-0.8%)  limit 5%  PASS
   clock  skew, 47871 sinks               59.4 ps         limit 100 ps      PASS
   floorplan check: passed

The five worst flat paths each way, in func mode, from ``worst_setup.txt`` at
SS and ``worst_hold.txt`` at FF of R31's flat run:

======  ================================================  ==================================================  ========
Check   Start                                             End                                                 Slack
======  ================================================  ==================================================  ========
setup   ``u_port1.cl_rsp_data[181]`` (QN)                 ``cl1_rsp_data[181]`` (output)                      10.0 ps
setup   ``u_bank3/head[2]`` (QN)                          ``u_bank3/g_data[2].u_data.u_macro/wd_in[97]``      27.4 ps
setup   ``u_bank0/head[2]`` (QN)                          ``u_bank0/g_data[2].u_data.u_macro/wd_in[97]``      27.4 ps
setup   ``u_bank1/head[2]`` (QN)                          ``u_bank1/g_data[2].u_data.u_macro/wd_in[97]``      27.4 ps
setup   ``u_bank2/head[2]`` (QN)                          ``u_bank2/g_data[2].u_data.u_macro/wd_in[97]``      27.4 ps
hold    ``u_bank2/tag_word[2][16]`` (QN)                  ``u_bank2/tag_word[2][3]`` (SI)                     10.5 ps
hold    ``u_bank0/tag_word[2][16]`` (QN)                  ``u_bank0/tag_word[2][3]`` (SI)                     10.5 ps
hold    ``u_bank3/tag_word[2][16]`` (QN)                  ``u_bank3/tag_word[2][3]`` (SI)                     10.5 ps
hold    ``u_bank1/tag_word[2][16]`` (QN)                  ``u_bank1/tag_word[2][3]`` (SI)                     10.5 ps
hold    ``u_bank2/sts_wb_pointer[12]`` (QN)               ``u_bank2/sts_wb_pointer[11]`` (SI)                 11.3 ps
======  ================================================  ==================================================  ========

These are R29's paths, as the flat reports are the same files.

The checks below ran on the R31 build while the sign-off runs went on, or
after them:

==========================================  ============================================
Run                                         Result
==========================================  ============================================
``make picture-LEVEL``, each level          pictures in ``runs/pictures/``; the bank's
                                            and the top's were redrawn
``make check-bad-cases``                    10 of 10 fail as expected; the memory plate
                                            case with 5,256 plates off a pin
``make flat-timing-bad-case``               fails as it should: setup -360.0 ps at SS
``make handoff``, ``make check-handoff``    61 files, 1,393.5 MB, PASS, at ``335b8f9``
                                            with a clean tree; the manifest names each
                                            level's release run
``make check-handoff-bad-case``             fails as it should (missing FF view)
==========================================  ============================================

A rehearsal of ``.ci/run`` on a fresh clone of ``335b8f9`` (``33ad25c`` and
the pictures), with ``env -i``, an empty ``HOME`` and an empty build folder,
passed in 1,617 s (26 min 57 s), beside the top's sign-off (load average 11
to 12). The first start's rehearsal, on a clone of ``33ad25c`` beside the
partitions' sign-offs, had passed in 48 min 34 s.

The commits after ``33ad25c`` change only the pictures, this record, the
table of runs and the documents. At ``4f522bb``, ``make -q`` finds the final
stage of every level, both partitions' views and the top's views up to date
on the R31 build, since each stage's key is taken from the content of its
inputs.

6 Open
======

- The top's LEF gives the ends of its M1, M2 and M8 supply shapes at the west
  and east edges as pins beside the M9 straps, and its Liberty views keep the
  arcs to ``scan_out[19:0]`` in func mode (Buchite-PMC Integration Notes,
  sections 6.1 and 8).
- CI takes 27 to 49 minutes in the rehearsals against its aim of 20.
- The probe scripts of section 2.2 and the side build of section 2.4 were not
  kept; their figures stand as noted when they ran.
