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
with valid clear, and its length falls in its last segment.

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
``+test=workload``                four clusters stream 40 whole segments each, three times, on          P1
                                  cursor and cache hits after one warming pass
``+test=latency``                 hits read alone on each cluster at varied offer cycles, then          O3, S4, P1
                                  walks of 0 to 7 hops from the head with a new tag each time
``+test=misses +seed=1``          36 segments in three bank sets, 40% writes, AXI delays of 2 to 40     O1
                                  cycles with R and B gaps, dirty victims on every bank required
``+test=writes +seed=2``          partial writes followed at once by reads, two clusters on one         P3
                                  beat, repeated writes, two misses to one line, eight dirty lines
                                  in one set, eight misses in one bank, a fill of a line whose
                                  write-back is held for 300 cycles, a hit under a miss to its
                                  set, a victim read right behind the miss that evicts it,
                                  random partial writes
``+test=backpressure +seed=3``    ``rsp_ready`` at 25% to 85%, AXI ready at 40% to 50%, valid gaps      P3
``+test=errors``                  unknown handle, past the length, segment and beat crossing, end       O5, L2, L4
                                  of chain, past the length on a cursor after the handle entry was
                                  evicted, tag, handle and chain parity with ``ERRORS`` and
                                  ``PARITY_LOG``, ``SLVERR`` and ``DECERR`` on fills with merged
                                  requests, ``SLVERR`` on a write-back with ``WB_ADDRESS`` and the
                                  fill that waited for it, table reads failing with and without a
                                  request waiting, register map errors
``+test=invalidate``              release and reuse of a handle and a segment, invalidates of each      O2, O4, L3,
                                  kind while the table read of a waiting request is held back, a        S1, S2, S3
                                  late next-pointer read, a link invalidate against cursors at and
                                  past the segment, a live handle rewritten with traffic running,
                                  a command while another runs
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
                                               of the measured passes' beats
``FIGURE hit_first_beat_cycles``     latency   worst cycles from acceptance to the first ``rsp_valid`` of a  12 or fewer
                                               cursor and cache hit
``FIGURE chain_hop_cycles``          latency   worst added cycles per hop over walks of 1 to 7 hops,         2 or fewer
                                               against a walk of none, rounded up
``FIGURE miss_read_bits_per_cycle``  misses    read bits per cycle over the whole miss traffic               none
===================================  ========  ============================================================  =============

The latency run also prints how many hits were accepted in each cycle phase.
``clN_req_ready`` rises only in the phase from which a request reaches the
issue stage at the start of a slot, so all hits can land in one phase.

7 Not Checked
=============

The items below are not checked by this testbench.

* The way field of ``PARITY_LOG``, since the victim way is not visible at the
  pins. Bank and set are checked.
* Parity injected into a tag that is installed dirty. The run arms the tag
  injection only before clean fills, because the specification leaves the
  merged write data of such a line lost.
* Two clusters writing one byte at once. The outcome is the later write in
  grant order, which the pins do not show, so the testbench never does it.
* The exact cycle in which a held request is taken after ``CTRL.ENABLE``
  is set. The run prints it.
* The next-pointer prefetch, which the specification does not require. The
  late-link case of finding O4 prints a note when no read of that link was
  seen.
* Whether ``COMMAND`` written while ``STATUS.BUSY`` is 1 is refused. The
  command may already have finished, so the run only prints ``apb_pslverr``.
* Scan shift, which has its own simulation through every chain.
