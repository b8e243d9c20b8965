.. ============================================================================
.. R33_defects.rst : six RTL faults and the rst_n output path, new layout
.. ============================================================================

====================================================================
R33 Six RTL Faults, the ``rst_n`` Output Path and a New Layout
====================================================================

1 Changes since R31
===================

Release 1.1 (R31, commit ``83c183e``) was signed off at every level. Six
faults against the Buchite-PMC Interface Specification and the Buchite-PMC
Design Specification were then found in its RTL, together with a promise of
the documents that no constraint held: that the cluster readies and valids
and the AXI valids fall within the clock cycle in which ``rst_n`` falls.
Each fault was mended at its cause, each with a directed test in
``tests/cases/`` that fails on the RTL before its mend, and every level was
laid out again. The commits that change the design, its constraints, its
layout or its checks are:

===========  ================================================================
Commit       Change
===========  ================================================================
``fc5b1b8``  ``pmc_order_tb``: a whole-segment read against a later write
             to its last line, from either cluster, one to three slots after
``cb49299``  ``pmc_error_log_tb``: a write-back error and a tag parity error
             in the cycle in which the write that clears their flag takes
             effect
``406b674``  ``pmc_short_reset_tb``: ``rst_n`` pulses with no rising edge of
             ``clk`` inside, cutting reads, writes, misses and a waiting
             write-back
``ad3a516``  ``pmc_apb_reset_cut_tb``: an APB write held in the bridge while
             ``rst_n`` falls near an ``apb_clk`` edge, with the request flop
             left at its old value as a flop that resolved late would be
``4c9a781``  ``pmc_table_base_tb``: the handle and link tables copied to a
             place that differs in the entry-within-beat bits, and both bases
             rewritten under traffic
``4546b8a``  ``pmc_replacement_tb``: A, B, A, C, A in one handle-cache set
             and A, B, C, D, A, other sets, E, A in one chain-cache set
``87b25de``  Issue stage: a line is refused while its bank is reserved in
             its own slot or a later one (``pmc_top_issue``)
``119d80a``  Registers: an error that meets the clear of its flag is captured
             (``pmc_top_registers``)
``cecec45``  Translator table reads keep the word of their entry from the
             address cycle (``pmc_xlate_reads``)
``b0f653d``  Translator: per-set pseudo-LRU state in both caches, updated on
             every hit and install (``pmc_xlate``)
``4b5f114``  Top reset: ``fabric_reset_n`` and a two-register copy of it,
             as deep as the partitions' own reset path (``pmc_top``)
``ca54f8c``  APB bridge: the state machine sees the fabric reset flag only
             through an ``apb_clk`` synchronizer, the request is cleared
             whenever the state leaves ``APB_WAIT``, and the crossing entry
             of the flag says what it feeds
``eeea411``  The cluster readies and valids and the AXI valids are ANDed with
             the ``rst_n`` pin at each port (``pmc_top``)
``93e5d78``  APB bridge: the flag's first flop holds itself once set (refused
             by the sign-off crossing check, see section 2.7)
``40441bd``  APB bridge: the flag's first flop takes the second's value, or
             is set from the synchronizer once the APB side is out of reset
``b1d4d42``  ``make check-cases`` and ``make check-cases-bad-cases``: each
             directed test, and the same test on the RTL with its fault put
             back by ``tests/cases/TEST.patch``, which must fail it
``b159387``  Top constraints: ``set_max_delay 1818`` from ``rst_n`` to the
             gated outputs with ``-ignore_clock_latency``, and no hold check
``7b846dc``  Translator outline held at 75.438 x 149.94 um, placement density
             0.74
``710cda0``  Own checks: a failing check listed as ``checks:TARGET`` in
             ``signoff/pending`` is open; a listed check that passes fails
``3949ef4``  ``make report-reset-outputs``: ``rst_n`` to each gated output on
             the routed top at SS
``0ae245b``  The open item of the ``rst_n`` outputs gives the routed top's
             figure
``6bb78ac``  The misses row gives the project's simulator's sweep of seeds
``e8a4b6a``  The cell count check takes the open-item handling
``80da2f6``  The gatesim row of the synthesized netlists narrowed to the
             partitions; the translator's cell count listed
``59522d1``  The top's ECO stage swaps its own cells on paths that miss flat
             timing (section 7)
===========  ================================================================

The patches in ``tests/cases/`` were made from the mending commits with
``git diff``. The bank's RTL, flow and constraints did not change. The last
five commits were made during R33 (section 6 and 7).

