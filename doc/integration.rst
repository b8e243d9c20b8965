.. ============================================================================
.. integration.rst : what a chip integrator needs
.. ============================================================================

==============================
Buchite-PMC Integration Notes
==============================

Buchite-PMC is delivered as one hard block, ``pmc_top``, about 470 x 245 um
in ASAP7, with two partitions inside it that the integrator never sees
separately. The processor places four copies, one per HBM3 stack. Its ports,
registers and ordering rules are given in the Buchite-PMC Interface
Specification, and its floorplan and budgets in the Buchite-PMC Design
Specification.

1 Hand-off Views
================

The views delivered for ``pmc_top`` are listed below. They are built by the
Makefile from the final routed database.

==================  ==========================================================  ==============
View                Content                                                     State
==================  ==========================================================  ==============
GDS                 the assembled top with both partitions merged               not produced
LEF                 pins and blockages on M1 to M7, power on M8 and M9          not produced
Liberty             slow (0.63 V, 100 C) and fast (0.77 V, 0 C)                 not produced
Netlist             flat gate-level Verilog with scan stitched                  not produced
SPEF                one file per corner, partitions included                    not produced
SDC                 one file per mode, ``func`` and ``shift``                   not produced
==================  ==========================================================  ==============

The SRAM macros have typical timing views only, so every Liberty arc that
passes through a macro is an estimate.

2 Ports and Budgets
===================

The cluster ports are on the north edge in cluster order from the west, the
AXI port and ``clk`` and ``rst_n`` at the centre of the south edge, and APB
and scan on the west edge. The external delays assumed at each port group, and
what they leave inside the block, are given in the Design Specification,
section 9.1. The block registers every port, so no path passes through it
from input to output, apart from the reset path of section 4.

3 Clocks and Insertion Delay
============================

``clk`` runs at 909 ps and shares its root with the clusters and the memory
controller. ``apb_clk`` runs at 10 ns and is asynchronous to ``clk``. The
clock insertion delay from the ``clk`` pin to every flop and macro clock pin is
at most 595 ps, and the skew inside the block at most 100 ps. The integrator
balances the clusters and the memory controller to the block's measured
insertion delay on the shared root. The plan figure is 550 ps (Design
Specification, section 9.3).
In ``shift`` mode both clocks run at 10 ns.

4 Resets
========

``rst_n`` and ``apb_rst_n`` are active low, asserted asynchronously and
released synchronously inside the block. Either can be asserted alone, with
the effects given in the Interface Specification, sections 2.1 and 2.2. While
``rst_n`` is low the cluster ready and response valid outputs and the AXI
valid outputs are held low, and this path from ``rst_n`` is asynchronous.

``rst_n`` must also reset the memory controller's side of the AXI port, so no
response from before the reset arrives after it. After release the block
clears its caches for 256 cycles and sets ``STATUS.READY``. Software then
writes ``HANDLE_BASE`` and ``LINK_BASE`` and sets ``CTRL.ENABLE``, and the
block does nothing on its cluster or AXI ports before that.

5 Scan
======

The block has full scan with 25 chains and one ``scan_in`` and ``scan_out``
pin each, and ``scan_en`` as the shift enable and the clock gates' test enable.
Chains 0 to 23 are clocked by ``clk`` and chain 24 by ``apb_clk``, and the
chain order is given in the Interface Specification, section 6. Shift runs at
100 MHz on both clocks. The flops of the reset synchronizers and the APB
side's fabric-reset flag keep their asynchronous inputs and are not on any
chain. The chain lengths will be
given once scan has been stitched.

6 Power
=======

The block has one supply, ``VDD``, and one ground, ``VSS``, at 0.7 V nominal.
Its supply pins are the M9 straps of its own grid, and it uses M8 and M9 for
power only. The static IR drop inside the block is budgeted at 3% of the
supply per rail, 2% in the top and 1% in each partition, measured from those
pins. The chip's grid above the pins is outside this budget. The macro power
used for the analysis is 88.6 mW in all (Design Specification, section 10).
The logic power will come from the sustained workload run.

7 Table Updates
===============

The block does not snoop packet memory. A live entry of the handle or link
table must be changed in this order:

1. Complete the write of the table entry in packet memory.
2. Invalidate the cached entry, by an APB command or a release, and wait until
   ``STATUS.BUSY`` is 0 or the release is answered.
3. Use the new mapping.

An entry invalidated before its table write can be cached again from the old
contents by any access in between. The rules are given in full in the
Interface Specification, section 3.7.

8 Status
========

No hand-off view exists yet. Routing, extraction, sign-off and the building of
the views are still to be run, and RTL freeze has not been declared. Until
then every size and budget in these notes is a plan figure, and the port
budgets are those set from the floorplan, before their one revision from flat
timing.
