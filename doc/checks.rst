.. ============================================================================
.. checks.rst : project checks beside sign-off
.. ============================================================================

==========================
Buchite-PMC Project Checks
==========================

Sign-off judges each level on its own. The checks below cover the figures of
the specification that it leaves out, mostly those that span both levels or
come from the plan rather than the locked limits. Each check prints one line
per figure with its limit and PASS or FAIL, and exits non-zero on a failure
or when an input is missing.

The targets are defined in ``tools/checks.mk``, which uses the Makefile's
variables. It is read as ``make -f Makefile -f tools/checks.mk TARGET`` or
through an include line in the Makefile. ``make -k checks`` runs every check,
and ``make check-bad-cases`` shows each one failing on its bad input. Logs and
scratch files are written to ``build/checks/``.

A failing check that ``signoff/pending`` lists with the key ``checks:TARGET``
is an open item. It prints its own FAIL line, then ``OPEN`` with the row, and
stops nothing. A listed check that passes fails, so that its row is removed.
The utilization, floorplan and cell total checks take this handling; the
others fail whenever they fail.

1 Checks
========

The checks, their limits and the documents that set them are listed below.
Section numbers refer to the Buchite-PMC Design Specification unless another
document is named.

=====================  ============================================  ===============================  ==============================
Check                  Limit                                         Source                           Target
=====================  ============================================  ===============================  ==============================
Four-state reset       no control output unknown after reset, no     section 2.2, Design Review L5    ``check-xcheck``
                       AXI request while idle
Scan shift             every chain passes a pattern at its length    section 11, Interface            ``check-scan-LEVEL``
                       and polarity                                  Specification section 6
Partition utilization  54% of free area, within 1 point              section 8.1                      ``check-utilization-PARTITION``
Top outline            aspect ratio 2.0 within 10%, long edges N     sections 8.1 and 8.2,            ``check-outline``
                       and S, pin edges and cluster order,           Integration Notes section 2
                       channels at most 12 um
SLVT share             at most 28% of cells, per level and for the   section 9.4                      ``check-slvt``
                       whole design
Cell total             each level and the total within 5% of the     section 1.1                      ``check-cell-total``
                       planned cells
Clock insertion, skew  at most 595 ps to every flop and macro        section 9.3, Integration         ``check-clock``
                       clock pin, at most 100 ps of skew             Notes section 3
IR drop split          top 2%, each partition 1%, top and worst      section 10, Integration Notes    ``check-ir-split``
                       partition together 3%                         section 6
Flat timing            setup and hold slack at least 0 across both   Partition Budgets section 1.4    ``flat-timing``
                       levels, SS and FF, func and shift
Memory via plates      every M4 plate of a grid via over a           Integration Notes section 9      ``check-memory-plates-PARTITION``
                       partition's memory lies inside one of the
                       memory's M4 supply pins; plates of a height
                       that M4.W.3 forbids alone are counted
Hand-off folder        every view of every level listed, present,    Integration Notes section 1      ``check-handoff``
                       not empty and of the manifest's size and
                       SHA-256, and no file left unlisted
Directed tests         each of six cases answered as the             Interface Specification          ``check-cases``
                       specifications require                        sections 2.1, 3.5 to 3.7, 5.2;
                                                                     sections 5.1 and 5.2
=====================  ============================================  ===============================  ==============================

The inputs of each check are listed below.

=====================  ==================================================================================
Check                  Reads
=====================  ==================================================================================
Four-state reset       the RTL and cell models of ``tb/files.f``, ``tests/cases/pmc_xcheck_tb.sv``
Scan shift             ``build/LEVEL/place/LEVEL.v`` and ``scan_chains.txt`` of each level, the kit's
                       cell models, ``tests/cases/pmc_scan_flush_tb.sv``
Partition utilization  ``build/PARTITION/place/PARTITION.odb``
Top outline            ``build/pmc_top/place/pmc_top.odb``
SLVT share             ``build/LEVEL/place/LEVEL.def`` of all three levels
Cell total             ``build/LEVEL/place/LEVEL.def`` of all three levels
Clock insertion, skew  ``build/LEVEL/final/LEVEL.v`` and ``LEVEL.spef`` of all three levels, slow corner
                       Liberty, ``constraints/pmc_top.func.sdc``
