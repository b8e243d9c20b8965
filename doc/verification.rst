.. ============================================================================
.. verification.rst : top-level testbench, runs and figures
.. ============================================================================

==================================
Buchite-PMC Top-Level Verification
==================================

The top-level testbench ``pmc_tb`` checks ``pmc_top`` from its pins against
the Buchite-PMC Interface Specification, and it depends on nothing in the
RTL. Every response beat is predicted by a reference model, every AXI
transaction is checked by a packet-memory model, and the port rules are
checked in every cycle.

1 Testbench
===========

1.1 Structure
-------------

The design stands once, as ``dut``. The testbench files are listed below.

=========================  =====================  ==================================================
File                       Unit                   Contents
=========================  =====================  ==================================================
``tb/pmc_tb.sv``           ``pmc_tb``             clocks, resets, port checks, the runs
``tb/pmc_ref.sv``          ``pmc_ref_pkg``        reference model, memory image, packet tables
``tb/pmc_tb_axi.sv``       ``pmc_tb_axi``         AXI4 subordinate holding packet memory
``tb/pmc_tb_apb.sv``       ``pmc_tb_apb``         APB manager
``tb/pmc_tb_cluster.sv``   ``pmc_tb_cluster``     request driver of one cluster, four instances
``tb/files.f``             file list              RTL, macro and cell models, then the testbench
=========================  =====================  ==================================================

The testbench uses no DPI, writes no file, overrides no parameter and makes
no hierarchical reference into ``dut``.

1.2 Running
-----------

A run is selected by plusargs, listed below. The same sources, in the order
of ``tb/files.f``, run in Verilator (``--binary --timing``) and in the
project's four-state simulator (``tools/README.rst``). The RTL files carry no
timescale, so both are given ``1ns/1ps`` as the default. Runs start from the
project root.

==================  ==========================================================
Plusarg             Use
==================  ==========================================================
``+test=NAME``      the run (section 5)
``+seed=N``         seed of the random choices
``+period_ns=N``    period of ``clk`` in ns; 0.909 when absent
``+trace``          prints every acceptance, response beat, AR and AW
==================  ==========================================================

``apb_clk`` runs at 10 ns, offset from the fabric edges. ``scan_en`` and
``scan_in`` are held at 0. A run ends with ``BENCH PASS`` only if no check
failed. A mismatch prints ``BENCH FAIL`` with the cycle and the request, and
raises ``$error``. A watchdog ends a run after 40,000 cycles, and a cluster
whose requests are still open 10,000 cycles after it was expected to drain
fails the run.

2 Reference Model
=================

2.1 Memory image and tables
---------------------------

Unwritten packet memory holds a hash of its address, so a beat read from the
wrong segment or the wrong beat of a segment is caught. The reference model and the memory model each hold
a sparse image of packet memory, and the testbench writes both tables into
both images.

Segment pointers are drawn from 1000h to DFFFFFh. That keeps segments clear
of the link table at ``E000_0000h`` and of the handle table, which stands at
``F000_0000h`` or, in the errors and random runs, at ``FFFF_8000h`` so that
entries of handles from 1000h up wrap past 2\ :sup:`32`. Pointers are chosen
in a few bank sets where a run needs evictions. Every packet ends in a link
with valid clear, and its length falls in its last segment. The one exception
is the first packet of the invalidate run, whose chain runs one segment past
its length.

2.2 Prediction
--------------

A request is classified when it is accepted at its port, with the checks of
the Buchite-PMC Interface Specification, section 3.4, in their order, by
walking the tables as they stand. A read predicts one beat for each 32-byte
beat it covers, with ``rsp_last`` on the final beat and the request's tag on
every beat. A write or release predicts one beat with data 0. A release is
classified by its handle entry alone, since its offset and length are
ignored. Cursors, caches and prefetches are not modelled, because none of
them may change a response.

2.3 Order across clusters
-------------------------

