.. ============================================================================
.. R04_top_first_placement.rst : first top placement with partition views
.. ============================================================================

==============================
R04 First Top Placement
==============================

1 Result
========

The top was synthesized with the partitions as hardened blocks (views from
their placed databases) and placed at SS. Its own logic came to 32,164 cells
at synthesis and 52,058 after placement and repair, against 15,000 planned,
and 14,127 of them are flops. Setup was missed by 147.7 ps, and 12.2% of the
die was over the detailed router's capacity at global route, with no
overflow.

2 Findings and Fixes
====================

The outline was restated from the partition row. With the banks at 94.6 um
wide, a 470 um top left channels of 2.96 um:

.. code-block:: text

   partition row: channels 2.96 um, edges 2.00 um

The width is now the row with 12 um channels, or twice the height where that
is wider, which gave 508.5 x 235.2 um.

The worst paths were scan outputs in functional mode, where a chain that ends
at the east end of the die crosses to the west-edge pins:

.. code-block:: text

   u_read_crossbar.g_bank[3].u_receive_queue.g_entry[2].entry_value[193]  scan_out[23]  -147.72
   u_bank3                                                                scan_out[18]   -98.50
   scan_in[18]                                                            u_bank3        -95.94

The chains carry no data in functional mode, so the scan ports get the whole
cycle in the functional constraints of every level. Shift mode keeps its
5 ns budget.

The first functional path is ``cl3_rsp_ready`` into the read crossbar queue
counters of bank 2 (-69.4 ps). The port is not registered before it reaches
the counters, and it is reported to the top RTL.

The table below compares this run with the run after the scan budget change
(R07) and the next top RTL (R08).

==================  ================  ================  ================
Figure              R04               R07               R08
==================  ================  ================  ================
WNS                 -147.7 ps         -0.1 ps           -71.6 ps
TNS                 -2,562.5 ps       -0.5 ps           -24,212 ps
Hold, ideal clock   +16.8 ps          -9.5 ps           -9.5 ps
Synthesis cells     32,164            30,224            29,747
Placed cells        52,058            49,491            49,881
Outline             508.5 x 235.2 um  508.0 x 235.2 um  508.0 x 235.2 um
==================  ================  ================  ================

In R08 the worst path runs from ``u_port2.request_offset[4]`` to the write
crossbar entry registers: 16 gates of offset compare and select, then eight
repeaters where the select fans out to the data bits. It is reported to the
top RTL.

3 Not Checked
=============

Crossing bounds were read only as constraints. Routing, DRC, the fast corner
and flat timing were not run.
