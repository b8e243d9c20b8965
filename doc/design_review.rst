.. ============================================================================
.. design_review.rst : findings against the plan and their fixes
.. ============================================================================

===========================
Buchite-PMC Design Review
===========================

1 Findings
==========

The faults found in the Buchite-PMC Design Specification are listed below,
each with the concrete case that fails, its severity, the fix or the reason
for none, and the bench run or flow run that covers it. The groups are
ordinary operation (O), limits, errors and mode changes (L), budgets (B), a
second reading of the corrected plan (S), and faults found while the plan was
written (P). Bench runs are given by their plusargs to ``pmc_tb``
(``tb/pmc_tb.sv``).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - O1
     - Four clusters stream and line 0 of a cluster 0 read misses in bank 0.
       The issue stage keeps sending one line per slot into banks that have
       nowhere to hold them.
     - high
     - Each bank has a request queue guarded by credits at the issue stage.
       The stall of other clusters behind a miss is kept and specified,
       because the throughput target is for hits. Misses behind the head start
       their fills early, so up to ``BUFFER_ENTRIES`` overlap.
     - ``+test=misses +seed=1``
   * - O2
     - Packet A uses segments P1 then P2 and is freed. Packet B is linked Q,
       P1, P5, and the cached link from P1 to P2 survives unless all
       translator state is flushed.
     - high
     - A release (a write with no byte enable set) invalidates the handle
       entry, its cursors and the links along its chain. APB can also
       invalidate one handle or one link.
     - ``+test=invalidate``
   * - O3
     - With every partition port registered on both sides, the translation
       result, the issue stage and the bank request register cannot share
       cycles 4 and 5.
     - medium
     - A top issue register is added, and the hit reaches the limit of 12
       cycles with none spare.
     - ``+test=latency``
   * - O4
     - A next-pointer read for P3 misses, the thread walks back to segment 0
       and finds P1, and the late P3 read returns P4 over P1. The read of
       segment 1 goes to P4.
     - medium
     - A returning link is written into the cursor only if the cursor still
       holds the segment pointer it was read for.
     - ``+test=invalidate``
   * - O5
     - A write hits and is acknowledged, and much later its line's write-back
       gets SLVERR with no request left to answer.
     - medium
     - The error is logged in ``ERRORS.WB_ERROR`` with ``WB_ADDRESS``, and a
       fill that waited for that write-back fails.
     - ``+test=errors``
   * - L1
     - After a fabric reset alone the ports become ready with both table bases
       at zero, and the first miss caches garbage from address 0 as valid.
     - high
     - A fabric reset clears ``CTRL.ENABLE``, and the cluster and AXI ports
       stay idle until software sets it again.
     - ``+test=fabric_reset``
   * - L2
     - The handle entry is evicted while a cursor streams, and a read past the
       packet end hits the cursor with no length to check.
     - medium
     - The cursor holds the packet length.
     - ``+test=errors``
   * - L3
     - A handle is invalidated and reused, and the same context reads the old
       packet's segment on a cursor hit. A link read outstanding at the
       invalidate returns after it and installs the old link.
     - high
     - Invalidates and releases also clear the cursors that hold the handle,
       outstanding table reads that they touch are dropped on return, and
       ``STATUS.BUSY`` shows completion.
     - ``+test=invalidate``
   * - L4
     - A tag parity error on a dirty way either refills a stale copy and later
       writes the bad way back over another line, or fails the set for good. A
       fill with SLVERR is installed dirty with merged write data.
     - medium
     - Parity is checked on all ways. A bad way never hits, is never written
       back, and is rewritten invalid and logged. A fill with an error is never
       installed, and every request merged into it fails.
     - ``+test=errors``
   * - L5
     - The load enables of gated register groups are low during reset, so
       their valid and busy bits keep their power-up value. ``rsp_valid`` is
       unknown after reset, and a fill entry can stay busy for good.
     - medium
     - Every clock gate is open while reset is asserted.
     - Four-state simulation with no control output unknown after reset, and
       gate-level simulation from random starts
   * - B1
     - 1,068 read-data and 1,152 write-data wires cross the middle of the row
       against about 2,050 usable M6 tracks.
     - high
     - Write data crosses in 128-bit halves over two cycles, from the port
       registers to the write-data queue and from the queue to the banks, and
       runs on M4 and M6 in the north band.
     - Track budget of the top (plan, section 8.4), and a global route of the
       top with no overflow: R19 overflowed on three edges, R22 had none after
       repair, and R23 routed the top to 2 router markers
   * - B2
     - Cycle 4 to 5 crosses two partition boundaries with no top register.
       With 250 ps kept in each partition, under 380 ps remain for about
       200 um of wire and a reservation check of six or seven gates.
     - high
     - A top issue register, as in O3.
     - Placed timing of the top with the issue register (R19, -16.0 ps at
       SS), and flat timing at SS (R23): +95.0 ps on the translator's result
       outputs and +35.0 ps on the far bank's request inputs
   * - B3
     - A 95 x 175 um bank holds 20,000 cells at 43 to 49% utilization, and the
       top's outline does not follow from the partitions.
     - medium
     - Each partition's width is derived from its synthesized area with scan
       and flow growth, and the top's outline from the row and the bands.
     - Utilization script on each placed partition (R20: 53.5% and 52.9%;
       R24 on the frozen RTL: 53.5% and 53.2%)
   * - B4
     - From a bank's south-edge clock pin to its north-edge registers is about
       175 um through a root buffer, trunk, clock gate and leaf buffer, about
       225 ps at the slow corner, against 200 ps allowed.
     - medium
     - 250 ps inside a partition and 300 ps for the top, 550 ps against the
       limit of 595 ps.
     - Insertion and skew script on every level and flat (R15: 202 to 223
       ps inside the partitions; R23 flat: 360 to 413 ps at SS through both
       levels, 53.2 ps of skew)
   * - B5
     - ``BUFFER_ENTRIES`` set from the synthesized count misses the crossbar
       repeaters and repair cells, and one step moves about 9,600 cells.
     - medium
     - Cells are counted at the first synthesis and again after the first
       placement, and the parameter is set from the placed count.
     - Cell-count script on the first placed database of every level (R01,
       R02, R04, and R20 at the chosen value); R24 on the frozen RTL: 137,960
       placed cells, 22% over the first plan. The plan was restated from the
       placed counts (section 1.1, then 138,000), and R26 placed 137,346;
       with the translator's per-set replacement state the plan is 142,800 and
       R44 places 142,825
   * - S1
     - After a link invalidate, a cursor still holds the old next segment as
       its next pointer and reads the wrong segment on its next request.
     - high
     - A link invalidate clears all 32 cursors and restarts a walk in progress
       before the command reports completion.
     - ``+test=invalidate``
   * - S2
     - Software invalidates a link and then rewrites the table, and an access
       in between caches the old link again.
     - medium
     - The documented order is table write, then invalidate, then use.
     - ``+test=invalidate``
   * - S3
     - A table read is dropped because an invalidate touched its entry, and
       the request waiting for it is never answered.
     - high
     - The waiting request restarts from the handle lookup.
     - ``+test=invalidate``
   * - S4
     - A hit accepted in the first cycle of a slot reaches the issue stage one
       cycle late, waits for the next slot and takes 13 cycles.
     - medium
     - ``clN_req_ready`` is raised only in cycles from which an accepted
       request reaches the issue stage at the start of a slot.
     - ``+test=latency``, both phases
   * - S5
     - A short ``rst_n`` pulse falls between two ``apb_clk`` edges while a
       write to ``CTRL`` is open, and the write is carried out after the
       reset.
     - medium
     - The APB side latches the fabric reset, and the bridge's fabric side
       stays in reset until the APB side has ended the open transfer with
       ``apb_pslverr``.
     - ``+test=fabric_reset``
   * - P1
     - Clusters 0 and 1 both have ready in the same cycle and send cursor and
       cache hits to free banks. One translation starts per slot, so cluster
       1's first beat comes in cycle 14, and with four clusters the last one's
       in cycle 18.
     - high
     - At most one cluster is made ready in each slot, chosen round robin from
       the valid requests of the cycle before. Ready stays registered.
     - ``+test=latency``, ``+test=workload``
   * - P2
     - West of the miss arbiter the south band carries the W data of banks 0
       and 1 (2 x 258), the R broadcast (262), AR and AW of two banks (112)
       and B, grants and credits (12). The 902 wires meet 911 M4 and M6 tracks
       in a 25 um band.
     - high
     - The W data of each pair of banks is merged by an AND-OR stage before
       the cut, with one write-back granted at a time, and the south band is
       35 um high (644 wires on 1,276 tracks). The top becomes 470 x 245 um.
     - Global route of the top with no overflow, as for B1
   * - P3
     - A cluster's write arrives with its data in cycle 0, and the bank needs
       the data in cycles 6 and 7, or later after a walk or a table read.
       Nothing in the plan held the data while further requests were
       accepted.
     - medium
     - The port register holds the data until the grant, and a write-data
       queue of four entries at the issue stage holds it until the line
       operation leaves. A write is granted only when the queue has room.
     - ``+test=writes +seed=2``, ``+test=backpressure +seed=3``
   * - P4
     - The top's receive queues (6,216 flops), port registers (2,424) and
       write-data queue (1,152) take most of its planned 15,000 cells. At
       20,000 cells the total would be 118,000 with ``BUFFER_ENTRIES`` = 4.
     - low
     - None to the architecture. The count at the first synthesis and
       placement sets ``BUFFER_ENTRIES`` as for B5.
     - Cell-count script on the first placed database of every level (R01,
       R02, R04, and R20 at the chosen value); R24 on the frozen RTL: 137,960
       placed cells, 22% over the first plan. The plan was restated from the
       placed counts (section 1.1, then 138,000), and R26 placed 137,346;
       with the translator's per-set replacement state the plan is 142,800 and
       R44 places 142,825