A write takes effect in the model when its acknowledge arrives without an
error. A read sees the committed image with its own cluster's earlier writes
on top. A write of another cluster that was accepted and not yet
acknowledged while the read was open may or may not be ordered before it,
so the bytes it writes may read as either value. To keep every other outcome
exact, bytes that another cluster is still writing are taken out of the byte
enables before a write is queued, and no two clusters write one byte at once.

2.4 Expected errors
-------------------

AXI errors are injected only where a run asks for them, on lines and table
entries that no cached state covers. The run marks the same lines and
entries in the model, which then expects ``rsp_error`` on the beats of a
failed fill and on a request whose table read fails. A write whose fill
fails has no effect. A write-back refused with ``SLVERR`` leaves the old
line in memory, and the run copies it into the model.

2.5 Fabric reset
----------------

When ``rst_n`` falls the model drops every open request and takes the
memory model's image as the architectural image, since dirty lines are lost.
The memory model drops every open transaction at the same time.

3 Packet-Memory Model
=====================

The AXI4 subordinate serves fills, write-backs and table reads from its
image. Read responses are delayed by a random number of cycles in a range
set by the run, any due transaction may send the next R beat, so responses
are reordered across IDs and bursts interleave, and ``arready``,
``awready``, ``wready``, ``rvalid`` and ``bvalid`` can be withheld at random.
A run can delay one address by a given number of cycles and can answer one
line or one table beat with ``SLVERR`` or ``DECERR``. The rules below are
checked on every transfer.

==========================  ==================================================
Rule                        Check
==========================  ==================================================
handshakes                  valid held with stable fields until ready, no unknown valid
ready outputs               ``pm_rready`` and ``pm_bready`` 1 outside reset
IDs                         no AR or AW ID reused while its transaction is open
line fill                   ``arlen`` 1, source 0 to 3, 64-byte aligned, line number equal to the bank
table read                  ``arlen`` 0, source 4, 32-byte aligned, inside one of the tables
write-back                  ``awlen`` 1, size 5, INCR, source and line as for a fill
write data                  ``wstrb`` all ones, ``wlast`` on the second beat, bursts in AW order
fill against write-back     no fill of a line whose write-back is open, and no write-back of a line being filled
one fill per line           no second fill of a line while the first is open
==========================  ==================================================

4 Port Checks
=============

The checks below run at every ``clk`` edge from the first reset on, in both
simulators.

=====================================  ================================================
Check                                  Failure
=====================================  ================================================
reset                                  ``clN_req_ready``, ``clN_rsp_valid`` or an AXI valid high while ``rst_n`` is low
enable                                 ready or AXI valid before the write to ``CTRL.ENABLE``, or ready after ENABLE was cleared
sweeps                                 ready, or ``STATUS.READY`` read as 1, within 256 cycles of ``rst_n`` rising
slots                                  ready of one cluster in two consecutive cycles, or of two clusters in one cycle
round robin                            more than three grants to other clusters while one cluster's valid waits
response handshake                     ``clN_rsp_valid`` dropped or its fields changed before ``clN_rsp_ready``
response content                       tag, order, ``rsp_last`` placement, ``rsp_error`` or data differ from the model
unknown values                         X or Z on a ready, a valid, ``rsp_tag``, ``rsp_last``, ``rsp_error`` or read data
scan                                   ``scan_out`` not 0 while ``scan_en`` is 0
APB reset                              ``apb_pready`` or ``apb_pslverr`` high while ``apb_rst_n`` is low
=====================================  ================================================

A ready raised for a cluster whose valid was low in the cycle before is
counted and printed with the summary, not failed, because no transfer takes
place. A ``STATUS`` read that ends with ``apb_pslverr`` within 200 cycles after
``rst_n`` rises is retried, because the bridge leaves reset through a
synchronizer. At the end of every run each written beat is read back through
the block and compared.

5 Runs
======

The runs are listed below with what each checks and the design review
findings (Buchite-PMC Design Review) that it covers.

================================  ====================================================================  ===============
Run                               Checks                                                                Findings
================================  ====================================================================  ===============
``+test=workload``                four clusters stream 40 whole segments each, once to warm the         P1
                                  caches and once measured, on cursor and cache hits
