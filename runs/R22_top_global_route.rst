.. ============================================================================
.. R22_top_global_route.rst : top through global routing without overflow
.. ============================================================================

=========================================
R22 Top Through Global Routing
=========================================

1 Result
========

The top passed global routing with no overflow for the first time, at
-37.5 ps setup (SS) and -5.5 ps hold (FF) after repair on the global routes,
with 61,953 cells. Four causes were found and removed in turn, each from the
paths, the congestion reports and the repair logs of the run before. The
figures are given below.

==================================  ==============  ==============  ==============
Figure                              R19             first run here  R22
==================================  ==============  ==============  ==============
Placed setup WNS, SS                -16.0 ps        -122.5 ps       +76.7 ps
Setup WNS after the tree, SS        -76.3 ps        -90.2 ps        +28.8 ps
Hold WNS after the tree, FF         -31.4 ps        -64.6 ps        +7.2 ps
Hold buffers after the tree         12,887 (limit)  12,447 (limit)  3,139
Cells after the tree                67,462          64,612          52,209
Global route overflow               3 edges         37 edges        0
Setup WNS after global route, SS    not reached     not reached     -37.5 ps
Hold WNS after global route, FF     not reached     not reached     -5.5 ps
==================================  ==============  ==============  ==============

2 Causes and Fixes
==================

Port ready across the die. ``clN_rsp_ready`` popped the receive and owner
queues of all four banks in one cycle, 30 paths of up to -122 ps at placement.
After the first fix the beat offer itself, from the far bank's owner queue
read mux to the far port's clock gates, missed by -84 ps. Each port now has a
spare response register, so the crossbar sees only registered state, and the
order and owner queues keep their heads in registers. The testbench figures
did not change (1,024 bits a cycle, 12-cycle hit, 2-cycle hop).

Scan hold. Of the hold buffers after the tree, 6,007 drove receive queue
entries and 1,438 drove other hold buffers, nearly all on scan-in pins. The
stitch by location put neighbours of a chain behind different clock gates,
45 ps apart in one case:

.. code-block:: text

   252.8 ^ u_read_crossbar.g_bank[2].u_receive_queue.g_entry[5].entry_value[40]/CLK
   297.5 ^ u_registers.wb_address_q[10]/CLK
    23.4   slack (MET)      after hold40325 (HB3xp67)

The stitch now keeps the flops of one clock gate together, and hold repair
may use the delay cells. Hold buffers after the tree fell to 3,103 (bank
1,003 from 2,689).

Crosstalk cures. After the first global route, repair treated 10,079 wires as
long and inserted about 36,000 buffers, which left -867 ps and overflow behind
them. These were the router's crosstalk cures on wires over the partitions,
which no limit of the design asks for. They are turned off by a hook.

Partition edges in gcells. The overflow sat in rows along the partitions'
north edges (y = 199.5 um) and in columns under the M7 straps. A bank edge at
y = 199.968 um cut 82% of its 0.57 um gcell, and the edge pins needed that
gcell's tracks. The trials are listed below, each judged at global route.

==========================================================  ==========================
Trial                                                       Overflow after repair
==========================================================  ==========================
first run here                                              37 edges
routability-driven placement at 45% density                 34 edges
row lowered by 0.192 um                                     6 edges
row lowered, translator a further 0.192 um                  20 edges
row lowered, north band 45 um                               3 edges at the first route
row lowered, translator on the south band, crosstalk off    0
==========================================================  ==========================

The translator now stands on the south band with the banks, so the north band
is 60 um tall above it, where the arbiter, the issue stage and the crossbars
meet. Wire demand after the first global route fell from 23.7% to 20.7% of
the tracks. The top's clock nets keep to M4 and above, because on all layers
the top's deep branches came out 70 ps later at global route than the tree
builder's M5 estimate, against partition clock pins near the root.

3 Open
======

Hold repair on the global routes still undoes part of the tree stage's work
(1,058 buffers removed, 4,676 inserted). Detailed routing, the partitions'
pin access and the top's sign-off follow in R23.
