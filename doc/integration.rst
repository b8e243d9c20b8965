.. ============================================================================
.. integration.rst : what a chip integrator needs
.. ============================================================================

==============================
Buchite-PMC Integration Notes
==============================

Buchite-PMC is delivered as one hard block, ``pmc_top``, in ASAP7. It runs at
909 ps (1.1 GHz) at the slow corner and measures 470.34 x 235.17 um (R44).
Inside it stand four copies of the bank partition (``pmc_bank``, ``u_bank0``
to ``u_bank3``) and one translator partition (``pmc_xlate``, ``u_xlate``),
which hold the 38 SRAM macros. The processor places four copies of the block,
one per HBM3 stack. The ports, registers and ordering rules are given in the
Buchite-PMC Interface Specification, and the floorplan, clocks and budgets in
the Buchite-PMC Design Specification.

Each measured figure in these notes names the run that gave it. R44 is the
build of release 1.2: ``make signoff`` with ``--release`` from an empty build
folder at commit ``a1dd8bd``, which gave SIGNOFF PASS at every level (R43 and
R44 The rst_n Output Path, the Corrected Testbench and the Release).
Figures named R29 come from the build of release 1.0; they are those of the
top's pins, bumps and grid structure and of the hand-off's files, whose
scripts have not changed since, and each such figure is named so.

1 Hand-off Views
================

``make handoff`` collects the views of all three levels into ``build/handoff/``
from the final build and its sign-off runs, without running the flow. It stops
before copying when a stage, a sign-off report, an extraction or a flat timing
run is missing, or when a layout, view or constraint file differs from the one
that its level's sign-off read.

1.1 Views and corners
---------------------

The views of each level are listed below, with their sizes in the hand-off of
the R29 build. Each file is named after its level, corner or mode, for example
``pmc_bank/pmc_bank_ss.lib`` or ``pmc_top/pmc_top.shift.sdc``.

=========  ===========  ====================  ====================  ====================
View       Corners      ``pmc_bank``          ``pmc_xlate``         ``pmc_top``
=========  ===========  ====================  ====================  ====================
GDS        n/a          39.5 MB               39.4 MB               283.2 MB, merged
LEF        n/a          0.24 MB               0.12 MB               0.76 MB
Liberty    ss, tt, ff   2.8 to 2.9 MB each    1.2 MB each           8.5 MB each
Netlist    n/a          6.8 MB                6.8 MB                47.1 MB
SPEF       ss, tt, ff   48.1 MB each          47.8 MB each          214.4 MB each
SDC        func, shift  15 kB each            14 kB each            16 kB each
=========  ===========  ====================  ====================  ====================

The corners are those of the kit's cell libraries, as given below.

======  =======  ===========  ==========================================
Corner  Supply   Temperature  Use
======  =======  ===========  ==========================================
ss      0.63 V   100 C        setup, and hold with the fast corner
tt      0.70 V   25 C         power, IR drop and clock slew
ff      0.77 V   0 C          hold
======  =======  ===========  ==========================================

The rest of the folder is listed below.

==========================  ============================================================
File or folder              Contents
==========================  ============================================================
``macros/``                 the kit's LEF and typical Liberty view of
                            ``fakeram_256x128``, ``fakeram7_64x28`` and
                            ``fakeram_256x64``
``timing/``                 flat timing at SS and FF in ``func`` and ``shift``: log,
                            summary, worst setup and hold paths, port groups
``timing/port_report.rst``  final budget, setup slack at SS and hold slack at FF of
                            every port group of every partition copy
``NOTES.rst``               the views, sign-off verdicts and limits, as written by
                            ``make handoff``
``MANIFEST.json``           each file with its level, view, source, size and SHA-256,
                            the commit and whether the tree was clean, the stage
                            stamps, each level's sign-off report with its SHA-256,
                            times and verdict, and the flat timing verdicts
==========================  ============================================================

``make check-handoff`` hashes each file again and fails on a view that is
missing, empty or of another size or SHA-256 than the manifest gives, and on
a file that the manifest does not list (Buchite-PMC Project Checks,
section 2.6). It prints the sign-off verdicts but does not judge them.
``make check-handoff-bad-case`` must fail on a manifest that names a missing
view.