``+test=latency``                 hits read alone on each cluster at varied offer cycles, walks of 0    O3, S4, P1
                                  to 7 hops from the head with a new tag each time, each segment in
                                  a bank set of its own, walks through the four ways of one
                                  chain-cache set, cursor hits in all 32 contexts, eight table reads
                                  at once, two handles in one handle-cache set, the chain cache's
                                  pseudo-LRU replacement in sets 0xFF, 0x00 and two random ones
``+test=misses +seed=1``          replacement order in all 64 sets of every bank, then 36 segments      O1
                                  in three bank sets, 40% writes, AXI delays of 2 to 40 cycles with
                                  R and B gaps, dirty victims on every bank required
``+test=writes +seed=2``          three misses in every bank with the second slow, so that the third    P3
                                  reuses the first's buffer entry, a hit held for response credits
                                  while a later miss fails in its fill's freed entry, in every bank a
                                  queue overrun and a hit looked up as its line is installed behind a
                                  head without response credits, partial writes followed at once by
                                  reads, two clusters on one beat, repeated writes, two misses to one
                                  line, eight dirty lines in one set, eight misses in one bank, a fill
                                  of a line whose write-back is held for 300 cycles, a hit under a
                                  miss to its set, a victim read right behind the miss that evicts it,
                                  random partial writes
``+test=backpressure +seed=3``    ``rsp_ready`` at 25% to 85%, AXI ready at 40% to 50%, valid gaps      P3
``+test=errors``                  tag parity in way 3 of bank 0 with the whole ``PARITY_LOG``,          O5, L2, L4
                                  unknown handle, past the length, segment and beat crossing, end
                                  of chain, past the length on a cursor after the handle entry was
                                  evicted, tag, handle and chain parity with ``ERRORS`` and
                                  ``PARITY_LOG``, ``SLVERR`` and ``DECERR`` on fills with merged
                                  requests in every bank, each behind a slow fill so that it takes
                                  the second buffer entry, failed fills with a hit on the pending
                                  way in every way of a bank 0 set and in both entries, ``SLVERR``
                                  on a write-back with ``WB_ADDRESS`` and the fill that waited for
                                  it, table reads failing with and without a request waiting,
                                  register map errors
``+test=invalidate``              release and reuse of a handle and a segment, with no table read       O2, O4, L3,
                                  past the packet's length, invalidates of each kind while the          S1, S2, S3
                                  table read of a waiting request is held back, a late
                                  next-pointer read, a link invalidate against cursors at and past
                                  the segment, a live handle rewritten with traffic running, a
                                  command while another runs
``+test=fabric_reset``            ``rst_n`` alone in mid-traffic, an APB write during the reset,        L1, S5
                                  register values after it, requests held before ENABLE, a 1.5 ns
                                  ``rst_n`` pulse during an open write to ``CTRL``
``+test=apb_reset``               ``apb_rst_n`` alone in mid-traffic during a write, registers kept,    --
                                  a transfer in the first ``apb_clk`` cycle after each release
``+test=random +seed=4``          mixed reads, writes, releases and request errors on packets           L3
                                  packed into two bank sets, APB invalidates every 100 to 400
                                  cycles, ENABLE cleared three times in mid-traffic, with every
                                  accepted request required to finish before it is set again
``+test=random +seed=5``          as above with another seed                                            L3
================================  ====================================================================  ===============

Finding L5 is covered by the unknown-value checks of section 4 in the
four-state simulator and by gate-level simulation at sign-off.

6 Figures
=========

The runs print the figures below. Each is an integer on a line of its own,
and the targets are the specification's.

===================================  ========  ============================================================  =============
Line                                 Run       Definition                                                    Target
===================================  ========  ============================================================  =============
``FIGURE read_bits_per_cycle``       workload  read bits on all four ports per cycle, between 10% and 90%    1,024 or more
                                               of the beats of the measured pass