2 Power Grid
============

The power-grid section of the plan (section 10, with the landing sites, the
bank's straps and the checkerboard bumps) was read against the requirements
before the whole run that builds it, by a reader who had no part in it. The
faults it showed and their fixes are listed below (group G).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - The bank's 1% rests on no run of the planned grid. Every bank side
       build was over 1% on a rail (G1 3.55%, V1 1.94%, V2 1.46%), and a
       strap model of a 0.216 um strap carrying a third of two tag memories
       gives 0.26 to 0.52% on M5 alone against its 0.3% line.
     - high
     - The planned grid is built as V5 and analysed with
       ``signoff run --only power,ir`` before the whole run. If the bank still
       misses 1%, the miss is recorded and the split is not moved without the
       requirements.
     - R27 side build V5, then the whole run
   * - G2
     - The stack line took the average site current (0.22 mA). The sites
       beside a tag memory take about 1.8 mA, 2.0 to 3.1 mV through the
       stack, up to 0.45% against 0.4%.
     - medium
     - The cut array (three columns on a 0.216 um strap, about 1.2 ohm) and
       the site current beside a tag memory are stated.
     - Section 10.3 and 10.4
   * - G3
     - The translator's 16 um landing pitch was justified by a current per
       site below the bank's. Its table gives 0.36 mA against 0.25 mA.
     - medium
     - Justified by its own side build instead (G1, 0.51% and 0.50%).
     - R27 G1
   * - G4
     - The deck's V6.M7 and V7.M8 cut-width rules could flag every cut of an
       eight-row array inside an M7 pad or a 1.6 um M8 strap, and the plan
       named only V6.S and M6.W.2.
     - high
     - None for the 0.12 um stacks and the top's M7 to M8 arrays, which gave
       no DRC marker in the top's whole run of R26. The three-column stacks
       on the bank's 0.216 um straps are new, and the next whole run of the
       top judges them.
     - R26 top DRC; the next whole run
   * - G5
     - The routing cost was given as metal share. With the wide-metal
       spacing a row of 0.60 um pads blocks 12 M6 tracks, so 42 rows over a
       bank leave about 2,230 of 2,734 tracks, not 2,320, and the M7 and M5
       losses were not given.
     - medium
     - Restated in tracks for M5, M6 and M7.
     - Section 10.5; global route of the top
   * - G6
     - The first budget line quoted the top's own cells (1.00% and 1.15%)
       where the drop at a partition's pins (0.77%) belongs, and the top's own
       cells had no line.
     - low
     - Both lines are given.
     - Section 10.4
   * - G7
     - Every M8 pair was said to land on a bank, but the pairs within 2 um of
       an edge have no site, and the east tag memories lie 1.8 um from the
       upper VDD site, not 1.6 um.
     - low
     - The sites from 10.3 um to 165.5 um and the distances are stated.
     - Section 10.3

