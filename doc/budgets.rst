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
cluster binds, with 59 ps to spare. These first budgets were revised once from
flat timing with extracted parasitics, as section 1.4 describes.

1.3 Scan ports
--------------

Scan ports carry no data in functional mode and keep only 50 ps outside there. In
shift mode (10 ns) scan inputs and outputs have 5 ns outside.

1.4 Budgets from flat timing
----------------------------

The budgets were set again once, from the first flat timing of the routed
design (R23) and from each partition's own timing against the first budget of
659 ps. For a port group, the partition alone had slack S_alone, and the worst
of its copies had S_flat in flat timing, so the top took 659 + S_alone - S_flat
of the budget's terms. The new budget adds half of S_flat, at most 20 ps, and
is rounded up to 5 ps, which leaves the partition about the other half. The
bank's budgets are given below.

=========  ========  ========  ========  ========
Group      S_alone   S_flat    Copy      Budget
=========  ========  ========  ========  ========
req in     0.8       35.0      u_bank3   645 ps
req out    44.2      76.8      u_bank2   650 ps
rsp in     5.9       306.7     u_bank2   380 ps
rsp out    15.1      34.6      u_bank0   660 ps
mem in     8.2       109.0     u_bank3   580 ps
mem out    34.9      18.7      u_bank0   685 ps
ctl in     26.8      189.0     u_bank3   520 ps
sts out    23.4      42.1      u_bank3   665 ps
=========  ========  ========  ========  ========

The translator's budgets are given below.

=========  ========  ========  ========
Group      S_alone   S_flat    Budget
=========  ========  ========  ========
req in     -2.2      342.8     335 ps
req out    48.6      345.6     385 ps
res in     3.9       250.0     435 ps
res out    41.6      95.0      630 ps
mem in     4.1       306.3     380 ps
mem out    65.1      419.5     325 ps
ctl in     5.1       346.5     340 ps
sts out    65.7      442.6     305 ps
=========  ========  ========  ========

Against the first budget, the translator gains 29 to 354 ps on every group,
since the top's ends of its ports lie beside it. The bank's inputs gain 14 to
279 ps, its memory, status and response outputs lose 26, 6 and 1 ps, and its
request credit gains 9 ps. The reset inputs keep 659 ps. These are the final budgets: the constraints of
both partitions have held them since that rebudget, and section 1.5 sets them against
the flat slack of the final build.

1.5 Final budgets against flat slack
------------------------------------

The table below gives, for every bank copy and the translator, the final
budget of each port group and the worst slack of its pins in flat timing of
the final build (R34, ``make flat-timing``: setup at SS and hold at FF, func
mode). It is written by ``scripts/port_report.py`` from that run's port-group
reports and the partitions' port constraints; the budget is the partition's
input or output delay, and the flat slack is that of the whole path from the
top's register through the partition's pin to its register.