``FIGURE hit_first_beat_cycles``     latency   worst cycles from acceptance to the first ``rsp_valid`` of a  12 or fewer
                                               cursor and cache hit
``FIGURE chain_hop_cycles``          latency   worst added cycles per hop over walks of 1 to 7 hops,         2 or fewer
                                               against a walk of none, rounded up
``FIGURE miss_read_bits_per_cycle``  misses    read bits per cycle over the whole miss traffic               none
===================================  ========  ============================================================  =============

The measured pass of the workload run starts from segment 0 after the
warming pass ended on segment 39. That first request walks from the handle,
because its index is below the cursor's, so the window starts at 10% of the
pass's beats. The run prints the segments, fills and table reads inside the
window, and it fails if the window holds a segment 0 or if the figure is below
1,024. In the current RTL the window holds 33 reads of each cluster, all of
segments 3 to 36, no fill and no table read, and the figure is 1,024. With
three measured passes and the two wraps inside the window it is 1,013.

The latency run fails if a cursor and cache hit takes more than 12 cycles to
its first beat, or if a walk of ``n`` hops does not take exactly ``2n`` cycles
more than a walk of none. The cursor hits are read in every one of the 32
contexts, so a cursor that never holds its segment or its next pointer shows
as a slow hit. The run also prints how many hits were accepted in each cycle
phase. ``clN_req_ready`` rises only in the phase from which a request reaches
the issue stage at the start of a slot, so all hits can land in one phase.

7 Further Checks
================

7.1 Replacement order
---------------------

The misses run starts with the replacement order of the Design Specification,
section 6.1, in all 64 sets. Six segments are placed in each set and read
whole in the order below, so every bank sees the same accesses, and a model
of the four ways and three pseudo-LRU bits predicts each hit and miss. Each
predicted miss must show as exactly one fill of the line in every bank, and
each predicted hit as none.

::

    0 1 2 3 4 1 2 5 0 2 5 0 3 1 5 0 3 1 2

The first four reads fill ways 0 to 3 in order. Sets 0 to 59 run on the four
clusters at once, each cluster taking every fourth set. Sets 60 to 63 run on
one cluster alone, and in them the reads of steps 7, 12 and 18 are issued
before the read ahead of them is answered. At step 18 the hit and the miss
behind it reach the bank in consecutive slots.

7.2 Translator caches and table reads
-------------------------------------

The latency run reads eight pairs of handles that share a handle-cache set,
each in turn twice. Every handle-table entry must be read exactly once,
because the handle cache has two ways. It also builds a packet of five
segments whose pointers share bits [7:0], so their four links fill one
chain-cache set, and walks 1 to 4 hops through it. Each hop must add exactly
2 cycles. The four packets whose walks are timed put each of their segments
in a bank set of its own, so that no line warmed for the timed walks is
evicted before it is read.

The same run then checks the chain cache's replacement (Design
Specification, section 5.1) in four sets: 0xFF, 0x00 and two drawn at
random, so that every index bit is 1 in some round and 0 in another. Each
round starts with an invalidate-all and makes fifteen two-segment packets
whose head pointers share bits [7:0] with the set. Reading segment 1 of such
a packet in a context whose cursor holds another packet walks one hop, which
looks up the head's link and installs it on a miss. In each round:

* four reads install four links and four more read them again, each on
  another cluster; each of the four link-table entries must have been read
  exactly once;
* the first link is used again, a fifth is installed, and the first is read
  once more: it must hit, since pseudo-LRU never evicts the entry used last;
* a sixth link is installed, a seventh after it, and the sixth is read once
  more: it must hit, for the same reason after an install;
* eight further links are installed in the set, and the first four, unused
  meanwhile, are read again: none of them may still be cached.

A replacement that keeps the entry used last but leaves two ways of a set in
place for good, such as a root bit that always points to ways 2 and 3 or that
is written into another set, fails the last of these.