2 Causes, Mends and Tests
=========================

Each test was run with ``make check-cases`` and ``make
check-cases-bad-cases`` in the project's simulator on a clean clone whose
RTL, tests and patches equal those of ``6bb78ac`` (18 s, two threads a run);
``make checks`` ran ``check-cases`` again in R33, with the same results.
Every case of every test passes on the mended RTL, and every test fails on
the RTL with its fault put back.

=========================  ========================  =====================================================
Test                       Mended RTL                Fault put back
=========================  ========================  =====================================================
``pmc_order_tb``           12 of 12 cases pass       5 cases fail: read beat 7 carries bytes of the write
``pmc_error_log_tb``       2 of 2 pass               ``wb_error`` in 2 of 193 runs, ``tag_parity`` in 1
                                                     of 193: the first event's address is kept
``pmc_short_reset_tb``     5 of 5 pass               the three pulses without an edge fail (wrong read
                                                     data, fills and table reads no live request needs,
                                                     requests open after 20,000 cycles)
``pmc_apb_reset_cut_tb``   11 of 11 pass             the four held-request cases fail: ``HANDLE_BASE``
                                                     reads the cut write's 12345678 after the reset and
                                                     the next write of ``LINK_BASE`` is lost
``pmc_table_base_tb``      3 of 3 pass               ``translation`` 23 of 203 results wrong,
                                                     ``table_reads`` 3 of 420 reads at no entry
``pmc_replacement_tb``     2 of 2 pass               A read again in 8 of 16 rounds (handle cache) and in
                                                     6 of 16 (chain cache)
=========================  ========================  =====================================================

2.1 Bank order at the issue stage
---------------------------------