1.2 Content of the views
------------------------

The top's GDS holds its own cells and wiring and the full layout of both
partitions, each as one cell, with ``pmc_bank`` placed four times. The SRAM
macros are black boxes of the kit (16 ``fakeram_256x128``, 16
``fakeram7_64x28`` and 6 ``fakeram_256x64``). The GDS holds an empty cell of
each macro's name, so the LEF files in ``macros/`` are the only physical view
of the memories. The merge stops on any other cell without layout.

The netlists are the router's and include the fill and tap instances (the
netlists of R29 hold no decap cells). The top's netlist instantiates the
partitions by module name, and their netlists are delivered separately.

The SPEF files are the sign-off's own extraction of each level. The kit's
extraction rules hold one RC model, so the ss, tt and ff files of a level are
one extraction copied under three names. In R29 the three files of each level
have the same SHA-256, and the top's wire capacitance is 269.1 pF at every
corner. The top's SPEF holds the top's nets only, so each partition's SPEF
must be read into each copy by its instance path (``read_spef -path
u_bank0``).

The partitions' Liberty views are timing models of the routed partition, one
corner at a time, made from the flow's own extraction and the functional
constraints. The top's Liberty views are made in the same way from the routed
top, and time its paths through the partitions' Liberty views of the same
corner. No sign-off run reads the top's views.

The top's LEF is an abstract of the whole block (``CLASS BLOCK``, 470.34 x
235.17 um) with the 3,238 signal pins of section 2.2 and the supply pins of
section 6.1. Its obstructions cover M1 to M9 over the whole outline. At each
edge pin on M4 to M7 they are cut back on the pin's layer, by the pin's width
and 0.072 um on either side, from the pin's inner end out past the edge, so
that a route from outside reaches the pin without meeting the obstruction.

Each SDC is self-contained. The files that it sources are inlined where they
are sourced, among them the final port budgets and the sign-off command's
procedures that find the mean clock arrival. The port delays count from that
mean arrival, so ``::clock_tree_built`` must be set to 1 before ``read_sdc``
on a layout with its clock tree, or they count from the ideal clock edge.

2 Outline and Pins
==================

2.1 Outline
-----------

The die of ``pmc_top`` is 470.34 x 235.17 um (110,610 um2, R44). The
partitions stand in one row on the south band, in the order and at the
positions below, each in orientation ``N``. Positions are the lower left
corners of the partitions in the top's coordinates (R44 top DEF).

============  =============  ====================  ==================  ====================
Instance      Cell           Size (um)             Origin (um)         x range (um)
============  =============  ====================  ==================  ====================
``u_bank0``   ``pmc_bank``   79.218 x 174.960      10.656, 24.816      10.656 to 89.874
``u_bank1``   ``pmc_bank``   79.218 x 174.960      101.808, 24.816     101.808 to 181.026
``u_xlate``   ``pmc_xlate``  84.132 x 149.940      192.960, 24.816     192.960 to 277.092
``u_bank2``   ``pmc_bank``   79.218 x 174.960      289.008, 24.816     289.008 to 368.226
``u_bank3``   ``pmc_bank``   79.218 x 174.960      380.160, 24.816     380.160 to 459.378
============  =============  ====================  ==================  ====================

The channels between partitions are 11.934 um wide, and 11.916 um east of the
translator (R44). The south band is 24.816 um tall, and the north band
35.394 um above the banks and 60.414 um above the translator. The row leaves
10.656 um at the west edge and 10.962 um at the east edge.

The block uses all layers up to M9 over its whole outline. Signals route on
M2 to M7 at the top and on M2 to M5 in the partitions, and M1 holds only the
vias down to the cells' pins (R29 DEFs). M8 and M9 carry the supply only
(section 6).

2.2 Pins
--------

