.. ============================================================================
.. plan.rst : design specification, floorplan and budgets
.. ============================================================================

===================================
Buchite-PMC Design Specification
===================================

Buchite-PMC is the packet-memory front cache between four packet-engine
clusters and one HBM3 stack. It is built in ASAP7 for the 1.1 GHz fabric clock
(909 ps) at the slow corner. A translator partition turns a handle and byte
offset into a 24-bit segment pointer, and four copies of a bank partition cache
the 64-byte lines of packet memory behind it. The top holds the cluster ports,
the arbiter and issue stage, both data crossbars, the miss arbiter to the AXI4
port and the APB registers. What is seen at the pins and registers is given in
the Buchite-PMC Interface Specification, and this document does not repeat its
tables.

Figures in this document are plan figures unless a run is named. Every figure that uses the SRAM
timing views is an estimate, because those views exist only for the typical
corner (0.7 V, 25 C).

1 Levels and Sizes
==================

1.1 Levels
----------

The design has three levels. The module and instance names below are used by
the locked limits, the constraints and the flow, and must not change.

=====================  ==============  ======================  ===============  ======================================
Level                  Module          Instances               Planned cells    Macros
=====================  ==============  ======================  ===============  ======================================
Top                    ``pmc_top``     one                     45,000 own       none
Translator partition   ``pmc_xlate``   ``u_xlate``             25,800           6 x ``fakeram_256x64``
Bank partition         ``pmc_bank``    ``u_bank0`` to          18,000 each      4 x ``fakeram_256x128``,
                                       ``u_bank3``                              4 x ``fakeram7_64x28``
=====================  ==============  ======================  ===============  ======================================

The total is about 142,800 placed cells and 38 macros. Placed cells are
counted after detailed placement and its repair, without fill, decap and tap
cells, and the bank is counted four times. The bank is hardened once and the
same netlist, abstract and constraints are used in all four positions.

The requirements estimate about 113,000 placed cells, and that estimate stands
as the requirements' figure. The planned cells above are the placed counts of
run R26 rounded to the thousand, and section 1.2 shows where they go, but for
the translator's, which is the placed count of R38 rounded to the hundred,
with the per-set pseudo-LRU state of both of its caches (section 5.1). The
design is neither padded nor cut to meet either figure. It is above the
requirements' estimate because ``BUFFER_ENTRIES`` is already at its lowest
accepted value, while the top holds more registers than the estimate allowed
for and needs repeaters on its 256-bit buses.

Each level, and the total with four banks, must stay within 5% of its planned
figure. That margin is wider than the rounding of the planned figures (1.4% at
most) and than the change in the translator's placed count between R21 and
R26 (2.8%). It is narrower than one step of ``BUFFER_ENTRIES``, which moves a
bank by about 13% and the total by about 7%.

Every macro is used through a project wrapper (``pmc_sram_256x64``,
``pmc_sram_256x128``, ``pmc_sram_64x28``), as are the clock gate
(``pmc_clock_gate``) and the synchronizers (``pmc_sync``,
``pmc_reset_sync``). The project carries its own behavioural models of the
three macros.

1.2 Setting BUFFER_ENTRIES
--------------------------

``BUFFER_ENTRIES`` in ``rtl/pmc_pkg.sv`` is the number of fill-buffer entries
and of write-back-buffer entries in one bank. It is accepted from 2 to 5 and
planned at 4. One step adds or removes a fill entry and a write-back entry in
each bank (two 64-byte lines with their address and state), which is about
2,400 cells per bank and 9,600 over the four copies.

The cells of every level are counted at the first synthesis and again on the
first placed database. The value is then set from the placed count, choosing
the value that brings the total nearest 113,000. The placed count is used
because repeaters for the crossbars and the cells added by repair appear only
after synthesis.

The first counts are given below (runs R01, R02 and R04 to R14 of the run
table, at ``BUFFER_ENTRIES`` = 4).

==============  ===============  ===============  ====================
Level           First synthesis  First placement  Placed, latest RTL
==============  ===============  ===============  ====================
``pmc_bank``    18,503           20,091           23,795
``pmc_xlate``   19,592           21,816           21,252
``pmc_top``     32,164           52,058           50,739
==============  ===============  ===============  ====================

With four banks the placed total is 167,171 at ``BUFFER_ENTRIES`` = 4. A step
of ``BUFFER_ENTRIES`` moves the bank by about 2,500 synthesized cells, so 2
entries (about 145,000 placed in all) is the value nearest 113,000, and
``rtl/pmc_pkg.sv`` sets 2. The top is far above its planned 15,000 cells, and
its planned size is restated as about 30,000 synthesized and 50,000 placed
cells. Its own flops alone are about 14,000: the receive queues (7 beats of
259 bits for each bank), the port request and response registers, the
write-data queue and the AXI registers. Placement adds about 20,000 repeaters
and repair cells on the 256-bit buses that cross the 500 um die. No function
is cut to close the gap.

The RTL was frozen with ``BUFFER_ENTRIES`` = 2, and the planned cells of
section 1.1 were restated from the R26 build. The counts of each level at each
stage are given below, measured on the R26 build. Synthesized cells and flops
are those of the synthesis report, and placed and routed cells are the
standard cells of the placed and final DEF without fill, decap and tap cells.

==============  ===================  ========  ========
Level           Synthesized (flops)  Placed    Routed
==============  ===================  ========  ========
``pmc_bank``    15,930 (6,716)       17,889    20,758
``pmc_xlate``   18,861 (4,733)       20,700    22,178
``pmc_top``     35,105 (16,325)      45,090    57,884
Total           117,686 (47,922)     137,346   163,094
==============  ===================  ========  ========

