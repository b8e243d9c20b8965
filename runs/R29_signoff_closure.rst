.. ============================================================================
.. R29_signoff_closure.rst : make signoff from an empty build folder
.. ============================================================================

=================================================
R28 and R29 Sign-off from an Empty Build Folder
=================================================

1 Changes since R26
===================

R26 left the top failing on two V0.M1.AUX.3 markers and its IR drop at the
partitions' nodes (record of R25 and R26). The changes below went in before
this run.

- Power grid of both levels (record of R27, Buchite-PMC Design
  Specification, section 10): a partition's supply pins are the stretches of
  its M5 straps under the top's M8 straps, M8 runs on an 8 um pitch, the
  bank's straps are 0.216 um wide with a pair on the west tag memories'
  centre line, and the bumps stand in a 33.6 um checkerboard, 49 a rail.
- The router keeps off M1 at every level, as the kit's stock flow routes.
  The R26 markers lay where a router M1 wire met a cell's M1 pin beside its
  V0, so that the M1 there was wider than the V0. The R24 bank marker was of
  the same class.
- The top's hold aim on the routes is 15 ps (was 10), since flat timing read
  its worst input port 9 ps below the flow at FF.
- The ECO stage may swap the flavour of a dont_touch cell. Its first build
  stopped there on a scan-out port buffer (ODB-0368).
- The plan's cell count, the utilization band of 1 point, the CI early runs
  on netlists and the hand-off step, none of which change the layout.

2 How It Ran
============

R28
---

``make -j 2 signoff THREADS=7 SIGNOFF_LEVEL_JOBS=12`` started at 59ab0b8 from
an empty build folder and built every level to GDS and views. Its sign-off
steps stopped at once, because the sign-off command does not take
``--record`` and ``--release`` together (``SIGNOFF ERROR: CI and releases
compare figures with the record; write it in a run of your own``). The same
``make signoff`` was started again in that folder with ``--record`` alone; it
found every stage built and ran the partitions' whole runs, which gave
SIGNOFF PASS at ``pmc_bank`` and ``pmc_xlate``. The machine was shut down
during the top's whole run, after its checks from ``lock`` to ``ir`` had
passed and before ``drc`` had ended, and the build folder was lost with it.
Two earlier starts of the same day, at 7833534 and 3d4425b, stopped in the
top's grid check and in the ECO stage, and led to the partition pin fix of
49dbe19 and the ECO fix of section 1.

R29
---

``make signoff`` was changed at 2eb9910 so that a partition's whole run starts
once its views are built and goes on beside the next level's flow, still one
whole run at a time, in the order bank, translator, top. Nothing that makes a
layout changed. R29 is
``make -j 2 signoff THREADS=7 SIGNOFF_LEVEL_JOBS=8 SIGNOFF_JOBS_pmc_top=12
SIGNOFF_ARGS=--record``, started at 2eb9910 from an empty build folder at
12:17 on 2026-12-21. Every level was at GDS and views 15 minutes later.

The flow repeats exactly with its pinned thread counts: the final metrics of
R29 equal those of R28 at every level (top setup +29.9 ps at SS, hold +15.1 ps
at FF, 57,859 cells; bank 21,137 cells; translator 22,429 cells), and the
partitions' sign-off figures equal R28's (section 4).

3 DRC Markers of R26
====================

Both markers were reproduced on 4 x 4 um clips of the R26 GDS with the kit's
deck, one each, and no library cell gives the rule on its own. The shapes at
the markers were:

==========  ================================  ======================================================
Marker      Cell and pin                      Shapes at the V0
==========  ================================  ======================================================
257.877,    ``_40086_`` AO21x1 (R, N), A1     the pin's horizontal M1 finger, flush with the V0 at
4.995                                         top and bottom; two router M1 wires from the V0 up and
                                              down to V1s on the M2 tracks at 4.977 and 5.013 um
241.782,    ``_39786_`` OAI21x1 (L, FS), A2   the pin's finger; router M1 wires 3 nm east of the V0
0.944                                         up and down to V1s at 0.927 and 0.963 um, joined to the
                                              pin body by 7 nm patches
==========  ================================  ======================================================

