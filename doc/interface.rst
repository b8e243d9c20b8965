.. ============================================================================
.. interface.rst : ports, registers and ordering rules of Buchite-PMC
.. ============================================================================

===================================
Buchite-PMC Interface Specification
===================================

Buchite-PMC is the packet-memory front cache between four packet-engine
clusters and one HBM3 stack. Clusters address packet data by 16-bit handle and
byte offset. The block translates the handle and offset to a segment pointer,
caches the 64-byte lines of packet memory in four banks, and reads and writes
packet memory over one AXI4 manager port. This document states what is seen at
every port and register, fully enough to verify the block from its pins.

1 Terms and Memory Layout
=========================

1.1 Segments, lines and beats
-----------------------------

Packet data is kept in 256-byte segments. A segment pointer is 24 bits, and
segment ``P`` occupies packet-memory bytes ``P*256`` to ``P*256+255`` of the
32-bit AXI address space. A segment holds four 64-byte lines, and a line holds
two 32-byte beats. The fields of a request offset are given in the table below.

=================  ==============================================
Offset bits        Meaning
=================  ==============================================
``offset[15:8]``   segment index within the packet (0 = head)
``offset[7:6]``    line within the segment, and the bank that holds it
``offset[5]``      beat within the line
``offset[4:0]``    byte within the beat
=================  ==============================================

Line ``k`` of every segment is cached in bank ``k``.

1.2 Tables in packet memory
---------------------------

Software keeps two tables in packet memory. Their base addresses are set in
the registers ``HANDLE_BASE`` and ``LINK_BASE`` (section 5). Entries are little
endian. The handle table entry of handle ``H`` is the 8 bytes at
``HANDLE_BASE + 8*H``, and the link table entry of segment ``P`` is the 4 bytes
at ``LINK_BASE + 4*P``. Address arithmetic wraps at 32 bits.

The handle table entry is laid out as follows.

===========  ================================================
Bits         Field
===========  ================================================
``[23:0]``   head segment pointer
``[39:24]``  packet length in bytes (valid offsets are 0 to length-1)
``[62:40]``  ignored
``[63]``     valid; clear for an unknown handle
===========  ================================================

The link table entry is laid out as follows.

===========  ================================================
Bits         Field
===========  ================================================
``[23:0]``   next segment pointer
``[30:24]``  ignored
``[31]``     valid; clear at the end of a chain
===========  ================================================

Segment ``i`` of a packet is found by following ``i`` links from the head
pointer.

2 Clocks and Resets
===================

The block has two clocks and two resets, listed below.

=============  =========  ===========================================================
Port           Period     Use
=============  =========  ===========================================================
``clk``        909 ps     fabric clock: cluster ports, AXI port, caches, registers
``apb_clk``    10 ns      APB port, asynchronous to ``clk``
``rst_n``      --         fabric reset, active low, asynchronous assertion
``apb_rst_n``  --         APB reset, active low, asynchronous assertion
=============  =========  ===========================================================

In scan shift mode both clocks run at 10 ns and ``scan_en`` is 1. In
functional mode ``scan_en`` must be held at 0.

2.1 Fabric reset
----------------

While ``rst_n`` is low, every ``clN_req_ready``, ``clN_rsp_valid``,
``pm_awvalid``, ``pm_wvalid`` and ``pm_arvalid`` is low. Each is gated by
``rst_n`` at its port. At the slow corner the cluster outputs fall at most
261 ps and the AXI valids at most 138 ps after ``rst_n`` falls, so with the
output budgets of the Buchite-PMC Integration Notes (section 3) they are low at
the next clock edge when ``rst_n`` falls no later than 288 ps (cluster) or
321 ps (AXI) after a clock edge, and at the edge after that otherwise.
``pm_rready`` and ``pm_bready`` are 1 at all times.

``rst_n`` resets the memory controller's side of the AXI port too. No
response to a transaction issued before the reset arrives after it, and the
block abandons every transaction and every cluster request accepted before the
reset. No response beat is returned for a request accepted before the reset.
Data held dirty in the banks is lost.