The block has 3,238 signal pins and one pin each for ``VDD`` and ``VSS``. All
signal pins lie on the north, south and west edges, and none on the east
edge. Pins on the north and south edges are on M5 (0.024 x 0.084 um) and M7
(0.032 x 0.069 um), and pins on the west edge on M4 (0.084 x 0.024 um) and M6
(0.069 x 0.032 um). The tables of this section are written by
``scripts/pin_spans.py`` from the R44 top DEF; the pitch on each edge is given
below.

=====  =======  ========  ==================  ==============================
Edge   Pins     Layers    Pins on each layer  Least pitch on one layer
=====  =======  ========  ==================  ==============================
North  2,428    M5, M7    1418 and 1010       0.096 um and 0.128 um
South  676      M5, M7    399 and 277         0.096 um and 0.128 um
West   134      M4, M6    76 and 58           0.096 um and 0.128 um
East   0        none      none                n/a
=====  =======  ========  ==================  ==============================

The pins of an edge's two layers are interleaved, so that neighbouring pins
on different layers can lie as little as 0.004 um apart along the edge.

The floorplan scripts (``flow/pmc_top.pins.tcl``) fix the edge of each
interface, the order of the clusters and the places of ``clk`` and ``rst_n``.
Cluster ``N`` is held to quarter ``N`` of the north edge, counted from 0 at
the west end (117.585 um each). ``clk`` is placed on M5 at the centre of the
south edge and ``rst_n`` 2 um east of it. Inside those regions the pin placer
chooses each pin's place from the placement, so the spans below are those of
R44 and can move in another build. The project's outline check holds the
edges and the cluster order, but not the layers, the pitch or the order within
a group (Buchite-PMC Project Checks, section 3).

The port groups of the north edge are listed below from west to east. Spans
are measured between the centres of the first and last pins of a group.

==============================================  =====  ====  ====  ===========  ===========  ==========
Group                                           Pins   M5    M7    From (um)    To (um)      Span (um)
==============================================  =====  ====  ====  ===========  ===========  ==========
``cl0_rsp_*``                                   268    155   113   77.456       96.272       18.816
``cl0_req_*``                                   339    194   145   93.328       117.520      24.192
``cl1_req_*``                                   339    216   123   145.040      220.812      75.772
``cl1_rsp_*``                                   268    157   111   202.860      235.152      32.292
``cl2_req_*``                                   339    185   154   235.212      288.400      53.188
``cl2_rsp_*``                                   268    162   106   237.612      325.264      87.652
``cl3_req_*``                                   339    195   144   352.784      374.508      21.724
``cl3_rsp_*``                                   268    154   114   374.544      392.364      17.820
==============================================  =====  ====  ====  ===========  ===========  ==========

The request and response groups of one cluster are interleaved where their
spans overlap. The four clusters take 40.064, 90.112, 90.052 and 39.580 um,
with gaps of 27.520, 0.060 and 27.520 um between them (R44).

The port groups of the south edge are listed below in the order of their
first pin from the west. The AXI channels interleave over 180.396 to
310.668 um (R44).

==============================================  =====  ====  ====  ===========  ===========  ==========
Group                                           Pins   M5    M7    From (um)    To (um)      Span (um)
==============================================  =====  ====  ====  ===========  ===========  ==========
``pm_aw*`` (AW)                                 53     35    18    180.396      254.316      73.920
``pm_ar*`` (AR)                                 53     32    21    180.780      229.644      48.864
``pm_w*`` (W)                                   291    167   124   181.068      310.668      129.600
``pm_b*`` (B)                                   10     5     5     181.648      231.312      49.664
``pm_r*`` (R)                                   267    158   109   181.740      275.856      94.116
``clk``                                         1      1     0     235.164      235.164      0
``rst_n``                                       1      1     0     237.180      237.180      0
==============================================  =====  ====  ====  ===========  ===========  ==========

The port groups of the west edge are listed below from south to north.