The router entered each pin at the centre of its finger, on an M1 track
between the row's two M2 tracks, and ran M1 both ways to a V1 on each side.
Its wires then cover the V0's top and bottom edges, so no V0 edge lies on the
M1 boundary, which the rule needs. Over the whole R26 top, 2,047,002 cell V0s
touch router M1. 615 finger V0s have router M1 on one side only, which is
legal, and these two alone are crossed on both sides. The R24 bank marker had
the same shapes on the same pin of an OAI21x1. A route that crosses a finger
comes and goes with rerouting: ``_39786_`` was swapped from R to L by the
timing repair on the routes of R26, and its net took the branch that R25's
route did not.

On a copy of the routed R26 top, the 1,313 nets of the cells in a
28 x 10 um window round both markers were routed again, and the window was
put through the deck:

=============================================  ===================
Router setting                                 V0.M1.AUX.3 markers
=============================================  ===================
R26 route                                      2
same settings, routed again                    1
signal layers M2 and up (the fix)              0
detailed routing with M2 as its bottom layer   0
=============================================  ===================

The fix keeps the router off M1 at every level. The comments in the level
scripts say "beside its V0", where the exact relation is a crossing of the
finger on both sides of its V0; they are left as they are, since a change
would rebuild every level. The GDS merge also stores each library cell three
times over, once from the kit and once from each partition's GDS, with equal
shapes, which makes the top's GDS larger than it needs to be.

4 Result
========

The whole runs of R29 are summarised below, from each level's
``report.json``. The partitions' figures equal those of R28.

========================  ===============  ===============  =================
Figure                    ``pmc_bank``     ``pmc_xlate``    ``pmc_top``
========================  ===============  ===============  =================
Verdict                   SIGNOFF PASS     SIGNOFF PASS     SIGNOFF FAIL
Setup WNS, SS             +12.8 ps         +32.0 ps         +34.3 ps
Hold WNS, FF              +3.7 ps          +13.2 ps         +13.8 ps
IR drop, VDD and VSS      0.62%, 0.53%     0.50%, 0.74%     0.68%, 0.79%
Power, workload at TT     51.2 mW          36.0 mW          254.1 mW
Lines, branches covered   99.3%, 99.0%     97.7%, 96.8%     98.8%, 98.6%
Mutants, all and control  87%, 95%         93%, 70%         90%, 85%
Router markers            0                0                0
DRC markers (not stock)   0                0                1,722
Clock latency, skew       201 ps, 28.6 ps  241 ps, 19.1 ps  not reported
Placed cells              21,137           22,429           57,859
Whole run                 46 min, 8 jobs   40 min, 8 jobs   109 min, 12 jobs
========================  ===============  ===============  =================

The top failed two ways. Its DRC gave 1,722 markers of one rule that stock
blocks do not break, and four timing checks could not run:

.. code-block:: text

   fail drc/rule/M4.W.3: 1722 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (293.54, 24.86) in pmc_top, (293.32, 24.86) in pmc_top, (293.82, 25.25) in pmc_top and 1719 more; stock blocks have none
   error clocks, sdc, constrained, exceptions: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see .../signoff/pmc_top/timing/func/SS/audit.log
   SIGNOFF FAIL pmc_top (not signed off): 24 passed; failed: drc, clocks, sdc, constrained, exceptions; not applicable: frozen, antenna, rebuilt, faults, record

Every M4.W.3 marker lies in a bank copy, none in the translator or the top's
own area. Each is the short edge of a 0.216 x 0.096 um M4 plate of a two-cut
via (``VIA_via4_5_216_96_2_1``) from one of the bank's 0.216 um M5 straps down
to a memory's M4 supply stripe, which is 0.096 um tall (``fakeram_256x128``
VSS from 0 to 0.096 um, for example). The first marker, at (293.319 to
293.535, 24.816 to 24.912) um, is such a plate on the lowest VSS stripe of
``u_bank2/g_data[2].u_data.u_macro``. In the bank's own run the sign-off takes
the memories as their LEF pins, the plates merge into the stripes, and no
marker is given. In the top's run the memories two levels down stay empty,
and each plate stands alone with a height of four minimum widths. R26's top,
whose banks had the earlier grid, gave no such marker. Why the earlier grid
gave none was not analysed. The translator's vias give no plate of even
height.