After ``rst_n`` rises, the banks write every tag entry invalid (64 cycles)
and the translator clears both of its caches and all cursors (256 cycles).
``STATUS.READY`` then rises. All fabric registers return to their reset values;
``CTRL.ENABLE`` is 0 and both table bases are 0. No cluster port is ready and
the AXI port issues nothing until ``STATUS.READY`` is 1 and software has set
``CTRL.ENABLE``. Clearing ``CTRL.ENABLE`` later closes only the cluster
ports: requests already accepted, with their fills and write-backs, complete. The enable takes effect in the fabric domain before
``apb_pready`` completes the write, so a cluster request can be accepted in
the first ``clk`` cycle after that APB transfer ends.

For APB the fabric side is in reset from the fall of ``rst_n`` until the
later of the fourth rising edge of ``apb_clk`` after ``rst_n`` rises and the
sixth after it falls. When ``apb_rst_n`` is low at some time from one
``apb_clk`` cycle before that fall to that end, the fabric side may stay in
reset for APB until the eighth rising edge of ``apb_clk`` after ``apb_rst_n``
rises. An APB transfer that ends at one of the first three rising
edges of ``apb_clk`` after ``rst_n`` falls may complete with its own response,
and a write that it made is undone by the reset. A transfer that ends later
while the fabric side is in reset, or starts then, completes with
``apb_pslverr`` = 1 and changes nothing, so a transfer interrupted by a fabric
reset, however short, is never carried out after it. One synchronizer lies on
each way, and each may add one ``apb_clk`` cycle to its count: the two-flop
synchronizer through which the bridge sees the fall of ``rst_n`` adds at most
one to the count after that fall, the bridge's flag, which the rise of
``rst_n`` releases at any moment against ``apb_clk``, at most one to the count
after that rise, and the reset synchronizer of ``apb_rst_n`` at most one to the
count after the rise of ``apb_rst_n``. The synchronizers on the fabric side,
clocked by ``clk``, add nothing to these counts. Transfers that start once
the fabric side is out of reset are carried out during the sweeps too, and a
command written before ``STATUS.READY`` is 1 runs once the sweeps end.

2.2 APB reset
-------------

While ``apb_rst_n`` is low, ``apb_pready`` and ``apb_pslverr`` are 0, and no
transfer is accepted. A reset of the APB side alone does not disturb the
fabric side: cluster traffic, cached state and every register keep running and
keep their values. A register write that the fabric side had already received
when ``apb_rst_n`` fell may or may not take effect (the order is free); no
other write takes effect. The first APB transfer that starts in the first
``apb_clk`` cycle after ``apb_rst_n`` rises completes normally.

3 Cluster Ports
===============

3.1 Signals
-----------

Each of the four clusters (``N`` = 0 to 3) has one request and one response
channel. Both use valid/ready handshakes: a transfer takes place in a cycle in
which valid and ready are both 1. Valid, once raised, must stay high with its
fields stable until the transfer; ready may change at any cycle.

=====================  =====  ====  ===============================================
Signal                 Dir    Bits  Meaning
=====================  =====  ====  ===============================================
``clN_req_valid``      in     1     request valid
``clN_req_ready``      out    1     request accepted in this cycle if valid
``clN_req_handle``     in     16    packet handle
``clN_req_offset``     in     16    byte offset within the packet
``clN_req_length``     in     8     number of bytes minus one
``clN_req_write``      in     1     1 for a write or release
``clN_req_tag``        in     8     thread tag, returned on every response beat
``clN_req_wdata``      in     256   write beat
``clN_req_wstrb``      in     32    byte enables of the write beat
``clN_rsp_valid``      out    1     response beat valid
``clN_rsp_ready``      in     1     response beat taken in this cycle if valid
``clN_rsp_data``       out    256   read beat (0 for a write acknowledge or error)
``clN_rsp_tag``        out    8     tag of the request
``clN_rsp_last``       out    1     last beat of the response
``clN_rsp_error``      out    1     the request, or this beat, failed
=====================  =====  ====  ===============================================

