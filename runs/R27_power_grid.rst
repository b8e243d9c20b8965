.. ============================================================================
.. R27_power_grid.rst : side builds for the power grid of both levels
.. ============================================================================

=================================================
R27 Side Builds for the Power Grid of Both Levels
=================================================

1 Cause
=======

The top's whole run of R26 failed its IR drop at the partitions' nodes:

.. code-block:: text

   fail ir/drop/VDD: 6.6307 % (at most 2), 46.4 mV at u_xlate (234.962, 131.811)
   fail ir/drop/VSS: 9.1079 % (at most 2), 63.8 mV at u_bank1 (145.626, 170.25)

The sign-off command takes a partition's current into the centre of each of
its supply pin shapes. The pins were the whole M5 straps, so each strap's
current entered at its midpoint and ran up to 2.7 um of 0.12 um M5 to the
nearest stack, while the partition's own run fed the same strap along its
whole length. The two levels did not analyse the same feed points.

2 Side Builds
=============

Each side build is a layout of the R25 or R26 design with only the grid
changed, analysed by ``signoff run --only power,ir``. G1 and G2 rewrote the
supply pins of the routed R26 partitions to the stretches of strap under the
top's M8 straps of the time (every 16 um) and read the top with those views.
V1 to V3 rebuilt the bank from its floorplan. The builds are not in the
repository.

The figures of each build are given below, as the sign-off's worst drop per
rail.

=====  =========================================================  ===============  ===============
Build  Grid                                                       VDD              VSS
=====  =========================================================  ===============  ===============
R26    top, whole straps as pins, 36 VSS and 50 VDD bumps         6.63%            9.11%
G1     top, pins every 16 um, R26 bumps                           1.14%            1.29%
G2     top, pins every 16 um, 49 and 49 bumps on 33.6 um          1.00%            1.15%
G1     translator, pins every 16 um, 0.12 um straps               0.51%            0.50%
R25    bank, whole straps as pins                                 0.82%            0.82%
G1     bank, pins every 16 um, 0.12 um straps                     2.85%            3.55%
V3     bank, as G1 with a strap pair on the west tag memories     2.57%            3.25%
V1     bank, as V3 with 0.216 um straps                           1.61%            1.94%
V2     bank, as V3 with pins every 8 um                           1.46%            0.94%
=====  =========================================================  ===============  ===============

In every bank build the worst node was a tag memory (``g_tag[N].u_tag.u_macro``)
and the worst standard cell stayed at 3.5 to 5.4 mV. The tag memories draw
5.3 mA each (their Liberty clock power with the 0.6 mW of the limits), through
M4 supply bars 0.096 um wide, so the drop lay in the M5 between them and the
nearest site and in their bars. In V2 the VDD sites lay 4 um from the upper
tag memories and the VSS sites inside them, which is why VDD failed there and
VSS passed.

3 Fix
=====

The grid that followed (section 10 of the Buchite-PMC Design Specification)
takes both levers: sites every 8 um on the bank, placed so that each tag
memory has a site of each net within 1.6 um of its centre, 0.216 um straps on
the bank, and a strap pair on the west tag memories' centre line. The top's
M8 moved to an 8 um pitch, and the bumps to a checkerboard of 49 a rail. The
bank and translator of that grid were built again from their synthesized
netlists as V5 (section 4).

4 Result
========

V5 was built from the synthesized R25 netlists with the grid of section 3 and
the commit before 7833534 (the router still used M1), and analysed as the
other side builds.

=====  ===========  ===============  ===============  ==================
Build  Level        VDD              VSS              Sites a net
=====  ===========  ===============  ===============  ==================
V5     bank         0.62%            0.87%            294
V5     translator   0.50%            0.82%            144
=====  ===========  ===============  ===============  ==================

The grid generator had also made pins of every supply shape that met the
die's edge (the M1 and M2 rail ends and six VSS strap ends), so V5 was fed at
those points too. The whole run R28 is built without them.

Both partitions met their 1% on the planned grid, and the bank routed with
1 overflowed edge at global route, 0 markers and setup +10.2 ps, hold
+5.1 ps in the flow. The top was not built on this grid before the whole run
(R28), which judges it with the partitions of that run.