The same run holds back the next-pointer reads of seven contexts for 300
cycles and then sends a request whose handle misses, which must be answered
within 250 cycles while the seven reads are open. That handle is then
invalidated, which must leave the held reads alone. Once they have returned,
each of the seven contexts must hit its cursor on the next segment in 12
cycles.

A release must read no link-table beat other than those of the packet's own
segments. The first packet of the invalidate run has a chain that runs past
its length, so a release that walks past the last segment is seen.

7.3 Buffer entries
------------------

The writes run starts with three misses in every bank, the second answered
150 cycles late. The third miss takes the buffer entry that the first freed
while the second still holds the other, and must still be answered. Its line
is read again by another cluster after its fill has arrived and before it is
installed behind the slow one, and that hit must be answered without an
error. This runs first because it is the first time since reset that both
entries are in use.

Next, in every bank, one cluster holds ``rsp_ready`` low with two to four
lines of that bank ahead of a miss and a hit on the pending line. The miss is
installed, and a miss of another cluster then takes its freed entry and fails.
The hit must be answered without an error once ``rsp_ready`` rises.

In the errors run each failing fill of the merged-request case follows a slow
fill of another line in its bank, so it takes the second entry. The errors run
also fails a fill in each way of an unused bank 0 set, once in each entry,
with a second read of the line accepted while the fill is pending. A failed
fill leaves its way invalid, so a clean line is read into that way before the
next way is tried.

7.4 Bank queues without response credits
----------------------------------------

The writes run then holds the port of cluster 0 with nine beats of one bank,
seven in the bank's receive queue and two in the port, which leaves the bank
with no response credit. Each bank is held in turn, and two cases run behind
the held head.

In the first case, all four clusters send hits of that bank until more are
waiting than the bank queue has slots. The bank must hold back further
lookups while three looked-up operations wait, or a new operation is written
over the held one.

In the second case, two single-beat hits, a miss and a hit on the missing line
wait behind the held head, and the last hit waits for the lookahead. The port
of cluster 0 is then opened for exactly two beats, so the two hits leave in
consecutive cycles. In the current RTL this puts the lookup of the last hit in
the cycle in which the miss is installed. A miss of another cluster then takes
the freed buffer entry and fails, and the last hit must be answered without an
error once the port opens.

8 Mutants and Coverage
======================

The mutant scores of the three levels, with the default draw, are given
below (R44). Each level's mutants are placed in its own instance (``u_bank0`` and
``u_xlate`` for the partitions) and caught by the runs of section 5.

===============  ==============  ==============  ==================
Level            All             Control         Bars
===============  ==============  ==============  ==================
``pmc_bank``     26 of 30        19 of 20        26 and 14
``pmc_xlate``    28 of 30        14 of 20        26 and 14
``pmc_top``      27 of 30        17 of 20        26 and 14
===============  ==============  ==============  ==================

The survivors of this and earlier draws are listed below. In R44 the top's
survivors are the bank-2 write half, the valid bit of row 1, bank 3 of the
issue table and a fill flag set on release in ``u_bank1``, and in control
logic the APB bridge's abort flag, the prefetch hit taken while a command is
pending and a pseudo-LRU clock gate of ``u_bank3`` in reset. Those said to
change no output were examined by hand. Two top-level survivors of an
earlier draw are caught by the cases of section 7.4, which were added after
those scores were measured. Each of the two was applied by hand to a copy of
the RTL and failed the writes run in the simulator. The others need a timing
that the runs do not reach, or have not been analysed yet.

===========  =========================================================  ======================================================
Level        Mutant                                                     Reason
===========  =========================================================  ======================================================
bank         clock of the pseudo-LRU bits of set 31 inverted            changes no output, because the inputs of those bits
                                                                        are stable over the cycle
bank, top    ``fill_first`` or ``fill_done`` set on an entry's release  changes no output, because the next allocation clears
                                                                        the flag before a beat can arrive
bank, top    reset value of the pseudo-LRU bits of one set, or their    changes no output, because invalid ways are taken
             clock gate closed in reset                                 first and every bit is written by a fill before a
                                                                        choice reads it
