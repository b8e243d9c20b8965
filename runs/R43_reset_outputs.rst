.. ============================================================================
.. R43_reset_outputs.rst : rst_n output path, corrected testbench, release
.. ============================================================================

===========================================================================
R43 and R44 The rst_n Output Path, the Corrected Testbench and the Release
===========================================================================

1 Changes since R42
===================

R41 and R42 (commits ``d8e93ed`` to ``2e5feb5``) left release 1.2 with two
things open: the locked testbench caught 25 of the 30 mutants drawn at the
top, one short of the bar, and ``rst_n`` took 465.0 ps at SS to the farthest
cluster output that it gates, 70 ps of it in two hold buffers. The commits
that change the design's inputs are:

===========  ================================================================
Commit       Change
===========  ================================================================
``47c671a``  the locked testbench taken unchanged (the latency run checks the
             chain cache's replacement and puts each timed segment in a bank
             set of its own); the top's mutant row removed from
             ``signoff/pending``
``aa2c09f``  the top's hold repair keeps ``rst_n``'s pin net, the registers
             behind ``rst_n`` get a buffer of their own before the first hold
             repair, and the flow bounds ``rst_n`` to the cluster readies and
             valids at about 320 ps
``c2ac1da``  the top's flat-timing cell swaps leave the ECO stage
``1835aa1``  the ``rst_n`` output row of ``signoff/pending`` restated
``a1dd8bd``  R43's record of the top's figures (``runs/signoff.csv``)
===========  ================================================================

The RTL is release 1.2's, unchanged. The partitions' flow inputs changed only
in scripts that do nothing for them (``flow/corners.tcl``, ``flow/cts.tcl``),
and their final DEFs, extractions and views were rebuilt byte for byte as in
R41. Each top layout below is ``make final-pmc_top views-pmc_top THREADS=7``
(about 6 minutes), with ``make report-reset-outputs`` and ``make
flat-timing``.

2 The rst_n Output Path
=======================

``rst_n`` enters at the south edge (x = 237 um), feeds the fabric reset
synchronizer (x = 181 um, y = 16 um) and the APB bridge's flag flops, and
gates eight cluster outputs on the north edge and three AXI valids on the
south edge. The removal checks at the synchronizer need hold delay; the gated
outputs have no hold check.

In the first layout of the new session, with R41's flow, the cone of
``rst_n`` on the placed, clock-tree and final databases showed why the hold
buffers sat on the gates' path. Setup repair at placement had grown a chain
of inverters from ``rst_n``: ``rebuffer1232`` drove only ``rebuffer7620``,
whose net fed both the synchronizer and the inverter chain to the north edge.
The hold repair of the clock-tree stage walks each failing path from its
start and buffers the first driver whose loads include failing ones; at
``rebuffer1232`` that was its single load, so two hold buffers
(``hold22290``, ``hold22291``, 70 ps at SS) went ahead of the branch.

=====================================  ===================  ==============
Layout                                 Worst cluster, SS    AXI valids, SS
=====================================  ===================  ==============
R41 flow                               465.0 ps             94.5 ps
``rst_n``'s pin net kept in hold       465.0 ps             n/r
repair
and the registers on a buffer of       410.3 ps             n/r
their own
and the flow's 1558 ps bound (R43)     260.6 ps             137.6 ps
=====================================  ===================  ==============

