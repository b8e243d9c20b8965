.. ============================================================================
.. R25_signoff_fixes.rst : whole sign-off after the fixes that R24 called for
.. ============================================================================

==============================================
R25 and R26 Whole Sign-off after the R24 Fixes
==============================================

1 Changes
=========

R24 left the bank failing on gate-level simulation and one DRC marker, and
the top's whole run unfinished. That run was let finish on the R24 build
(section 5), and its misses and R24's went into these commits:

- 851af1b: the translator's three RTL checks are also disabled while the
  port reset is low and at time zero, where the simulator saw a clock edge
  from the random start before the bench had driven the reset.
- 609a62c: the scan-enable tree is repaired with scan_en free after each
  timing repair (the func SDC holds it at 0, so its slews were never seen),
  and the ECO stage gives a faster flavour to the driver of every pin within
  20 ps of its slew limit.
- 9344557: the top's grid. M9 in pairs of 1.8 um straps on a 6 um pitch, each
  bump feeding every strap of its net under its pad, via stacks through V6
  with cuts 0.078 um apart, and stacks onto the partitions' straps of eight
  rows, so that no M6 shape is taller than 0.64 um.
- bca5f2d: the open items that these mend were taken out.

Every level was built from bca5f2d by ``make`` into an empty build folder (R25),
and the sign-off command ran whole on each level in turn with ``--record``
(``make signoff-LEVEL``, 10 cores for a partition, 12 for the top). The top's
run failed hold by 1.6 ps on one port path and found one input port without a
buffer (section 3), so the top alone was built again from 8837475, which aims
hold 10 ps high on the routes and puts a buffer back on a bare input port
(R26); the partitions' builds and runs stand, on the same GDS. Flat timing
and the own checks ran on the R26 build.

2 Result
========

=============  ============  =================================
Level          Verdict       Failed or open checks
=============  ============  =================================
``pmc_bank``   PASS          none (R25)
``pmc_xlate``  PASS          none (R25)
``pmc_top``    FAIL          drc; ir open (R26)
=============  ============  =================================

The main figures are given below. Slack is the sign-off's, on its own
extraction, with 5% OCV.

========================  ===============  ===============  ===============
Figure                    Bank, R25        Translator, R25  Top, R26
========================  ===============  ===============  ===============
Setup WNS, SS             +6.5 ps          +39.2 ps         +55.6 ps
Hold WNS, FF              +6.6 ps          +11.7 ps         +6.8 ps
Setup WNS, shift, SS      +4686.5 ps       +4666.2 ps       +134.0 ps
Static IR drop            0.82%            0.35%            9.11%
Power, workload           51.2 mW          35.9 mW          253.8 mW
Lines, branches covered   99.3%, 99.0%     97.7%, 96.8%     98.8%, 98.6%
Mutants, all and control  87%, 95%         93%, 70%         90%, 85%
Router markers            0                0                0
DRC markers (not stock)   0                0                2
Clock latency, skew       215 ps, 17.1 ps  212 ps, 17.4 ps  351 ps, 40.9 ps
Placed cells              20,758           22,178           57,884
Whole run                 24 min           26 min           64 min
========================  ===============  ===============  ===============

The top's run (64 minutes on 12 cores) passed 27 checks, among them the
bench, gate-level simulation from every start, LVS, routing, slack in every
mode and corner, electrical limits, clocks and the levels check on the
partitions' passing runs. Its failed and open items are below. The IR drop
was open; the two DRC markers were not on the open list when the run began,
so the verdict is FAIL, and they stand there now.

.. code-block:: text

   fail ir/drop/VDD: 6.6307 % (at most 2), 46.4 mV at u_xlate (234.962, 131.811)
   fail ir/drop/VSS: 9.1079 % (at most 2), 63.8 mV at u_bank1 (145.626, 170.25)
   fail drc/rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (257.88, 4.99) in pmc_top, (241.78, 0.94) in pmc_top


3 The Top's First Build (R25)
=============================

The top built from bca5f2d (60,422 cells, +26.3 ps setup and +5.7 ps hold at
FF in the flow) passed the bench, gate-level simulation from every start,
coverage, equivalence, crossings, LVS and 46 of 48 slack items. It failed:

