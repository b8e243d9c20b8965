.. ============================================================================
.. R23_top_routed_flat.rst : routed top, flat timing and the port rebudget
.. ============================================================================

=============================================
R23 Routed Top, Flat Timing and Rebudget
=============================================

1 Result
========

The top was routed, filled and streamed to GDS for the first time, on the
partitions of R22 with their first budgets. The flow's own extraction gives
the figures below. Flat timing across both levels was then run on the final
netlists and parasitics of all three levels, and the partitions' port budgets
were set again from it.

===================================  ==================  ==================
Figure                               Top alone (flow)    Flat (R23)
===================================  ==================  ==================
Setup WNS, SS, func                  +6.9 ps             -11.8 ps
Setup TNS, SS, func                  0                   -24.2 ps
Hold WNS, FF, func                   +9.8 ps             +8.9 ps
Setup WNS, SS and FF, shift          not run             +111.7 ps
Insertion of clk, SS                 359 to 384 ps       360 to 413 ps
Skew of clk, SS                      n/a                 53.2 ps
Router markers                       2                   n/a
Cells (no fill or taps)              60,432              n/a
===================================  ==================  ==================

The two markers are a corner spacing on M1 at (359.05, 233.17) um and a cut
spacing on V4 between ``cl1_req_wdata[53]`` and ``[57]`` at the north edge.

2 Partition Pin Access
======================

The first detailed route of the top ended with 8,322 markers, and every
partition pin on M3 and M5 carried one:

.. code-block:: text

   Short net:_16328_ inst:u_bank0 32.9760 199.7390 32.9940 199.7990

The partitions' abstracts blocked every layer over the whole outline and
23 nm past it, pins included. Each edge pin now gets a notch in its layer's
obstruction (``flow/abstract_pin_access.py``). With the layer's minimum
spacing as clearance, 702 spacing markers remained on M5 between the wires on
the pins and the notch walls, because the obstruction counts as a wide shape
(0.072 um on M4 and M5). With that clearance the route closed to 2 markers.

3 Flat Timing
=============

The three failing paths run from the port 0 response registers to
``cl0_rsp_data``, through seven buffers:

.. code-block:: text

   392.9  u_port0.cl_rsp_data[141]$_DFF_P_/CLK
   862.5  cl0_rsp_data[141] (out)
   850.7  data required time
   -11.8  slack (VIOLATED)

Alone, the top meets them by +6.9 ps. Flat timing takes the mean arrival over
the partitions' flops too (378 ps against the top's 359 ps), which moves every
port budget of the top. The top now keeps 25 ps of setup margin on its routes.

4 Rebudget
==========

The first rebudget took the top's need straight from flat timing, as the
latest arrival at each partition input and the cycle less the required time at
each output. The bank, built with those budgets, missed its outputs by -69 ps
alone, because the need counts the setup uncertainty and the partition's own
clock derate, which the partition's constraints add again. The budget is now
derived from both timings: against the first budget (659 ps) the partition
alone had slack S_alone on a group, and the worst copy had S_flat in flat
timing, so the top took 659 + S_alone - S_flat. The new budget adds half of
S_flat, at most 20 ps, in steps of 5 ps (``scripts/rebudget.py``), which
leaves the partition about the other half. The budgets are in the partitions'
port constraints and in section 1.4 of the budget document.

5 Not Run
=========

The whole sign-off of the top, and an ECO for the two markers.