IR drop split          ``build/signoff/LEVEL/report.json`` of all three levels, ``signoff/*.limits.toml``
Flat timing            ``build/LEVEL/final/LEVEL.v`` and ``LEVEL.spef`` of all three levels, each bank
                       copy by its instance path, Liberty of one corner, ``constraints/pmc_top.MODE.sdc``
Memory via plates      ``build/PARTITION/final/PARTITION.gds`` and ``.def``, the memories' LEF
Hand-off folder        ``build/handoff/MANIFEST.json`` and every file under ``build/handoff/``
Directed tests         the RTL and cell models of ``tb/files.f`` and ``tests/cases/CASE.sv``, and for the
                       bad cases ``tests/cases/CASE.patch``
=====================  ==================================================================================

2 Method
========

2.1 Four-state reset
--------------------

The testbench holds ``rst_n`` low from time zero, releases it, waits for the
sweeps, sets ``CTRL.ENABLE`` and runs 200 more cycles with no request. Control
outputs are sampled on every falling edge of their clock. Every ready input is
held low, because a handshake would otherwise clear a valid flop that reset
left unknown. The simulator's exit status also counts every assertion of the
RTL.

2.2 Scan shift
--------------

With ``scan_en`` at 1, a pseudo-random pattern is shifted into every chain for
its length plus 64 cycles, and the 64 bits that have passed the whole chain
are compared at ``scan_out``. A chain of odd length inverts, because each scan
flop stores its scan input and drives only ``QN``. At the top, chains 0 to 19
run through the partitions' own placed netlists. The kit ships RVT cell models
only, so LVT and SLVT copies are made at run time by renaming.

2.3 Partition utilization
-------------------------

Free area is the core less each macro grown by its 2 um halo and clipped to
the core, with overlapping halos counted once. Cell area counts every standard
cell with its taps and without fill and decap. The outlines follow from the
synthesized cell area at 54% (Design Specification, section 8.1), so the
placed partitions must stay within 1 point of 54%. The bank places at 53.6%
and the translator at 54.2% (R44), apart from 54% by the rounding of each
width up to the placement grid and the spread of the repair growth.

2.4 Clock insertion and skew
----------------------------

The three final netlists are linked flat at the slow corner, the bank's SPEF
is read once for each of the four copies and the translator's under
``u_xlate``. Insertion is the late rise arrival of ``clk`` at each flop and
macro clock pin, with the constraint file's derates. Skew is the spread of
those arrivals over the whole design. A clock net without parasitics fails
the check, because its wire would otherwise be left out.
``check-clock-estimated`` runs the same script on netlists and parasitics
estimated from the databases of ``CLOCK_STAGE`` (``place`` by default) until
the levels are routed.

2.5 IR drop split
-----------------

A cell inside a partition sees the top's drop and that partition's, so the
rail figure is the top's drop plus the worst partition's. The per-level
figures are read as sign-off reported them, and a level without a figure
fails.

2.6 Hand-off folder
-------------------

``make handoff`` copies the views and writes the manifest. It stops before
copying when a stamp, sign-off report, extraction or flat timing run is
missing, or when a layout, view or constraint file differs from the one that
its level's sign-off read. The check then reads the manifest back, hashes
every file again and looks for each view of the table in
``scripts/check_handoff.py``. The sign-off verdicts are printed, not judged.

2.7 Directed tests
------------------

Each test drives one case of the specifications from the pins of the top or
of the translator and judges only what the documents promise. It prints one
line per case and a last line ``BENCH PASS`` or ``BENCH FAIL``, and fails the
simulator's run on any failing case. The tests are listed below.

==========================  ==========================================================================
Test                        Case
==========================  ==========================================================================
``pmc_order_tb``            a whole-segment read, then a write to its last line from the same or
                            another cluster one to three slots later; the read returns the old line
``pmc_error_log_tb``        an error event swept across the cycle of the write that clears its flag;
                            a set flag holds the log of the event after the clear
``pmc_short_reset_tb``      ``rst_n`` pulses with and without a clock edge inside, in traffic; nothing
                            from before the reset is answered or fetched, and the block runs again
``pmc_apb_reset_cut_tb``    an APB write waiting for its acknowledge when ``rst_n`` falls, with its
                            request flop held over the first edge; the write is never carried out
``pmc_table_base_tb``       both tables copied and their bases rewritten under traffic; every
                            translation and every table read is exact
``pmc_replacement_tb``      A, B, A, C, A in one handle-cache set and A to E in one chain-cache set;
                            A is never fetched again
==========================  ==========================================================================

Each test has a patch that puts back the fault it was written for, made from
the commit that mended it, and ``check-case-bad-CASE`` applies it to a copy of
``rtl/`` and must see the test fail.

3 Not Checked
=============

What each check leaves out is listed below.

=====================  ==================================================================================
Check                  Not checked
=====================  ==================================================================================
Four-state reset       the APB reset alone, any reset in traffic, X inside the design that does not reach
                       a pin
Scan shift             capture, shift timing, and a chain whose fault matches the pattern by chance
Partition utilization  the top, which is held only to an upper limit by the floorplan check
Top outline            pin layers and spacing, the north and south bands, the order of pins within a group
SLVT share             the share of area or leakage
Cell total             the synthesized and routed counts
Clock insertion, skew  the fast corner, ``apb_clk``, clock gate pins, and hold or setup slack
IR drop split          current density and drop above the top's pins
Flat timing            the typical corner, and the SRAMs beyond their typical-only views
Memory via plates      signal vias onto the memories' pins, other M4 shapes, and any design rule; plates
                       of even height are counted, not judged
Hand-off folder        the content of each view, and the sign-off verdicts
Directed tests         netlists, and any case beyond the six
=====================  ==================================================================================

4 Bad Cases
===========

Each check is shown failing on a bad input kept under ``tests/cases/``, by the
targets listed below. A bad case passes only if the check fails with the line
named.

================================  ====================================================  ============================
Target                            Bad input                                             Line that must fail
================================  ====================================================  ============================
``check-xcheck-bad-case``         reset of ``ar_valid_q`` removed from a run-time       unknown control samples
                                  copy of ``rtl/pmc_top_miss_arbiter.sv``
``check-scan-bad-case``           scan enable of one bank flop tied low                 the chain that holds it
``check-utilization-bad-case``    a quarter of the bank's cells removed                 utilization
``check-outline-bad-case``        ``u_xlate`` moved 6 um east                           channel ``u_bank1``,
                                                                                        ``u_xlate``
``check-slvt-bad-case``           a bank layout with 4 SLVT cells in 9                  ``pmc_bank``
``check-cell-total-bad-case``     a bank layout cut off before its components           count cannot be read
``check-cell-size-bad-case``      a bank layout of 8 placed cells                       ``pmc_bank``
``check-clock-bad-case``          a bank SPEF with no clock net                         clock nets without
                                                                                        parasitics
``check-ir-split-bad-case``       drops of 2.4%, 0.9% and 0.6%                          rail
``check-memory-plates-bad-case``  the data memory's LEF with its M4 supply stripes      ``pmc_bank``, plates off a
                                  cut to 0.1 um                                         memory pin
``flat-timing-bad-case``          the functional constraints with 400 ps of setup       ``flat ss func``
                                  uncertainty
``check-handoff-bad-case``        the manifest with the translator's FF Liberty         ``pmc_xlate liberty_ff``,
                                  renamed to a file that does not exist                 missing file
``check-case-bad-CASE``           ``rtl/`` with ``tests/cases/CASE.patch`` applied,     a case of ``CASE``
                                  for each of the six directed tests
``check-listed-bad-case``         a pending row for the bank's utilization check,       the listed check that
                                  which passes                                          passes
================================  ====================================================  ============================