This is a fault of the sign-off command's reading of nested black boxes, not
of the layout, so the item stands in ``signoff/pending`` with a reason that
starts with ``tool:``. ``make check-memory-plates`` stands in: it takes every
M4 plate of a grid via in a partition's GDS whose height is an even multiple
of 0.024 um and looks for a memory's M4 supply pin, placed as in the DEF,
that holds it. On the R29 build it finds 2,820 such plates in the bank, all
on a memory pin, and none in the translator. Its bad case, the memory LEF with
the stripes cut to 0.1 um, fails with 2,628 plates off a pin.

The timing audit of the top, which the clock, constraint, exception and SDC
checks share, was stopped by the command's time-out of 60 minutes, its log
filled with ``STA-1010 No common period was found between clocks clk and
apb_clk``. The top's configuration now sets ``patience = 3``. Those four
checks were run again alone on the R29 build with ``--only`` and ``--record``
(section 5).

Flat timing, the own checks and the top's floorplan check passed:

.. code-block:: text

   flat  ss func   setup 10.0 ps  hold 27.9 ps  limit 0  PASS
   flat  ff func   setup 178.4 ps  hold 10.5 ps  limit 0  PASS
   flat  ss shift  setup 165.0 ps  hold 27.9 ps  limit 0  PASS
   flat  ff shift  setup 541.0 ps  hold 10.5 ps  limit 0  PASS
   ir  rail        1.54%  top and pmc_xlate  limit 3.0%  PASS
   cells  total       136851      plan 138000  difference  -1149 (-0.8%)  limit 5%  PASS
   clock  skew, 47871 sinks               59.4 ps         limit 100 ps      PASS
   floorplan check: passed

Flat hold at FF rose from +1.5 ps (R26) to +10.5 ps, and flat setup at SS fell
from +34.1 ps to +10.0 ps, on ``cl1_rsp_data[181]``. The five worst paths each
way, in func mode, are given below from the flat run's ``worst_setup.txt`` at
SS and ``worst_hold.txt`` at FF.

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

5 Runs on the R29 Build
=======================

The runs below were made on the R29 build after ``make signoff``, one whole
run at a time, at commits that change no stage of the layout.

==========================================  =====================  ============================================
Run                                         Time                   Result
==========================================  =====================  ============================================
``pmc_top --only clocks,sdc,constrained,``  80 min, 12 jobs        PASS, 4 of 4 checks; ``clk`` mean 388.2 ps
``exceptions --record``, patience 3                                at SS, skew 46.2 ps, port skew 14.0 ps
``pmc_bank --release``                      43 min, 10 jobs        SIGNOFF PASS, 29 passed
``pmc_xlate --release``                     36 min, 10 jobs        SIGNOFF PASS, 29 passed
``pmc_top --release``                       not run                a whole run of the top was not made in time
``make handoff``, ``make check-handoff``    under 1 min            61 files, 1,394 MB, PASS
``make check-bad-cases``                    about 2 min            10 of 10 fail as expected
==========================================  =====================  ============================================

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 4811 s
   PASS  clocks       16 of 16 items passed, 4812 s
   PASS  constrained  19 of 19 items passed, 4813 s
   PASS  sdc          21 of 21 items passed, 4819 s
   SIGNOFF PASS pmc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pmc_xlate: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The first run of the bad cases stopped at the outline's, whose expected line
still named a channel of 18 um. With the channels at 11.970 um the moved
translator leaves 17.970 um, and the check failed as it should. Its expected
line now takes the channel by pattern. ``flat-timing-bad-case`` was not run on
this build.

6 Open
======

- ``pmc_top:drc:rule/M4.W.3``, in ``signoff/pending`` as a fault of the
  sign-off command (section 4). A run that fills the memories with their LEF
  pins in the top's DRC has not been made.
- No whole run of the top has been made with ``patience = 3``, and no release
  run of the top.
- The top's LEF gives each supply net the ends of its M1, M2 and M8 shapes at
  the west and east edges as pins as well as the M9 straps, and its Liberty
  views keep arcs to ``scan_out[19:0]`` in func mode, whose false paths the
  model writer leaves out (Buchite-PMC Integration Notes, sections 6.1 and 8).