Placement adds repair buffers (1,982 in the bank, 1,748 in the translator and
10,146 at the top) and removes or rebuilds a few hundred synthesized cells.
Routing adds hold buffers, the clock tree and port buffers, which the planned
figures leave out. At ``BUFFER_ENTRIES`` = 2 the fill and write-back beats
take 2,048 of the bank's 6,716 flops.

The top's own placed cells are split by function below. Registers and clock
gates are counted by their instance names in the placed DEF. The top's logic
cells carry no module name, so they are split as in a hierarchical synthesis
of the top's RTL in Yosys to the kit's RVT cells, with ``pmc_bank`` and
``pmc_xlate`` as black boxes, and scaled by 0.734 from its 24,941 logic cells
to the 18,317 placed. The repeaters and repair buffers are named by placement
and counted directly.

=================================================  ==========  ==========  ========
Function                                           Registers   Logic and   Placed
                                                   and gates   buffers
=================================================  ==========  ==========  ========
Cluster ports (``u_port0`` to ``u_port3``)         3,508       2,582       6,090
Receive queues                                     7,288       5,655       12,943
Read crossbar, without the receive queues          1,044       3,622       4,666
Write crossbar                                     1,755       2,589       4,344
Issue stage and arbiter                            979         1,176       2,155
Miss arbiter and AXI port                          1,767       2,233       4,000
APB bridge and register file                       265         452         717
Top registers, reset synchronizers, scan out       11          18          29
Repeaters and repair buffers added by placement    0           10,146      10,146
Total                                              16,617      28,473      45,090
=================================================  ==========  ==========  ========

The receive queues hold 7 beats of 258 bits for each bank, and each cluster
port registers a 256-bit request, response and spare beat. Together they take
10,796 of the top's 16,617 registers and clock gates. About 5,400 of the
repeaters and repair buffers drive or are driven by the 256-bit read, write
and AXI data paths, and about 970 sit on the scan enable and scan chains. The
rest are on control and address nets and between logic cells. These shares
were found by tracing each buffer to the cells that drive it and that it
drives.

The requirements' estimate is the total of the first plan (a top of 15,000
cells, a translator of 18,000 and banks of 20,000). Against it the four banks
are 8,444 cells below, the translator is 2,700 above and the top is 30,090
above.
The top's registers alone exceed its first planned size, and
``BUFFER_ENTRIES`` has no lower value to offset them.

2 Clocks, Resets and Modes
==========================

2.1 Clocks and modes
--------------------

Two clocks enter the top, and the partitions see only ``clk``.

===========  ====================  ===========================================================
Clock        Period                Domain
===========  ====================  ===========================================================
``clk``      909 ps (1.1 GHz)      everything but the APB side of the bridge
``apb_clk``  10 ns, asynchronous   APB side of the bridge
===========  ====================  ===========================================================

The fabric clock shares its root with the clusters and the memory controller,
so the memory port is synchronous. Two modes are timed. In ``func`` both clocks
run at the periods above and ``scan_en`` is 0. In ``shift`` both clocks run at
10 ns and ``scan_en`` is 1. The two clocks are timed as asynchronous, and every
crossing between them goes through ``pmc_sync``.

2.2 Resets
----------

``rst_n`` is asserted asynchronously and released synchronously through
``pmc_reset_sync``. ASAP7 has no scan flop with an asynchronous clear, so every
functional flop has a synchronous reset taken from the synchronizer output. The
partitions receive a registered copy of that reset from the top, which each
registers again, so their logic is reset two edges later than the
synchronizer output shows. The top's own logic is reset by the synchronizer
output and by a copy of it delayed through two registers, the same depth.
After any pulse of ``rst_n``, however short, the top is therefore in reset at
every edge at which a partition is, and is released with the partitions.

The top forces ``clN_req_ready``, ``clN_rsp_valid``, ``pm_awvalid``,
``pm_wvalid`` and ``pm_arvalid`` low with ``rst_n`` itself, in one gate at each
port, and through its own reset. The path from the ``rst_n`` pin through that
gate is an ordinary combinational path. It runs from the south centre to the
north edge and cannot fit the 99 ps that the port budgets leave in one cycle,
so the constraints bound it at two fabric cycles and the Interface
Specification (section 2.1) gives what the block meets.

After release the banks write every tag entry invalid (64 cycles) and the
translator clears both caches and all cursors (256 cycles). A fabric reset also
clears ``CTRL.ENABLE`` and both table bases. No cluster port is ready and the
AXI port issues nothing until both sweeps are done and software has set
``CTRL.ENABLE``.

Every clock gate is open while reset is asserted, so the synchronous reset
reaches every gated flop. The test enable of every gate is ``scan_en``.

2.3 Reset of one domain
-----------------------

A reset of either domain alone behaves as the Interface Specification states
in sections 2.1 and 2.2. Two points of the bridge follow from it.

The APB side catches a fabric reset in a flag that ``rst_n`` sets
asynchronously, so a pulse shorter than an ``apb_clk`` period is not missed.
That flag, like the synchronizer flops, is kept off the scan chains. The
bridge's state machine sees it only through a two-flop ``apb_clk``
synchronizer, because it falls at any moment against ``apb_clk``. Once the
synchronizer shows it, the APB side ends any open transfer and every new one
with ``apb_pslverr``, and the request to the fabric side is cleared whenever
the state leaves its wait for the acknowledge. The flag clears once ``rst_n``
is high again at ``apb_clk`` and no transfer is open. The fabric side of the
bridge stays in reset until the flag has cleared, so an interrupted write is
never carried out after the reset. For APB the fabric reset therefore lasts
from the fall of ``rst_n`` until the later of the fourth rising edge of
``apb_clk`` after ``rst_n`` rises and the sixth after it falls. When
``apb_rst_n`` is low at some time from one ``apb_clk`` cycle before that fall
to that end, the fabric side may stay in reset for APB until the eighth rising
edge of ``apb_clk`` after ``apb_rst_n`` rises, because the synchronizer reads
as up while the APB side is in reset. One synchronizer on each way may add one
``apb_clk`` cycle to its count: the flag's synchronizer to the count after the
fall of ``rst_n``, the flag's first flop, which the rise of ``rst_n`` releases
asynchronously, to the count after that rise, and the reset synchronizer of
``apb_rst_n`` to the count after its rise. The fabric side's synchronizers run
on ``clk`` and add none.

