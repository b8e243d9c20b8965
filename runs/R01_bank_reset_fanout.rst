.. ============================================================================
.. R01_bank_reset_fanout.rst : bank placement held back by the reset input
.. ============================================================================

==========================================
R01 Bank Placement and the Reset Fan-out
==========================================

1 Result
========

The first bank RTL was synthesized and placed with scan flops, the clock gates
of the RTL, 5% derates and 30 ps of setup uncertainty at SS. Every one of the
worst setup paths started at the ``rst_n`` port:

.. code-block:: text

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: rsp_data[61]$_SDFF_PP0_
                         659.00  659.00 ^ input external delay
        2    8.25   42.42   15.14  674.14 ^ rst_n (in)
                    ...  eight buffers of the reset tree ...
        1   13.47   77.44   45.19  895.44 ^ _28383_/Y (AND2x2_ASAP7_75t_SL)
                                 -94.34   slack (VIOLATED)

Register-to-register paths closed to -37.6 ps, inside the goal of -45 ps.

2 Cause
=======

``rst_n`` is synchronous to ``clk`` and reaches every functional flop of the
bank (7,365 in this RTL) through its synchronous reset. Its port budget leaves
the bank 220 ps after uncertainty, and a reset tree of that fan-out needs
eight buffer levels plus the reset gate in front of each flop.

3 Fix
=====

The port budget was kept, since every partition port is registered on both
sides. The bank RTL now registers ``rst_n`` once on arrival, so its fan-out
tree gets a whole cycle. The same fix is still open in the translator, whose
worst paths (R06) start at ``rst_n`` too.

The table below compares the first run with the run after the fix. The RTL
grew between the two runs for other reasons (7,365 to 9,579 flops).

==================  ===========  ===========  ===========
Figure              R01          R03          R05
==================  ===========  ===========  ===========
WNS                 -94.3 ps     -101.8 ps    +36.1 ps
TNS                 -142,269 ps  -138,746 ps  0 ps
Worst path start    ``rst_n``    ``rst_n``    register
Placed cells        20,091       19,959       23,795
==================  ===========  ===========  ===========

4 Not Checked
=============

Hold is read with ideal clocks only, since the clock tree is not built.
Routing, DRC and the fast corner were not run.
