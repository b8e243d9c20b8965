.. ============================================================================
.. R19_top_clock_tree.rst : top with routed partition views, to global route
.. ============================================================================

=======================================
R19 Top Clock Tree and Global Route
=======================================

1 Result
========

The top was synthesized and placed against the views of the routed
partitions (R15 run e with the scan output gates) and taken through the clock
tree to global routing, where it stopped. It was not judged fit for detailed
routing: global routing overflowed and setup and hold both missed.

=============================  ===============  ===============
Figure                         Placed           After the tree
=============================  ===============  ===============
Setup WNS, SS                  -16.0 ps         -76.3 ps
Setup TNS, SS                  -79.4 ps         -1,765 ps
Hold WNS, FF                   -9.0 ps [1]_     -31.4 ps
Cells (no fill or taps)        56,163           67,462
Insertion at top flops, SS     n/a              412 to 437 ps
=============================  ===============  ===============

.. [1] Ideal clocks, at SS.

Global routing ended with overflow on three gcell edges (one on M6), and 16%
of the die above what detailed routing can fill. The worst gcell, at
(231.4, 198.4) um north of the translator, asked for 142% of its tracks.

2 Findings
==========

The tree balanced the top's flops against the insertion that the partition
views give. On placement estimates the banks' clock pins are reached at 209
to 225 ps, the translator's at 182 ps and the top's flops at 412 to 437 ps. A
flop inside a partition then sees 396 to 437 ps through both levels, inside
the limit of 595 ps. With the early and late derates the tree builder reads
the top's flops 102 ps apart, over the 100 ps of skew allowed.

That spread also starts the hold misses. Port inputs are timed from the mean
arrival, and a port register that the tree clocks 40 ps late misses hold:

.. code-block:: text

   Startpoint: cl3_req_offset[10] (input port clocked by clk)
   Endpoint: u_port3.request_offset[10]$_DFF_P_
    269.46  269.46   clock network delay (propagated)
    309.10  309.10   clock network delay (propagated)
           -31.40   slack (VIOLATED)

Hold repair found 8,086 endpoints within its margin and stopped at its
buffer limit after 12,887 buffers, which also raised the congestion.

3 Open
======

The top's tree needs its skew among the top's own flops bounded before hold
repair, and the north band needs room for the routes between the translator
and the request ports. Flat timing through both levels, detailed routing,
power on M8 and M9 with bump feed points, the GDS and sign-off of the top were
not run.
