.. ============================================================================
.. budgets.rst : partition port budgets and outlines
.. ============================================================================

===================================
Buchite-PMC Partition Budgets
===================================

Every partition port of Buchite-PMC is registered on both sides, so each
boundary path is one register, a wire across the top and one register. A
partition keeps at most 250 ps of the 909 ps cycle on its side and the top gets
the rest. All port delays count from the mean clock arrival at the registers.

1 Port Budgets
==============

1.1 Partition side
------------------

Each partition port gets an input or output delay of 909 - 250 = 659 ps, with
a minimum of 0 ps. After 30 ps of setup uncertainty the partition has 220 ps
for a flop, its clock-to-output or setup, and the buffers to the pin. Ports
that fan out widely inside a partition (``rst_n``) must be registered on
arrival to fit.

1.2 Top side
------------

The top side is sized for the far copies, ``u_bank0`` and ``u_bank3``. Wire is
taken at 1.0 ps/um at SS with repeaters, as read on the placed top (a
buffered path of about 480 um took 497 ps). Flop clock-to-output is 55 ps and
setup 25 ps, and 5% derate is added. The need of each bank port group is given
below.

==========  ===========================  ========  =======  ======  ======
Group       Top end                      Distance  Wire     Cells   Need
==========  ===========================  ========  =======  ======  ======
``req_*``   issue register, north band   222 um    222 ps   80 ps   317 ps
``rsp_*``   read crossbar, far cluster   413 um    413 ps   130 ps  570 ps
``mem_*``   miss arbiter, south band     217 um    217 ps   120 ps  354 ps
ctl, sts    register file, south-west    440 um    440 ps   80 ps   546 ps
==========  ===========================  ========  =======  ======  ======

The need of each translator port group, from the middle of the row, is given
below.

==========  ===========================  ========  =======  ======  ======
Group       Top end                      Distance  Wire     Cells   Need
==========  ===========================  ========  =======  ======  ======
``req_*``   request arbiter, north band  40 um     40 ps    80 ps   126 ps
``res_*``   issue register, north band   40 um     40 ps    105 ps  152 ps
``mem_*``   miss arbiter, south band     40 um     40 ps    120 ps  168 ps
ctl, sts    register file, south-west    274 um    274 ps   80 ps   372 ps
==========  ===========================  ========  =======  ======  ======

The top has 659 - 30 = 629 ps for each path. The bank response to the far
cluster binds, with 59 ps to spare. The distances are those of the plan. In
the floorplan built (Buchite-PMC Design Specification, section 8.1) the wider
translator moves each bank 4.4 um further out, which adds at most 4.4 ps to a
need and leaves the response group 55 ps. The first budget of 659 ps therefore
stands on every group, and the budgets were then set from flat timing with
extracted parasitics, as section 1.4 describes.

1.3 Scan ports
--------------

Scan ports carry no data in functional mode and keep only 50 ps outside there. In
shift mode (10 ns) scan inputs and outputs have 5 ns outside.

1.4 Budgets from flat timing
----------------------------

The budgets are set from the first flat timing of the routed design in the
floorplan built (R37) and from each partition's own timing against the first
budget of 659 ps (``make rebudget``). For a port group, the partition alone
had slack S_alone against 659 ps, and the worst of its copies had S_flat in
flat timing at SS, so the top took 659 + S_alone - S_flat of the budget's
terms. The budget adds half of S_flat, at most 20 ps, and is rounded up to
5 ps, which leaves the partition about the other half. The bank's budgets
are given below.

=========  ========  ========  ========  ========
Group      S_alone   S_flat    Copy      Budget
=========  ========  ========  ========  ========
req in     -3.0      29.1      u_bank3   645 ps
req out    43.6      46.6      u_bank3   680 ps
rsp in     -41.5     213.3     u_bank1   425 ps
rsp out    15.6      52.2      u_bank0   645 ps
mem in     -56.4     86.4      u_bank3   540 ps
mem out    36.6      29.4      u_bank0   685 ps
ctl in     -36.9     180.3     u_bank3   465 ps
sts out    28.8      55.7      u_bank0   655 ps
=========  ========  ========  ========  ========

The translator's budgets are given below.

=========  ========  ========  ========
Group      S_alone   S_flat    Budget
=========  ========  ========  ========
req in     -229.3    189.2     265 ps
req out    2.6       172.3     510 ps
res in     -21.3     207.3     455 ps
res out    31.2      32.6      675 ps
mem in     -64.6     316.4     300 ps
mem out    -29.1     391.1     260 ps
ctl in     -54.0     371.4     255 ps
sts out    -88.4     390.9     200 ps
=========  ========  ========  ========