Keeping the pin net alone changed nothing, since the shared driver lay past
the input buffer. Moving the synchronizer's and the bridge's four clear pins
onto a buffer of their own on the pin's net, before the clock-tree stage's
hold repair, put every hold buffer on that branch (``rst_n_registers``, then
two and three delay cells to the synchronizer's flops). The gates' branch then
had some 500 ps to spare under its two-cycle bound, so repair left it on small
cells: 410.3 ps to ``cl0_rsp_valid``. The flow now reads a tighter bound for
the cluster outputs (``reset_output_max_delay`` in ``flow/pmc_top.tcl``,
applied by ``constraints/pmc_top.ports.sdc`` only where the flow sets it):
1558 ps, that is about 320 ps pin to pin with the top's clock arrival at its
reference flop of 422 ps at SS. R43 then gives 260.6 ps to ``cl3_req_ready``
and 137.6 ps to ``pm_awvalid`` (``make report-reset-outputs``); the AXI valids
now sit behind one repair buffer. Sign-off still times the two-cycle bound,
met with 325.2 ps to spare.

The removal checks stay met: the top's own hold at FF is +15.1 ps in the
flow and +14.2 ps in sign-off, and flat hold at FF +6.9 ps.

3 Flat Timing Without the ECO
=============================

R43's flat timing passes with no swap: +23.7 ps setup at SS and +6.9 ps hold
at FF in func, +190.6 ps and +6.9 ps in shift; the flat ECO listed 0 swaps.
With the step taken out of the top's ECO stage (``c2ac1da``), the top's final
DEF, netlist and extraction are byte-identical. ``flow/flat_eco.tcl`` stays in
the tree, outside the build; it ran in the top's ECO stage up to commit
``2e5feb5`` (R41: 18 swaps).

The flat slack of every partition copy's port group is in the Buchite-PMC
Partition Budgets, section 1.5: the least bank group has +31.4 ps of setup
(``u_bank3``, ``sts_out``) and +23.6 ps of hold (``u_bank1``, ``rsp_out``).

4 Record Run (R43)
==================

R43 is ``signoff run signoff/pmc_top.toml -j 8 --record`` on the R43 build at
commit ``1835aa1`` (65 min), with ``signoff run --only bench --record`` of
both partitions beside it: their bench figures were written again and equal
R41's. The top passed 28 checks and failed levels alone, since that build
held no partition runs. Its figures: setup +20.7 ps at SS, hold +14.2 ps at
FF, lines and branches 98.9% and 98.6%, mutants 27 of 30 (90%) and 17 of 20
in control logic, IR drop 0.77%, 62,339 placed cells, 0 router and DRC
markers.

The top's power figure counts the partitions' power only beside their passing
runs. R43 had none, and its record wrote 13.9 mW, the top's own cells. After
``--only power`` runs of both partitions the top's ``--only power --record``
run still wrote 13.9 mW, since only whole runs count. The committed row keeps
R41's whole-block figure, 257.6 mW, whose partitions are unchanged and whose
top cells drew 14.1 mW.

The mutants that survive at the top are the write crossbar's bank-2 load
(``pmc_top_write_crossbar.sv:128``), bit 7 of the issue stage's
``row_valid_q`` (``pmc_top_issue.sv:213``) and a fill entry's done flag on
release in ``u_bank1`` (``pmc_bank.sv:1131``), and in control logic the APB
bridge's abort flag, the translator's prefetch hit with a command pending and
a bank's fill-beat register reset. Both chain-cache replacement mutants are
caught.

5 Release Run (R44)
===================

R44 is ``make -j 2 signoff THREADS=7 SIGNOFF_LEVEL_JOBS=8
SIGNOFF_ARGS=--release`` from an empty build folder at commit ``a1dd8bd``,
from 01:28 to 03:28 on 2026-12-24 (119 min 37 s): every level to GDS and
views, each level's whole run as a release run, then flat timing and the own
checks. Every final DEF, netlist, extraction, LEF and timing view of the three
levels equals R43's byte for byte (the top's GDS differs only in its date).

=======================  ==============  ==============  ==============
Figure                   Bank            Translator      Top
=======================  ==============  ==============  ==============
Verdict, ``--release``   SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS
Checks passed            29              29              30
Setup at SS              +13.9 ps        +19.8 ps        +20.7 ps
Hold                     +6.7 ps         +8.8 ps         +14.2 ps
IR drop, VDD and VSS     0.65%, 0.90%    0.67%, 0.78%    0.76%, 0.89%
Workload power           51.3 mW         38.2 mW         257.4 mW
Lines, branches          99.3%, 99.0%    97.9%, 97.1%    98.9%, 98.6%
Mutants, all, control    26/30, 19/20    28/30, 14/20    27/30, 17/20
Placed cells             20,848          27,292          62,339
Router, DRC markers      0, 0            0, 0            0, 0
Record                   18 of 18        18 of 18        19 of 19
=======================  ==============  ==============  ==============

The top's record passed with its power at 257.4 mW against R41's 257.6 mW.
The last lines of the three runs::

   SIGNOFF PASS pmc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pmc_xlate: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  levels       2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pmc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Flat timing passed, with no ECO for it::

   flat  ss func   setup 23.7 ps  hold 28.3 ps  limit 0  PASS
   flat  ff func   setup 201.2 ps  hold 6.9 ps  limit 0  PASS
   flat  ss shift  setup 190.6 ps  hold 28.3 ps  limit 0  PASS
   flat  ff shift  setup 541.4 ps  hold 6.9 ps  limit 0  PASS

Every own check passed: insertion 408.4 to 439.2 ps at SS (latest pin of each
copy), skew 51.1 ps over 48,918 sinks, IR through both levels 1.78% (the top's
0.89% and the bank's 0.90% on ``VSS``), utilization 53.6% and 54.2%, SLVT 6.7%
of the block's cells (top 6.2%), 142,825 cells against the plan's 142,800,
the scan flush of all 25 chains (48,965 flops), the memory plates and the
directed tests. The hit latency is 12 cycles, a hop adds 2, and four clusters
get 1,024 bits per cycle.

On the R44 build, ``make check-bad-cases``, ``make flat-timing-bad-case`` and
``make check-cases-bad-cases`` fail as expected on every bad input (flat
setup -346.3 ps), and ``make report-reset-outputs`` gives 260.6 ps from
``rst_n`` to ``cl3_req_ready`` and 137.6 ps to ``pm_awvalid`` at SS. ``make
handoff`` on the clean checkout of ``a1dd8bd`` collected 61 files (1,374.4 MB)
with the three release verdicts, and ``make check-handoff`` passed
(``check-handoff-bad-case`` failed as expected).

6 Continuous Integration
========================

A rehearsal of ``.ci/run`` on a clone of ``1835aa1``, with ``env -i``, an
empty ``HOME`` and an empty build folder, passed in 26 min 43 s beside R43's
sign-off; each level's function run passed, the top's mutants among them.
A second rehearsal, on a clone of ``710d84f`` after R44, passed in 27 min
29 s. Later commits change documents, records and comments only: with the
top's flow comments of ``2934174`` the top was laid out again, and its DEF,
netlist, extraction, LEF and timing views equal R44's byte for byte.