An ``apb_rst_n`` alone resets only the APB side. The fabric side finishes or
drops the request it holds, and cluster traffic is not disturbed.

3 Data Flow and Pipeline
========================

3.1 Data flow
-------------

A request from cluster ``N`` is registered beside its pins, passes the
segment and beat crossing checks, and goes to the translator. The translation
returns a segment pointer, and the issue stage splits the request into line
operations. Line ``k`` of a segment (``offset[7:6]``) always lives in bank
``k``. Each bank returns two 256-bit beats per line, and the read crossbar
brings them to the cluster's response register.

3.2 Hit pipeline
----------------

The stages of a read that hits the cursor and the data cache are listed below.
Cycle 0 is the cycle in which ``clN_req_valid`` and ``clN_req_ready`` are both
high. Every partition port is registered on both sides, so each crossing costs
one cycle.

=====  =====================================================================  ==========================================
Cycle  Stage                                                                  Place
=====  =====================================================================  ==========================================
0      request accepted                                                       cluster pins
1      port request register                                                  top, beside the cluster pins
2      arbiter grant register                                                 top, north band centre
3      translator input register, cursor read and compare, handle address     ``u_xlate``
4      translation result register                                            ``u_xlate``
5      issue register, reservation and credit check                           top, north band centre
6      bank request register                                                  bank, north edge
7      tag macros read                                                        bank
8      tag compare and parity, data macro address                             bank
9      data macros read, first beat                                           bank
10     bank response register                                                 bank, north edge
11     read crossbar register (head of the receive queue)                     top, north band above the bank
12     port response register, ``clN_rsp_valid`` high                         top, beside the cluster pins
=====  =====================================================================  ==========================================

This meets the limit of 12 cycles with none spare. If the path from the far
bank's receive queue to the far cluster closes with the crossbar mux in the
same cycle, the read crossbar register can be removed and one cycle gained.

Each port has a spare register beside its response register. The read
crossbar offers a beat whenever the spare register is empty, so
``clN_rsp_ready`` drives only the enables of these two registers and never
crosses the die to the receive queues. A beat that arrives while the response
register is held waits in the spare register, and it adds no cycle to a beat
that finds the response register free. The heads of the order and owner queues
are registers of their own for the same reason, because the beat offer runs
from the far bank's owner queue to the far cluster's port in one cycle.

A chain hop inserts two cycles between cycles 3 and 4. The chain macros are
read, and then tag compare, parity check and next-pointer select drive the set
index straight back to the chain macros' address pins. Nothing else may be
added to that loop, so a hop costs exactly 2 cycles.

3.3 Slot-aligned acceptance
---------------------------

The issue stage starts one translation every slot of two cycles, and cycle 5
must be the first cycle of a slot. ``clN_req_ready`` is therefore raised only
in the second cycle of a slot, from which an accepted request reaches the issue
stage at the start of a slot. A hop adds two cycles and keeps that alignment.
A translation that waited for a table read leaves the translator only in a
cycle that keeps this alignment.

Only one cluster is made ready in each slot. The arbiter chooses it round robin
among the clusters whose ``clN_req_valid`` was high in the cycle before, or the
next in turn if there was none. Ready is registered, because a path from
``clN_req_valid`` back to ``clN_req_ready`` across the north edge would have
only 909 - 30 - 2 x 360 = 159 ps. With one acceptance per slot no accepted hit
waits for the arbiter, so the 12-cycle figure holds for every cluster. Ready is
also held low while the translator has no free input entry or the write-data
queue is full.

4 Slots, Reservations and Credits
=================================

4.1 Reservations
----------------

A request whose first line is ``k`` and which covers ``m`` lines uses bank
``(k+i) mod 4`` in slot ``s+i`` for ``i`` = 0 to ``m-1``, and its cluster's
response port in the same slots. The issue stage keeps a table of the four
banks and four response ports for the next four slots and issues only a
request whose slots are all free and none of whose banks is reserved in a
later slot. A bank serves lines in the order they arrive, so a line must never
reach a bank ahead of a line that an earlier request holds there. The line
operations then leave the issue stage one per slot. With four clusters
streaming whole segments the banks and ports rotate in the same order without
conflict, and the block delivers 1,024 bits per cycle.

Only the order at each bank rests on the reservations. Each bank returns
lines in the order it received them, and each cluster's order queue (8 lines, with the bank
and tag of each) makes the response path take lines in issue order. The issue
stage holds a request whose cluster has no room in its order queue. The oldest
line at the head of any bank can always drain, so a miss cannot deadlock the
block. A miss holds back the lines behind it in its bank, and every cluster
whose lines wait there, as the Interface Specification states in section 3.5.

4.2 Credits
-----------

Every queue behind a partition boundary is guarded by credits. The sender
checks and spends a credit when it sends, the receiver frees the entry and
sends a one-cycle pulse back through its output register, and the sender counts
the credit again in the cycle in which the pulse is in its input register. The
loop is counted from the spending cycle to that cycle, and a sender that sends
once every ``r`` cycles needs ``loop / r`` credits, rounded up. Each crossing
adds one cycle to the loop.

