.. ============================================================================
.. R15_partitions_routed.rst : partitions from placement to GDS
.. ============================================================================

=====================================
R15 Partitions Routed to GDS
=====================================

1 Result
========

Both partitions were taken from their placed databases through the clock
tree, global and detailed routing, fill and the GDS merge. The final runs
route with no marker, meet setup and hold on extracted wires at SS and FF,
and keep the insertion under 250 ps at every flop and memory clock pin. Four
faults stood in the way, each found in an earlier run of this stage chain.

2 Findings and Fixes
====================

2.1 Memory clock pins on a leaf net
-----------------------------------

The memories' clock pins are taken off before the tree and joined to the
register tree after it. On the first run each pin went straight onto the
nearest leaf net. A memory clock pin loads about 25 fF, as much as 50
register pins, and three of them shared one leaf in the bank:

.. code-block:: text

     35   92.83   99.59   46.42  223.39 ^ clkbuf_leaf_35_clk/Y (BUFx12f_ASAP7_75t_SL)
                  82.88   16.43  239.81 ^ g_tag[0].u_tag.u_macro/clk (fakeram7_64x28)

The registers on that leaf reached 260 ps at global route. Each memory now
has a buffer of its own, fed from the net above the nearest leaf buffer and
placed beside it. Hanging the pins one level up without a buffer was tried
too, and made the trunk nets slow (283 ps).

2.2 Pins beside strap ends
--------------------------

Pins were placed before the grid, and some landed on or beside the M5
straps where they end at the north and south edges. The router could not
clear the end-of-line keep-out between pin and strap:

.. code-block:: text

   violation type: Lef58EolKeepOut
           srcs: net:rsp_data[116] net:VSS
           bbox = (20.3400, 174.9600) - (20.3520, 174.9830) on Layer M5

Pins are now placed after the grid, off every stretch of edge within 0.25 um
of a strap end and within 1 um of a macro that meets the edge.

2.3 Stacked macros
------------------

The remaining markers lay where two data macros (or two chain macros) abut,
between a pin near one macro's corner and the other's obstruction. The upper
macro of each column now stands 0.54 um (two rows) above the lower one.

2.4 Setup after routing
-----------------------

With the fixes above the bank missed setup by 6.3 ps on its write data inputs,
where hold repair had padded the path with three buffers. Repair on
extracted wires after detailed routing (two hold and setup rounds) closed it.

3 Figures
=========

The runs of the stage chain are compared below. Runs a and b are read at
global route, the others after detailed routing on the flow's own extraction.
Insertion is the latest mean arrival at SS over registers and memories.

==========  ==========================================  =======  ==========  ==========  =========
Run         Change                                      Markers  Setup, SS   Hold, FF    Insertion
==========  ==========================================  =======  ==========  ==========  =========
Bank
a           memory clock pins on leaf nets              n/r      -17.6 ps    -1.0 ps     262 ps
b           a buffer for each memory                    153      +2.3 ps     +6.0 ps     232 ps
c           pins placed after the grid                  4        -2.8 ps     +5.6 ps     208 ps
d           stacked macros apart, setup margin 20 ps    0        -6.3 ps     +5.0 ps     221 ps
e           repair on extracted wires                   0        +5.8 ps     +8.9 ps     221 ps
f           scan outputs through a gate and a buffer    0        +4.3 ps     +8.1 ps     222 ps
Translator
a           memory clock pins on leaf nets              n/r      -1.4 ps     +4.3 ps     274 ps
b           a buffer for each memory                    53       -2.5 ps     +4.1 ps     244 ps
c           pins placed after the grid                  2        -0.3 ps     +3.8 ps     227 ps
d           stacked macros apart, setup margin 20 ps    0        +1.5 ps     +1.8 ps     219 ps
e           repair on extracted wires                   0        +4.9 ps     +1.8 ps     219 ps
f           scan outputs through a gate and a buffer    0        +1.4 ps     +10.3 ps    223 ps
==========  ==========================================  =======  ==========  ==========  =========

Run f adds the scan output gate and buffer of R16 and R17, and is the
layout signed off in R18. Global routing overflowed in none of the runs.

Hold repair adds most of the cells after placement (about 5,400 buffers in
the bank). Most are on scan links, where one flop's output drives the next
flop's scan input directly and the two flops sit on different leaves.

4 Not Checked
=============

The flow's timing uses one set of RC rules for both corners and reads only
the functional constraints. Shift mode, electrical limits and the GDS are
left to sign-off (R16 to R18).
