Jilin-IRX integration notes
===========================

Jilin-IRX is the receive baseband of the modem chip, delivered as one flat hard macro
on ASAP7. It is an L-shaped block, and the AFE controller sits in its southwest notch.
The samples come in across the two inner edges of the notch, the equalized bins leave
on the east edge, and AHB-Lite and the scan pins are on the north edge. This note
gives the chip integrator what the block needs from the chip and which views stand
for it. The ports and registers are specified in doc/interface.rst and the design in
doc/specification.rst. The views and figures here are those of release 1.1, the SCO
tracking ECO on release 1.0's layout (runs/eco_sco.rst). Its ports, pins, outline,
placement of release 1.0's cells and clock tree are those of release 1.0, so a chip
floorplan made for release 1.0 takes release 1.1 unchanged. Software sees one more
register, SCO_TRACK_SHARE.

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
     - From y = 92.51 um upwards, 1 um apart, between the two channel-table macros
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

``VDD`` and ``VSS`` are horizontal M8 straps, 2.0 um wide, that alternate every 3 um,
so each net has a strap every 6 um. There are 41 of each. Below y = 100 um they run
from x = 88.75 um to the east edge, and above it from x = 1.08 um, so none crosses
the notch. These straps are the block's supply pins, and the abstract gives each of
them. The chip's M9 grid feeds them from above, and the block leaves M9 open over its
whole area.

The drop was computed with the chip's bumps assumed 50 um apart, ``VDD`` and ``VSS``
alternating, and each bump's 16 um pad feeding the M8 straps of its net under it (29
``VDD`` and 26 ``VSS`` feed points over the L, none over the notch). From those
points down to the cells and macros the block drops 1.17% of the supply on ``VDD``
and 1.35% on ``VSS`` at the workload, in release 1.0 (runs/signoff_run4.rst) and in
release 1.1 (runs/eco_sco.rst) alike. The specification's 3%
holds from the bump to the cell, and the two drops add, so the chip's grid from each
bump down to the M8 straps may drop at most 1.83% on ``VDD`` and 1.65% on ``VSS``.
With another bump pitch the block's own share changes and must be computed again.

Clocks
------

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

Each clock has its own tree inside the block, built from its pin. The table gives the
insertion delay from the block's clock pin, without derates, on the final netlist and
parasitics (runs/handoff.rst). The SRAMs are clocked earlier than the registers on
purpose, to give their read data time.

=====  ======  ===================  ==========  ===================
Clock  Corner  Registers, min-max   Mean        SRAM clock pins
=====  ======  ===================  ==========  ===================
clk    SS      237.8 to 262.4 ps    249.7 ps    190.2 to 209.2 ps
clk    FF      145.6 to 163.7 ps    154.6 ps    115.2 to 128.6 ps
hclk   SS      113.1 to 120.8 ps    116.8 ps    none
hclk   FF      69.6 to 74.7 ps      72.2 ps     none
=====  ======  ===================  ==========  ===================

The port budgets of doc/interface.rst count from the clock's arrival at the block's
port registers, not from its pin. Sign-off takes the mean arrival at those registers,
with the 5% derates: for ``clk`` 262.1 ps at SS and 161.6 ps at FF, for ``hclk``
127.6 ps and 77.8 ps. At the chip, an input budget of B therefore allows the driving
register's clock to output and the wire B plus that arrival after the chip's own clock
edge at the block's pin. The timing models carry these delays themselves, so a chip
timed with them needs no latency of its own for the block.

The timing models' delay arcs are nominal, while their setup and hold arcs already
hold the block's derates. The chip must derate the block's instance with its 5% on
cells and nets as it does any cell, and must not derate its timing checks. Without
the derates, the outputs read 9 to 35 ps better than they are (runs/handoff.rst).

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 28 54

   * - Port
     - Function
     - What the chip must provide
   * - ``rst_n``
     - Compute reset, active low
     - Released in step with ``clk`` by the chip's reset controller, with ``clk``
       running during reset. It is a timed input with a budget of 470 ps
   * - ``ahb_hresetn``
     - Fabric reset, active low
     - Released in step with ``hclk``, with ``hclk`` running. It is used directly
       under the AHB-Lite budget of 1.5 ns

Both resets are synchronous, so each clock must run while its reset is low, and a
reset of one ``clk`` cycle is a full reset. The clock gates inside the block are held
open in reset, so that every gated register sees its reset edge. Each reset can be
applied alone.