The credit counts in ``rtl/pmc_pkg.sv`` are derived below.

=====================  =====  ==================================================  ==============================================================
Parameter              Value  Loop                                                Derivation
=====================  =====  ==================================================  ==============================================================
``XLATE_QUEUE_DEPTH``  3      checked in cycle -1 (ready raised), entry freed     one request per slot over 6 cycles needs 3
                              in 3, pulse back in 5, so 6 cycles
``RESULT_CREDITS``     3      spent in 3, freed at issue in 5, pulse back in 7,   2 cover the loop, the third lets a result wait one slot for its
                              so 4 cycles                                         reservation without stopping the translator
``BANK_QUEUE_DEPTH``   4      spent at issue in 5, freed when the data read       3 cover the loop, the fourth lets the request behind a missing
                              starts in 8, pulse back in 10, so 5 cycles          head be looked up, so with it 4 misses can overlap
``RSP_CREDITS``        7      spent for both beats in 8, second beat freed from   one beat per cycle over 7 cycles needs 7; the workload run
                              the receive queue in 12, pulse back and counted     gave 878 bits per cycle with 6 and 1,013 with 7 to 12
                              in 15
``MEM_AR_CREDITS``     2      spent in ``c``, freed at the AXI register in        one two-beat fill every 2 cycles, the rate of the R channel,
                              ``c+2``, pulse back in ``c+4``                      needs 2
``MEM_AW_CREDITS``     2      as ``MEM_AR_CREDITS``                               one two-beat write-back every 2 cycles, the rate of the W
                                                                                  channel, needs 2
=====================  =====  ==================================================  ==============================================================

The translator's input entry is held until its result register is loaded,
because a request whose table read is dropped must restart from the handle
lookup. A bank's queue entry is held until its data read starts, because the
lookup ahead of a missing head uses the entries behind it.

5 Translator
============

5.1 Caches and cursors
----------------------

The handle cache is 2-way with 256 sets, one way per ``fakeram_256x64``,
indexed by ``handle[7:0]``. An entry holds valid, ``handle[15:8]``, the head
segment pointer (24 bits), the packet length (16 bits) and parity. The chain
cache is 4-way with 256 sets, one way per macro, indexed by
``pointer[7:0]``. An entry holds valid, ``pointer[23:8]``, the next segment
pointer, the link's own valid bit and parity. Replacement in both is pseudo-LRU
in flops. A parity error is treated as a miss, the entry is refetched, and the
event is reported to ``ERRORS``.

There are 32 cursors, indexed by the context ``{cluster[1:0], tag[2:0]}``. A
cursor holds the handle, the full thread tag, the packet length, the segment
index (``offset[15:8]``), that segment's pointer, and its next pointer once
known. A cursor hit checks the request against the length held in the cursor,
so the check still works after the handle entry has been evicted.

5.2 Prefetch and walk
---------------------

Every translation reads the chain cache for the segment it lands on, at
dispatch for a cursor hit or on the last hop of a walk, and that read serves as
the lookup of the cursor's next pointer. No separate prefetch slot is needed,
so back-to-back translations of different contexts never overwrite one
another's prefetch. A thread that reads
a packet segment by segment then hits the cursor every time. A request whose
segment index is below the cursor's, or whose handle or tag differs, walks from
the head pointer in the handle cache. Misses read the handle table (8 bytes per
handle) or the link table (4 bytes per segment) with a single-beat AXI read.

A next pointer that returns from packet memory is written into the cursor only
if the cursor still holds the segment pointer it was looked up for. Otherwise
it goes into the chain cache alone, so a late read cannot give a cursor another
segment's link.

5.3 Release and invalidation
----------------------------

The tables are written outside the block, and cached entries must be
invalidated before a handle is reused or a link rewritten. A release (a write
with every byte enable low) invalidates the handle entry, every cursor that
holds the handle and the chain-cache entries along the packet's chain, and is
answered when that is done. APB commands invalidate one handle, one link by
segment pointer, or all translator state. A release follows the chain as the
caches and tables hold it when the release is made, so it invalidates the
packet's links only when made before they are rewritten, with no access to
the handle in between, and serves for the handle entry alone when made after
the table write. Any other rewritten link needs a link invalidate or an
invalidate-all once its table write is complete.

A link invalidate clears all 32 cursors and restarts a walk in progress before
``STATUS.BUSY`` falls, because any cursor can hold the old link as its next
pointer. A table read outstanding when an invalidate or release touches its
entry is dropped when it returns. A request waiting for that read restarts its
translation from the handle lookup, so it is still answered.

Software must keep the order of table updates given in the Interface
Specification, section 3.7. An entry invalidated before its table write can be
cached again from the old contents by any access in between.

6 Bank
======

6.1 Organisation
----------------

A bank holds line ``k`` of every cached segment. Its set index is
``pointer[5:0]`` and its tag ``pointer[23:6]``. Each ``fakeram7_64x28`` holds
one way's tag, valid, dirty and parity bits for the 64 sets. Each
``fakeram_256x128`` holds one 16-byte quarter of every line of all four ways at
address ``{set, way}``. A beat is read from two data macros in one cycle, and a
line in two cycles. Replacement is tree pseudo-LRU with 3 bits per set in flops.

A miss takes the lowest-numbered invalid way of its set. When all four ways
are valid it takes the way that the pseudo-LRU bits point to. Bit 0 chooses
between ways 0 and 1 (0) and ways 2 and 3 (1), bit 1 between way 0 (0) and
way 1 (1), and bit 2 between way 2 (0) and way 3 (1). Every hit and every
fill updates the bits on the path of the way used so that they point away
from it.

