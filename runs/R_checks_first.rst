.. ============================================================================
.. R_checks_first.rst : first run of the project checks
.. ============================================================================

==========================
First Run of the Checks
==========================

1 Result
========

The checks of ``doc/checks.rst`` were run on the placed databases of all three
levels (place keys ``aa1bf7cde1c4`` for the bank, ``722774f48794`` for the
translator and ``2c2233c08827`` for the top). The top was placed against
earlier partition views than the partitions now in the build. The results are
listed below.

=====================  ========  ==========================================================================
Check                  Result    Figures
=====================  ========  ==========================================================================
Four-state reset       FAIL      no unknown control output and no AXI request, but three translator
                                 assertions fail at 1.365 ns
Scan shift             PASS      4 bank chains of 1,679, 4 translator chains of 1,181 to 1,184, and all
                                 25 chains at the top, 64 of 64 bits each
Partition utilization  PASS      bank 53.4% of 6,824 um2, translator 52.6% of 6,346 um2
Top outline            FAIL      506.1 x 235.2 um (2.15), every pin group on its edge and in order, four
                                 channels of 12.006 to 12.060 um
SLVT share             PASS      bank 6.2%, translator 11.3%, top 8.4%, whole design 7.7%
Cell total             REPORT    141,327 placed cells, 28,327 (25.1%) above 113,000
Clock insertion, skew  FAIL      no routed level yet, so every input is missing
IR drop split          FAIL      no sign-off report of any level yet
=====================  ========  ==========================================================================

Every bad case failed as intended, each on the line it names.

2 Findings
==========

2.1 Partition reset released for one cycle
------------------------------------------

The assertions ``result_credit_check`` in ``pmc_xlate``, ``overflow_check`` in
``u_queue`` and ``credit_check`` in ``u_reads`` fail at the second clock edge.
At that edge the translator's local ``reset_n`` becomes 1 while its credit counters
are still unknown, so the assertions are enabled on unknown state.

The cause is the partition reset register in ``pmc_top``. At the first edge
``fabric_reset_n`` is still unknown, because the testbench holds ``rst_n``
low from time zero and the synchronizer sees no falling edge. The register is
written as ``if (!fabric_reset_n) ... else xlate_reset_n <= 1``, and an
unknown condition takes the else branch. Both partitions therefore see a
one-cycle release (1.365 to 2.275 ns) before reset arrives. The same register
feeds ``bank_reset_n``.

The RTL owner should make both registers a plain copy of the synchronized
reset, ``xlate_reset_n <= fabric_reset_n`` and
``bank_reset_n <= {4{fabric_reset_n}}``. The logic is the same, and an
unknown reset then stays unknown, which keeps the assertions disabled. With
that change in a scratch copy of ``rtl/pmc_top.sv`` the check passed, as
listed below.

=================================  ===================  ===================
Figure                             RTL as it stands     Reset copied
=================================  ===================  ===================
Unknown control samples            0                    0
AXI requests while idle            0                    0
Failed assertions                  3                    0
Exit status                        1                    0
=================================  ===================  ===================

The testbench first held every ready input high. A handshake then cleared any
valid flop that reset had left unknown, and the bad case passed. Of 36 valid
flops in the RTL with their reset removed one at a time, none was caught. With
the ready inputs held low, the reset of ``ar_valid_q`` removed gives:

.. code-block:: text

   xcheck  unknown control samples    670  limit 0  FAIL

2.2 Channels over 12 um
-----------------------

Each partition's origin is rounded up to a 0.144 um grid after the 12 um
channel is added. The bank is 94.554 um wide, which is not a multiple of that
grid, so every channel grows by 6 to 60 nm:

.. code-block:: text

   outline  channel u_bank0, u_bank1      12.006 um               limit at most 12 um       FAIL
   outline  channel u_xlate, u_bank2      12.060 um               limit at most 12 um       FAIL

The floorplan should round each origin down to the grid, or set the channel a
grid step below 12 um.

2.3 Clock check on estimated parasitics
---------------------------------------

With parasitics estimated from the placed databases, the clock check ran and
read 38,982 ps of insertion in ``u_bank0`` and 34,606 ps of skew, because no
level has a clock tree yet. The estimate leaves out the nets of a clock that
is not propagated, so 743 clock nets had no parasitics until the estimate
script set the clocks propagated. A single-level copy of the script on the
bank's tree-built database gave 241.4 ps of insertion and 22.0 ps of skew over
its flops and macros, against a latency of 226 ps in the flow's own report of that stage.

3 Not Checked
=============

Clock insertion and skew on routed layouts and the IR split wait for the final
views and a whole sign-off run of each level. The scan flush of the top used
the current partition netlists under a top placed against earlier views, and
it checks shift only.
