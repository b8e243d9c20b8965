.. ============================================================================
.. R36_translator_outline.rst : translator at 54%, rebudget, release 1.2
.. ============================================================================

====================================================================
R36 to R42 The Translator at 54%, a Rebudget and the Release Runs
====================================================================

1 Changes since R35
===================

R35 (commit ``67038a2``) gave SIGNOFF OPEN at every level. Two locked inputs
stood open: the locked testbench's misses run, whose check that every bank
writes a dirty victim back depended on random traffic, and the translator's
die area limit of 11,330 um2, which held the translator at 65.7% of its free
area once both of its caches kept per-set pseudo-LRU state. Both were
corrected in the lock. The misses run now writes five lines of one bank set
from each bank's own cluster after its random traffic, so that every bank
must write a dirty victim back, and the translator's die area limit is
13,100 um2. The commits that change the design's inputs are:

===========  ================================================================
Commit       Change
===========  ================================================================
``3e8c1e0``  the locked testbench and the translator's locked limits taken
             unchanged
``f7d8f08``  the translator's width derived at 54% of its free area, with its
             own repair growth of 5.5%; the plan's translator estimate
             restated as 25,800 placed cells
``fe5998c``  both partitions' port budgets set again from R37's flat timing
             (``make rebudget``)
``a645175``  the top's hold repair sees the fabric input ports 25 ps early
``41a2967``  the rows of ``signoff/pending`` that the two locked inputs held
             open removed
``d8e93ed``  the top's scan-enable tree repaired inside its slew limit, and
             timed with ``scan_en`` free in the repair on the routes
``e025ba3``  the partitions' sign-off configurations declare the new budgets
``8b33af7``  R41's record of the sign-off figures (``runs/signoff.csv``)
``f9c8aa1``  the top's mutants listed in ``signoff/pending``
``00e8380``  the utilization bad case skips dont_touch cells
===========  ================================================================

The RTL is release 1.2's, unchanged. The runs R36 to R40 were layouts of all
three levels by ``make final-pmc_top`` (5 to 8 minutes each with
``THREADS=7``), with ``make flat-timing`` and the placement checks; R41 is
``make signoff`` with ``--record`` and R42 the partitions' release runs,
each from an empty build folder.

2 The Locked Testbench
======================

With the locked testbench taken unchanged, ``signoff run
signoff/pmc_top.toml --only lock,bench`` on the RTL passed 16 of 16 bench
items but the pending row of the misses run, which it failed because nothing
failed under it (``+test=misses +seed=1`` passes). The rows of the misses run
and of coverage, mutants and gatesim behind it were then removed.

3 Translator Outline
====================

The translator's width follows from the outline derivation of the
Buchite-PMC Design Specification (section 8.1) with the synthesized cells of
release 1.2's RTL: 3,498.8 um2 of cells and 5,778 flops.

======  ==============  =================  ===========  ==========================
Run     Repair growth   Outline (um)       Placed       Utilization, free area
======  ==============  =================  ===========  ==========================
R36     1.08 (plan)     85.374 x 149.94    4,137 um2    52.8% of 7,830 um2
R37     1.055           84.186 x 149.94    4,137 um2    54.1% of 7,652 um2
R38     1.055           84.132 x 149.94    4,145 um2    54.2% of 7,644 um2
======  ==============  =================  ===========  ==========================

The plan's 8% of repair growth is the bank's. The translator grows 5.5% from
its synthesized and scan cells (3,920 um2) to its placed cells (4,137 um2),
so at 8% it placed at 52.8%, 0.2 points outside the utilization check's band.
With 5.5% it places at 54.1%; R38 is the same derivation after the rebudget
changed the synthesized cells a little. The outline of R38, 12,615 um2, lies
within the locked die area of 13,100 um2. The top's outline is unchanged,
twice its height, and the row, 4 x 79.218 + 84.132 + 4 x 12 um, leaves
10.67 um of edge at each end; the channels are 11.92 to 11.93 um after each
partition's x is rounded down to the macro grid (``make check-outline``).

The translator placed 25,393 cells in R36 and 25,826 in R38. The plan's
estimate, 21,000 before the per-set replacement state, is restated from R38
as 25,800 (``scripts/check_cells.py``); the total plan is then 142,800
cells, and R38 places 141,716.

4 Rebudget
==========