3.2 Reads
---------

A read (``req_write`` = 0) covers bytes ``offset`` to ``offset+length``. It
returns, in address order, every 32-byte beat that holds one of those bytes,
from beat ``offset[7:5]`` to beat ``(offset[7:0]+length)[7:5]`` of the segment,
so one to eight beats. Each beat carries the whole aligned 32 bytes
(``rsp_data[8*b+7:8*b]`` is byte ``b`` of the beat). ``rsp_last`` is 1 on the
final beat only.

A read whose line fill was answered with an AXI error (``SLVERR`` or
``DECERR``) still returns all its beats; the beats of that line carry
``rsp_error`` = 1 and undefined data.

3.3 Writes and releases
-----------------------

A write (``req_write`` = 1, ``req_wstrb`` not all zero) writes the bytes of
beat ``offset[15:5]`` whose byte enable is set, with the data in the matching
bytes of ``req_wdata``. ``offset[4:0]`` and ``length`` are used only for the
checks below. A write is answered with one beat: ``rsp_last`` = 1, data 0.

A write with ``req_wstrb`` all zero is a release of the handle. The offset
and length of a release are ignored, and the crossing and length checks of
section 3.4 do not apply to it. It removes the
handle's entry from the handle cache, clears every cursor that holds the
handle, and removes the chain-cache entries of the packet's segments, reading
the handle and link tables where the caches do not hold them. The release is
answered with one beat (``rsp_last`` = 1) once all that is done. A release of
an unknown handle clears the cursors and is answered with ``rsp_error`` = 1.
A release uses the handle's entry in the handle cache when there is one, and
judges the handle by its table entry only when it has to read that entry, so
a release of a cached handle is not answered as unknown.

3.4 Errors
----------

A request is answered with a single beat with ``rsp_error`` = 1,
``rsp_last`` = 1 and data 0, and has no other effect, in the cases below,
checked in this order.

=========================  ===================================================
Case                       Condition
=========================  ===================================================
segment crossing (read)    ``offset[7:0] + length > 255``
beat crossing (write)      ``offset[4:0] + length > 31``
unknown handle             handle table entry has valid = 0
past the length            ``offset + length >= packet length``
end of chain               a link on the way to segment ``offset[15:8]`` has valid = 0
table error                a table read for the request was answered with an AXI error
=========================  ===================================================

3.5 Ordering and latency
------------------------

Responses to one cluster are returned in the order in which its requests were
accepted. Requests from different clusters are served in the order in which
they were granted; the grant order among clusters is round robin, and
otherwise free.

``clN_req_ready`` is 1 only in the cycles from which an accepted request
reaches the issue stage at the start of a two-cycle slot, so every other
cycle at most, and in each such cycle at most one cluster is made ready:
the one that the round-robin arbiter picked among the clusters whose
``clN_req_valid`` was 1 in the cycle before, or, when none was, the next
cluster in turn. The turn moves past every cluster that is made ready, whether
or not it sends. Ready is driven from a register and does not depend on valid
in the same cycle. A read that hits the cursor and the data cache, with its bank
and response port free, has ``clN_rsp_valid`` high on its first beat 12
cycles after the cycle in which it was accepted, whatever the cycle of
acceptance. A read that walks the chain, with every cache lookup a hit, takes
14 + 2n cycles for a walk of n hops from the head pointer in the handle cache
and 12 + 2n for a walk of n hops on from its cursor, a hop being one
chain-cache lookup.

The block serves one translation per slot while translations hit the cursor,
and a walk holds the next translation back one slot for its handle lookup and
one slot for each hop. With four clusters reading whole segments that hit,
every response port carries one beat each cycle (1,024 bits per cycle in all).

