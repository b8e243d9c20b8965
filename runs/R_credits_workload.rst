.. ============================================================================
.. R_credits_workload.rst : workload throughput and the response credits
.. ============================================================================

=========================================
Response Credits and the Workload Figure
=========================================

1 Result
========

The workload run of the testbench (four clusters streaming whole segments on
cursor and cache hits) printed 835 bits per cycle on the first RTL and 878
after the translator's prefetch was reworked, against a target of 1,024. The
translator then delivered a result in every decision window, and the issue
stage lost one window in seven.

2 Diagnosis
===========

The credit counts of ``rtl/pmc_pkg.sv`` were swept one at a time in the
simulator on the workload run alone (about one second a run).

================================================  ======================
Setting                                           read_bits_per_cycle
================================================  ======================
as planned (``RSP_CREDITS`` = 6)                  878
``BANK_QUEUE_DEPTH`` = 5 or 6                     878
``RSP_CREDITS`` = 7                               1,013
``RSP_CREDITS`` = 8, 9, 10, 12                    1,013
``RSP_CREDITS`` = 7, ``BANK_QUEUE_DEPTH`` = 5     1,013
================================================  ======================

A bank starts a line's data read only with a response credit for each beat,
and the credit comes back seven cycles after it is spent, not six: the pulse
is counted in the cycle after it reaches the bank's input register. With six
credits every seventh slot found none. ``RSP_CREDITS`` is now 7. The rest of
the gap to 1,024 lay in the run's window, which held the wrap from each
packet's last segment to its first; that request walks from the handle and is
not a cursor hit. With the window inside one pass the run prints 1,024.

3 Not Checked
=============

Two settings broke the design and are listed as weaknesses, not used:
``XLATE_QUEUE_DEPTH`` = 5 returned the data of the previous segment (the
translator's input queue holds three entries whatever the parameter says), and
``RESULT_CREDITS`` = 4 stopped the workload run. Neither is the configured
value.