The issue stage reserved a bank for each line of a request in the slot in
which the line reaches it, and checked only the new line's own bank and slot.
A read of a whole segment holds bank 3 three slots ahead; a one-line write to
bank 3 in the next slot found that slot free and reached the bank first, and
the read's last line returned the write's bytes. ``pmc_top_issue`` now forms,
for each slot offset, the banks reserved in that slot or any later one, and
refuses a line whose bank is among them. Four clusters reading whole
segments rotate through the banks in the same order, so the streaming rate
stays at 1,024 bits per cycle (R33's bench at every level).

2.2 Error logs in their clearing cycle
--------------------------------------

``parity_capture`` and ``wb_capture`` required the flag to be 0, while the
flag was set again by the same event in the cycle of the clearing write. An
event in that cycle now captures too.

2.3 Table word of a translator read
-----------------------------------

``pmc_xlate_reads`` formed a table read's beat address from the base at
issue and the entry's word within the beat from the base at return. Each
read now keeps its word index from the address cycle.

2.4 Translator replacement
--------------------------

Both caches took their victim from one flop and one two-bit counter shared
by all sets, stepped on every install. Each set now has its own state: one
LRU bit a set in the two-way handle cache and three pseudo-LRU bits a set in
the four-way chain cache, updated on every hit and every install (1,024 flops
in all). Synthesis grew from 18,861 to 23,556 cells and the translator's cell
area from 3,536 to 4,307 um2 at the end of the flow (R31 against R33).

2.5 Top reset after a short pulse
---------------------------------

The top's own logic was reset by the output of ``u_fabric_reset_sync``, and
the partitions by that output through one register of the top and one in
each partition. After a pulse with no rising edge inside, the two windows did
not overlap. The top is now reset by ``fabric_reset_n`` ANDed with a
two-register copy of it, so that its window covers the partitions'.

2.6 APB bridge and the fabric reset flag
----------------------------------------

The flag ``fabric_up_apb``, cleared by the ``rst_n`` pin at any moment against
``apb_clk``, reached the D pins of the state machine's flops in the same
cycle. The state machine now sees it only through ``u_fabric_up_sync``, a
two-flop ``apb_clk`` synchronizer, and the request flop is cleared whenever
the state leaves ``APB_WAIT``. Besides that synchronizer and its own first
flop, the flag drives only the clean level towards ``clk`` (``apb_clean``),
which the top's crossing entry for ``u_apb_bridge.fabric_up_apb`` now
states.

2.7 A second fault found on the way
-----------------------------------

The first form of the mend (``ca54f8c``) set the flag's first flop from the
second flop or from the inverted synchronizer output. At power-up, with both
resets low from the first instant, that output is unknown at the first
``apb_clk`` edge after ``rst_n`` rises, and the unknown then passed between
the flag's two flops for as long as it read up: ``pmc_order_tb`` read an
unknown ``STATUS`` and hung in bring-up. ``93e5d78`` made the first flop hold
itself once set, which the sign-off crossing check refuses, since a
synchronizer's first stage must take only the crossing signal. ``40441bd``
sets the first flop from the second flop's value, or from the synchronizer
only while ``apb_reset_n`` is high. The crossing check passed 10 of 10 items
on it with a netlist-only DEF before R33, and 8 of 8 in the top's sign-off of
R33 and of R34; every directed test passes on it, and every bench run but the
misses run of section 5.

3 The ``rst_n`` Output Path
===========================

The Buchite-PMC Interface Specification, section 2.1, promises that the
cluster readies and valids and the AXI valids fall within the clock cycle in
which ``rst_n`` falls. Under the port budgets (``rst_n`` up to 450 ps after
the edge, outputs needed 360 ps before the next), that leaves 99 ps from the
pin to the ports, which a path from the south centre to the far cluster pins
cannot meet. Each of the eleven outputs is now one AND gate with the
``rst_n`` pin behind its register (``eeea411``), and
``constraints/pmc_top.ports.sdc`` bounds the path at two fabric cycles
(1,818 ps, ``-ignore_clock_latency``, no hold check) with its reason. The
promise stays an open item (``ports:rst_n_outputs`` in ``signoff/pending``).

``make report-reset-outputs`` on the R33 top at SS gives the delay from the
pin to each output, and the slack against the bound less the port's output
delay (360 ps at a cluster port, 450 ps at the AXI port), with the input
delay of 880.0 ps:

=====================  ==========  ==========================
Output                 Delay       Slack
=====================  ==========  ==========================
``cl0_rsp_valid``      365.3 ps    +212.7 ps
``cl3_rsp_valid``      346.8 ps    +231.2 ps
``cl3_req_ready``      341.2 ps    +236.8 ps
``cl0_req_ready``      322.5 ps    +255.5 ps
``cl2_rsp_valid``      287.8 ps    +290.2 ps
``cl1_req_ready``      278.0 ps    +300.0 ps
``cl2_req_ready``      275.4 ps    +302.6 ps
``cl1_rsp_valid``      218.9 ps    +359.1 ps
``pm_awvalid``         114.4 ps    +373.6 ps
``pm_arvalid``         101.3 ps    +386.7 ps
``pm_wvalid``          98.1 ps     +389.9 ps
=====================  ==========  ==========================

On release 1.1's layout the same path ran through the synchronizer's clear
arc and took 648.5 ps to the worst output.

4 Translator Outline
====================

The translator's outline is held at its size at RTL freeze, 75.438 x 149.94
um (die 11,311 um2 against the locked 11,330 um2), so that neither its die
area nor the top's grows past its lock. The per-set replacement state fills
it to 65.7% of its free area (66.0% in the floorplan check) against the plan's 54% within a point.
The placement density is 0.74. The utilization check and the floorplan
check of the translator report this as open (rows ``checks:`` in
``signoff/pending``), and still fail as bad cases where the row is listed
but the check passes.

5 The Locked Testbench's Misses Run
===================================

The sign-off testbench is locked. Its ``+test=misses +seed=1`` run, in the
sign-off simulator, ends with ``misses: bank 3 wrote no dirty victim back``
at cycle 16577 on this RTL at every level; every other bench run passes. The
check asks that random traffic evict a dirty line in every bank. Runs of
seeds 1 to 40 of ``+test=misses`` on release 1.1's RTL and on this RTL (the
RTL has not changed since ``40441bd``):

==============================  ==============  ==================================
RTL and simulator               Seeds failing   Seeds
==============================  ==============  ==================================
release 1.1, sign-off sim.      13 of 40        7 11 21 22 25 26 28 30 31 35 36 37 40
``40441bd``, sign-off sim.      17 of 40        1 5 12 13 14 20 21 22 23 24 27 28
                                                30 32 34 36 39
``40441bd``, project's sim.     16 of 40        5 6 12 15 17 19 21 23 27 28 29 31
                                                33 36 38 39
==============================  ==============  ==================================

In the project's simulator a run writes back 3 to 21 dirty lines in all, and
of the 18 banks without one in the 16 failing runs, 8 are bank 3, 6 bank 2, 3
bank 1 and 1 bank 0: the bench writes a line of a packet's last segment only
where that segment reaches it, so the later banks get fewer writes. In the
project's simulator each of the 16 failing runs reports that check alone and
no other failed check, its read-back of every written beat included; the
sign-off simulator stops at the first failed check, so its runs show no more.
Nothing in the design or the seed was changed to make the run pass. The run,
coverage and mutants behind it, and the same run in gatesim on the final
netlists, stand as open items at every level, and the gatesim run on the
synthesized netlists at the partitions; on the top's synthesized netlist the
run passes. No release run can pass.