The compute reset clears the receiver, empties both buffers, returns the registers to
their reset values and marks the channel table invalid, so software must configure
the block again and the first frame after it needs its preambles. No SRAM is enabled
while it acts. AHB-Lite transfers get an ERROR response from the cycle in which the
fabric side sees the reset until three ``hclk`` cycles after it ends. The fabric
reset returns the AHB-Lite slave to idle and leaves the receiver and its registers
as they are, and a write whose data phase it cuts may or may not take effect.
doc/interface.rst gives each case in full, with the known limit on two compute
resets close together.

Scan
----

There are eight chains, from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 shift on
``clk`` and chain 7 on ``hclk``, and no chain crosses a clock domain. The chains are
stitched by location after placement, so their lengths come with each layout. In
release 1.1 the ``clk`` chains hold 1,448 flops (chains 0, 1 and 5), 1,449 (chain 6),
1,575 (chain 2), 1,504 (chain 3) and 1,542 (chain 4), and the ``hclk`` chain 105. The
ECO put its 275 new flops into chains 2 to 4, beside the flops they sit near, so the
longest chain and the shift time grew by 8.7% over release 1.0's 1,449. The scan flops have an inverting
output only, so a bit shifted in comes out inverted once for each flop of its chain.
The flow writes each chain's order and its parity with the layout, and the project's
scan check shifts a pattern through all eight chains of the final netlist.

=============  ===========  =============  ==========================================
Mode           ``scan_en``  ``scan_mode``  Clocks
=============  ===========  =============  ==========================================
Function       0            0              ``clk`` 941 ps, ``hclk`` 3.0 ns
Scan shift     1            1              Both at 10 ns (signed off)
Scan capture   0            1              Tester's choice (no mode of its own)
=============  ===========  =============  ==========================================

``scan_mode`` keeps the ten SRAMs disabled and the clock gates open. Capture is not a
mode of the constraints. Its paths are the functional ones, which meet 941 ps, with
the SRAMs disabled.

Power
-----

At the workload of the testbench (two ports of data symbols at full rate, 264 us)
the block draws 90.7 mW at TT, 85.95 mW of it in the ten SRAMs and 1.31 mW of
leakage, in release 1.0 (runs/signoff_run4.rst) and in release 1.1 (runs/eco_sco.rst)
alike. The SRAM share rests on their typical-only views and on
the power that the specification states for them, so it is an estimate.

Views
-----

All views come from release 1.1's final database and are written to
``build/handoff/``. Run ``make eco-gds`` first and then ``make handoff``, which builds
each view from the files of the last layout and never restarts the flow. ``make handoff-lef``, ``handoff-lib`` and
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
     - The final GDS, on the kit's layers alone, with the die outline on the kit's
       boundary layer (100/0). The SRAM macros are empty cells, since the kit has no
       layout for them, and the chip's GDS must bring their layouts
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
models and the netlist must have the same 204 signal pins. ``make check-abstract``
compares the abstract's outline, obstructions and pin shapes with the final DEF and
GDS and the pin order file with the tables above, and ``make check-timing-models``
times a test top that holds the block as its model at SS and FF against the block's
own timing on its final netlist and parasitics, port group by port group, within
3 ps. Both refuse doctored inputs (``make check-handoff`` runs them all). The scan
shift and the four-state reset check run on the final netlist with ``make
check-scan-final`` and ``make check-reset-final``.

Not checked: the models have not been compared with flat timing of the block inside a
chip, the abstract has not been placed in a chip floorplan or read by a chip router,
the ``shift`` constraints view was not read back, and there is no timing model of the
shift mode. Release 1.0's GDS carried the DEF's placement blockages on layer 31/0 and
the die outline on 235/0, neither of them a layer of the kit; release 1.1's holds the
kit's layers alone (``make eco-check-gds``). The pins ``ahb_htrans[0]`` and ``ahb_hwdata[29]`` to ``[31]`` are read by
no logic, so they have a pin shape and no wire inside the block.

Speed grade 1G25
----------------

The speed grade 1G25 is release 1.1's block laid out anew for a compute clock of
800 ps (1.25 GHz), with SLVT cells on the paths that need them. Its function,
registers, ports, pins, pin order and outline are those of release 1.1, so a chip
floorplan made for release 1.1 takes it in the same place. Its abstract and pin order
file come out byte for byte the same as release 1.1's. The sections above hold for it
except for what follows. The figures below are those of its sign-off run G4
(``runs/speed_grade.rst``) unless another source is named.