The partitions of R37 were built to the budgets of the earlier floorplan, so
S_alone is negative where a partition had used more than 250 ps of a group
that those budgets gave it. Against 659 ps, the translator's ports gain 149 to
459 ps, since the top's ends of its ports lie beside it, but for its result
output, which loses 16 ps; the bank's inputs gain 14 to 234 ps and its status
and response outputs 4 and 14 ps, its memory outputs lose 26 ps and its
request credit 21 ps. The reset inputs keep 659 ps. These are the final
budgets, which the partitions' port constraints hold, and section 1.5 sets
them against the flat slack of the final build.

1.5 Final budgets against flat slack
------------------------------------

The table below gives, for every bank copy and the translator, the final
budget of each port group and the worst slack of its pins in flat timing of
the final build (R44, ``make flat-timing``: setup at SS and hold at FF, func
mode). It is written by ``scripts/port_report.py`` from that run's port-group
reports and the partitions' port constraints; the budget is the partition's
input or output delay, and the flat slack is that of the whole path from the
top's register through the partition's pin to its register.

========  ========  ======  ========  ==========  ==========
Copy      Group     Pins    Budget    Setup, SS   Hold, FF
========  ========  ======  ========  ==========  ==========
u_bank0   req_in       172    645 ps    373.4 ps     64.2 ps
u_bank0   req_out        1    680 ps    238.2 ps    116.9 ps
u_bank0   rsp_in         1    425 ps    452.7 ps     95.3 ps
u_bank0   rsp_out      259    645 ps     83.8 ps     67.9 ps
u_bank0   mem_in       270    540 ps     66.5 ps    106.5 ps
u_bank0   mem_out      314    685 ps     32.5 ps     73.7 ps
u_bank0   ctl_in         1    465 ps    275.9 ps    192.9 ps
u_bank0   sts_out       35    655 ps    115.9 ps     96.7 ps
u_bank1   req_in       172    645 ps    247.9 ps     62.6 ps
u_bank1   req_out        1    680 ps    363.2 ps     56.8 ps
u_bank1   rsp_in         1    425 ps    410.7 ps    115.5 ps
u_bank1   rsp_out      259    645 ps    143.1 ps     23.6 ps
u_bank1   mem_in       270    540 ps    148.9 ps     81.3 ps
u_bank1   mem_out      314    685 ps    196.9 ps     28.1 ps
u_bank1   ctl_in         1    465 ps    294.3 ps    175.6 ps
u_bank1   sts_out       35    655 ps    171.2 ps     45.7 ps
u_bank2   req_in       172    645 ps     70.3 ps    124.4 ps
u_bank2   req_out        1    680 ps    156.3 ps    139.8 ps
u_bank2   rsp_in         1    425 ps    369.4 ps    137.1 ps
u_bank2   rsp_out      259    645 ps    147.4 ps     32.1 ps
u_bank2   mem_in       270    540 ps    138.8 ps    117.0 ps
u_bank2   mem_out      314    685 ps    357.5 ps     28.8 ps
u_bank2   ctl_in         1    465 ps    288.4 ps    215.3 ps
u_bank2   sts_out       35    655 ps    108.2 ps     83.3 ps
u_bank3   req_in       172    645 ps    129.8 ps    158.0 ps
u_bank3   req_out        1    680 ps    116.9 ps    204.1 ps
u_bank3   rsp_in         1    425 ps    425.7 ps    106.5 ps
u_bank3   rsp_out      259    645 ps    117.7 ps     32.5 ps
u_bank3   mem_in       270    540 ps     98.1 ps    147.4 ps
u_bank3   mem_out      314    685 ps    177.2 ps     70.5 ps
u_bank3   ctl_in         1    465 ps    237.6 ps    241.5 ps
u_bank3   sts_out       35    655 ps     31.4 ps    146.1 ps
u_xlate   req_in        53    265 ps    247.9 ps     91.4 ps
u_xlate   req_out        1    510 ps    274.9 ps     92.5 ps
u_xlate   mem_in       262    300 ps    256.4 ps    100.2 ps
u_xlate   mem_out       36    260 ps    475.8 ps     38.6 ps
u_xlate   ctl_in        94    255 ps    343.3 ps     94.2 ps
u_xlate   sts_out        5    200 ps    413.0 ps     61.0 ps
u_xlate   res_in         1    455 ps    353.4 ps    151.7 ps
u_xlate   res_out       27    675 ps     36.9 ps     27.2 ps
========  ========  ======  ========  ==========  ==========

Every group of every copy has positive flat slack at SS and at FF. The least
setup slack on a bank group is +31.4 ps (``u_bank3``, ``sts_out``) and the
least hold slack +23.6 ps (``u_bank1``, ``rsp_out``); on the translator they
are +36.9 ps and +27.2 ps (``res_out``). The one bank partition therefore
meets its budgets in all four positions. Flat timing of the whole block
passes in R44 (+23.7 ps setup at SS, +6.9 ps hold at FF) with no ECO for it.


