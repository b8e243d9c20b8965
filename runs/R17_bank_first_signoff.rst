.. ============================================================================
.. R17_bank_first_signoff.rst : first whole sign-off of the bank
.. ============================================================================

===================================
R17 First Sign-off of the Bank
===================================

1 Result
========

The bank of R15 run e, with the scan output gate of R16 but not yet its
buffer, was signed off whole. The run was stopped after 41 minutes, once timing, layout, power and
equivalence had reported, because the scan output ports were about to change.
DRC, gate simulation, the bench, coverage and mutants were not reached.
Eighteen checks passed and one failed.

Timing met in both modes at every corner. The figures are given below.

======  ======  ===========  ===========
Mode    Corner  Setup WNS    Hold WNS
======  ======  ===========  ===========
func    SS      +7.0 ps      +25.8 ps
func    TT      +81.0 ps     +17.0 ps
func    FF      +115.2 ps    +8.3 ps
shift   SS      +4,581 ps    +25.8 ps
shift   TT      +4,712 ps    +17.0 ps
======  ======  ===========  ===========

The workload ran on the final netlist, with the scan outputs now held low in
functional mode. It gave 51.4 mW, and a static drop of 0.82% on VDD (5.76 mV)
against the limit of 1.0%. Structure, LVS, routing, equivalence with the
synthesized netlist and with the RTL passed.

2 Failure
=========

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 2448 s
           fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3]

Port buffering passes over an output that is constant in functional mode,
and the new AND gate drove each scan output directly. The scan stitch now
puts a buffer after the gate and keeps it from repair. The rebuilt bank
(R15 run f) is checked again in R18.

3 Not Checked
=============

DRC, gate simulation, the bench, coverage, mutants, goals and the record were
not reached in this run.