==============================================  =====  ====  ====  ===========  ===========  ==========
Group                                           Pins   M4    M6    From (um)    To (um)      Span (um)
==============================================  =====  ====  ====  ===========  ===========  ==========
``scan_in[24:23]``                              2      1     1     2.028        2.064        0.036
``scan_out[24:20]``                             5      3     2     9.036        9.488        0.452
``apb_*``, with ``apb_clk`` and ``apb_rst_n``   83     48    35    18.444       23.148       4.704
``scan_en``                                     1      0     1     165.520      165.520      0
``scan_in[11:8]``, ``scan_out[11:8]``           8      4     4     167.824      173.584      5.760
``scan_in``, ``scan_out`` of the bank chains    32     18    14    193.936      198.828      4.892
``scan_in[22:20]``                              3      2     1     232.976      233.100      0.124
==============================================  =====  ====  ====  ===========  ===========  ==========

The bank chains are chains 0 to 7 and 12 to 19, and chains 8 to 11 run
through the translator (section 5.2).

3 Clocks and Port Timing
========================

3.1 Clocks
----------

The block has two clocks, listed below. The partitions see only ``clk``.

===========  ===========  ==========  ==================================================
Clock        ``func``     ``shift``   Domain
===========  ===========  ==========  ==================================================
``clk``      909 ps       10 ns       everything but the APB side of the bridge
``apb_clk``  10 ns        10 ns       APB side of the bridge, asynchronous to ``clk``
===========  ===========  ==========  ==================================================

``clk`` shares its root with the clusters and the memory controller, so the
cluster and AXI ports are synchronous to them. The crossings between the two
clocks pass through the block's synchronizers, and the chip must time the two
clocks as asynchronous.

3.2 Insertion delay and skew
----------------------------

The insertion delay of ``clk`` from its pin to every flop and macro clock pin,
through both levels, is at most 595 ps, and the skew over the whole block at
most 100 ps (Buchite-PMC Design Specification, section 9.3). The clusters and
the memory controller are balanced against the block's insertion on the
shared root. The port delays of section 3.3 count from the mean clock arrival
at the block's registers, so that mean is the figure to balance against. The
top's sign-off takes it over the top's own registers, and flat timing over
all flops of both levels; at FF the partitions' flops lie below the top's
own, so the two means differ there by about 27 ps (R37), and the top's hold
repair allows for it (Buchite-PMC Partition Budgets, section 3.2). The
measured figures are given below.

========================================  ===================  ===================  ================
Figure                                    SS                   FF                   Run
========================================  ===================  ===================  ================
``clk``, all 48,918 clock pins            388.1 to 439.2 ps    243.5 to 286.3 ps    R44 flat timing
``clk``, mean of those pins               409.8 ps             262.0 ps             R44 flat timing
``clk``, skew over those pins             51.1 ps              42.9 ps              R44 flat timing
``clk``, mean at the top's registers      393.8 ps             253.8 ps             R44 sign-off
``clk``, port registers off that mean     12.7 ps              15.7 ps              R44 sign-off
``clk`` from a bank's pin, mean, skew     220.4 ps, 18.3 ps    141.9 ps mean        R44 sign-off
``clk`` from the translator's pin         214.9 ps, 18.2 ps    136.2 ps mean        R44 sign-off
``apb_clk``, mean at its registers        155.4 ps             98.0 ps              R44 sign-off
========================================  ===================  ===================  ================

The flat figures are late arrivals with the constraints' derates, taken by
flat timing of the three final netlists with each bank copy at its own path.
The latest pin of each copy lies at 414.5 ps in ``u_bank0``, 412.8 ps in
``u_bank1``, 408.4 ps in ``u_bank2``, 427.6 ps in ``u_bank3``, 412.1 ps in
``u_xlate`` and 439.2 ps among the top's own flops (R44 clock check, SS). The
plan splits the 595 ps as 300 ps in the top and 250 ps in a partition, and
45 ps of margin.

3.3 Port timing
---------------

The external delays assumed at each port group are listed below. They are the
part of the cycle left outside the block, counted from the mean clock arrival
at the block's registers, and their least value is 0 ps. Each level is timed
with 30 ps of setup and 10 ps of hold uncertainty and 5% on-chip variation.
Section 9.1 of the Buchite-PMC Design Specification derives them.