2 Outlines
==========

2.1 Partitions
--------------

A partition's height is set by its macros and its width by its cell area. The
width is the free area needed at 54% utilization, plus the macros and their
halos, over the height. The free area counts the synthesized cell area, scan
(0.073 um2 a flop, SDFHx1 over DFFHQNx1) and placement repair: 8% in the
bank and 5.5% in the translator, whose placement grows its cells less (R36,
Buchite-PMC Design Specification, section 8.1). The constants are given
below.

=============  ========  =============================================  ========
Partition      Height    Macros and halos                               Halo
=============  ========  =============================================  ========
``pmc_bank``   174.96    4 x 16.72 x 84.0, 4 x 14.63 x 6.0 (1,066 um2)  2.0 um
``pmc_xlate``  149.94    6 x 16.72 x 42.0 (745 um2)                     2.0 um
=============  ========  =============================================  ========

The bank's height holds two stacked data macros (168 um) and a strip of port
registers under the north edge. The translator's holds two chain macros and a
handle macro (126 um) with the same strip.

2.2 Top
-------

The top's height is the south band (25 um), the bank height and the north band
(35 um). Its width is the partition row with 12 um channels and 2 um at each
edge, or twice the height where that is wider, as it is: the row of
449.00 um leaves 10.67 um at each edge of the 470.34 um top. Every partition stands on the
south band. The translator is 25 um shorter than a bank, so the north band is
60 um tall above it, at the centre where the arbiter, the issue stage and the
crossbars meet, and its memory, control and status pins face the south band.

Global routing counts a gcell (0.57 um) that a partition edge cuts as blocked
in the proportion cut, and the pins on that edge need the gcell's tracks. With
the row at 25 um the banks' north edges cut 82% of their gcells, and global
routing overflowed there. The row is therefore lowered by 0.192 um, which
leaves every edge of the row cutting about half of its gcell.

3 Clock Tree and Routing
========================

3.1 Insertion
-------------

A partition keeps at most 250 ps of insertion from its clock pin to any flop
or memory clock pin. The tree is built from SLVT buffers (BUFx8 to BUFx16f)
in clusters of 32 sinks under a skew bound of 20 ps. A memory clock pin loads
about 25 fF, as much as 50 flop clock pins, so each memory is driven by a
BUFx12f of its own, fed from the net above the nearest ungated leaf buffer.
Its arrival then lies within 15 ps of the flops' mean.

3.2 Repair margins
------------------

Setup is repaired to 20 ps of slack after the tree and at global route, since
routing took 5 to 12 ps from the worst paths. Hold is repaired to 5 ps at FF.
After detailed routing, repair on extracted wires aims at 5 ps of setup and
2 ps of hold. Input paths need hold buffers, because a port's delay counts
from the mean arrival of a flop that the early and late derates move apart
from the capturing flop. The top repairs hold on its routes to 15 ps and sees
its fabric input ports 25 ps early, since flat timing takes the mean arrival
over the partitions' flops too, which at FF lies about 27 ps below the top's
own (R37).

3.3 Pins and macros
-------------------

Pins are placed after the power grid. A pin within 0.25 um of the end of a
vertical strap at the north or south edge breaks the end-of-line keep-out,
and one within 1 um of a macro that meets the edge breaks the spacing to its
obstruction. Both stretches are left free. Stacked macros stand two rows
(0.54 um) apart, because pins next to an abutment cannot be reached.

3.4 Results
-----------

The routed partitions are listed below, as the flow's final timing reads them
after extraction at SS and FF (R44, ``metrics.txt`` of each level's final
stage). Flops and memories give the insertion at SS. The signed-off figures
are those of the sign-off runs in the README.

=============  =========  ========  =============  =============  ======
Partition      Setup, SS  Hold, FF  Flops, SS      Memories, SS   Cells
=============  =========  ========  =============  =============  ======
``pmc_bank``   +10.0 ps   +6.9 ps   209 to 227 ps  219 to 230 ps  20,848
``pmc_xlate``  +19.5 ps   +9.1 ps   207 to 226 ps  207 to 219 ps  27,292
=============  =========  ========  =============  =============  ======

4 Results
=========

The outlines and placed utilization of the final build (R44, ``make
checks``) are given below. Utilization is the placed cell area over the core
less the macros and their halos. The top is held only to its outline, since
that follows from the partition row.

=============  ================  ==========================  ======
Level          Outline (um)      Placed utilization          Run
=============  ================  ==========================  ======
``pmc_bank``   79.2 x 175.0      53.6% of 6,802 um2 free     R44
``pmc_xlate``  84.1 x 149.9      54.2% of 7,644 um2 free     R44
``pmc_top``    470.3 x 235.2     not held to a utilization   R44
=============  ================  ==========================  ======