Banks return lines in order. A miss in one bank holds back the lines queued
behind it in that bank, and so every cluster whose lines wait there. A cluster
that holds ``rsp_ready`` low stalls the banks that hold its lines, and through
them other clusters. A cluster should issue a read only when it has room for
all its beats.

3.6 Requests that meet
----------------------

The outcome of requests that meet on one address or resource is given below.

=====================================================================  ============================================================
Case                                                                   Outcome
=====================================================================  ============================================================
two clusters on one line                                               served in grant order; a read after a write in grant order sees the write
a write, then a read of the same bytes                                 the read returns the written bytes (one cluster, or across clusters in grant order)
two writes to the same bytes                                           the later in grant order wins
a hit under a miss to the same set                                     the hit is answered after the miss (banks deliver in order) with correct data
two misses to the same line                                            one fill; both see the filled line, the second after the first
a request that meets a failed fill still held by the bank              merges into that fill and is answered with ``rsp_error`` for that line; a request after the bank has freed the fill refetches the line
a fill of a line still in the write-back buffer                        the fill is issued only after the write-back's response, so it reads the written-back data
a miss that evicts a line that a later request in the same bank reads  the later request misses and refetches the line after its write-back completes
a translator table read against an invalidate                          a table read outstanding when an invalidate or release touches its entry is not installed; a request waiting for it restarts its translation from the handle lookup
an invalidate against a cursor                                         a link invalidate clears all 32 cursors; a handle invalidate or release clears the cursors that hold the handle; a walk in progress is restarted
=====================================================================  ============================================================

3.7 Table updates
-----------------

The block does not snoop packet memory. Software must change a live table
entry in this order: complete the table write in packet memory, then
invalidate the cached entry (through APB, or by a release) and wait for the
command to finish, then use the new mapping. An entry invalidated before the
table write can be cached again from the old table contents by any access in
between.

A release removes the links of the chain that the caches and tables hold when
it is made, and therefore invalidates a packet's links only when made before
they are rewritten, with no access to the handle in between (as when the
packet is freed). Any other rewritten link is invalidated with ``COMMAND``
kind 2 or 3 once the table write is complete, and a release made after the
table write serves as the invalidate of the handle entry.

4 Packet-Memory Port (AXI4 Manager)
===================================

4.1 Signals
-----------

The port is a 256-bit AXI4 manager with 6-bit IDs and 32-bit addresses. The
signals are listed below; other AXI4 signals are not present and take their
default values at the subordinate.

=====================  =====  ====  ==============================================
Signal                 Dir    Bits  Meaning
=====================  =====  ====  ==============================================
``pm_awvalid``         out    1
``pm_awready``         in     1
``pm_awid``            out    6     ``{source, entry}``
``pm_awaddr``          out    32    line address, 64-byte aligned
``pm_awlen``           out    8     always 1 (two beats)
``pm_awsize``          out    3     always 5 (32 bytes)
``pm_awburst``         out    2     always 1 (INCR)
``pm_wvalid``          out    1
``pm_wready``          in     1
``pm_wdata``           out    256
``pm_wstrb``           out    32    always all ones
``pm_wlast``           out    1
``pm_bvalid``          in     1
``pm_bready``          out    1     always 1
``pm_bid``             in     6
``pm_bresp``           in     2
``pm_arvalid``         out    1
``pm_arready``         in     1
``pm_arid``            out    6     ``{source, entry}``
``pm_araddr``          out    32
``pm_arlen``           out    8     1 for a line fill, 0 for a table read
``pm_arsize``          out    3     always 5
``pm_arburst``         out    2     always 1
``pm_rvalid``          in     1
``pm_rready``          out    1     always 1
``pm_rid``             in     6
``pm_rdata``           in     256
``pm_rresp``           in     2
``pm_rlast``           in     1
=====================  =====  ====  ==============================================

4.2 Transactions
----------------

The ID's upper three bits name the source (0 to 3 for banks 0 to 3, 4 for the
translator) and the lower three bits a buffer entry of that source. An ID is
reused only after its transaction has completed.