6.2 Lookup and delivery
-----------------------

Tags are read and compared in lookup order, and data is read in delivery
order. A read uses the first cycle of its slot for the tags, and one cycle per
beat on the data macros. While the first beat is read from quarters 0 and 1,
quarters 2 and 3 are free, and the reverse in the next cycle. Fills and
write-backs use those free macro cycles, and the tag write of a fill, a dirty
bit or a parity repair uses the second tag cycle of the slot.

The data macros have no write mask. A write with partial byte enables reads
its quarters, merges the new bytes and writes them back. A write miss
allocates the line and merges into the fill-buffer entry as the fill arrives.

6.3 Misses and buffers
----------------------

A miss takes a fill-buffer entry and, for a dirty victim, a write-back-buffer
entry. Requests in the queue behind a miss are looked up ahead of delivery, and
a miss found there starts its fill early into a free fill-buffer entry, so up
to ``BUFFER_ENTRIES`` misses overlap. Lines are installed and leave the bank in
arrival order. A fill of a line that still waits in the write-back buffer is
issued only after that write-back's B response.

The rules for requests that meet on one set, one line or one buffer entry are
part of the bank's protocol. They are model-checked before the bank RTL is
written, and the outcomes are those of the Interface Specification, section
3.6.

6.4 Parity and errors
---------------------

Parity is checked on all four ways at every lookup. A way with bad parity
never hits and is never written back. It is rewritten invalid in a spare tag
cycle and logged with its set. A fill answered with an AXI error is never
installed, and every request merged into it is answered with ``rsp_error``. A
write-back answered with an error is logged with its line address, and a fill
that waited for that write-back is answered with ``rsp_error``.

7 Top Units
===========

The units of the top are listed below.

=========================  ==================================================================================
Unit                       Function
=========================  ==================================================================================
Port registers             request and response registers of each cluster, beside its pins
Arbiter                    one cluster per slot, round robin, crossing checks
Issue stage                result queue, reservation table, order queues, line operations to the banks
Write crossbar             write-data queue of four entries, halves to the banks over the line's slot
Receive queues             six beats per bank, the head being the read crossbar register
Read crossbar              one mux per cluster, taking lines in issue order
Miss arbiter               AR from four banks and the translator, AW and W from four banks, R and B by ID
APB bridge and registers   four-phase request and acknowledge, every register in the fabric domain
=========================  ==================================================================================

The write data of a request stays in its port register until the request is
granted. It then moves into the write-data queue at the issue stage in two
144-bit halves over the grant slot, waits there while the request is
translated, and goes to the bank in halves over the slot of its line
operation. A write is granted only when the queue has room. Three entries cover
the six cycles from the grant to the last half, and the fourth lets a write
wait one slot for its reservation.

The miss arbiter serves AR requests round robin. IDs are
``{source, entry}``, fills and write-backs are two-beat bursts and table reads
are single beats. The top appends the bank's line number to a bank's segment
pointer to form the line address. The R channel's data is broadcast, with one
valid per source decoded from ``pm_rid[5:3]``. W beats follow AW order, and
``mem_w_grant`` starts the next write-back only when the beats of the last one
have arrived.

8 Floorplan
===========

8.1 Outline derivation
----------------------

Each partition is placed at 54% of its free area. Its outline area is::

    outline area = macro area + halo area
                   + (cell area + scan growth) x repair growth / 0.54

where the cell area is that of the synthesis. Scan growth is 0.073 um2
for every flop, the difference between ``SDFHx1`` and ``DFFHQNx1``, and is
expected at 10 to 13% of the cell area. The repair growth is the growth from
repair in the flow: 1.08 for the bank, a plan figure, and 1.055 for the
translator, as its placement showed (R36: 4,137 um2 placed from 3,920 um2 of
synthesized and scan cells, where 1.08 left it at 52.8%). Macros keep a 2 um halo on every side that
faces placed cells. The first estimates of this plan were 85 x 175 um for the
bank and 70 x 150 um for the translator. The outlines built from the
synthesized netlists, with the placed utilization that the utilization check
reads, are given below (R44).

==========  ====================  ===========  ===========  =========  ===========  ===========  ===========
Partition   Outline               Core         Macros       Halos      Free area    Placed       Utilization
==========  ====================  ===========  ===========  =========  ===========  ===========  ===========
Bank        79.218 x 174.960 um   13,860 um2   5,969 um2    1,089 um2  6,802 um2    3,643 um2    53.6%
Translator  84.132 x 149.940 um   12,607 um2   4,213 um2    750 um2    7,644 um2    4,145 um2    54.2%
==========  ====================  ===========  ===========  =========  ===========  ===========  ===========

The height is held and the width follows from the formula. The bank's height
of 175 um is set by two stacked data macros (168 um) and a strip for the port
registers along its north edge, and the translator's 150 um by a column of
three 42 um macros. The translator's outline, 12,615 um2, lies within the
locked die area of 13,100 um2.

The utilization check holds each placed partition within 1 point of 54%. The
remaining difference is the rounding of each width up to the placement grid
and the spread of the repair growth, about half a point, so a wider band
would hide a change in the logic or in the repair growth.

The top's width is the partition row with its channels and edge margins, or
twice its height where that is wider. Its height was planned as the north
band, the row and the south band (35 + 175 + 35 = 245 um). The top is built
with a 25 um south band, 235.17 um tall, and 470.34 um wide, twice its height
and 2.00 to 1. The row is 4 x 79.218 + 84.132 + 4 x 12 = 449.00 um, so each
edge margin is 10.67 um; each partition's x is rounded down to the 0.144 um
macro grid, which leaves the channels at 11.92 to 11.93 um. The top's global
routing ends with one gcell edge on M3 one track over, which detailed routing
resolves with no marker (R44).