==========================================  ===========  =========  =========
Ports                                       Clock        ``func``   ``shift``
==========================================  ===========  =========  =========
``cl0_*`` to ``cl3_*``                      ``clk``      360 ps     360 ps
``pm_*``                                    ``clk``      450 ps     450 ps
``rst_n``                                   ``clk``      450 ps     450 ps
``apb_p*``, ``apb_rst_n``                   ``apb_clk``  4.5 ns     4.5 ns
``scan_in[23:0]``, ``scan_out[23:0]``       ``clk``      50 ps      5 ns
``scan_in[24]``, ``scan_out[24]``           ``apb_clk``  50 ps      5 ns
==========================================  ===========  =========  =========

The block registers its ports, so no path runs from an input to an output
but those of the two resets in section 4.

4 Resets
========

``rst_n`` and ``apb_rst_n`` are active low. Each is asserted asynchronously
and released through a reset synchronizer inside the block. Either can be
asserted alone. What each does alone is given in full in the Buchite-PMC
Interface Specification, sections 2.1 and 2.2, and summarized here.

While ``rst_n`` is low, every ``clN_req_ready``, ``clN_rsp_valid``,
``pm_awvalid``, ``pm_wvalid`` and ``pm_arvalid`` is low. Each is gated by
``rst_n`` at its port. The path from ``rst_n`` through that gate is timed
against the budgets of section 3 and bounded in the constraints at two fabric
cycles, with no hold check, because from the south centre to the north edge it
cannot fit the 99 ps that those budgets leave in one cycle. At the slow corner
the cluster outputs fall at most 261 ps and the AXI valids at most 138 ps
after ``rst_n`` (R44, ``make report-reset-outputs``), and the Buchite-PMC
Interface Specification, section 2.1, gives when they are low at the next
edge. ``rst_n`` must
also reset the memory controller's side of the AXI port, so that no response
from before the reset arrives after it. The block drops the transactions and
cluster requests accepted before the reset, and dirty data in the banks is
lost.

After ``rst_n`` rises, the banks clear their tags (64 cycles) and the
translator its caches and cursors (256 cycles), and ``STATUS.READY`` rises.
Software then writes ``HANDLE_BASE`` and ``LINK_BASE`` and sets
``CTRL.ENABLE``. Until then no cluster port is ready and the AXI port starts no
transaction. An APB transfer that meets a fabric reset completes with
``apb_pslverr`` and changes nothing, or with its own response when it ends
within three ``apb_clk`` cycles of the fall of ``rst_n``. For APB the fabric
side is in reset until the later of the fourth rising edge of ``apb_clk``
after ``rst_n`` rises and the sixth after it falls; when ``apb_rst_n`` is low
at some time from one ``apb_clk`` cycle before that fall to that end, it may
stay in reset for APB until the eighth rising edge of ``apb_clk`` after
``apb_rst_n`` rises. Transfers that start after that end are carried out; a
synchronizer may add at most one ``apb_clk`` cycle to each of these three
counts (Interface Specification, section 2.1).

While ``apb_rst_n`` is low, ``apb_pready`` and ``apb_pslverr`` are 0 and no
transfer is accepted. Both outputs are gated by the ``apb_rst_n`` pin itself,
so they fall as soon as it falls. The fabric side keeps running and keeps
its registers and cached state. A register write that the fabric side had
already received when ``apb_rst_n`` fell may or may not take effect.

5 Scan
======

5.1 Ports and modes
-------------------

The block has full scan with 25 chains, each with its own ``scan_in`` and
``scan_out`` pin on the west edge, and one ``scan_en``. ``scan_en`` selects
shift and is also the test enable of the clock gates. In ``shift`` mode both
clocks run at 10 ns (100 MHz) and ``scan_en`` is 1. In ``func`` mode
``scan_en`` must be held at 0 and ``scan_in`` is ignored. Each ``scan_out``
then stays low, because each chain ends in an AND gate with ``scan_en``.

The flops of the reset synchronizers and the APB side's fabric-reset flag keep
their asynchronous inputs and are on no chain. Chain 24 is clocked by
``apb_clk`` and the others by ``clk``.

5.2 Chains
----------

The chains are listed below with the length and polarity that the scan flush
check measured at the block's pins (R44). Each scan flop drives only its
``QN``, so a chain of odd length inverts its data.

