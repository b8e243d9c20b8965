.. ============================================================================
.. R24_signoff_frozen.rst : whole sign-off of every level on the frozen RTL
.. ============================================================================

==============================================
R24 Whole Sign-off on the Frozen RTL
==============================================

1 Result
========

Every level was built from the RTL frozen at 90bc481, with the partition
budgets set from R23 and the top last built at commit 4343b05.
``make signoff SIGNOFF_ARGS=--record`` ran the sign-off command on each level
in turn, then flat timing and the own checks. The verdicts and the checks
that failed are given below.

=============  ============  ===================
Level          Verdict       Failed checks
=============  ============  ===================
``pmc_bank``   FAIL          gatesim, drc, slack
``pmc_xlate``  PASS          none
``pmc_top``    not finished  structure, crossings, electrical, ir
=============  ============  ===================

The main figures of the three runs are given below. Slack is the sign-off's,
on its own extraction, with 5% OCV.

========================  ===============  ===============  ===
Figure                    Bank             Translator       Top
========================  ===============  ===============  ===
Setup WNS, SS             +4.0 ps          +40.4 ps         all met
Hold WNS, FF              +7.8 ps          +11.8 ps         all met
Setup WNS, shift, SS      +4671.1 ps       +4661.1 ps       n/r
Static IR drop            0.82%            0.35%            9.95%
Power, workload           51.2 mW          35.9 mW          n/r
Lines, branches covered   99.3%, 99.0%     97.7%, 96.8%     n/r
Mutants, all and control  87%, 95%         93%, 70%         n/r
Router markers            0                0                n/r
DRC markers               1                0                n/r
Clock latency, skew       213 ps, 17.1 ps  212 ps, 18.6 ps  n/r
Placed cells              20,721           22,203           n/r
========================  ===============  ===============  ===

2 Failures
==========

Gate-level simulation. The bench passed on the bank's synthesized and final
netlists from random starts 1 and 2. From start 3 and from all ones every run
stopped on a check in the translator's RTL, which the bench simulates beside
the bank's netlist:

.. code-block:: text

   [0] %Error: pmc_xlate.sv:1300: Assertion failed in pmc_tb.dut.u_xlate.compare_owner_check
   [1000] %Error: pmc_xlate.sv:1293: Assertion failed in pmc_tb.dut.u_xlate.result_credit_check

The checks are disabled only while the translator's registered reset copy is
low, and that copy still holds its start value at the first edges. A form that
waits four cycles of reset (``reset_n [*4] |->``) passed in the four-state
simulator with random starts 5 and 7, but the sign-off simulator refuses the
repetition, so it was taken out again. The item stays open.

DRC. The bank has one marker of rule V0.M1.AUX.3 at (59.15, 74.38) um, on the
cell ``_19852_`` (OAI21x1, mirrored). Its cause has not been analysed.

Slack. The bank's run read an open item that R24's own build had already met
(the -2.3 ps of R18) and failed the slack check for it. The item was removed
and ``--only slack`` then passed 36 of 36 items.

Top. The whole run had not finished when this record was written, after 76
minutes. Routing, DRC, gate-level simulation, mutants and the clock and
constraint checks had not reported. It failed two checks on its configuration,
which was then corrected: 66 constant AXI outputs were not listed (INCR bursts
of 32-byte beats, whole-line write-backs, always-ready responses, all fixed by
the Interface Specification, section 4.1), and 1,470 crossings of the APB
bridge had no entry. With both listed, ``--only structure`` passed 7 of 7
items and ``--only crossings`` 8 of 8. The electrical check found 125
scan-enable pins of port 0 over the 0.32 ns slew limit at SS (worst 0.48 ns on
``u_port0.u_request_gate.u_icg/SE``), where the top's scan_en tree leaves one
long branch. Setup and hold passed in every mode and corner (48 of 48 items).
The static drop, fed at the bump points on M9, is 6.67% on VDD and 9.95% on
VSS against 2%, worst inside ``u_xlate`` and ``u_bank1``, which the top feeds
only from M8 down to their M5 straps:

.. code-block:: text

   fail drop/VDD: 6.6733 % (at most 2), 46.7 mV at u_xlate (234.962, 131.811)
   fail drop/VSS: 9.947 % (at most 2), 69.6 mV at u_bank1 (145.626, 170.25)

3 Flat Timing
=============

``make flat-timing`` times the final netlists and parasitics of all three
levels, each bank copy by its instance path, one corner and mode a session.

=========  ======  ===========  ==========  ==========================
Corner     Mode    Setup WNS    Hold WNS    Insertion of ``clk``
=========  ======  ===========  ==========  ==========================
SS         func    +11.5 ps     +25.8 ps    387 to 445 ps, 58.5 ps
FF         func    +182.2 ps    +5.5 ps     253 to 301 ps, 48.6 ps
SS         shift   +153.5 ps    +25.8 ps    387 to 445 ps
FF         shift   +547.5 ps    +5.5 ps     253 to 301 ps
=========  ======  ===========  ==========  ==========================

The final budget and the flat slack of every port group of every copy are
given below (``scripts/port_report.py``). Every group meets setup and hold in
all four positions of the bank.