8.2 Regions
-----------

Data flows from north to south, and the regions of the top follow it as listed
below.

==============================  ========  ==========================================================================
Region                          Height    Contents
==============================  ========  ==========================================================================
North band                      35 um     port registers under each cluster's pins, arbiter, issue stage
                                          and write-data queue at the centre, receive queues and bank
                                          write registers above each bank, read muxes under each cluster
Partition row                   175 um    ``u_bank0``, ``u_bank1``, ``u_xlate``, ``u_bank2``, ``u_bank3`` from
                                          west to east on the south band, channels of at most 12 um; the
                                          north band is 60 um tall above the shorter translator
South band                      25 um     miss arbiter and AXI registers at the centre, write-back data merge
                                          under the channels, reset synchronizer, APB bridge at the west end
==============================  ========  ==========================================================================

Bank 0 and bank 3 are the far copies, and every bank budget is set by them.

8.3 Partition layouts
---------------------

Every macro has its signal pins on its west edge on M4. In the bank, the four
data macros stand in two columns of two, flush with the west and east edges,
and face a central datapath column. The west column is mirrored about the y
axis (``MY``) so that its pins face east, and the east column keeps the
``R0`` orientation. The four tag macros sit at the north end of the central
column in two rows of two, mirrored in the same way, with the compare logic
between them. Four in one row (58.5 um) would not fit the column.

The translator has two columns of three macros, flush with its west and east
edges and oriented as in the bank. The handle macros are at the north end of
each column and the chain macros below them, around the hop logic in the
central column.

The partition pins are placed as listed below. Pins on the north and south
edges are on M3 and M5, and pins on the west and east edges on M4.

==========  ============  ======  ==========================================================
Partition   Edge          Pins    Groups
==========  ============  ======  ==========================================================
Bank        north         433     ``req_*``, ``rsp_*``
Bank        south         622     ``mem_*``, ``ctl_*``, ``sts_*``, ``rst_n``, ``clk`` at the centre
Bank        west, east    9       ``scan_en`` and ``scan_in`` west, ``scan_out`` east
Translator  north         82      ``req_*``, ``res_*``
Translator  south         399     ``mem_*``, ``ctl_*``, ``sts_*``, ``rst_n``, ``clk`` at the centre
Translator  west, east    9       as in the bank
==========  ============  ======  ==========================================================

The densest edge, the bank's south edge, uses 35% of its M5 tracks.

8.4 Track budget
----------------

The top routes over the partitions on M6 and M7 only. The horizontal buses are
counted at the worst cut, the west edge of ``u_xlate``, and assigned to
regions as listed below. No region is planned above about half of its
horizontal tracks, to leave room for the power vias from M8 down to the
partitions' M5 straps and for repeaters.

==============================================  ======  =====================  =============  ==========
Bus at the cut                                  Wires   Region and layers      Tracks         Share
==============================================  ======  =====================  =============  ==========
Read data of four banks (4 x 259)               1,036   row, M6
Translator fanout to banks 0 and 1 (2 x 30)     60      row, M6
Requests of clusters 0 and 1 (2 x 52)           104     row, M6
Total over the row                              1,200                          2,734          44%
Write-data halves (2 x 144 + 146)               434     north band, M4, M6     1,276          34%
AXI side of banks 0 and 1, merged W data        644     south band, M4, M6     1,276          50%
==============================================  ======  =====================  =============  ==========

The read data needs 1,024 data wires and 12 valid, last and error wires. Write
data moves in halves of 128 data bits and 16 byte enables on both of its legs,
from the port registers of clusters 0 and 1 to the write-data queue
(2 x 144), and from the queue to banks 0 and 1 (144 and two loads). A full
beat on the first leg would put 576 wires on the cut instead of 288. At half of
the band's M4 and M6 tracks (36.5 tracks per um of height) the halves need
24 um. The band is kept at 35 um because the read buses rise into it at every
receive queue and read mux, and the repeaters of the row's buses are placed in
it.

The cut west of the miss arbiter carries 644 wires in the south band. They are
the merged W data of banks 0 and 1 (258), the broadcast R channel (262), AR and
AW of two banks (112), and B, grants and credits (12). The W data of banks 0
and 1 are merged by an AND-OR stage under the channel between them, and those
of banks 2 and 3 likewise. This is safe because the top grants one
write-back at a time, so only one bank drives W data in any cycle. Without the merge the cut needs 902 wires against 911
tracks in a 25 um band.

9 Timing Plan
=============

9.1 Boundary budgets
--------------------

Every partition port is registered on both sides. Of each boundary cycle a
partition keeps at most 250 ps on its side and the top gets the rest, as
derived below. The budgets are set for the worst bank position and revised
once from the first flat timing with extracted parasitics. Setup is timed at
the slow corner (0.63 V, 100 C) and hold at the slow and fast (0.77 V, 0 C)
corners, with 5% on-chip variation.

=============================================  ==============  ==================================================
Item                                           Value           Derivation
=============================================  ==============  ==================================================
Clock period                                   909 ps
Setup uncertainty                              30 ps           hold 10 ps
Partition side of a boundary cycle             250 ps          register to pin, or pin to register with setup
Top side of a boundary cycle                   629 ps          909 - 30 - 250
Partition input and output delay               629 ps          909 - 30 - 250, uncertainty set apart
Top, cluster ports (input and output delay)    360 ps          519 ps left for the pin to the port register
Top, AXI port                                  450 ps          429 ps left
Top, APB port                                  4.5 ns          of the 10 ns ``apb_clk`` period
=============================================  ==============  ==================================================

