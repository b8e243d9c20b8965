.. ============================================================================
.. protocol_model.rst : bank write-back protocol models and their results
.. ============================================================================

=====================================
Buchite-PMC Bank Protocol Models
=====================================

1 Design Modelled
=================

A bank takes line operations in order from its request queue. The lookup
stage reads the tags of all ways, decides hit or miss, and writes the tag at
once, so the tag array holds state in lookup order. On a miss it picks a
victim (an invalid way first), writes the new tag (valid, and dirty for a
write), takes a fill-buffer entry and issues AR. The AR is held back when a
write-back of the same line, or a dirty victim of the same line that has not
yet left the data array, is pending, and is then issued after that
write-back's B response. The delivery stage serves operations strictly in
order, so the data array holds state in delivery order. A hit reads the data
array, and a write hit reads, merges and writes it. A miss waits for its two
R beats, moves a dirty victim into a write-back-buffer entry, installs the
line (merging a write) and answers. A write-back sends AW, then its two W
beats after a grant, and frees its entry on the B response.

The AXI read and write channels are not ordered against each other
(Buchite-PMC Interface Specification, section 4.2), and R beats of different
IDs interleave. Both models use this freedom in full.

2 Models
========

2.1 Message model
-----------------

``model/bank_messages.m`` treats each lookup, delivery step, AXI transfer and
grant as one atomic rule, and lets them interleave in any order. The AXI
subordinate reads memory when it sends each R beat, writes memory at any time
between the W data and the B response, and may answer any transfer with an
error. An error B response leaves memory unchanged. The AR request can be
held for any time, which stands in for AR credits and arbitration. Each
receiving rule checks that the entry named by the ID is in a state that
expects the message, and raises an error otherwise.

2.2 Pipeline model
------------------

``model/bank_pipeline.m`` has one rule per clock cycle. Each stage reads the
state as it was at the start of the cycle, as registers and SRAMs do, and the
tables are the tag array, the lookup stage's tag register, the data array
with a valid bit per way, the request queue and both buffers. The cycle
schedule used is listed in the table below.

==================================  ==========================================================
Step                                Cycles
==================================  ==========================================================
request accepted                    first cycle of a slot only
tag read                            first cycle of a slot, into the tag register
hit or miss decided, tag written    second cycle of the same slot
lookup stalled (no fill entry)      tags read again in the next slot
AR or AW sent                       cycle after the entry is ready
hit read, write-hit merge           two cycles
dirty victim read into buffer       one cycle, ahead of the install
install and answer                  one cycle
failed-fill tag invalidate          first cycle in which the lookup leaves the tag port free
==================================  ==========================================================

At most one input arrives in a cycle: a request, an R beat, a B response or a
W grant. The subordinate is the same as in the message model.

2.3 Sizes
---------

Both models are checked at the size given below, which is the smallest at
which every collision in section 5 occurs.

=========================  ======  ====================================================
Item                       Size    Note
=========================  ======  ====================================================
sets                       1       every line maps to the same set
ways                       2
fill-buffer entries        2
write-back-buffer entries  2
line addresses             4       symmetric (scalarset)
data                       1 bit   per beat, 2 beats per line
operations                 3       reads and writes of any line, beat and value
request queue              3       entries from acceptance to answer
=========================  ======  ====================================================

Four line addresses are needed, because with three lines in a two-way set
the second of two misses always refetches the line that the first evicted,
so two write-backs are never in flight together. The start state is any mix
of invalid, clean and dirty ways. Memory starts at 0 and a dirty line holds
1, so that a stale copy always differs from the architectural value. Symmetry
over lines, ways and entries is used.

3 Properties
============

The properties checked in both models are listed below.