=========  ===================  ===========  ==============  ============
Chains     Through              Clock        Length          Polarity
=========  ===================  ===========  ==============  ============
0 to 3     ``u_bank0``          ``clk``      1,679 each      inverted
4 to 7     ``u_bank1``          ``clk``      1,679 each      inverted
8 to 10    ``u_xlate``          ``clk``      1,445 each      inverted
11         ``u_xlate``          ``clk``      1,443           inverted
12 to 15   ``u_bank2``          ``clk``      1,679 each      inverted
16 to 19   ``u_bank3``          ``clk``      1,679 each      inverted
20         top                  ``clk``      4,061           inverted
21, 22     top                  ``clk``      4,059 each      inverted
23         top                  ``clk``      4,057           inverted
24         top                  ``apb_clk``  87              inverted
=========  ===================  ===========  ==============  ============

The chains hold 48,965 flops in all (R44). The longest chain takes 40.6 us to
load at 10 ns. The scan check also flushes the four chains of each partition
on its own netlist, so its record lists 4 + 4 + 25 flushes, but the block has
25 chains at its pins.

6 Power
=======

6.1 Supply and pins
-------------------

The block has one supply, ``VDD``, and one ground, ``VSS``, at 0.7 V nominal.
Its supply pins are the M9 straps of its own grid, 78 of each net, 1.8 um wide
and the full height of the die. They run in pairs on a 6 um pitch, with
``VSS`` centred at x = 2.0 um and ``VDD`` at 5.0 um, and every 6 um after, and
they reach 0.009 um past the north and south edges (R29 top DEF and LEF). M8
and M9 carry the supply only.

The grid generator also makes pins of the other supply shapes that meet the
die's edge, so each net's pin holds the ends of its M8 straps (29 on each of
the west and east edges, 0.04 x 1.6 um) and of its M1 and M2 rails (436 on
each of those edges). The drop analysis of section 6.4 feeds the block through
the M9 straps alone.

6.2 Bump map
------------

The analysis feeds the block from 49 ``VDD`` and 49 ``VSS`` bumps, 16 um pads
on one 33.6 um grid with the two nets alternating in a checkerboard. Bump
centres lie at x = 16.8 + 33.6 i um (i = 0 to 13) and y = 16.8 + 33.6 j um
(j = 0 to 6), and the bump is ``VDD`` where i + j is even. The rows are given
below.

==================================  ==========================================  ==========================================
Rows (y, um)                        ``VDD`` centres (x, um)                     ``VSS`` centres (x, um)
==================================  ==========================================  ==========================================
16.8, 84.0, 151.2, 218.4            16.8, 84.0, 151.2, 218.4, 285.6, 352.8,     50.4, 117.6, 184.8, 252.0, 319.2, 386.4,
                                    420.0                                       453.6
50.4, 117.6, 184.8                  50.4, 117.6, 184.8, 252.0, 319.2, 386.4,    16.8, 84.0, 151.2, 218.4, 285.6, 352.8,
                                    453.6                                       420.0
==================================  ==========================================  ==========================================

Each pad feeds every M9 strap of its net that lies wholly under it, at three
points 6 um apart. ``scripts/bump_sources.py`` writes these points into the
top's sign-off configuration. The drop figures of section 6.4 hold for a chip
that feeds the block at these bumps. Another bump map needs the top's drop
analysed again.

6.3 Grid
--------

The grid of both levels, as R29 builds it, is listed below
(Buchite-PMC Design Specification, section 10.3).

=====  ===========  ====================================================  ==========
Layer  Level        Straps                                                Share
=====  ===========  ====================================================  ==========
M1     all          0.018 um rails on every row                           rails
M2     all          0.018 um rails on every row                           rails
M5     bank         pairs of 0.216 um, 0.072 um apart, 4.8 um pitch       9.0%
M5     translator   pairs of 0.12 um, 0.072 um apart, 4.8 um pitch        5.0%
M7     top          pairs of 0.544 um, 0.544 um apart, 9.6 um pitch       11.3%
M8     top          pairs of 1.6 um, 1.6 um apart, 8 um pitch             40%
M9     top          pairs of 1.8 um, 1.2 um apart, 6 um pitch             60%
=====  ===========  ====================================================  ==========

