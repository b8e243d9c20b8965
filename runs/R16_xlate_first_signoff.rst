.. ============================================================================
.. R16_xlate_first_signoff.rst : first whole sign-off of the translator
.. ============================================================================

=======================================
R16 First Sign-off of the Translator
=======================================

1 Result
========

The translator of R15 run d was signed off whole. The run was stopped during
the mutant check, which reads only the RTL, once every layout and timing
check had reported. Twenty-two checks passed, and four failed or could not
run.

Timing met in both modes at every corner. The figures are given below.

======  ======  ===========  ===========
Mode    Corner  Setup WNS    Hold WNS
======  ======  ===========  ===========
func    SS      +1.8 ps      +19.4 ps
func    TT      +68.2 ps     +10.6 ps
func    FF      +101.3 ps    +2.0 ps
shift   SS      +4,702 ps    +19.4 ps
shift   TT      +4,790 ps    +10.6 ps
shift   FF      +4,840 ps    +2.0 ps
======  ======  ===========  ===========

The flow's own extraction had given +1.5 ps of setup at SS and +1.8 ps of
hold at FF. DRC passed on 36 of the 120 windows, with 15,202 markers in the
13 rules that stock blocks break too. LVS, routing, clocks, electrical and
equivalence with the synthesized netlist and the RTL passed.

2 Failures
==========

2.1 Unread inputs
-----------------

.. code-block:: text

   fail unread_input: 35 unread inputs not listed under [[allow]] what = "unread_input": ctl_enable, ctl_handle_base[0], ...

Seven ports are collected in ``unused_inputs`` by the RTL, and 28 bits of
``mem_r_data`` (56 to 62 of each 64-bit word) are unused in both table entry
formats. Both groups are now listed under ``[[allow]]`` with their reasons.

2.2 Scan outputs in functional mode
-----------------------------------

.. code-block:: text

   error run: the workload test=workload fails on the final netlist: BENCH FAIL: cycle 8: scan_out 0000f00 not 0 in functional mode

The testbench requires ``scan_out`` to stay low while ``scan_en`` is low, as
the RTL ties it. The stitched chains drove it from the last flop, so power,
IR drop and the final netlist's gate simulation failed. Each chain now leaves
through an AND with ``scan_en`` (``flow/scan_stitch.tcl``), and the views
keep the scan arcs because their constraints drop the case analysis on
``scan_en``.

2.3 Random start of the synthesized netlist
-------------------------------------------

.. code-block:: text

   fail synth/test=workload: fails from seed3: %Error: pmc_tb_apb.sv:41: Assertion failed in pmc_tb.u_apb: APB: pready or pslverr not 0 while apb_rst_n is low

Every run fails from the third random start on the synthesized netlist,
inside the top's APB port. It does not come from the layout and is left to
the RTL and the testbench.

3 Not Checked
=============

Mutants, goals and the record were not reached. The layout of this run is
replaced by R15 run f, which is signed off in R18.