The cluster port registers sit beside their pins and the AXI registers at the
centre of the south edge, so these budgets leave the wire inside the top
short.

9.2 Macro paths
---------------

The macros' typical views give 218 ps from clock to output and 50 ps of setup.
Timed with the 10% derate applied to a typical-only view, a path from one macro
to another keeps about 909 - 30 - 240 - 55 = 584 ps for logic and wire. That is
the budget of the chain-hop loop and of the tag compare that addresses the data
macros. Both figures are estimates.

9.3 Clock tree
--------------

Insertion delay is split as at most 300 ps from the top's ``clk`` pin to a
partition's clock pin and at most 250 ps inside a partition. The sum of
550 ps leaves 45 ps of margin to the limit of 595 ps. The 250 ps inside a bank
covers the 175 um from its south-edge clock pin to its north-edge registers
through a root buffer, trunk, clock gate and leaf buffer, estimated at 225 ps
at the slow corner. The top's own flops are balanced to the partitions' flops. Skew is held under
100 ps flat.

9.4 Threshold voltages
----------------------

Synthesis maps to RVT and LVT cells. SLVT cells are used only where a path
needs them, and their count is checked after each placement against the limit
of 28% of cells.

10 Power and IR Drop
====================

The macro power used for the IR-drop analysis is listed below.

====================  =======  ======  ==========  ==================
Macro                 mW each  Count   Per copy    All copies
====================  =======  ======  ==========  ==================
``fakeram_256x128``   4.0      4       16.0 mW     64.0 mW
``fakeram7_64x28``    0.6      4       2.4 mW      9.6 mW
``fakeram_256x64``    2.5      6       15.0 mW     15.0 mW
Total                                              88.6 mW
====================  =======  ======  ==========  ==================

The sign-off command adds the Liberty power of each macro's clock pin on the
workload to these figures, so a tag memory counts 3.7 mW and a data memory
7.2 mW in the bank's analysis. The workload runs of R25 give 51.2 mW for a
bank and 35.9 mW for the translator, and 253.8 mW for the whole block with
each copy at its own run's power.

10.1 Levels and Split
---------------------

Partitions route on M2 to M5 and carry their supply on M1 and M2 rails with M5
straps. The top routes signals on M2 to M7 and carries its supply on M8 and
M9, dropping to the partitions' M5 straps. The drops of the two levels add, so
the limit of 3% per rail is shared as 2% for the top, up to a partition's
supply pins, and 1% inside each partition.

A partition's supply pins are the short stretches of its M5 straps that lie
under the top's M8 straps, not the whole straps. Both levels therefore analyse
the same feed points: the partition's own run feeds it only there, and the
top's run takes the partition's current into those points, straight under its
stacks. With whole straps as pins, the top's analysis took each strap's
current into its midpoint, up to 2.7 um of 0.12 um M5 from a stack (R25,
9.11%), while the partition's own run fed the strap along its whole length.

10.2 Currents
-------------

The currents per rail at 0.7 V follow from the workload power. A landing site
is one M5 strap under one M8 strap.

==============  =========  ========  ==============  ==============  =============
Level           Power      Current   Straps per net  Sites per net   Per site
==============  =========  ========  ==============  ==============  =============
Bank, each      51.2 mW    73.1 mA   16              294             0.25 mA
Translator      35.9 mW    51.3 mA   16              144             0.36 mA
Top, own cells  13.1 mW    18.7 mA   n/a             n/a             n/a
Whole block     253.8 mW   362.6 mA  n/a             49 bumps        7.4 mA a bump
==============  =========  ========  ==============  ==============  =============

The bank's current is not even. Its four tag memories draw 5.3 mA each from a
14.6 by 5.8 um outline, through supply pins that are M4 bars 0.096 um wide,
and its port strip along the north edge holds about a thousand registers.

10.3 Grid
---------

The grid of both levels is given below. The widths are those of the kit's
width table, and the resistances are the sign-off command's (M5 0.463, M8 and
M9 0.401 ohm per square, a V5 cut 11.8 ohm and a V6 or V7 cut 8.2 ohm).

=====  ====================  ====================================================  ==========
Layer  Level                 Straps                                                Share used
=====  ====================  ====================================================  ==========
M1     both                  0.018 um rails on every row                           rails
M2     both                  0.018 um rails on every row                           rails
M5     bank                  pairs of 0.216 um, 0.072 um apart, 4.8 um pitch       9.0%
M5     translator            pairs of 0.12 um, 0.072 um apart, 4.8 um pitch        5.0%
M7     top                   0.544 um, 0.544 um apart, 9.6 um pitch                11.3%
M8     top                   pairs of 1.6 um, 1.6 um apart, 8 um pitch             40%
M9     top                   pairs of 1.8 um, 1.2 um apart, 6 um pitch             60%
=====  ====================  ====================================================  ==========

M8 carries VSS 2.3 um and VDD 5.5 um above the partitions' south edge and
every 8 um after. Every pair that lies more than 2 um inside a bank lands on
it, so the bank's sites run from VSS at 10.3 um to VDD at 165.5 um, and every
other pair lands on the translator, whose own run read 0.51% with sites every
16 um (G1). No site lies within 2 um of a partition's north or south edge,
where the top's wires reach its signal pins, so the bank's port strip above
165.5 um is fed on VDD from one side. The tag memories' centres lie at
155.9 um and 163.9 um, 1.6 um from a site of each net on the lower row and
1.6 um and 1.8 um on the upper one. The bank's M5 pair that runs nearest the
west tag memories is placed on their centre line, so that their M4 bars reach
an M5 strap within 0.1 um of the point where the analysis takes their
current. The east tag memories lie 0.74 um from a pair.