=============================  ===============================================
Transaction                    Form
=============================  ===============================================
line fill                      AR, ``arlen`` = 1, 64-byte aligned address
write-back                     AW, ``awlen`` = 1, two W beats with ``wlast`` on the second
handle or link table read      AR, ``arlen`` = 0, address of the 32-byte beat that holds the entry
=============================  ===============================================

A line whose write-back is answered with an AXI error is lost: the error is
logged in ``ERRORS.WB_ERROR`` and ``WB_ADDRESS``, a fill of that line that
waited for the write-back is answered with ``rsp_error``, and a later miss on
the line reads whatever packet memory holds, without an error.

W beats are sent in AW order. Responses may return in any order across IDs,
and R beats of different IDs may interleave. A response other than OKAY
(``SLVERR``, ``DECERR``) is an AXI error. The block never issues a fill and a
write-back of the same line at once: a fill of a line that waits in a
write-back buffer is issued after that write-back's B response.

5 APB Port and Registers
========================

5.1 Signals
-----------

The APB port follows APB3 with wait states, clocked by ``apb_clk``.

=================  =====  ====
Signal             Dir    Bits
=================  =====  ====
``apb_psel``       in     1
``apb_penable``    in     1
``apb_pwrite``     in     1
``apb_paddr``      in     12
``apb_pwdata``     in     32
``apb_prdata``     out    32
``apb_pready``     out    1
``apb_pslverr``    out    1
=================  =====  ====

Every register lives in the fabric domain, so every transfer takes several
cycles of both clocks. A transfer to an address not in the map, or a write to
a read-only register, completes with ``apb_pslverr`` = 1 and changes nothing.

5.2 Register map
----------------

The registers are listed below. Reset values apply after ``rst_n``.

=========  ===============  ======  ==========  ===================================================
Address    Name             Access  Reset       Fields
=========  ===============  ======  ==========  ===================================================
``0x000``  ``CTRL``         RW      0           [0] ENABLE: cluster and AXI ports may run
``0x004``  ``STATUS``       RO      0           [0] READY: sweeps finished; [1] BUSY: a command runs
``0x008``  ``HANDLE_BASE``  RW      0           [31:3] base of the handle table; [2:0] read 0
``0x00C``  ``LINK_BASE``    RW      0           [31:2] base of the link table; [1:0] read 0
``0x010``  ``COMMAND``      WO      --          [1:0] kind; [31:8] argument
``0x014``  ``ERRORS``       RW1C    0           sticky error flags, listed below
``0x018``  ``WB_ADDRESS``   RO      0           line address of the first write-back error
``0x01C``  ``PARITY_LOG``   RO      0           [1:0] bank, [7:2] set, [9:8] way of the first tag parity error
``0x020``  ``INJECT``       WO      0           parity injection, listed below
``0x024``  ``ID``           RO      0x504D4301
=========  ===============  ======  ==========  ===================================================

``COMMAND`` and ``INJECT`` read as 0. Bits that the register table does not
list read 0, and writes to them are ignored. An address with ``paddr[1:0]``
not zero is not in the map. ``HANDLE_BASE`` and ``LINK_BASE`` may be written
at any time, and each table read uses the base in force when it is issued,
but moving a table to other contents is a table update under section 3.7 and
must be followed by an invalidate-all. ``COMMAND`` starts an invalidate; kind
0 does nothing and does not set ``STATUS.BUSY``. A write while ``STATUS.BUSY``
is 1 completes with ``apb_pslverr`` and is ignored. The kinds are given below.
``STATUS.BUSY`` is 1 from the write until the command has finished, including
every cursor and walk it touches. Once ``STATUS.READY`` is 1, ``STATUS.BUSY``
stays 1 for at most 777 ``clk`` cycles after the write for kind 1 or 2 and
1,031 for kind 3, of which up to 770 wait for the translation step in progress
(a release of a packet of 256 segments).