==================  ==========================================================
Property            Check
==================  ==========================================================
ownership           a fill and a write-back of one line are never in flight together, and neither are two write-backs of one line
buffer use          an AR or AW never reuses an ID still in flight, and every busy fill entry belongs to a looked-up miss
data                a read answered without error equals the architectural value after all earlier writes in request order
memory              when all operations are answered and the buffers are empty, memory equals the architectural value of every line that is not cached dirty, and the cache equals it for every cached line
order               answers leave in request order, because delivery answers only the head of the queue
errors              an answer with ``rsp_error`` occurs only after an AXI error
messages            an R beat, B response or W grant for an entry that does not expect it is an error
deadlock            in the message model, every state has an enabled rule, and a state with all operations answered is reachable from every state
deadlock            in the pipeline model, three cycles in a row in which no input can arrive and nothing changes are an error unless all operations are answered
==================  ==========================================================

A beat whose write-back was answered with an error is marked lost, and any
later read value is accepted for it until it is written again. Both models
also contain cover properties, and a cover that is never reached fails the
run.

4 Results
=========

The runs of ``make -C model model`` (4 threads each, the two models one
after the other) gave the results below. No error was found in either model.

==============  ============  =============  ========  ===========
Model           States        Rules fired    Time      Peak memory
==============  ============  =============  ========  ===========
message model   3,365,797     10,094,245     103 s     268 MB
pipeline model  6,829,240     33,528,562     110 s     487 MB
==============  ============  =============  ========  ===========

Every cover was reached in both models, as shown below.

==========================================  ===============  ===============
Cover                                       Message model    Pipeline model
==========================================  ===============  ===============
hit on a way whose install is pending       674,510          1,199,542
fill waits for a victim not yet moved       124,275          148,225
fill waits for a write-back response        276,000          375,120
fill failed by a write-back error           31,245           91,325
two write-backs in flight                   132,752          392,477
every request answered                      6,151            47,570
==========================================  ===============  ===============

The message model was also run with 4 operations and 3 line addresses. It
found no error in 18,636,850 states but took 451 s, over the five-minute
limit, so it is not part of the target. A run with 3 buffer entries and 3
line addresses found two fills of one line in flight together (section 5.7).

5 Rules Shown To Be Needed
==========================

Each rule below is needed for the properties of section 3 to hold. In the
models each is a constant set to 1, and ``make -C model replay RULE=NAME``
sets it to 0 and prints the counterexample. The runs with a rule removed gave
the results below.

========================  ==============  =========  ==========================================
Constant                  Model           States     Failure
========================  ==============  =========  ==========================================
RULE_DATA_VALID_HIT       message         262,033    hit answered with data never filled
RULE_DATA_VALID_VICTIM    message         951,126    write-back of data never filled
RULE_TAG_OWNER            message         925,978    memory differs from the written value
RULE_WAIT_AT_LOOKUP       message         145,766    deadlock
RULE_FILL_LAST_BEAT       message         23,376     R beat for an entry with no fill in flight
RULE_SAME_CYCLE_WAIT      pipeline        2,408,199  deadlock
========================  ==============  =========  ==========================================

5.1 Data-side valid bit
-----------------------

The data array keeps a valid bit per way, written in delivery order. A good
install sets it and a failed install clears it. A hit that finds it clear is
answered with ``rsp_error``. This is how an operation that hit a way whose
install was still pending learns that the fill failed, since the fill entry
itself is free and may be reused by then. (``RULE_DATA_VALID_HIT``)

5.2 Victims that were never installed
-------------------------------------

A dirty victim whose way is not valid on the data side is dropped, with no
write-back, and any fill waiting for it may issue its AR. The dirty bit was
set at lookup by a write miss whose fill later failed, so the data array
never held the line. (``RULE_DATA_VALID_VICTIM``)

5.3 Tag invalidate of a failed fill
-----------------------------------

A failed fill invalidates its tag only if no later lookup has taken the way
as a victim. Each fill entry has an owner flag, set when the tag is written
and cleared when a lookup picks the same way as a victim. (``RULE_TAG_OWNER``)

In the pipeline the invalidate is written in a cycle in which the lookup does
not use the tag port. The failed fill entry is held until then, and a second
failed install waits while one invalidate is pending. A lookup in between
still hits the old tag, and its operation is answered with ``rsp_error`` by
rule 5.1.

5.4 AR wait decided at lookup
-----------------------------