Clocks and budgets
~~~~~~~~~~~~~~~~~~

``clk`` runs at 800 ps, and the crossings between ``clk`` and ``hclk`` are bounded by
one compute period, 800 ps in place of 941 ps, with hold not checked. As in release
1.1, these bounds are exceptions inside the block and the timing models do not carry
them. ``hclk`` stays at 3.0 ns and scan shift at 10 ns. The port budgets keep their
values in ps (330 ps on the samples, 425 ps on the bins, 470 ps on ``rst_n`` and 1.5 ns
on AHB-Lite), because the delays of the neighbours do not shrink with our clock. The
``clk`` scan ports keep the 282.3 ps of release 1.1 in the function mode. Scan capture
runs the functional paths, which meet 800 ps.

The built tree is a little slower than release 1.1's. These are the insertion delays
from the clock pin without derates, on the final netlist and parasitics, as ``make
g25-check-handoff`` prints them:

=====  ======  ===================  ==========  ===================
Clock  Corner  Registers, min-max   Mean        SRAM clock pins
=====  ======  ===================  ==========  ===================
clk    SS      260.5 to 287.7 ps    275.3 ps    213.2 to 230.3 ps
clk    FF      160.2 to 181.2 ps    171.3 ps    125.5 to 136.1 ps
hclk   SS      114.4 to 123.2 ps    119.5 ps    none
hclk   FF      70.7 to 77.3 ps      74.8 ps     none
=====  ======  ===================  ==========  ===================

The latencies keep their cycle counts. The last sample of a 4,096-point symbol reaches
the first equalized bin in 6,246 cycles in the workload run, as in release 1.1, which is
5.0 us at 800 ps. The chains are stitched anew with the layout: chains 0 and 3 hold
1,487 flops, chains 1, 2 and 4 to 6 hold 1,488 and the ``hclk`` chain 105, so the
longest chain is 87 flops shorter than release 1.1's.

Cells, power and supply
~~~~~~~~~~~~~~~~~~~~~~~

The final layout holds 64,016 standard cells and the ten macros: 45,403 RVT, 9,328 LVT
and 9,285 SLVT, which is 14.50% SLVT against the limit of 25% (``make
g25-check-vt-share``, taps, fill and decaps left out).

=======================  ===============  ================
Figure                   Release 1.1      Speed grade 1G25
=======================  ===============  ================
Power, workload, TT      90.7 mW          105.9 mW
Of it in the SRAMs       85.95 mW         100.94 mW
Leakage, workload, TT    1.31 mW          1.41 mW
Static drop, VDD / VSS   1.17% / 1.35%    1.35% / 1.61%
=======================  ===============  ================

The SRAM power rests on the limits' 5.89 mW for each 256x128 macro and 9.42 mW for
each 256x256 macro, so it is an estimate, and so are the drops. Sign-off gives leakage
at TT only, and leakage at SS was not read.

The drop was computed with the same 29 ``VDD`` and 26 ``VSS`` feed points as release
1.1's. The chip's grid from each bump down to the M8 straps may therefore drop at most
1.65% on ``VDD`` and 1.39% on ``VSS`` for the speed grade, which is less than for
release 1.1.

Views
~~~~~

Run ``make g25-gds`` first and then ``make g25-handoff``, which writes the same views
under the same file names to ``build/1g25/handoff/`` from the speed grade's final
database. Like ``make handoff``, it never restarts the flow. The GDS holds the kit's
layers alone. The constraints views carry the 800 ps period.

The models keep the library names ``jilin_irx_ss`` and ``jilin_irx_ff`` and the cell
name ``jilin_irx``, so that the grade drops into a chip netlist unchanged. A chip must
therefore read one grade's set of views, never both.

``make g25-check-handoff`` runs the checks of release 1.1 on these views, with the
speed grade's constraints and its own test top (``tests/cases/timing_model_top_1g25``),
and holds the GDS to the kit's layers. Every check and every refusal passed. The models
agree with the block in all 32 port groups within 3 ps, the largest difference being
0.97 ps on the scan inputs' setup at FF. The tightest port group in setup is the bins'
input (``bin_ready``) at SS, with 46.6 ps of slack, and in hold the AHB-Lite and scan
inputs at FF, with 11.3 ps. What release 1.1's checks leave out, listed under What is
checked, is left out here too.