R37 was the first routed layout in the new floorplan. Its flat timing at SS
(``make flat-timing``, after the top's flat ECO) and each partition timed
alone against the first budget of 659 ps on every group gave the budgets
below (``make rebudget``, which runs ``scripts/port_slack.tcl`` on each
partition with every budget set to 659 ps and then ``scripts/rebudget.py``).

=========  =========  ========  ========  =======  =========
Partition  Group      S_alone   S_flat    Copy     Budget
=========  =========  ========  ========  =======  =========
bank       req in     -3.0      29.1      u_bank3  645 ps
bank       req out    43.6      46.6      u_bank3  680 ps
bank       rsp in     -41.5     213.3     u_bank1  425 ps
bank       rsp out    15.6      52.2      u_bank0  645 ps
bank       mem in     -56.4     86.4      u_bank3  540 ps
bank       mem out    36.6      29.4      u_bank0  685 ps
bank       ctl in     -36.9     180.3     u_bank3  465 ps
bank       sts out    28.8      55.7      u_bank0  655 ps
xlate      req in     -229.3    189.2     u_xlate  265 ps
xlate      req out    2.6       172.3     u_xlate  510 ps
xlate      res in     -21.3     207.3     u_xlate  455 ps
xlate      res out    31.2      32.6      u_xlate  675 ps
xlate      mem in     -64.6     316.4     u_xlate  300 ps
xlate      mem out    -29.1     391.1     u_xlate  260 ps
xlate      ctl in     -54.0     371.4     u_xlate  255 ps
xlate      sts out    -88.4     390.9     u_xlate  200 ps
=========  =========  ========  ========  =======  =========

R37's partitions were built to the earlier budgets, so S_alone is negative
where a partition used more than 250 ps of a group. Against each new budget
every partition's own slack on R37's layout is positive (the least, +10.6 ps,
on the bank's memory outputs), and R38 built both partitions to them.

5 Flat Hold at the Fabric Inputs
================================

R37's flat timing missed hold: -10.9 ps at FF and -5.9 ps at SS, on paths
from fabric input ports (``pm_rid[3]``, ``cl0_req_wdata[187]``,
``cl2_rsp_ready``) to the top's port registers. The top alone met the same
paths by +16.0 ps at FF. The difference is the port constraints' reference:
``at_mean_arrival`` takes the register whose latency lies nearest the mean
clock arrival, over the top's flops alone when the top is timed with the
partitions' views, and over every flop in flat timing. At FF the partitions'
flops lie below the top's own, and the reference's early arrival read
217.9 ps flat against 244.8 ps for the top alone, 27 ps less hold on every
input port path.

From R38 the top's hold repair at global route and on the routes sees its
1,635 fabric input ports, ``rst_n`` among them, 25 ps early, and the
constraints' minimum delay of 0 is put back after the repair
(``port_hold_begin`` and ``port_hold_end``, ``flow/corners.tcl``). R38's flat
timing met hold by +6.9 ps at FF, on scan paths inside the banks, where each
bank alone has the same +6.9 ps; every fabric input path was met. The top has
63,881 cells at its final stage against R37's 61,936; its placed count, which
the cell check reads, is 44,574.

The margin has a cost on the listed ``rst_n`` output path. With ``rst_n``
among the ports, the repair put two hold buffers (70 ps at SS) on ``rst_n``
ahead of the branch to the port gates, and in R41 the path from ``rst_n`` to
``cl3_req_ready`` takes 465.0 ps at SS against R34's 365.3 ps to
``cl0_rsp_valid`` (``make report-reset-outputs``). The two-cycle bound is met
with 114.7 ps to spare. The AXI valids take at most 94.5 ps. Leaving
``rst_n`` out of the margin, or holding the buffers to the reset
synchronizer's pins, was not tried: R37 met the removal check at the reset
synchronizer by only 0.5 ps at FF in flat timing.

6 Scan-enable Slew
==================

``signoff run signoff/pmc_top.toml --only
slack,electrical,clocks,constrained,exceptions -j 12`` on R38's top, with
its views from ``make views-pmc_top``, passed slack (48 of 48, setup
+15.1 ps, hold +9.8 ps), clocks, constrained and exceptions, and failed
electrical on two ``SE`` pins of ``u_port0``: 0.3324 ns and 0.3322 ns
against 0.32 ns, in func and shift at SS. It took 34 minutes, most of it in
the exceptions, clocks and constrained checks.

The pins hang on a net that a setup repair on the routes had made: one
``BUFx5`` SLVT buffer driving 32 enable pins over 90 um. The func
constraints hold ``scan_en`` at 0, so the repairs on the routes saw no slew
on it, and the ECO stage, which swaps the driver of a pin within 20 ps of its
limit one flavour faster, had no faster flavour for it. R39 repaired the
scan-enable tree 15% inside its limit at global route: four enable pins of
``u_port3`` still read 325 ps with the flow's own extraction. R40 also frees
``scan_en`` in the repair on the routes (it has no input delay in func, so
only its limits are seen): no pin of the routed top reads above 305 ps with
``scan_en`` free, and flat timing met +12.1 ps setup at SS and +6.9 ps hold at
FF, after the flat ECO's 18 swaps (-8.0 ps before).

7 Record Run (R41)
==================

R41 is ``make -j 2 signoff THREADS=7 SIGNOFF_LEVEL_JOBS=8
SIGNOFF_JOBS_pmc_top=12 SIGNOFF_ARGS=--record`` from an empty build folder,
started at 17:45 on 2026-12-23 at commit ``d8e93ed`` and ended at 19:32
(107 min). A first start of the same command with ``--release`` at 17:39 was
stopped after four minutes, because a release run compares its figures with
``runs/signoff.csv`` and every figure of the new layout had moved.

The bank's run passed 27 checks and failed sdc: its sign-off configuration
still declared the earlier port budgets, and the check found the constraints'
ctl and mem inputs and rsp and sts outputs below them. The configuration was
mended at ``e025ba3`` during the run, before the translator's and the top's
runs started, and ``signoff run signoff/pmc_bank.toml --only sdc`` on the
R41 build then passed 20 of 20. The translator gave SIGNOFF PASS (28
passed). The top passed 27 checks and failed mutants and levels; levels
reads the bank's FAIL.

======================  ==============  ==============  ==============
Figure                  Bank            Translator      Top
======================  ==============  ==============  ==============
Setup at SS             +13.9 ps        +19.8 ps        +11.4 ps
Hold                    +6.7 ps         +8.8 ps         +9.9 ps
IR drop, VDD and VSS    0.65%, 0.90%    0.67%, 0.78%    0.78%, 0.82%
Workload power          51.3 mW         38.2 mW         257.6 mW
Lines, branches         99.3%, 99.0%    97.9%, 97.1%    98.9%, 98.6%
Mutants, all, control   26/30, 19/20    28/30, 14/20    25/30, 17/20
Placed cells            20,848          27,292          63,799
Router, DRC markers     0, 0            0, 0            0, 0
======================  ==============  ==============  ==============

Flat timing passed: +12.1 ps setup at SS and +6.9 ps hold at FF in func, and
+132.7 ps and +6.9 ps in shift. Every own check passed: insertion 401.3 to
449.6 ps at SS, skew 71.7 ps over 48,918 sinks, IR through both levels
1.72%, utilization 53.6% and 54.2%, SLVT 5.4% of the block's placed cells,
141,716 placed cells against the plan's 142,800, the scan flush of all 25
chains, the memory plates and the directed tests. The top's flat ECO swapped
18 of its own cells (flat setup -8.0 ps before it).

The top's mutants caught 25 of the 30 drawn, one short of 26. The five
survivors are listed in ``signoff/pending``. Each mutant's build of the
locked testbench was run again with the survivor built in, over seeds 1 to
30 of the random, writes, backpressure and misses tests and 1 to 8 of the
other six, 840 runs in all: every run passed, so no seed of the locked
testbench catches them. The testbench is held fixed, and an extra bench
counts at no release.

``make report-reset-outputs`` on R41's top gives 465.0 ps from ``rst_n`` to
``cl3_req_ready`` at SS and at most 94.5 ps to the AXI valids (section 5).

8 Release Runs (R42)
====================

R42 is ``make -j 2 signoff-step-pmc_xlate THREADS=6 SIGNOFF_LEVEL_JOBS=8
SIGNOFF_ARGS=--release`` from an empty build folder at commit ``49473aa``,
from 19:33 to 20:25 on 2026-12-23 (52 min): both partitions to GDS and views,
then the bank's and the translator's whole runs as release runs. The top was
not built again, since its mutants are open and its release run cannot pass.
A rehearsal of ``.ci/run`` on a clone of the same commit ran beside it.

=============  ====================  ======================================
Level          Verdict               Record
=============  ====================  ======================================
``pmc_bank``   SIGNOFF PASS, 29      18 of 18 figures within 2% of R41's
``pmc_xlate``  SIGNOFF PASS, 29      18 of 18 figures within 2% of R41's
=============  ====================  ======================================

Every final DEF, extraction, netlist, flow metrics file, LEF and timing view
of both partitions equals R41's byte for byte, so the bank's R42 verdict
holds for the bank that R41's top and flat timing read. The top's own R41
verdict is unchanged: mutants open, and levels failed on the bank's R41
report, which a whole top run on R42's build would read as PASS; that run was
not made.

The rehearsal of ``.ci/run`` on a clone of ``49473aa``, with ``env -i``, an
empty ``HOME`` and an empty build folder, passed in 26 min 39 s; the top's
function run ended open on its listed mutants. An earlier rehearsal at
``e025ba3``, before that row was listed, failed on them.