====  ======================  =============================================
Kind  Command                 Argument
====  ======================  =============================================
1     invalidate one handle   ``[23:8]`` handle
2     invalidate one link     ``[31:8]`` segment pointer; also clears all cursors
3     invalidate all          none; clears both caches and all cursors
0     no effect
====  ======================  =============================================

The bits of ``ERRORS`` are set by the events below and cleared by writing 1.
``WB_ADDRESS`` and ``PARITY_LOG`` capture the first event after their bit was
clear; of events in the same cycle, the lowest bank's is captured.

===  ====================  ====================================================
Bit  Name                  Set by
===  ====================  ====================================================
0    ``TAG_PARITY``        a tag entry with bad parity found in any bank
1    ``HANDLE_PARITY``     a handle-cache entry with bad parity
2    ``CHAIN_PARITY``      a chain-cache entry with bad parity
3    ``WB_ERROR``          a write-back answered with an AXI error
4    ``TABLE_ERROR``       a table read with no request waiting, answered with an AXI error
===  ====================  ====================================================

An AXI error on the link read that looks up a cursor's next pointer (Design
Specification, section 5.2), which has no request waiting, sets
``TABLE_ERROR``, and the request that started the lookup is answered normally.

Writing 1 to a bit of ``INJECT`` arms the named structure to store inverted
parity in its next install, and the register reads 0. Bit 0 arms every bank
for its next tag install (a line fill), bit 1 the next handle-cache install
and bit 2 the next chain-cache install. An entry with bad parity never hits, is never
written back, and is refetched on its next use. A bank's arm applies to the
tag that it writes for the next miss it accepts after the ``INJECT`` write, at
that acceptance and before the fill returns, so a later request to that line
while the fill is outstanding refetches it with a fill of its own, unlike the
single fill of section 3.6.

6 Scan Ports
============

The block has 25 scan chains with their own pins, listed below. ``scan_en``
selects shift. In functional mode ``scan_en`` is 0 and ``scan_in`` is
ignored, and every ``scan_out`` is held at 0, because each chain's last flop
reaches its pin through an AND gate with ``scan_en``.

==================  ===  ====  ===========================================
Signal              Dir  Bits  Description
==================  ===  ====  ===========================================
``scan_en``         in   1     shift enable, also the clock gates' test enable
``scan_in``         in   25    chain inputs
``scan_out``        out  25    chain outputs
==================  ===  ====  ===========================================

Chains 0 to 3 run through ``u_bank0``, 4 to 7 through ``u_bank1``, 8 to 11
through ``u_xlate``, 12 to 15 through ``u_bank2``, 16 to 19 through
``u_bank3``, 20 to 23 through the top's own ``clk`` flops and 24 through its
``apb_clk`` flops.

7 Partition Ports
=================

The partitions are internal, and their ports are given here for the
integrator. Every partition port is registered on both sides. Flow control
across a boundary uses credits: the sender holds a count of free entries at
the receiver, spends one on each transfer, and gets one back on each
single-cycle ``*_credit`` pulse. Both partitions also have ``clk``, ``rst_n``
(synchronous to ``clk``, from a register of the top), ``scan_en``,
``scan_in[3:0]`` and ``scan_out[3:0]``.

7.1 Translator
--------------