Release 2.1
-----------

Release 2.1 is the speed grade's production layout: the same level, clocks, budgets,
function, registers that the chip sees, ports, pins, pin order, outline and macro places
as release 2.0, from a netlist with 92 fewer register bits inside the block, with its
leakage recovered after routing and with spare cells for metal-only changes
(doc/specification.rst, Release 2.1). A chip floorplan made for release 1.1 or 2.0 takes
it in the same place. The sections on the speed grade above hold for it except for what
follows. The figures are those of its run V4 (``runs/recovery.rst``) unless another
source is named.

Clocks and budgets
~~~~~~~~~~~~~~~~~~

The budgets and periods are release 2.0's. The tree is a little faster than release
2.0's. These are the insertion delays from the clock pin without derates, on the final
netlist and parasitics, as ``make recovery-check-handoff`` prints them; the ``hclk``
registers include the four ``hclk`` spare flops, and the ``clk`` registers the 82
``clk`` ones:

=====  ======  ===================  ==========  ===================
Clock  Corner  Registers, min-max   Mean        SRAM clock pins
=====  ======  ===================  ==========  ===================
clk    SS      237.3 to 264.9 ps    250.4 ps    189.2 to 208.0 ps
clk    FF      148.2 to 170.3 ps    159.4 ps    117.5 to 129.9 ps
hclk   SS      121.6 to 129.6 ps    126.2 ps    none
hclk   FF      75.0 to 80.5 ps      78.3 ps     none
=====  ======  ===================  ==========  ===================

The latencies keep their cycle counts (6,246 cycles of symbol latency, 13 from SRAM read
to write-back). The chains are stitched anew with the layout and carry the spare flops:
chains 0 to 6 hold 1,486 or 1,487 flops and the ``hclk`` chain 109.

Spare cells
~~~~~~~~~~~

The block holds 43 spare clusters on a grid over its standard-cell area, so that no
logic cell lies more than 30 um (straight line, centre to centre) from one and no
register more than 30 um from a spare flop of its own clock. Each cluster has four
``INVx1``, four ``NAND2xp5``, four ``NOR2xp33``, two each of ``AOI22xp33``,
``OAI22xp33``, ``XOR2xp5`` and ``BUFx2``, two ``SDFHx1`` scan flops and a ``TIELOx1``,
all RVT. Their instances are named ``spare_N_KIND_M`` in the DEF and netlist (N the
cluster, 0 to 42), and the squares in ``runs/layout_2_1.png`` mark them. Every gate
input is tied low through the cluster's tie cell, and every output is open. The spare
flops have D tied low and stand in the scan chains. 82 are on ``clk`` and 4, in the
clusters beside the AHB-Lite slave and the fabric half of the register bridge (0, 1, 9
and 15), on ``hclk`` in the ``hclk`` chain. Each takes the clock net of the nearest
register of its clock, so most sit on a gated branch and are clocked only while that
branch runs.

A metal-only change uses them in place of new cells: the inputs of a spare gate are
taken off the tie and wired to the nets that the fix needs, and its output drives the
pins that read the fixed signal. A fix that needs a register takes a spare flop of the
register's clock domain: its D goes to the new logic and its QN (``SDFHx1`` has no Q) to
the readers, while SI and SE stay in its chain, and where the new wiring crosses the
chain's link it is re-linked around it in metal, so every chain keeps its flops and
order. A flop that must run on a free-running clock, or on another gated branch, has its
``CLK`` pin moved to that net in metal. Only metal and via masks change; the chip's
masks below M1 stay those of release 2.1. The views of such a change must be built
again from its database, since the timing models, the netlist and the scan chains
change.

Cells, power and supply
~~~~~~~~~~~~~~~~~~~~~~~

The final layout holds 64,667 standard cells and the ten macros: 53,516 RVT, 7,527 LVT
and 3,624 SLVT, which is 5.60% SLVT (``make recovery-check-vt-share``, taps, fill and
decaps left out), with the 989 spare cells among them.

=======================  ================  ================
Figure                   Release 2.0       Release 2.1
=======================  ================  ================
Power, workload, TT      105.95 mW         105.99 mW
Leakage, workload, TT    1.41 mW           1.34 mW
Standard-cell leakage    0.662 mW at SS    0.352 mW at SS
Static drop, VDD / VSS   1.35% / 1.61%     1.50% / 1.66%
=======================  ================  ================