.. code-block:: text

   fail port_buffers: 1 ports meet logic with no buffer or pad between: cl0_rsp_ready
   fail hold/func/FF: -0.001598 ns (at least 0), cl0_req_wdata[191] to u_port0.request_wdata[191]$_DFF_P_/D
   fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 ...' at (257.88, 4.99) in pmc_top
   fail drop/VDD: 6.6309 % (at most 2), 46.4 mV at u_xlate (234.962, 131.811)
   fail drop/VSS: 9.1083 % (at most 2), 63.8 mV at u_bank1 (145.626, 170.25)

A setup repair at global route had rebuilt the logic behind ``cl0_rsp_ready``
so that the port drove two gates and a hold buffer, and the flow's hold aim of
2 ps on the routes read +5.7 ps where sign-off read -1.6 ps. The grid's V6 and
M6 rules that R24 broke 53,849 times (section 5) were met. The run was stopped
after DRC, with the routing, clock and constraint checks not reported, to
make room for the R26 run of the rebuilt top.

4 Static IR Drop of the Top
===========================

The sign-off command feeds the top at the bump points of its configuration
and takes each partition's current, its own run's power (51.2 mW a bank,
35.9 mW the translator), into one node joined to the centre of each of the
partition's pin shapes. A partition's supply pins are its M5 straps, 0.12 um
wide and as tall as the partition, so the whole current of a bank, about
73 mA a rail, enters its 17 straps at their midpoints, and each strap carries
its share through the M5 between that point and the nearest stack down from
M8. In R25 the VSS current of ``u_bank1`` ran 2.7 um of M5, about 10 ohm, from
the stack at y = 109.64 um to the midpoint at 112.30 um, 3.5 to 3.7 mA a
strap (the sign-off's ``ir/VSS.current.csv``): about 37 mV of its 63.8 mV.
The drop at the top's own cells is smaller, and in R25 and R26 it met the
top's 2%:

===========================  ===========  ===========  ===========  ===========
Run                          VDD, cells   VSS, cells   VDD, worst   VSS, worst
===========================  ===========  ===========  ===========  ===========
R24                          2.50%        5.15%        6.67%        9.95%
R25                          1.30%        1.77%        6.63%        9.11%
R26                          1.30%        1.76%        6.63%        9.11%
===========================  ===========  ===========  ===========  ===========

"Cells" is the worst instance of the top's own logic in ``ir/*.voltage.csv``;
"worst" is the sign-off's figure, at a partition's node. In R24 the die held
36 VSS bumps (9 columns, 4 rows) against 50 on VDD (10 columns, 5 rows) on
the half-pitch grid, and the thin M9 made the VSS drop at the cells twice that
of VDD; the denser M9 of 9344557 took both under 2%.

Two grids were tried on side builds before R25, with the partitions' R24 power
(``signoff run --only power,ir``; these builds are not in the repository):

================================================  ============  ============  =============
Grid                                              Top cells     Partitions    Global route
================================================  ============  ============  =============
M9 1.8 um on 6 um, M8 12.51 um, 24-row stacks     1.32, 1.60%   5.45, 4.79%   no overflow
same with 8-row stacks and V6 cut pitch           n/r           n/r           3 edges on M1
================================================  ============  ============  =============

A 12.51 um M8 pitch put the gap of a pair on every partition's centre line,
so that the strap midpoints lay 0.74 um of M5 from a stack. With the stacks
cut to eight rows, which the kit's limit on an M6 shape's height asks for,
global routing overflowed on M1 at a bank's north edge, and M8 went back to
its 16 um pitch. A stack onto a 0.12 um strap holds one column of cuts, so the
partitions' figure stays, by estimate, above 2% with any M8 placement: closing it needs
wider partition straps, which would mean new partition builds and runs.

5 The Top's Whole Run on the R24 Build
======================================

The run that R24 left unfinished ended after 76 minutes, on 10 cores, without
``--record``: SIGNOFF FAIL, 24 checks passed (LVS, routing, mutants 90% and
85%, coverage 98.8% and 98.6%, clocks, constraints, exceptions and the SDC
among them), gatesim, drc and levels failed and ir and electrical were open.
Gate-level simulation stopped from all ones on the translator's
``result_credit_check`` at 1 ns, before the reset had reached it; the levels
check failed on the bank's failing run; DRC found the grid's via arrays:

.. code-block:: text

   fail rule/M5.S.2: 2 of 'Min. vertical spacing between M5 : 40nm' at (75.90, 24.82) in pmc_top
   fail rule/M6.W.2: 130 of 'Max. vertical width of M6 : 640nm' at (362.69, 189.60) in pmc_top ...
   fail rule/V6.S.1-2-3: 53719 of 'Min. spacing between V6 : 45nm' at (222.80, 210.60) in pmc_top ...

The two M5.S.2 markers, at a bank's south edge, did not come back in R25.

6 Flat Timing (R26)
===================

``make flat-timing`` times the final netlists and parasitics of all three
levels, each bank copy by its instance path, one corner and mode a session.

=========  ======  ===========  ==========  ===================================
Corner     Mode    Setup WNS    Hold WNS    Insertion of ``clk``, spread
=========  ======  ===========  ==========  ===================================
SS         func    +34.1 ps     +26.3 ps    341.7 to 401.2 ps, 59.5 ps
FF         func    +193.6 ps    +1.5 ps     220.8 to 266.5 ps, 45.6 ps
SS         shift   +115.9 ps    +26.3 ps    341.7 to 401.2 ps
FF         shift   +527.1 ps    +1.5 ps     220.8 to 266.5 ps
=========  ======  ===========  ==========  ===================================

On the R25 build the same script read -7.5 ps of hold at FF, on the top's
input ports (``pm_wready``, ``cl0_req_wdata[191]``), whose external delay
counts from the mean clock arrival, which the flat run takes over all 47,871
flops.

The final budget and the flat slack of every port group of every copy are
given below (``scripts/port_report.py``). Every group meets setup and hold in
all positions; the least are +54.1 ps of setup (``u_bank3`` mem_in) and
+22.6 ps of hold (``u_bank3`` rsp_out).

========  ========  ======  ========  ==========  ==========
Copy      Group     Pins    Budget    Setup, SS   Hold, FF
========  ========  ======  ========  ==========  ==========
u_bank0   req_in       172    645 ps    382.1 ps     63.8 ps
u_bank0   req_out        1    650 ps    207.3 ps    177.8 ps
u_bank0   rsp_in         1    380 ps    405.9 ps    128.5 ps
u_bank0   rsp_out      259    660 ps     63.0 ps     46.5 ps
u_bank0   mem_in       270    580 ps     56.1 ps    128.5 ps
u_bank0   mem_out      314    685 ps     72.2 ps     70.1 ps
u_bank0   ctl_in         1    520 ps    199.4 ps    219.6 ps
u_bank0   sts_out       35    665 ps    116.8 ps    126.1 ps
u_bank1   req_in       172    645 ps    126.0 ps     95.5 ps
u_bank1   req_out        1    650 ps    317.7 ps     87.5 ps
u_bank1   rsp_in         1    380 ps    368.0 ps    145.2 ps
u_bank1   rsp_out      259    660 ps     65.1 ps     33.1 ps
u_bank1   mem_in       270    580 ps    103.3 ps     87.2 ps
u_bank1   mem_out      314    685 ps    171.3 ps     33.1 ps
u_bank1   ctl_in         1    520 ps    300.1 ps    175.3 ps
u_bank1   sts_out       35    665 ps    203.7 ps     67.4 ps
u_bank2   req_in       172    645 ps     56.4 ps    122.6 ps
u_bank2   req_out        1    650 ps    182.2 ps    182.4 ps
u_bank2   rsp_in         1    380 ps    330.3 ps    156.3 ps
u_bank2   rsp_out      259    660 ps    175.2 ps     30.0 ps
u_bank2   mem_in       270    580 ps     94.9 ps    106.5 ps
u_bank2   mem_out      314    685 ps    362.6 ps     31.2 ps
u_bank2   ctl_in         1    520 ps    301.1 ps    211.5 ps
u_bank2   sts_out       35    665 ps    135.8 ps     42.8 ps
u_bank3   req_in       172    645 ps     54.9 ps    138.9 ps
u_bank3   req_out        1    650 ps     68.3 ps    222.3 ps
u_bank3   rsp_in         1    380 ps    400.5 ps    133.7 ps
u_bank3   rsp_out      259    660 ps    113.0 ps     22.6 ps
u_bank3   mem_in       270    580 ps     54.1 ps    164.4 ps
u_bank3   mem_out      314    685 ps    257.4 ps     62.5 ps
u_bank3   ctl_in         1    520 ps    254.3 ps    247.9 ps
u_bank3   sts_out       35    665 ps     97.0 ps    117.8 ps
u_xlate   req_in        53    335 ps    191.8 ps     86.3 ps
u_xlate   req_out        1    385 ps    306.2 ps    104.2 ps
u_xlate   mem_in       262    380 ps    244.8 ps    106.3 ps
u_xlate   mem_out       36    325 ps    468.9 ps     52.4 ps
u_xlate   ctl_in        94    340 ps    390.4 ps     78.5 ps
u_xlate   sts_out        5    305 ps    431.6 ps     43.5 ps
u_xlate   res_in         1    435 ps    424.2 ps    122.2 ps
u_xlate   res_out       27    630 ps    127.4 ps     52.9 ps
========  ========  ======  ========  ==========  ==========

7 Own Checks (R26)
==================

``make checks`` gave the lines below; the scan flush passed every one of the
4 + 4 + 25 chains, 64 bits each.

.. code-block:: text

   xcheck  unknown control samples      0  limit 0  PASS
   xcheck  AXI requests while idle      0  limit 0  PASS
   scan flush  pmc_bank: 4 chains, 6716 flops
   scan flush  pmc_xlate: 4 chains, 4733 flops
   scan flush  pmc_top: 25 chains, 47916 flops
   utilization  pmc_bank   core 13879 um2, macros 5969, halos 1089, free 6821, cells 3647
   utilization  pmc_bank   53.5% of free area  limit 54% +/- 3  PASS
   utilization  pmc_xlate  core 11304 um2, macros 4213, halos 750, free 6341, cells 3373
   utilization  pmc_xlate  53.2% of free area  limit 54% +/- 3  PASS
   outline  die                           470.3 x 235.2 um        limit long edges N and S  PASS
   outline  aspect ratio                  2.00                    limit 1.8 to 2.2          PASS
   outline  order cl0_*, cl1_*            gap 25.916 um           limit west to east        PASS
   outline  order cl1_*, cl2_*            gap 0.060 um            limit west to east        PASS
   outline  order cl2_*, cl3_*            gap 21.120 um           limit west to east        PASS
   outline  row order                     u_bank0,u_bank1,u_xlate,u_bank2,u_bank3  limit as planned          PASS
   outline  channel u_bank0, u_bank1      11.970 um               limit at most 12 um       PASS
   outline  channel u_bank1, u_xlate      11.970 um               limit at most 12 um       PASS
   outline  channel u_xlate, u_bank2      11.970 um               limit at most 12 um       PASS
   outline  channel u_bank2, u_bank3      11.970 um               limit at most 12 um       PASS
   slvt  pmc_bank      1685 of   17889 cells    9.4%  limit 28%  PASS
   slvt  pmc_xlate     1828 of   20700 cells    8.8%  limit 28%  PASS
   slvt  pmc_top       3741 of   45090 cells    8.3%  limit 28%  PASS
   slvt  design       12309 of  137346 cells    9.0%  limit 28%  PASS
   cells  pmc_top      45090 x 1
   cells  pmc_bank     17889 x 4
   cells  pmc_xlate    20700 x 1
   cells  total       137346  plan 113000  difference +24346 (+21.5%)  REPORT
   clock  clock nets without parasitics   0               limit 0           PASS
   clock  sinks without a clock           0               limit 0           PASS
   clock  insertion u_bank0               375.4 ps        limit 595 ps      PASS
   clock  insertion u_bank1               375.1 ps        limit 595 ps      PASS
   clock  insertion u_bank2               369.2 ps        limit 595 ps      PASS
   clock  insertion u_bank3               361.3 ps        limit 595 ps      PASS
   clock  insertion u_xlate               367.9 ps        limit 595 ps      PASS
   clock  insertion top                   401.2 ps        limit 595 ps      PASS
   clock  skew, 47871 sinks               59.5 ps         limit 100 ps      PASS
   ir  pmc_top     9.11%  limit 2.0%  FAIL
   ir  pmc_bank    0.82%  limit 1.0%  PASS
   ir  pmc_xlate   0.35%  limit 1.0%  PASS
   ir  rail        9.93%  top and pmc_bank  limit 3.0%  FAIL

8 Not Run
=========

A partition grid with wider M5 straps, which the top's IR figure needs
(section 4); an ECO for the top's two V0.M1.AUX.3 markers, which have not been
analysed; the release run (``--release``). The partitions' whole runs were not
repeated after the top's second build, which left their GDS and RTL as they
were; the top's levels check reads them.
