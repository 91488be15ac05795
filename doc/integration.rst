Jilin-IRX integration notes
===========================

Jilin-IRX is the receive baseband of the modem chip, delivered as one flat hard macro
on ASAP7. It is an L-shaped block, and the AFE controller sits in its southwest notch.
The samples come in across the two inner edges of the notch, the equalized bins leave
on the east edge, and AHB-Lite and the scan pins are on the north edge. This note
gives the chip integrator what the block needs from the chip and which views stand
for it. The ports and registers are specified in doc/interface.rst and the design in
doc/specification.rst.

Outline
-------

The block is a 250.668 by 250.02 um rectangle without its southwest notch of 87.75
by 99.9 um, so the L covers 53,906 um2. The notch is 0.35 of the width by 0.4 of the
height, snapped to the site (0.054 um) and row (0.27 um) grid. With the origin at the
block's lower left corner, the outline is:

.. code-block:: text

    (0, 250.02) +-----------------------------------------+ (250.668, 250.02)
                |                                         |
                |                                         |
    (0, 99.9)   +-------------+ (87.75, 99.9)             |
                |   notch     |                           |
                |   (AFE      |                           |
                | controller) |                           |
    (0, 0)      +- - - - - - -+---------------------------+ (250.668, 0)
                            (87.75, 0)

The notch belongs to the AFE controller. The block puts no cell, wire, pin or supply
strap there, and its abstract leaves the notch free on every layer.

Pins
----

Pins sit on M5 along the horizontal edges and on M4 along the vertical ones, each on
the nearest track of its layer and just inside the L.

Notch edges
~~~~~~~~~~~

This is the pin order that the block offers at the AFE controller's boundary. Distances are
measured from the inner corner of the notch at (87.75, 99.9) along the edge.

.. list-table::
   :header-rows: 1
   :widths: 30 16 10 44

   * - Pins, in order from the corner
     - Edge
     - Layer
     - Distance from the corner
   * - ``clk``, ``rst_n``
     - Notch north edge, going west
     - M5
     - 1.5 and 3.0 um
   * - ``afe_valid``, ``afe_first``, ``afe_short``
     - Notch north edge, going west
     - M5
     - 5.0, 6.0 and 7.0 um
   * - ``afe_data0[0]`` to ``afe_data0[11]``
     - Notch north edge, going west
     - M5
     - 8.0 to 19.0 um, 1 um apart
   * - ``afe_data1[0]`` to ``afe_data1[11]``
     - Notch east edge, going south
     - M4
     - 2.0 to 13.0 um, 1 um apart

For example, ``afe_data0[4]`` sits 12 um west of the corner, at about x = 75.75 um on
the notch's north edge, and ``afe_data1[4]`` 6 um below it, at about y = 93.9 um on the
notch's east edge. The snap to the track moves a pin by at most half a track pitch. Every sample input and ``rst_n`` is registered once beside its pin, so the
AFE controller should drive them from registers beside its own edge.

Other edges
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 14 10 42

   * - Pins
     - Edge
     - Layer
     - Placement
   * - ``bin_ready``, ``bin_valid``, ``bin_data[0]`` to ``bin_data[63]``
     - East
     - M4
     - From y = 92.5 um upwards, 1 um apart, between the two channel-table macros
   * - ``scan_en``, ``scan_mode``, ``scan_in[0..7]``, ``scan_out[0..7]``
     - North
     - M5
     - From x = 3 um eastwards, 1 um apart
   * - ``hclk``, ``ahb_hresetn``, ``ahb_hsel``, ``ahb_hwrite``, ``ahb_hready``,
       ``ahb_htrans``, ``ahb_hsize``, ``ahb_haddr``, ``ahb_hwdata``,
       ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - North
     - M5
     - In this order from x = 24 um, spread evenly up to the width of the notch

``make handoff-pins`` lists every pin of the final layout with its edge, its place
along the edge and its coordinates.

Supply
~~~~~~

``VDD`` and ``VSS`` are horizontal M8 straps, 1.6 um wide at a pitch of 21.6 um, that
run across the L from edge to edge. The chip's M9 grid feeds them from above, so the
block leaves M9 open over its whole area. The 3% static drop limit on each rail
covers the block from its M8 pins down to its cells and macros. The chip's grid down
to those pins needs a share of its own, because the two drops add.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 28 54

   * - Port
     - Function
     - What the chip must provide
   * - ``clk``
     - Compute clock, 941 ps
     - Enters at the notch corner, where the block's tree starts
   * - ``hclk``
     - Fabric clock, 3.0 ns
     - Asynchronous to ``clk``. Enters on the north edge with AHB-Lite
   * - ``rst_n``
     - Compute reset, active low
     - Released in step with ``clk`` by the chip's reset controller, with ``clk``
       running during reset. It is a timed input with a budget of 470 ps
   * - ``ahb_hresetn``
     - Fabric reset, active low
     - Released in step with ``hclk``, with ``hclk`` running. It is used directly
       under the AHB-Lite budget of 1.5 ns

