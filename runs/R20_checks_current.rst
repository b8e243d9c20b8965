.. ============================================================================
.. R20_checks_current.rst : own checks on the layouts of R15 and R19
.. ============================================================================

=====================================
R20 Own Checks on the Current Build
=====================================

1 Result
========

The project's own layout checks were run on the partitions placed at
``BUFFER_ENTRIES`` = 2 (the placements that R15 routed) and on the top of
R19. The placed partitions give +49.6 ps (bank, 17,713 cells) and +45.0 ps
(translator, 20,131 cells) of setup slack at SS, rows R21 of the run table.
Utilization, pin sides, the outline and the SLVT share pass. Two
channels are 78 nm over the 12 um limit, and the placed total is 30% over the
planned 113,000 cells.

.. code-block:: text

   utilization  pmc_bank   53.5% of free area  limit 54% +/- 3  PASS
   utilization  pmc_xlate  52.9% of free area  limit 54% +/- 3  PASS
   outline  die                           470.3 x 235.2 um        limit long edges N and S  PASS
   outline  aspect ratio                  2.00                    limit 1.8 to 2.2          PASS
   outline  channel u_bank1, u_xlate      12.078 um               limit at most 12 um       FAIL
   outline  channel u_bank2, u_bank3      12.078 um               limit at most 12 um       FAIL
   slvt  design       12226 of  147146 cells    8.3%  limit 28%  PASS
   cells  total       147146  plan 113000  difference +34146 (+30.2%)  REPORT

2 Diagnosis
===========

The partitions are placed with x rounded up to the 0.144 um placement grid,
and the bank's width is not a multiple of it, so two channels come out one
step wide. Rounding the east neighbour's x down, or setting the channel one
grid step under 12 um, mends it; neither has been run.

The cell total is the top's 56,163 placed cells, four banks of 17,713 and the
translator's 20,131. The top's own logic is about twice its plan (Design
Specification, section 1.2), and ``BUFFER_ENTRIES`` is already at the lowest
accepted value.

3 Not Checked
=============

Insertion and skew through both levels and the IR-drop split need a routed
top and its sign-off report, and were not run.