Whether an AR waits, and for which write-back, is decided once, at lookup,
from the write-backs and unmoved victims pending then. When the victim moves
into a write-back entry, the waiting fill follows it to that entry. Checking
the address again when the AR is sent deadlocks, because a later miss can
take the pending way as its victim and so hold back a fill that delivery is
already waiting for. (``RULE_WAIT_AT_LOOKUP``)

5.5 Fill entry held until the last beat
---------------------------------------

A fill entry, and so its AXI ID, stays allocated until the beat with
``rlast``, even when an earlier beat carried an error. (``RULE_FILL_LAST_BEAT``)

5.6 Same-cycle wait decision
----------------------------

The lookup decides the wait of a new fill in the same cycle in which the
delivery stage may move or drop a victim, or a B response may free a
write-back entry. The decision must see those events of the same cycle,
either by a bypass into the lookup's compare or by applying the release to
the entry being allocated. Otherwise the new fill waits for a victim or
write-back that is already gone and is never issued.
(``RULE_SAME_CYCLE_WAIT``)

5.7 Two fills of one line
-------------------------

Two fills of one line can be in flight together when there are three or more
fill entries. A fill whose line is evicted clean before it completes is
followed by a second miss on the line. This is allowed, because any write
between the two would have made the victim dirty and held the second fill
back, so both read the same memory contents. The ownership property was
narrowed to fills against write-backs and write-backs against write-backs.

6 Tests for the Testbench
=========================

Each counterexample below is written as a sequence for the top-level
testbench. Lines A, B, C and V are line 0 of segments whose pointers differ
only in bits [23:6], so all fall into one set of bank 0. The real bank has
four ways with pseudo-LRU, so "B evicts A's way" is arranged by filling the
set and then reading the other three resident lines after A is allocated,
which leaves A's way least recently used. AXI responses are OKAY unless
stated.

6.1 Hit under a failed fill
---------------------------

1. Read A (miss).
2. Read A again before A's fill returns (hit on the pending way).
3. Answer A's fill with OKAY on the first beat and SLVERR on the second.

Both reads must return their beats of A with ``rsp_error`` = 1. The failure
without rule 5.1 is that the second read returns stale data with
``rsp_error`` = 0.

6.2 Dirty victim whose fill failed
----------------------------------

1. Write A, beat 0 (miss, the way becomes dirty).
2. Read B before A's fill returns, so that B evicts A's way.
3. Answer A's fill with SLVERR on the second beat, and B's fill with OKAY.

The write must be answered with ``rsp_error`` = 1, the read of B with B's
data, and no AW for A may be issued. The failure without rule 5.2 is a
write-back of A that carries data which was never A's.

6.3 Failed fill against a reused way
------------------------------------

1. Read A (miss).
2. Write C, beat 0, value 1, before A's fill returns, so that C evicts A's way.
3. Answer A's fill with SLVERR on the second beat, and C's fill with OKAY.
4. Read C, then evict C by further misses in the set.

The read of A must fail, the read of C must return the written value, and C
must be written back with it. The failure without rule 5.3 is that A's
failure invalidates C's tag, so the write to C is lost.

6.4 AR held while a later miss takes the pending way
----------------------------------------------------