Both resets are synchronous, so each clock must run while its reset is low. The clock
gates inside the block are held open in reset, so that every gated register sees
its reset edge. Each reset can be applied alone, and doc/interface.rst gives what
each one does.

In scan shift both clocks run at 10 ns, with ``scan_en`` and ``scan_mode`` at 1.
``scan_mode`` keeps the ten SRAMs disabled. In function both are held at 0.

Scan
----

There are eight chains, from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 shift on
``clk`` and chain 7 on ``hclk``, and no chain crosses a clock domain. The chains are
stitched by location after placement, so their lengths come with each layout. In the
signed-off layout (run 14) the ``clk`` chains hold 1,448 or 1,449 flops each and the
``hclk`` chain 105. The scan flops have an inverting output only, so a bit shifted in
comes out inverted once for each flop of its chain. The flow writes each chain's
order and its parity with the layout, and the project's scan check shifts a pattern
through all eight chains of the stitched netlist.

Views
-----

All views come from the final database and are written to ``build/handoff/``. Run
``make gds`` first and then ``make handoff``, which builds each view from the files of
the last layout and never restarts the flow. ``make handoff-lef``, ``handoff-lib`` and
the others build one view at a time. The tools behind each step are listed in
tools/README.rst.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - View
     - File
     - Contents
   * - Layout
     - ``jilin_irx.gds``
     - The final GDS. The SRAM macros are empty cells, since the kit has no layout
       for them, and the chip's GDS must bring their layouts
   * - Abstract
     - ``jilin_irx.lef``
     - Size, pins and obstructions. Every layer up to M8 is obstructed over the L,
       the notch is free on every layer, and M9 is open for the chip's grid
   * - Timing, slow
     - ``jilin_irx_ss.lib``
     - Timing model at SS, 0.63 V, 100 C
   * - Timing, fast
     - ``jilin_irx_ff.lib``
     - Timing model at FF
   * - Netlist
     - ``jilin_irx.v``
     - The final netlist with the scan chains, without taps, fillers and decaps
   * - Parasitics
     - ``jilin_irx.spef``
     - Extracted from the final layout with the kit's rules
   * - Constraints
     - ``jilin_irx_func.sdc``, ``jilin_irx_shift.sdc``
     - The block's constraints as read on the final layout, one file for each mode,
       with the port budgets counted from reference pins of the built clock tree
   * - Pin order
     - ``jilin_irx_pins.txt``
     - Every signal pin by edge, in order round the L

The kit's technology LEF defines no overlap layer, so the abstract cannot carry the L
as an overlap shape. Its size is the bounding box, and the L is given by its
obstructions and by a comment line above the macro. A placer that checks macro
overlaps by their boxes will flag the AFE controller in the notch, so the two blocks
should be placed as fixed and checked against the obstructions.

The timing models are written in one session for each corner, from a copy of the
constraints without ``set_driving_cell``. With the driving cell in, the clock port's
driver would be counted into every arc, and hold at the chip would read better than
it is. The models cover the functional mode. The crossing bounds between ``clk`` and
``hclk`` are exceptions inside the block and do not appear in them.

Estimates
---------

The SRAM views of the kit are typical only (0.7 V, 25 C). The same views serve both
corners, and the constraints derate their delays by 10% where the standard cells get
5%. Every figure that rests on the SRAM timing is therefore an estimate, and that
holds for the internal read and write paths on which the models' closure rests. The
parasitics come from the kit's single set of extraction rules and serve both corners.
The arcs at the block's ports run through standard cells and wires only.

What is checked
---------------

``make handoff`` reads the abstract and both timing models back, and the abstract, the
models and the netlist must have the same 204 signal pins. The abstract is refused if
a pin shape reaches into the notch. The scan shift and the four-state reset check run
on the final netlist with ``make check-scan-final`` and ``make check-reset-final``.
The models have not been compared with flat timing of the block inside a chip, and
the abstract has not been placed in a chip floorplan. The views follow the database
of the last layout, which is signed off only once the README says so.
