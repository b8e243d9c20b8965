.. ============================================================================
.. R24_signoff_frozen.rst : whole sign-off of every level on the frozen RTL
.. ============================================================================

==============================================
R24 Whole Sign-off on the Frozen RTL
==============================================

1 Result
========

Every level was built from commit 4343b05 (RTL frozen at 90bc481, partition
budgets set from R23), and ``make signoff SIGNOFF_ARGS=--record`` ran the
sign-off command on each level in turn, then flat timing and the own checks.
No level is signed off. The verdicts and the checks that failed are given
below.

@VERDICTS@

The main figures of the three runs are given below. Slack is the sign-off's,
on its own extraction, with 5% OCV.

@FIGURES@

2 Failures
==========

Gate-level simulation. The bench passed on the bank's synthesized and final
netlists from random starts 1 and 2. From start 3 and from all ones every run
stopped on a check in the translator's RTL, which the bench simulates beside
the bank's netlist:

.. code-block:: text

   [0] %Error: pmc_xlate.sv:1300: Assertion failed in pmc_tb.dut.u_xlate.compare_owner_check
   [1000] %Error: pmc_xlate.sv:1293: Assertion failed in pmc_tb.dut.u_xlate.result_credit_check

The checks are disabled only while the translator's registered reset copy is
low, and that copy still holds its start value at the first edges. A form that
waits four cycles of reset (``reset_n [*4] |->``) passed in the four-state
simulator with random starts 5 and 7, but the sign-off simulator refuses the
repetition, so it was taken out again. The item stays open.

DRC. The bank has one marker of rule V0.M1.AUX.3 at (59.15, 74.38) um, on the
cell ``_19852_`` (OAI21x1, mirrored). Its cause has not been analysed.

Slack. The bank's run read an open item that R24's own build had already met
(the -2.3 ps of R18) and failed the slack check for it. The item was removed
and ``--only slack`` then passed 36 of 36 items.

@TOPFAIL@

3 Flat Timing
=============

``make flat-timing`` times the final netlists and parasitics of all three
levels, each bank copy by its instance path, one corner and mode a session.

=========  ======  ===========  ==========  ==========================
Corner     Mode    Setup WNS    Hold WNS    Insertion of ``clk``
=========  ======  ===========  ==========  ==========================
SS         func    +10.6 ps     +25.8 ps    404 to 454 ps, 49.6 ps
FF         func    +188.9 ps    +7.9 ps     265 to 313 ps, 48.3 ps
SS         shift   +180.5 ps    +25.8 ps    404 to 454 ps
FF         shift   +550.1 ps    +7.9 ps     265 to 313 ps
=========  ======  ===========  ==========  ==========================

The final budget and the flat slack of every port group of every copy are
given below (``scripts/port_report.py``). Every group meets setup and hold in
all four positions of the bank.

@PORTS@

4 Own Checks
============

The own checks gave the lines below.

@CHECKS@

5 Not Run
=========

An ECO for the bank's DRC marker, and a gate-level run of the netlists from
random starts that gets past the RTL checks.