1. Start with two dirty lines V1 and V2 in the set.
2. Write A (miss, evicts V1, so V1 is an unmoved dirty victim).
3. Hold ``pm_arready`` low so that A's AR is not taken.
4. Read V1 (miss, evicts A's way, so A is an unmoved dirty victim, and V1's
   fill waits for V1's write-back).
5. Release ``pm_arready``.

All operations must be answered, with V1's fill issued only after the B
response of V1's write-back. The failure without rule 5.4 is a hang.

6.5 Fill error on the first beat
--------------------------------

1. Read A (miss).
2. Answer the first R beat of A's fill with SLVERR and delay the beat with
   ``rlast`` by at least 20 cycles, while more misses go to bank 0.

No AR may reuse A's ID before A's last beat, and the read must be answered
with ``rsp_error`` = 1 after that beat. The failure without rule 5.5 is an ID
reused while its transaction is still open.

6.6 Wait decided in the cycle of a victim drop
----------------------------------------------

The pipeline model found this sequence, with cycle 1 the acceptance of the
first request and the set holding one clean line V.

======  ===================================================================
Cycle   Event
======  ===================================================================
1       write A, beat 0, accepted
4       A looked up as a miss into the free way, now dirty
5       read B accepted, AR for A sent
6, 7    A's R beats, the first OKAY and the second SLVERR
8       B looked up as a miss that evicts A's way (dirty victim A)
9       read A accepted, the write to A answered with ``rsp_error``
10, 11  B's R beats, both OKAY
12      A looked up as a miss, in the cycle in which B's delivery drops victim A
======  ===================================================================

The second read of A must be answered with memory's value of A. The failure
without rule 5.6 is that it is never answered. Since the bank's internal
cycles cannot be set exactly from the ports, the test must sweep the
acceptance cycle of the second read of A and the latency of B's fill over at
least four cycles each way. The same sweep applied to a B response (a
write-back of A answered in the cycle in which a miss on A is looked up)
covers the other case of rule 5.6.

7 Open Points
=============

A write-back answered with an error is logged in ``ERRORS.WB_ERROR`` and
``WB_ADDRESS``, and only a fill that was already waiting for it fails. A miss
on the same line looked up after the B response reads the old memory
contents and is answered without error. The models accept this and do not
check the lost beats. Whether a later read of that line should also fail is
left to the specification.

The models hold a request-queue entry from acceptance until the answer, so
the lookup runs at most ``BANK_QUEUE_DEPTH`` operations ahead of delivery. If
the bank returns ``req_credit`` at lookup instead, the lookahead needs its own
bound, and the models do not cover that.

The AR wait takes the unmoved victim when both an unmoved victim and a moved
write-back of the same line are pending, because the unmoved victim is the
younger. This case needs at least three fill entries and was not reached at
the checked size.

8 Not Modelled
==============

The items below are left out of both models, and the tests of section 6
together with the testbench must cover them.

* More than one set, and more than two ways, fill entries and write-back entries.
* Pseudo-LRU (the victim is any way when none is invalid, which includes every pseudo-LRU choice).
* Byte enables, 128-bit write halves and partial beats (a write covers one beat, a read both beats).
* Tag parity, parity injection and resets.
* Response credits (``RSP_CREDITS``), ``mem_ar_credit`` and ``mem_aw_credit`` in the pipeline model, where AR and AW go out in the cycle after they are ready.
* Two inputs in one cycle of the pipeline model, such as an R beat and a B response together.
* The translator, the other banks and the cluster ports.

9 Running the Models
====================

``make -C model model`` builds both models with rumur, compiles the
verifiers with ``cc -O2 -mcx16`` and runs them, each with a limit of five
minutes. It writes only under ``build/model/`` and exits non-zero on any
error, time-out or unreached cover. ``make -C model replay RULE=NAME`` runs
a model with one rule of section 5 removed and prints its counterexample.

10 Rules in the RTL
===================

The bank RTL (``rtl/pmc_bank.sv``) differs from the models in two choices that
settle most of the rules. A lookup never takes as victim a way that a busy
fill entry names, so a way is installed or invalidated before it can be
evicted. The write-back entry of a dirty victim is allocated at lookup, not
when the victim moves, so a fill that must wait names its write-back entry
from the start. No rule was found to be violated, and the RTL was not
changed. The table below shows how each rule is met and which directed test
of ``tests/cases/pmc_bank_unit_tb.sv`` shows it.

=========================  ===================================================================  ==============================
Rule                       How the RTL meets it                                                 Unit test
=========================  ===================================================================  ==============================
RULE_DATA_VALID_HIT        A hit on a way with a busy fill entry records that entry in its      ``hit_failed_fill``,
                           slot (``slot_fill``, ``slot_dep_valid``). A failure of the fill      ``stale_dependency``
                           sets the error of every such hit, and a hit looked up after the
                           failure is answered with ``rsp_error`` (``k_error``). The record
                           is cleared when the entry is freed, which delivery does before it
                           reaches the hit.
RULE_DATA_VALID_VICTIM     A way with a busy fill entry is never a victim, so every dirty       ``dirty_victim_failed_fill``
                           victim has been installed. A failed fill clears its tag before
                           its entry is freed.
RULE_TAG_OWNER             No owner flag is needed. Because no later lookup can take the        ``failed_fill_reused_way``
                           way of a pending fill, a failed fill still owns the tag that it
                           invalidates.
RULE_WAIT_AT_LOOKUP        The wait and its write-back entry (``fill_wait_entry``) are          ``ar_held``
                           decided at lookup against every busy write-back entry, moved or
                           not. The AR is sent without a second address check.
RULE_FILL_LAST_BEAT        ``fill_done`` is set only by the beat with ``rlast``, and the        ``first_beat_error``
                           entry is freed by delivery after that.
RULE_SAME_CYCLE_WAIT       A B response in the cycle of the lookup is bypassed into the wait    ``same_cycle_writeback``,
                           decision (``line_waits``, ``line_fails``). A victim is never         ``same_cycle_victim``
                           dropped, and its move does not change the entry that a fill waits
                           for.
held failed-fill entry     Delivery waits in ``DELIVER_INVALIDATE`` for a cycle in which both   ``two_failed_fills``,
                           lookup stages are empty and frees the fill entry in the cycle of     ``same_cycle_victim``
                           the tag write. Delivery is serial, so a second failed install
                           waits behind the first.
=========================  ===================================================================  ==============================

The tests run in sequence by default, and ``+test=NAME`` runs one of them
after the hit latency and throughput checks. Each test sets its expected
outcome per request (no error, error, or either), and every read answered
without error is compared with the reference line. The tests, the sequences
of section 6 that they follow, and the break of the RTL that each was seen to
catch in a copy of the RTL are listed below.

============================  ========  =================================================================
Test                          Sequence  Break caught
============================  ========  =================================================================
``hit_failed_fill``           6.1       no error for a hit before the failure, or for one after it
``dirty_victim_failed_fill``  6.2       pending ways allowed as victims
``failed_fill_reused_way``    6.3       pending ways allowed as victims
``ar_held``                   6.4       no wait for a write-back of the same line
``first_beat_error``          6.5       ``fill_done`` set on an error beat without ``rlast``
``same_cycle_victim``         6.6       invalidate not held for the tag port, or no error for a late hit
``same_cycle_writeback``      6.6       no bypass of a B response in the lookup cycle (hang)
``two_failed_fills``          none      invalidate not held for the tag port
``stale_dependency``          none      hit dependency not cleared when its fill entry is freed
``grant_back_to_back``        none      write-back grants counted in a single flag (hang at 4 entries)
============================  ========  =================================================================

The section 6 sequences are written for the top level and are applied at the
bank ports here. Where a sequence asks for a later miss to take a pending way,
the RTL picks another way, and the test checks the same outcome. In
``ar_held`` the AR is held back by keeping the AR credits. In
``same_cycle_victim`` the second read of A may hit the failed way before its
invalidate and is then answered with ``rsp_error`` (section 5.3). It must be
answered without error when it is accepted after the write to A has been
answered. Over the sweep (fill latency of B 2 to 9 cycles, acceptance 0 to 7
slots after B) 24 of 64 reads hit the failed way and 40 missed.
``same_cycle_writeback`` sweeps the B delay from 1 to 4 cycles and the
acceptance from 0 to 15 slots, with OKAY and with SLVERR, and 4 misses were
decided in the cycle of their write-back's B response. ``stale_dependency``
holds the response credits so that a hit waits while its fill entry is freed
and taken by a miss whose fill fails. ``grant_back_to_back`` holds grants until
``BUFFER_ENTRIES`` write-backs are open and then pulses one per cycle.

The bank returns ``req_credit`` at lookup and bounds the lookahead by
``BUFFER_ENTRIES`` + 1 operations that were looked up and not yet answered.
Section 7 notes that the models do not cover this, so only the random test
checks it.