6 How It Ran
============

R32, the first run of this build, was ``make -j 2 signoff THREADS=7
SIGNOFF_LEVEL_JOBS=8 SIGNOFF_JOBS_pmc_top=12 SIGNOFF_ARGS=--record`` from an
empty build folder at ``0ebd2dc``, started at 02:57:40 on 2026-12-23. Both
partitions' sign-offs ended with SIGNOFF OPEN, 24 passed each; the machine
was restarted during the top's sign-off, and its build folder was lost.

R33 is the same command from an empty build folder, started at 04:28 on
2026-12-23 at ``0ae245b``. The open items' file was changed once more at the
start of the run, before any level reached its sign-off, to its form at
``6bb78ac``; no other input changed, and the commits after ``0ebd2dc`` up to
there add only ``make report-reset-outputs`` and those rows. The flow of
every level was done within 15 minutes, and the whole target ended at 06:06
after 98 min 39 s. The partitions' figures equal R32's in every record line,
and the pictures drawn from R33's GDS equal those drawn from R32's.

6.1 Results
-----------

The figures below come from each level's ``report.json``. Open at every
level: the misses run in the bench, coverage and mutants behind it, and the
same run in gatesim.

========================  ================  ================  ================
Figure                    ``pmc_bank``      ``pmc_xlate``     ``pmc_top``
========================  ================  ================  ================
Verdict, ``--record``     SIGNOFF OPEN      SIGNOFF OPEN      SIGNOFF FAIL
Checks passed             24                24                24
Setup WNS, SS             +12.8 ps          +36.3 ps          +20.1 ps
Hold WNS, FF              +3.7 ps           +4.0 ps           +14.1 ps
IR drop, VDD and VSS      0.62%, 0.53%      0.50%, 0.82%      0.84%, 1.02%
Power, workload at TT     51.2 mW           38.2 mW           257.3 mW
Router markers            0                 0                 0
DRC markers (not stock)   0                 0                 0
DRC markers, stock rules  16,216            16,724            313,130
Clock latency, skew       201 ps, 28.6 ps   209 ps, 19.6 ps   401 ps, 41.1 ps
Synthesized cells         15,930            23,556            35,432
Placed cells              21,137            27,462            60,244
Whole run                 22 min, 8 jobs    22 min, 8 jobs    51 min, 12 jobs
========================  ================  ================  ================

The top's gatesim failed, not open, because the row
``pmc_*:gatesim:synth/test=misses,seed=1`` named every level, and on the top's
synthesized netlist that run passes; the sign-off command fails a pending row
that nothing fails under. The row was narrowed to the two partitions for R34
(``80da2f6``). The same run on the top's final netlist fails from every start,
on bank 1 at cycle 16309.

``make flat-timing`` failed at SS in func mode, by 1.9 ps (section 7); FF and
shift mode passed. ``make checks`` passed but for the translator's
utilization, which is listed, and the cell count, which then was not:

.. code-block:: text

   flat  ss func   setup -1.9 ps  hold 30.3 ps  limit 0  FAIL
   flat  ff func   setup 192.8 ps  hold 10.5 ps  limit 0  PASS
   utilization  pmc_xlate  65.7% of free area  limit 54% +/- 1  FAIL
   OPEN  checks:check-utilization-pmc_xlate  65.7% of free area against 54% ...
   cells  pmc_xlate    25816 x 1  plan  21000  difference  +4816 (+22.9%)  limit 5%  FAIL
   cells  total       142736      plan 138000  difference  +4736 (+3.4%)  limit 5%  PASS

The cell check now takes the open-item handling (``e8a4b6a``), and the
translator's count is listed (``80da2f6``): the cells of the replacement state
of every set were added after the plan, as its utilization was.


7 R34 The Top's ECO for Flat Timing
===================================