========  ========  ======  ========  ==========  ==========
Copy      Group     Pins    Budget    Setup, SS   Hold, FF
========  ========  ======  ========  ==========  ==========
u_bank0   req_in       172    645 ps    338.0 ps     50.6 ps
u_bank0   req_out        1    650 ps    460.3 ps     48.7 ps
u_bank0   rsp_in         1    380 ps    488.5 ps     85.5 ps
u_bank0   rsp_out      259    660 ps     96.6 ps     69.0 ps
u_bank0   mem_in       270    580 ps     86.8 ps    111.6 ps
u_bank0   mem_out      314    685 ps     47.6 ps     66.4 ps
u_bank0   ctl_in         1    520 ps    133.4 ps    248.6 ps
u_bank0   sts_out       35    665 ps     76.0 ps     97.5 ps
u_bank1   req_in       172    645 ps    310.5 ps     64.2 ps
u_bank1   req_out        1    650 ps    421.7 ps     72.2 ps
u_bank1   rsp_in         1    380 ps    327.0 ps    149.7 ps
u_bank1   rsp_out      259    660 ps    143.4 ps     28.3 ps
u_bank1   mem_in       270    580 ps    146.9 ps     94.9 ps
u_bank1   mem_out      314    685 ps    186.0 ps     33.9 ps
u_bank1   ctl_in         1    520 ps    274.9 ps    185.6 ps
u_bank1   sts_out       35    665 ps    142.7 ps     52.8 ps
u_bank2   req_in       172    645 ps     38.7 ps    137.3 ps
u_bank2   req_out        1    650 ps    246.9 ps    138.5 ps
u_bank2   rsp_in         1    380 ps    345.4 ps    145.3 ps
u_bank2   rsp_out      259    660 ps    145.4 ps     36.8 ps
u_bank2   mem_in       270    580 ps    157.1 ps     77.8 ps
u_bank2   mem_out      314    685 ps    377.5 ps     29.6 ps
u_bank2   ctl_in         1    520 ps    234.2 ps    200.5 ps
u_bank2   sts_out       35    665 ps     58.7 ps     72.8 ps
u_bank3   req_in       172    645 ps     65.5 ps    184.8 ps
u_bank3   req_out        1    650 ps     99.5 ps    228.2 ps
u_bank3   rsp_in         1    380 ps    415.0 ps    121.8 ps
u_bank3   rsp_out      259    660 ps     64.2 ps     28.3 ps
u_bank3   mem_in       270    580 ps    118.1 ps    146.6 ps
u_bank3   mem_out      314    685 ps    187.8 ps     55.3 ps
u_bank3   ctl_in         1    520 ps    200.1 ps    237.0 ps
u_bank3   sts_out       35    665 ps     54.1 ps    126.6 ps
u_xlate   req_in        53    335 ps    136.4 ps     84.7 ps
u_xlate   req_out        1    385 ps    283.3 ps    115.0 ps
u_xlate   mem_in       262    380 ps    296.5 ps    101.0 ps
u_xlate   mem_out       36    325 ps    451.9 ps     27.3 ps
u_xlate   ctl_in        94    340 ps    329.3 ps     98.4 ps
u_xlate   sts_out        5    305 ps    454.7 ps     47.0 ps
u_xlate   res_in         1    435 ps    432.2 ps    120.4 ps
u_xlate   res_out       27    630 ps     41.8 ps     33.0 ps
========  ========  ======  ========  ==========  ==========

4 Own Checks
============

The own checks gave the lines below.

.. code-block:: text

   xcheck  unknown control samples      0  limit 0  PASS
   xcheck  AXI requests while idle      0  limit 0  PASS
   utilization  pmc_bank   53.5% of free area  limit 54% +/- 3  PASS
   utilization  pmc_xlate  53.2% of free area  limit 54% +/- 3  PASS
   outline  aspect ratio                  2.00                    limit 1.8 to 2.2          PASS
   outline  channel u_bank0, u_bank1      11.970 um               limit at most 12 um       PASS
   outline  channel u_bank1, u_xlate      11.970 um               limit at most 12 um       PASS
   outline  channel u_xlate, u_bank2      11.970 um               limit at most 12 um       PASS
   outline  channel u_bank2, u_bank3      11.970 um               limit at most 12 um       PASS
   slvt  design       10862 of  137757 cells    7.9%  limit 28%  PASS
   cells  total       137757  plan 113000  difference +24757 (+21.9%)  REPORT
   clock  insertion top                   445.3 ps        limit 595 ps      PASS
   clock  skew, 47871 sinks               58.5 ps         limit 100 ps      PASS

The scan flush passed every chain:

.. code-block:: text

   scan flush  pmc_bank: 4 chains, 6716 flops
   scan flush  pmc_xlate: 4 chains, 4733 flops
   scan flush  pmc_top: 25 chains, 47916 flops

5 Not Run
=========

The rest of the top's whole run, an ECO for the bank's DRC marker, a repair of
the top's scan_en tree, a power grid that feeds the partitions from the bumps
within the limits, and a gate-level run of the netlists from random starts
that gets past the RTL checks. The IR split script was not run, because the
top's drop alone exceeds its limit.