bank         valid bit of way 0 or 1 read for a victim in way 2 or 3    changes no output, because a dirty victim in way 2 or
                                                                        3 is taken only when ways 0 and 1 are valid
bank         fast path without its not-yet-looked-up term               changes no output, because each operation is looked
                                                                        up once
xlate        cursor 21 loads its next pointer on a translation write    changes no output, because the same write clears the
                                                                        cursor's known bit
xlate        completion pick ignores the engine's own entry             the pick is checked again when it is used, so at most
                                                                        a cycle is lost
xlate        chain read register loaded in every cycle                  changes no output, because the register is compared
                                                                        only in the cycle after a chain read
xlate        read entry 7 never freed on completion                     entry 7 completes on that path only when the engine
                                                                        stops waiting for its own read in it
xlate, top   prefetch hit taken while a command is pending              needs a prefetch compare in the cycle of a command
xlate        link invalidate drops read entry 4 whatever its link       needs five reads open during a link invalidate
xlate        query of pending reads matches one entry whatever its key  not analysed
xlate        ``walk_read_link`` set outside the handle compare state    not analysed
top          bank 2 write half loaded on every write                    changes no output, because a bank reads its write data
                                                                        only in the cycles of its own write
top          hit dependency kept on the entry released in its cycle     caught by the writes run, section 7.4
top          valid bit of row 1, bank 3 of the issue reservation table  changes no output. The hold path takes the inverted
             inverted                                                   value too, and the flop toggles in every cycle. The
                                                                        bit is set, cleared and read only in decision cycles,
                                                                        which fall on every second cycle from the reset it
                                                                        shares with ``slot_phase_q``, and in each of them it
                                                                        reads its true value
top          bit 1 of a bank's lookahead count stuck at 0               caught by the writes run, section 7.4
top          the APB bridge's abort flag stuck at 0 in its blocked      not analysed
             term
===========  =========================================================  ======================================================

The line and branch coverage of all runs together is given below, against a
target of 90% of each (R44). No exclusion is needed.

===============  ==============  ==============
Level            Lines           Branches
===============  ==============  ==============
``pmc_bank``     542 of 546      202 of 204
``pmc_xlate``    731 of 747      232 of 239
``pmc_top``      1,771 of 1,791  643 of 652
===============  ==============  ==============

9 Not Checked
=============

The items below are not checked by this testbench.

* The way field of ``PARITY_LOG`` outside the first parity case of the errors
  run, where the replacement order puts the injected line in way 3. Elsewhere
  bank and set are checked.
* Parity injected into a tag that is installed dirty. The run arms the tag
  injection only before clean fills, because the specification leaves the
  merged write data of such a line lost.
* Two clusters writing one byte at once. The outcome is the later write in
  grant order, which the pins do not show, so the testbench never does it.
* The exact cycle in which a held request is taken after ``CTRL.ENABLE``
  is set. The run prints it.
* The timing of the next-pointer read. The latency run requires only that a
  context reading segment by segment hits its cursor in 12 cycles, as the
  Design Specification states in section 5.2. The late-link case of finding
  O4 prints a note when no read of that link was seen.
* Whether ``COMMAND`` written while ``STATUS.BUSY`` is 1 is refused. The
  command may already have finished, so the run only prints ``apb_pslverr``.
* Scan shift, which has its own simulation through every chain.
* The order of a read and a later write of another cluster to the same bytes.
  The model takes either value for such bytes (section 2.3), so the directed
  test ``pmc_order_tb`` checks that case (Buchite-PMC Project Checks,
  section 2.7), as the other directed tests check short fabric resets, an APB
  write cut by a fabric reset, error logs in their clearing cycle, table bases
  moved under traffic and the replacement order of the translator's caches.

The dirty-victim check of the misses run needs a dirty eviction in every
bank. After its random traffic the run writes five lines of one bank set from
each bank's own cluster, one after the other, so every bank must write at
least one dirty victim back; the check does not depend on the seed. The
misses run with seed 1 passes in the sign-off simulator at every level and on
every netlist (R44).