The SRAM power rests on the limits' macro power, as for release 2.0, so the power and
the drops are estimates. The standard-cell leakage at SS is the layout tool's sum over
the final layout's cells (``make recovery-leakage``), and the spare cells leak with the
rest, since they are powered like any cell. The drop was computed with the same 29
``VDD`` and 26 ``VSS`` feed points as release 1.1's.

Views
~~~~~

Run ``make recovery-gds`` first and then ``make recovery-handoff``, which writes the
same views under the same file names to ``build/recovery/handoff/`` from release 2.1's
final database; ``make recovery-check-handoff`` runs every check of release 2.0's views
on them, and every check and refusal passed on run V4 (``runs/recovery.rst``). The GDS holds
the kit's layers alone and is streamed from the database after the flavour swap and the
timing ECO. The models keep the library names ``jilin_irx_ss`` and ``jilin_irx_ff`` and
the cell name ``jilin_irx``, as release 2.0's do, so a chip reads one release's set of
views, never two. The models agree with the block in all 32 port groups within 3 ps, the
largest difference being 1.79 ps on the scan inputs' setup at FF. The tightest port
group in setup is the bins' input (``bin_ready``) at SS, with 34.6 ps of slack (release
2.0: 46.6 ps), and in hold the scan inputs at FF, with 10.3 ps (release 2.0: 11.3 ps).
The spare cells add no pin: the abstract and the pin order file come out byte for byte
the same as release 2.0's, both built from the layouts of the same ``make signoff``.
Release 2.0's views stay buildable: ``make g25-check-handoff`` built and checked them
again from the same ``make signoff``'s layout of release 2.0, and every check passed.

Release 2.3
-----------

Release 2.3 is release 2.2 with the SCO tracker mended for a real sampling clock
(doc/specification.rst, Release 2.3), laid out anew by the same rules. A chip floorplan
made for release 2.1 takes it in the same place, with the same ports, pins, pin order and
outline. Release 2.2 changed nothing that this document describes but the function, and
has no section of its own. The figures below are those of run A1
(``runs/accuracy.rst``).

Software
~~~~~~~~

LMS_CONFIG resets to 0x00650201, with MU_START 5 in place of 2, and SCO_TRACK_SHARE is
shifted right by ``2 * ceil(log2(P + 1))`` after a preamble run of P linked pairs
(doc/interface.rst). Software that writes LMS_CONFIG gets the step it writes, and one
that relies on the reset value gets the smaller step. SCO_SLOPE after a run of
preambles reads the mean over the run's pairs. VERSION still reads 0x00020000, so
software cannot tell release 2.3 from release 2.2 by a register. It can by the reset
value of LMS_CONFIG, read before any write.

Clocks and views
~~~~~~~~~~~~~~~~

The budgets and periods are release 2.1's. These are the insertion delays from the clock
pin without derates, on the final netlist and parasitics, as ``make
accuracy-check-handoff`` prints them:

=====  ======  ===================  ==========  ===================
Clock  Corner  Registers, min-max   Mean        SRAM clock pins
=====  ======  ===================  ==========  ===================
clk    SS      242.9 to 279.6 ps    264.0 ps    203.1 to 228.3 ps
clk    FF      145.4 to 173.9 ps    162.2 ps    125.0 to 136.8 ps
hclk   SS      97.9 to 105.4 ps     101.8 ps    none
hclk   FF      60.2 to 66.2 ps      63.5 ps     none
=====  ======  ===================  ==========  ===================

The chains hold 1,495 flops each on ``clk`` (chains 0 to 6) and 110 on ``hclk``. Run
``make accuracy-gds`` and then ``make accuracy-handoff`` for the views, under the same
file names in ``build/accuracy/handoff/``. ``make accuracy-check-handoff`` passed every
check and refusal on run A1. The models agree with the block in all 32 port groups
within 1.4 ps (scan inputs' setup at SS). The tightest port group in setup is the bins'
input at SS, with 29.9 ps of slack, and in hold the AHB-Lite inputs at FF, with 9.0 ps.
Power at TT on the workload is 106.03 mW, leakage 1.348 mW, and the static drop 1.34% on
VDD and 1.59% on VSS.