A partition's supply pins are the stretches of its M5 straps under the top's
M8 straps, every 8 um on a bank and every 16 um on the translator, where
stacks from M8 land. The bank has 294 such pins of each net (0.216 x 1.6 um)
and the translator 144 (0.12 x 1.6 um), all on M5 (R29 partition DEFs). The
partition views therefore fit only this grid of the top.

Where a bank strap crosses one of its memories' 0.096 um M4 supply bars, the
via between them has two cuts of 0.216 x 0.024 um, 0.034 um apart, and since
R31 its M4 is drawn on each cut alone, 0.024 um tall, not as one plate as
tall as the bar (Buchite-PMC Design Specification, section 10.3). Each shape
is then legal without the memory, so a DRC that reads the bank's GDS without
the memories' pins, as the top's does, gives no M4.W.3 marker. Each bank has
2,820 such vias (R31 floorplan log). The translator's 0.12 um straps take a
two-cut via whose one M4 plate, 0.104 x 0.024 um, is legal on its own.

6.4 Static IR drop
------------------

The static drop allowed is 3% of the supply per rail through both levels,
split as 2% in the top, from the bumps down to the partitions' supply pins and
to the top's own cells, and 1% inside each partition. The chip's grid above
the block's pins is outside this budget. The figures of each level are given
below, as the worst drop on ``VDD`` and ``VSS`` in its R44 sign-off, on the
grid of section 6.3.

=====================  =======  ==========  ==========
Level                  Limit    ``VDD``     ``VSS``
=====================  =======  ==========  ==========
``pmc_bank``           1%       0.65%       0.90%
``pmc_xlate``          1%       0.67%       0.78%
``pmc_top``            2%       0.76%       0.89%
=====================  =======  ==========  ==========

A cell in a partition sees the top's drop and its own partition's. The worst
sum is 1.78%, the top's 0.89% and the bank's 0.90% on ``VSS``, against 3%
(R44 project checks). The top's worst drop on both rails lies at a clock
buffer in the channel west of ``u_xlate`` (190.2, 71.6 um). The partitions' supply pins are not their whole M5 straps,
since sign-off takes a pin's current into its midpoint, which on a whole
strap can lie up to 2.7 um of M5 from the nearest stack (R27 Side Builds for
the Power Grid of Both Levels, section 1).

6.5 Power
---------

The workload power of each level, and its current per rail at 0.7 V, are
given below. The power is that of the sign-off's workload run at the typical
corner. The currents are derived in the Buchite-PMC Design Specification,
section 10.2.

==================  ==========  ==========  ==============
Level               Power       Current     Run
==================  ==========  ==========  ==============
Bank, each          51.3 mW     73.4 mA     R44
Translator          38.2 mW     54.5 mA     R44
Top, own cells      13.9 mW     19.8 mA     R44
Whole block         257.4 mW    367.7 mA    R44
==================  ==========  ==========  ==============

With 49 bumps a rail the whole block draws about 7.5 mA a bump.

7 Table Updates
===============

The block does not snoop packet memory. A live entry of the handle or link
table must be changed in this order:

1. Complete the write of the table entry in packet memory.
2. Invalidate the cached entry, by an APB command or a release, and wait until
   ``STATUS.BUSY`` is 0 or the release is answered.
3. Use the new mapping.

A release follows the chain that the caches and tables hold when it is made,
so it invalidates a packet's links only when made before they are rewritten,
with no access to the handle in between (as when the packet is freed). Any
other rewritten link is invalidated in step 2 with ``COMMAND`` kind 2 or 3,
and a release in step 2 serves for the handle entry only.

An entry invalidated before its table write can be cached again from the old
contents by any access in between. The rules are given in full in the
Buchite-PMC Interface Specification, section 3.7.

8 Limits of the Figures
=======================

The figures of these notes rest on the models and methods below, and are
limited by them.