A stack from M8 to a partition's strap holds eight rows of cuts, since the kit
allows an M6 shape at most 0.64 um tall (M6.W.2), and its V6 cuts are 0.078 um
apart against the kit's 0.045 um spacing (V6.S.1-2-3). A 0.12 um strap takes
one column of cuts, about 3.5 ohm a stack, and the bank's 0.216 um strap up to
three, about 1.2 ohm. The same stacks on 0.12 um straps, and the top's M7 to
M8 arrays, gave no DRC marker in the top's whole run of R26, the V6.M7 and
V7.M8 cut-width rules of the deck included. The three-column stacks on the
bank's wider straps are new and are judged by the next whole run.

Where a bank strap crosses a memory's 0.096 um M4 supply bar, the kit's via
rule for a 0.216 um M5 strap gives two bar cuts, 0.216 by 0.024 um and
0.034 um apart, under an M4 plate as tall as the bar. That height is four
times M4's minimum width, and the kit's deck forbids an even multiple
(M4.W.3), so the plate is legal only as part of the memory's bar. A check that
reads the memory without its pins sees it alone, and the top's DRC did so
with 1,722 markers in R29 and R30. The bank's grid script therefore draws
each such via again with the same cuts and M5 plate and with M4 on each cut
alone, 0.024 um tall: 2,820 vias in a bank. The cuts, and the metal once the
bars are merged in, are the same as before; each shape is legal on its own.
The translator's 0.12 um straps take the kit's fixed two-cut via, whose M4
plate is 0.024 um tall, and are left as they are.

The bumps are 16 um pads on one 33.6 um grid, VDD and VSS alternating in a
checkerboard, 49 of each. Each pad feeds every M9 strap of its net that lies
wholly under it.

10.4 Drop Budget
----------------

The drop allowed in each segment, and what the side builds gave for it, are
listed below. Side builds are layouts of the R25 design with only the grid
changed, analysed by ``signoff run --only power,ir``.

=================================  ===========  ===================================================
Segment                            Allowed      Side builds
=================================  ===========  ===================================================
Bumps, M9 and M8 to a stack        1.6%         0.77% at a partition's pins (G2)
Stack to the partition's M5        0.4%         up to 2.0 mV at the sites beside a tag memory
Top's own cells, M8 to the rails   2.0%         1.00% VDD, 1.15% VSS (G2)
M5 strap to a rail or memory pin   0.3%         see below
M2 and M1 rails, memory pins       0.7%         0.82% at the tag memories with ideal straps (R25)
=================================  ===========  ===================================================

The top's figure (G2) was taken with the partitions' pins at every 16 um, the
checkerboard bumps and the R25 partitions, and gave 1.00% on VDD and 1.15% on
VSS at the top's cells and at most 0.77% at a partition's pins, against 2%.
The 8 um M8 pitch halves the spread on M8 once more.

Inside the bank, the tag memories set the figure. Fed at every 16 um, 0.12 um
straps gave 2.85% on VDD and 3.55% on VSS at a tag memory (G1), 0.216 um
straps 1.61% and 1.94% (V1), and an 8 um landing pitch with the sites 4 um
from the upper tag memories 1.46% and 0.94% (V2). With whole straps as pins
the tag memories read 0.82%, which is the part below M5. The grid above puts a
site of each net within 1.6 um of every tag memory's centre and widens the
straps, which V1 and V2 show to act separately. The 0.82% below M5 came with
the tag memories' bars reaching their nearest strap 2 um from their centre,
which the pair on their centre line shortens to 0.1 um in the west and
0.74 um in the east. The stack figure above is an estimate: the
two tag memories of a column share about 10.6 mA among three straps of a net
and two sites on each, about 1.8 mA a site, through a three-column stack. The translator, fed at every
16 um on 0.12 um straps, read 0.51% and 0.50% (G1).

10.5 Routing Cost
-----------------

A stack takes an M6 pad 0.60 um tall and an M7 pad on each partition strap
under an M8 strap. With the wide-metal spacing of 0.072 um, a row of pads
blocks 12 horizontal M6 tracks for a wire that runs over the whole row. Over a
bank the stacks of both nets stand in two rows every 8 um, 42 rows in all, so
504 of the row's 2,734 M6 tracks are lost and about 2,230 stay free for the
1,200 wires that section 8 puts over the row. Over a bank the M7 pads also
block about 11 of the 75 vertical M7 tracks in every 4.8 um. On the
partition's own M5, a strap pair blocks 14 of the 100 tracks in 4.8 um with
0.216 um straps, against 10 with 0.12 um straps.
The bank routed on them with 1 overflowed edge at global route and 0 markers
(V1).

11 Scan
=======

The design has full scan and 25 chains, each with its own pins on the west
edge. Each partition has four chains. The top's own flops form four chains on
``clk`` and one on ``apb_clk``. The chain order is given in the Interface
Specification, section 6. The flops of the reset synchronizers and the APB
side's fabric-reset flag keep their asynchronous inputs and are left off the
chains.

12 Status
=========

RTL freeze is declared at commit 90bc481, the last change that the runs called
for (a spare response register in each port and registered queue heads, R22).
From then on an RTL change needs a reason from a report, a review or a failing
test, and each is described in its commit and in the run record that took it
through layout. The runs that cover each finding against this plan are named
in the Buchite-PMC Design Review. The outlines built are given in section 8.1.

Release 1.2 is built and signed off by R44, one ``make signoff`` with
``--release`` from an empty build folder at commit ``a1dd8bd``, which gave
SIGNOFF PASS at every level; the README gives its figures.