R33's flat timing missed by 1.9 ps at SS in func mode, on the path from
``u_port0.cl_rsp_data[172]`` to the port ``cl0_rsp_data[172]``, which the
top's sign-off gives +82.8 ps. Both time the cluster outputs from the clock's
mean arrival (``at_mean_arrival`` in ``constraints/pmc_top.ports.sdc``). At
the top alone that is the mean over the top's own registers, and
``at_mean_arrival`` takes ``u_port3.spare_data[41]``; in flat timing it is
the mean over every register of both levels, which the partitions' shorter
trees pull earlier, and it takes ``u_bank0/hold_data[214]``, whose clock arrives at
349.4 ps against 417.1 ps at the launching flop. The top's output paths thus
have less time in flat timing than the top's own timing gives them.

``flow/flat_eco.tcl`` (``59522d1``) now runs in the top's ECO stage after the
threshold swaps of ``flow/eco.tcl``. It writes the top's netlist, times the
flat design at SS in func mode from the partitions' final netlists and
extractions, as ``make flat-timing`` does, and swaps the top's own cells on
paths below 10 ps one flavour faster, round by round; clock gates and
partition cells are left alone. The swaps are then made on the top's
database, each kept only if the top's hold at FF still meets. On R33's ECO
database it swapped nine cells in one round (three flops from RVT to LVT,
five buffers and one inverter to SLVT or LVT) and took flat setup from -1.9
to +10.5 ps; the top's own setup stayed at +12.3 ps and its hold at +15.0 ps
in the flow's timing.

R34 is ``make final-pmc_top views-pmc_top THREADS=7``, which ran the top's
ECO, final and view stages again from R33's routed database, then ``make
signoff-pmc_top SIGNOFF_JOBS_pmc_top=12 SIGNOFF_ARGS=--record``, ``make
flat-timing``, ``make checks`` and ``make check-floorplan-pmc_top``, started
at 06:18 on 2026-12-23 at ``59522d1``. The partitions and their sign-offs are
R33's.

7.1 Results
-----------

========================  ==============================================================================
Figure                    ``pmc_top``, R34
========================  ==============================================================================
Verdict, ``--record``     SIGNOFF OPEN, 24 passed; open: bench, coverage, mutants, gatesim, levels
Setup WNS, SS             +22.5 ps (R33: +20.1 ps)
Hold WNS, FF              +14.1 ps
IR drop, VDD and VSS      0.84%, 1.02%
Power, workload at TT     257.3 mW
Router and DRC markers    0 and 0; 313,130 stock markers in 17 rules, not judged (231 of 1,152 windows)
Clock latency, skew       401 ps, 41.1 ps
Placed cells              60,244
Whole run                 56 min, 12 jobs
========================  ==============================================================================

The top's run ends as follows:

.. code-block:: text

   OPEN  gatesim      21 of 22 items passed, 1102 s
   PASS  drc          3 of 3 items passed, 2585 s
   PASS  clocks       16 of 16 items passed, 2949 s
   PASS  routing      6 of 6 items passed, 3351 s
   OPEN  levels       0 of 2 items passed, 0 s
   SIGNOFF OPEN pmc_top (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, levels; not applicable: frozen, antenna, rebuilt, faults, record

Flat timing and the own checks then gave:

.. code-block:: text

   flat  ss func   setup 10.5 ps  hold 30.3 ps  limit 0  PASS
   flat  ff func   setup 192.8 ps  hold 10.5 ps  limit 0  PASS
   flat  ss shift  setup 157.4 ps  hold 30.3 ps  limit 0  PASS
   flat  ff shift  setup 511.3 ps  hold 10.5 ps  limit 0  PASS
   clock  insertion top                   450.2 ps        limit 595 ps      PASS
   clock  skew, 48918 sinks               69.6 ps         limit 100 ps      PASS
   ir  rail        1.83%  top and pmc_xlate  limit 3.0%  PASS
   slvt  design       11295 of  142736 cells    7.9%  limit 28%  PASS
   scan flush  pmc_top: 25 chains, 48965 flops
   OPEN  checks:check-utilization-pmc_xlate  65.7% of free area against 54% ...
   OPEN  checks:check-cell-total  the translator places 25,816 cells against the plan's 21,000 ...
   floorplan check: passed

Every scan chain flushed 64 of 64 bits; the chains are 4 x 1,679 in each
bank, 3 x 1,445 and 1,443 in the translator, and 4,061, 4,059, 4,059, 4,057
and 87 at the top, all inverted. The translator's floorplan check, listed
too, is not in ``make checks``; ``make check-floorplan-pmc_xlate`` on the
R33 build gives it as open at 66.0%. The five worst flat endpoints each way, func
mode, from ``worst_setup.txt`` at SS and ``worst_hold.txt`` at FF:

.. code-block:: text

   u_port0.cl_rsp_data[152]$_DFF_P_/QN   cl0_rsp_data[152] (output)            10.5
   u_port0.cl_rsp_data[135]$_DFF_P_/QN   cl0_rsp_data[135] (output)            11.2
   u_port0.cl_rsp_data[212]$_DFF_P_/QN   cl0_rsp_data[212] (output)            11.8
   u_port1.cl_rsp_data[165]$_DFF_P_/QN   cl1_rsp_data[165] (output)            13.5
   u_port0.cl_rsp_data[223]$_DFF_P_/QN   cl0_rsp_data[223] (output)            15.3
   pm_awready (input)                    u_miss_arbiter.u_w_order_queue.write_index[1]/D  10.5
   u_bank1/tag_word[2][16]/QN            u_bank1/tag_word[2][3]/SI                        10.5
   u_bank3/tag_word[2][16]/QN            u_bank3/tag_word[2][3]/SI                        10.5
   u_bank0/tag_word[2][16]/QN            u_bank0/tag_word[2][3]/SI                        10.5
   u_bank2/tag_word[2][16]/QN            u_bank2/tag_word[2][3]/SI                        10.5

The runs below were made on the R34 build after those:

================================  ======================================================================
Run                               Result
================================  ======================================================================
``make check-bad-cases``          every bad case fails as expected: 18 rejections, the six directed
                                  tests' and the listed-check case among them
``make flat-timing-bad-case``     fails as it should: setup -359.5 ps at SS
``make report-reset-outputs``     the same delays as on R33's top (section 3)
``make picture-pmc_top``          redrawn from R34's GDS; the bank's and the translator's pictures,
                                  drawn from R33's GDS, equal R32's
``make handoff``                  61 files, 1,404.1 MB, collected at ``115546a`` with a clean tree; its
                                  manifest names R33's and R34's record runs
``make check-handoff``            PASS; ``make check-handoff-bad-case`` fails as it should
================================  ======================================================================


9 R35 The Whole Run Again
=========================

R35 is ``make -j 2 signoff THREADS=7 SIGNOFF_LEVEL_JOBS=8
SIGNOFF_JOBS_pmc_top=12 SIGNOFF_ARGS=--record`` from an empty build folder at
``67038a2``, started at 07:39:33 on 2026-12-23, with the top's flat ECO now a
stage of its flow. It ended after 83 min 14 s with exit 0:

- The flat ECO stage found the same nine swaps, and took flat setup from
  -1.9 to +10.5 ps again.
- Every level's final DEF and extraction, the partitions' DEFs, the top's SS
  and FF views and the list of swaps are the same files as R33's and R34's
  (``cmp``), and the pictures drawn from its GDS equal those committed.
- The sign-off figures equal R33's at the partitions and R34's at the top in
  every line of ``runs/signoff.csv``: SIGNOFF OPEN at all three levels, 24
  checks passed each, the same open items.
- Flat timing passed with R34's figures, and the own checks gave R34's
  results, the three listed items open.

.. code-block:: text

   SIGNOFF OPEN pmc_bank (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; ...
   SIGNOFF OPEN pmc_xlate (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; ...
   SIGNOFF OPEN pmc_top (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, levels; ...
   flat  ss func   setup 10.5 ps  hold 30.3 ps  limit 0  PASS
   flat  ff func   setup 192.8 ps  hold 10.5 ps  limit 0  PASS
   clock  skew, 48918 sinks               69.6 ps         limit 100 ps      PASS
   ir  rail        1.83%  top and pmc_xlate  limit 3.0%  PASS
   floorplan check: passed

The hand-off collected from the R33 and R34 build at ``115546a`` holds the
same layouts and views; it was not collected again.

10 Not Run and Open
===================

- No release run: the open items bar it.
- Coverage and mutants were not measured at any level.
- ``ports:rst_n_outputs``: the Interface Specification's promise within the
  cycle is met only when ``rst_n`` falls early enough in it.
- ``checks:check-utilization-pmc_xlate``, ``checks:check-floorplan-pmc_xlate``
  and ``checks:check-cell-total``: the translator's held outline and its
  cells against the plan.
- The flat ECO's margin of 10 ps is the flow's own; R34 met flat timing by
  10.5 ps. A later change to a partition's clock tree moves the flat mean
  arrival and can take it below again, and only ``make flat-timing`` shows it.
- CI was rehearsed on a clone of ``115546a`` with ``env -i`` and an empty
  ``HOME``, and passed in 1,034 s; the commits after it change only documents
  and this record.