SRAM timing
   The SRAM macros have typical timing views only (0.7 V, 25 C), which serve
   at all corners. The partitions' constraints derate the macros by 10%
   instead of 5% for that reason. Each figure through a macro, in sign-off,
   flat timing and the Liberty views of every level, is an estimate.

Extraction
   Flat timing and the clock check read the flow's own extraction of each
   level, not the sign-off's, and so do the Liberty views of every level. The
   two extractions have been seen to differ by up to about 7 ps on a path.
   On one input path of the top in R25 the flow read +5.7 ps of hold where
   sign-off read -1.6 ps.

SPEF corners
   The kit's extraction rules hold one RC model, so the ss, tt and ff SPEF of
   a level are the same file, and slow and fast timing differ only in the
   cells.

Timing models
   The model writer leaves out path exceptions given with ``-through`` or
   ``-to``, so a Liberty view can be tighter than its level. In the top's
   views the false paths to ``scan_out[19:0]`` in ``func`` mode are lost, and
   those pins show arcs from ``clk`` that the block never uses in that mode.
   The views are made without the port drivers and loads of the constraints
   and without the case analysis that holds ``scan_en`` at 0.

Levels in sign-off
   The top's sign-off times the partitions through their Liberty views, and
   its LVS traces the wiring to the partitions' pins without looking inside
   them. Only flat timing crosses both levels.

Macro power
   The macro power used for the IR drop analysis adds the Liberty power of
   each macro's clock pin on the workload to the macro figures of the limits
   (4.0 mW a ``fakeram_256x128``, 0.6 mW a ``fakeram7_64x28`` and 2.5 mW a
   ``fakeram_256x64``, 88.6 mW over the 38 macros). A tag memory therefore
   counts 3.7 mW and a data memory 7.2 mW in the bank's analysis (R29; the
   macro figures and the bank's memories have not changed since). The
   workload's activity comes from a simulation without cell delays, so glitch
   power is left out. Power and IR drop are estimates.

IR drop
   The drop is static, with ideal supplies at the bump points of section 6.2.
   Current density is not checked.

Clock check
   The clock check covers the slow corner. The fast-corner insertion comes
   from flat timing, and ``apb_clk`` and the clock gates' pins are not
   checked (Buchite-PMC Project Checks, section 3).

DRC and LVS
   The kit has no LVS deck, so LVS traces metal and vias to the cells' pins
   and extracts no devices. The memories are black boxes, which DRC and LVS
   take as their LEF pins. The DRC deck ran on a sample of windows, 36 of 144
   in the bank, 36 of 135 in the translator and 231 of 1,152 in the top
   (R44). Markers in rules that the kit's stock blocks also break are not
   judged (16,019 in the bank, 15,450 in the translator and 294,069 in the
   top in R44). The kit has no antenna rules.

9 Status
========

The state as of R44, the release run of release 1.2 from an empty build
folder at commit ``a1dd8bd``, is given below.

==================  ====================================  ================================================
Item                Result                                Open
==================  ====================================  ================================================
``pmc_bank``        SIGNOFF PASS, R44 release, 29 passed  none
``pmc_xlate``       SIGNOFF PASS, R44 release, 29 passed  none
``pmc_top``         SIGNOFF PASS, R44 release, 30 passed  none
Flat timing         PASS, R44                             none (+23.7 ps setup at SS, +6.9 ps hold at FF)
Project checks      PASS, R44                             none
``rst_n`` outputs   bounded at two cycles                 the one-cycle promise of the Interface
                                                          Specification, section 2.1
==================  ====================================  ================================================

Every check of every level passed or had nothing to judge in R44, among
them the locked testbench's eleven runs, coverage (top 98.9% of lines and
98.6% of branches), mutants (top 27 of 30 and 17 of 20 in control logic),
gatesim from every start, timing through the partitions' views at every
corner (top +20.7 ps setup at SS, +14.2 ps hold), IR drop (top 0.76% and
0.89%), LVS, DRC with no marker outside the stock classes, equivalence,
crossings, levels and the record.

The hand-off was collected from R44 by ``make handoff`` on the clean
checkout of ``a1dd8bd`` (61 files, 1,374.4 MB), and ``make check-handoff``
passed on it.
