.. ============================================================================
.. R18_partitions_signoff.rst : sign-off of the final partition layouts
.. ============================================================================

=====================================
R18 Sign-off of the Final Partitions
=====================================

1 Result
========

The final layouts (R15 run f) were signed off: the translator whole, and the
bank in the checks that the scan output buffer and the new routing could
change since R17. Neither partition is signed off yet. The translator's
run was stopped at the time limit with 18 checks passed and none failed. The
bank misses setup by 2.3 ps at two endpoints.

The timing of both partitions is given below.

==========  ======  ======  ===========  ===========
Partition   Mode    Corner  Setup WNS    Hold WNS
==========  ======  ======  ===========  ===========
bank        func    SS      -2.3 ps      +28.4 ps
bank        func    TT      +74.6 ps     +18.5 ps
bank        func    FF      +108.4 ps    +8.1 ps
bank        shift   SS      +4,576 ps    +28.4 ps
bank        shift   FF      +4,783 ps    +8.1 ps
translator  func    SS      +6.6 ps      +30.2 ps
translator  func    TT      +70.1 ps     +18.4 ps
translator  func    FF      +100.9 ps    +9.2 ps
translator  shift   SS      +4,715 ps    +30.2 ps
translator  shift   FF      +4,846 ps    +9.2 ps
==========  ======  ======  ===========  ===========

The clock figures of the bank are given below.

================================  ========
Figure                            Bank
================================  ========
Mean clock arrival, SS            211 ps
Clock skew                        22.6 ps
Port skew                         15.5 ps
Clock slew at registers, TT       34.4 ps
================================  ========

2 Bank Setup
============

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 230 s
           fail setup/func/SS: -0.002298 ns (at least 0), req_wdata[36] to in_wdata[36]$_SDFF_PP0_/D; 2 of 14218 endpoints miss, by 0.002523 ns in all

The write data input registers are clocked about 30 ps before the mean
arrival that the port delay counts from. Hold at FF then needs three buffers
on each path, which leave +4.3 ps of setup in the flow's extraction and
-2.3 ps in sign-off's. Aiming repair on the routes at 15 ps instead of 5 cut
the misses from 18 endpoints (-15.7 ps in all) to two, and no further. The
miss is listed in ``signoff/pending``.

3 Not Checked
=============

The bank's DRC, LVS, power and drop, gate simulation, bench, coverage,
mutants and equivalence were not run again on this layout. R17 passed LVS,
power, drop and equivalence on the layout before the scan output buffer, and
a check of the build before the wider route margin passed placement,
structure, LVS, grid, routing and electrical.

The translator's power check passed (36.0 mW on the workload, which now
passes on the final netlist). Its drop analysis had logged 0.23% on VDD, but
the drop, DRC, gate simulation, coverage, mutants, clocks, constraint checks,
goals and record had not reported when the run was stopped.