============================  =====  ====  ===============================================
Signal                        Dir    Bits  Meaning
============================  =====  ====  ===============================================
``req_valid``                 in     1     one request from the arbiter
``req_cluster``               in     2
``req_tag``                   in     8
``req_handle``                in     16
``req_offset``                in     16
``req_length``                in     8
``req_write``                 in     1
``req_release``               in     1     write with all byte enables low
``req_credit``                out    1     an input entry was freed (XLATE_QUEUE_DEPTH)
``res_valid``                 out    1     translation result, in request order
``res_pointer``               out    24    segment pointer
``res_status``                out    2     0 ok, 1 unknown handle, 2 range or chain end, 3 table error
``res_credit``                in     1     the top freed a result entry (RESULT_CREDITS)
``mem_ar_valid``              out    1     table read request
``mem_ar_id``                 out    3     entry
``mem_ar_addr``               out    32    32-byte aligned
``mem_ar_credit``             in     1     (MEM_AR_CREDITS)
``mem_r_valid``               in     1     an R beat with source 4
``mem_r_id``                  in     3
``mem_r_data``                in     256
``mem_r_error``               in     1     RRESP not OKAY
``ctl_enable``                in     1     CTRL.ENABLE
``ctl_handle_base``           in     32
``ctl_link_base``             in     32
``ctl_command_valid``         in     1     one-cycle pulse
``ctl_command``               in     2
``ctl_command_argument``      in     24
``ctl_inject_handle``         in     1     one-cycle pulse: arm handle-cache injection
``ctl_inject_chain``          in     1     one-cycle pulse: arm chain-cache injection
``sts_ready``                 out    1     sweep finished
``sts_command_done``          out    1     one-cycle pulse
``sts_handle_parity``         out    1     one-cycle pulse
``sts_chain_parity``          out    1     one-cycle pulse
``sts_table_error``           out    1     one-cycle pulse
============================  =====  ====  ===============================================

The crossing checks of section 3.4 are made by the top before the request
reaches the translator.

7.2 Bank
--------

============================  =====  ====  ===============================================
Signal                        Dir    Bits  Meaning
============================  =====  ====  ===============================================
``req_valid``                 in     1     one line operation, first cycle of its slot
``req_write``                 in     1
``req_pointer``               in     24    segment pointer; set [5:0], tag [23:6]
``req_beats``                 in     2     beats of the line; one bit for a write
``req_wdata``                 in     128   low half in the first cycle, high half in the second
``req_wstrb``                 in     16    byte enables of the half
``req_credit``                out    1     a request-queue entry was freed (BANK_QUEUE_DEPTH)
``rsp_valid``                 out    1     one beat, in request order
``rsp_data``                  out    256
``rsp_error``                 out    1
``rsp_last``                  out    1     last beat of the line operation
``rsp_credit``                in     1     the top freed a receive entry (RSP_CREDITS)
``mem_ar_valid``              out    1     line fill
``mem_ar_id``                 out    3
``mem_ar_pointer``            out    24    the top appends the bank's line number
``mem_ar_credit``             in     1     (MEM_AR_CREDITS)
``mem_aw_valid``              out    1     write-back
``mem_aw_id``                 out    3
``mem_aw_pointer``            out    24
``mem_aw_credit``             in     1     (MEM_AW_CREDITS)
``mem_w_grant``               in     1     send the next write-back's data
``mem_w_valid``               out    1     two beats after each grant, in AW order
``mem_w_data``                out    256
``mem_w_last``                out    1
``mem_r_valid``               in     1     an R beat with this bank's source
``mem_r_id``                  in     3
``mem_r_data``                in     256
``mem_r_last``                in     1
``mem_r_error``               in     1
``mem_b_valid``               in     1
``mem_b_id``                  in     3
``mem_b_error``               in     1
``ctl_inject_tag``            in     1     one-cycle pulse: arm tag injection
``sts_ready``                 out    1     tag sweep finished
``sts_parity``                out    1     one-cycle pulse
``sts_parity_set``            out    6
``sts_parity_way``            out    2
``sts_wb_error``              out    1     one-cycle pulse
``sts_wb_pointer``            out    24
============================  =====  ====  ===============================================

A read line operation returns one beat for each bit of ``req_beats``, low
beat first; a write returns one beat with data 0. ``rsp_last`` marks the last
beat of each line operation. The top's receive queue for each bank holds
RSP_CREDITS beats, and a bank starts the data read of a line only when it holds
a credit for each of its beats. ``mem_w_grant`` is pulsed once for each
write-back, in the order of the bank's AW requests, once the top has room for
both beats.