========  ========  ======  ========  ==========  ==========
Copy      Group     Pins    Budget    Setup, SS   Hold, FF
========  ========  ======  ========  ==========  ==========
u_bank0   req_in       172    645 ps    350.6 ps     69.6 ps
u_bank0   req_out        1    650 ps    416.2 ps     55.3 ps
u_bank0   rsp_in         1    380 ps    400.5 ps    123.3 ps
u_bank0   rsp_out      259    660 ps     97.9 ps     67.9 ps
u_bank0   mem_in       270    580 ps    119.8 ps    151.5 ps
u_bank0   mem_out      314    685 ps     79.1 ps     51.4 ps
u_bank0   ctl_in         1    520 ps    211.2 ps    219.5 ps
u_bank0   sts_out       35    665 ps     66.4 ps     86.5 ps
u_bank1   req_in       172    645 ps    269.5 ps     68.2 ps
u_bank1   req_out        1    650 ps    342.6 ps     73.5 ps
u_bank1   rsp_in         1    380 ps    307.2 ps    161.2 ps
u_bank1   rsp_out      259    660 ps    136.4 ps     31.5 ps
u_bank1   mem_in       270    580 ps    182.9 ps    109.9 ps
u_bank1   mem_out      314    685 ps    195.6 ps     18.7 ps
u_bank1   ctl_in         1    520 ps    236.2 ps    197.1 ps
u_bank1   sts_out       35    665 ps    149.1 ps     39.3 ps
u_bank2   req_in       172    645 ps     56.6 ps    165.5 ps
u_bank2   req_out        1    650 ps     83.2 ps    255.4 ps
u_bank2   rsp_in         1    380 ps    343.1 ps    149.9 ps
u_bank2   rsp_out      259    660 ps    208.0 ps     41.1 ps
u_bank2   mem_in       270    580 ps    158.9 ps    113.7 ps
u_bank2   mem_out      314    685 ps    233.5 ps     20.7 ps
u_bank2   ctl_in         1    520 ps    323.1 ps    163.5 ps
u_bank2   sts_out       35    665 ps     92.6 ps     44.3 ps
u_bank3   req_in       172    645 ps     47.8 ps    179.0 ps
u_bank3   req_out        1    650 ps    180.8 ps    218.0 ps
u_bank3   rsp_in         1    380 ps     91.9 ps    327.8 ps
u_bank3   rsp_out      259    660 ps     42.3 ps     42.7 ps
u_bank3   mem_in       270    580 ps    130.4 ps    150.8 ps
u_bank3   mem_out      314    685 ps    228.8 ps     57.3 ps
u_bank3   ctl_in         1    520 ps    291.8 ps    192.2 ps
u_bank3   sts_out       35    665 ps     84.2 ps     99.7 ps
u_xlate   req_in        53    335 ps    163.9 ps     95.8 ps
u_xlate   req_out        1    385 ps    194.4 ps    128.9 ps
u_xlate   mem_in       262    380 ps    314.2 ps    107.7 ps
u_xlate   mem_out       36    325 ps    505.2 ps     31.5 ps
u_xlate   ctl_in        94    340 ps    264.3 ps     85.5 ps
u_xlate   sts_out        5    305 ps    404.3 ps     51.2 ps
u_xlate   res_in         1    435 ps    269.0 ps    184.9 ps
u_xlate   res_out       27    630 ps     61.8 ps     41.0 ps
========  ========  ======  ========  ==========  ==========

Every group of every copy has positive flat slack at SS and at FF. The least
setup slack on a bank group is +42.3 ps (``u_bank3``, ``rsp_out``) and the
least hold slack +18.7 ps (``u_bank1``, ``mem_out``); on the translator they
are +61.8 ps (``res_out``) and +31.5 ps (``mem_out``). The one bank partition
therefore meets its budgets in all four positions. Flat timing of the whole
block passes in R34 (+10.5 ps setup at SS, +10.5 ps hold at FF), after the
top's ECO of its own output paths to the cluster ports; no level is signed
off, for the open items that the README lists.


2 Outlines
==========

2.1 Partitions
--------------

A partition's height is set by its macros and its width by its cell area. The
width is the free area needed at 54% utilization, plus the macros and their
halos, over the height. The free area counts the synthesized cell area, scan
(0.073 um2 a flop, SDFHx1 over DFFHQNx1) and 8% for placement repair. The
constants are given below.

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
edge, or twice the height where that is wider. Every partition stands on the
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
from the capturing flop.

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
after extraction at SS and FF (R33, ``metrics.txt`` of each level's final
stage; the bank's equal R29's). Flops and memories give the insertion at SS. The signed-off figures
are those of the sign-off runs in the README.

=============  =========  ========  =============  =============  ======
Partition      Setup, SS  Hold, FF  Flops, SS      Memories, SS   Cells
=============  =========  ========  =============  =============  ======
``pmc_bank``   +10.6 ps   +4.7 ps   187 to 213 ps  202 to 211 ps  21,137
``pmc_xlate``  +38.2 ps   +3.8 ps   199 to 218 ps  200 to 221 ps  27,462
=============  =========  ========  =============  =============  ======

4 Results
=========

The outlines and placed utilization of the final build (R33, ``make checks``)
are given below. Utilization is the placed cell area over the core less the
macros and their halos. The top is held only to its outline, since that
follows from the partition row.

=============  ================  ==========================  ======
Level          Outline (um)      Placed utilization          Run
=============  ================  ==========================  ======
``pmc_bank``   79.3 x 175.0      53.4% of 6,821 um2 free     R33
``pmc_xlate``  75.4 x 149.9      65.7% of 6,341 um2 free     R33
``pmc_top``    470.3 x 235.2     not held to a utilization   R33
=============  ================  ==========================  ======

The translator's figure is over the 54% within a point that the plan holds a
partition to, since its outline is held at its RTL-freeze size while its
caches gained the replacement state of every set; its check is an open item
(Buchite-PMC Design Specification, section 8.1).
