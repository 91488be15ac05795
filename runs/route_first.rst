First routed layout
===================

This is the first layout of the full netlist taken through scan stitching, the clock tree,
routing and the ECO stage to a final DEF and GDS (``make gds``, about 13 minutes on eight
cores). It is the first layout that the whole sign-off run can read, from
``build/flow/jilin_irx_final.def`` and ``build/flow/jilin_irx_final.gds``. Timing was not
closed against sign-off yet when it was written.

.. image:: routed.png
   :width: 50%

Figures
-------

Timing is the flow's own, with extracted wires, both corners loaded and the 5% derates.

==============================  ===================================
Figure                          Value
==============================  ===================================
Setup WNS, TNS                  +16.7 ps, 0
Hold                            +9.2 ps
Global route overflow           0
Router violations               0
Antenna violations              0
Cells                           60,569, with the 10 macros
Standard cells                  9,107 um2, utilization 48.1% over the L
Flavours                        87.3% RVT, 12.7% LVT, no SLVT
==============================  ===================================

Faults on the way
-----------------

Three runs (4 to 6 in ``runs.rst``) failed before this one, all on the pins and the grid:

=====  =====================================================  ================  ==========
Run    Pins on the notch, M8 straps                           Overflow          Violations
=====  =====================================================  ================  ==========
4      centred on the edge, 0.4 um apart                      stopped           n/a
5      inside, touching the edge, 0.4 um apart                2                 70
6      30 nm inside, 1 um apart                               0                 29
7      72 nm inside, 1 um apart                               0                 0
=====  =====================================================  ================  ==========

The first global route stopped on 27 sample pins, for which the router found no access
point (``DRT-0073``). The floorplan covers the notch with an obstruction on every layer, and the pins on its
edges reached into it by half their length. Once they stood inside, each still had a short
and an end-of-line fault against the obstruction (58 of the 70 violations of run 5),
since touching it counts as a short. At 30 nm they had a spacing fault (the 29 of run 6),
because the obstruction counts as wide metal, which needs 72 nm on M4 and M5. The pins on
the notch now stand 72 nm inside its edges. The pins on the north and east edges were
centred on the edge and reached outside the die (``GRT-0036``), so they now lie inside
and touch it.

The other 12 violations of run 5 were spacing faults on M8 between VDD and VSS, one for
each pair of supply straps, along their whole length (for example from x = 1.08 to
249.588 um at y = 113.88 um). The straps are 1.6 um wide, and the rules ask for 1 um between such wide, long shapes, not
the 0.4 um of the grid. The straps now stand 1 um apart.

Run 5 also ended global routing with overflow on two gcell edges beside the east side of
``B_2``, where wires cross the upper macro row east to west. The SRAMs block M1 to M4, so
such wires have M6 alone. With 15% of M6 and M7 kept back, in place of 25%, the route
ends without overflow, and the tightest gcell asks for 104% of what detailed routing fills
with ease.

Not checked
-----------

The sign-off run, the equivalence of the routed netlist, drop and power were not run on
this layout when it was written.
