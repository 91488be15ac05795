Hand-off views of the final layout
==================================

The views were built by ``make handoff`` from the final database of the layout run at
commit ``3d2b7b2``, whose build was copied as it was. ``make -n handoff`` listed only the
hand-off steps before anything ran, so no flow stage was redone. The views were then
checked against that layout with ``make check-abstract`` and ``make check-timing-models``,
and each check was run on bad inputs with ``make check-abstract-bad`` and ``make
check-timing-models-bad``. ``make check-handoff`` runs all of them.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - View
     - File
     - Found
   * - Layout
     - ``jilin_irx.gds``
     - Copy of the final GDS
   * - Abstract
     - ``jilin_irx.lef``
     - L of 250.668 by 250.02 um with a notch of 87.75 by 99.9 um free on every layer,
       M1 to M8 obstructed over the L, M9 open, 204 signal pins and 41 M8 straps each
       for ``VDD`` and ``VSS``
   * - Timing
     - ``jilin_irx_ss.lib``, ``jilin_irx_ff.lib``
     - One session a corner, from the constraints without ``set_driving_cell``, in
       ``func``
   * - Netlist
     - ``jilin_irx.v``
     - Final netlist, 204 ports
   * - Parasitics
     - ``jilin_irx.spef``
     - 66,610 nets
   * - Constraints
     - ``jilin_irx_func.sdc``, ``jilin_irx_shift.sdc``
     - Both modes, budgets against reference registers of the tree
   * - Pin order
     - ``jilin_irx_pins.txt``
     - 204 signal pins by edge

No view needed a fix. Two things about the models were not known before. A model written
from the constraints with ``set_driving_cell`` left in came out byte for byte the same
as the delivered one, so the model writer does not count the port's driver. We keep the
copy without it, since another writer may. The models' delay arcs (clock to output and
the clock tree paths) are nominal, while their setup and hold arcs already hold the
block's 5% derates. The chip must therefore derate the block's instance as it does any
cell, and must not derate its timing checks.

We also read the ``func`` constraints view back on the final netlist and SPEF. Its port
slacks were within 0.6 ps of those of the project constraints at SS and within 2.0 ps at
FF. The view names a different reference register (both lie near the mean arrival).

Abstract against the layout
---------------------------

``scripts/check_abstract.py`` reads the abstract, the final DEF, the final GDS and the
pin order file. The outline, the obstructions of every layer, each pin's direction, use,
layer and shapes, and each GDS pin label agree:

.. code-block:: text

    note: layer 31/0, which is not in the kit's layer map, has a shape in the notch
    note: pins without a wire inside the block, whose GDS pin shape stands alone: ahb_htrans[0] ahb_hwdata[29] ahb_hwdata[30] ahb_hwdata[31]
    check_abstract: outline 250.668 x 250.020 um with its notch, 206 pins (82 supply shapes) equal in the abstract, the DEF and the GDS, 204 signal pins in the stated order

Layer 31/0 holds the placement blockages of the DEF, which the GDS merge streams onto a
layer of its own, one box over the notch among them. No layer of the kit has a shape in
the notch. The four pins without a wire are the unread inputs of the sign-off
configuration. The pin order holds every pin on the edge, layer and distance of the
integration notes within half a track pitch. The bins start at 92.51 um (half the height
less 32.5 um), and the check uses that figure.

Timing models against the block
-------------------------------

The block was timed on its final netlist and SPEF with the project constraints, and a
test top (``tests/cases/timing_model_top``) with the model as its one cell. The top has
the same budgets, drivers, loads, uncertainty and crossing bounds. Its clocks reach the
block's pins with no latency, so each budget is moved by the arrival of the block's
reference register at that corner. Both ran in the open timer, one corner a session.

The layout tool's own timer was tried first on the same block timing script, with the
same netlist, SPEF and constraints. It gave the inputs within 0.7 ps of the open timer,
but every output 9 to 29 ps worse at SS, setup and hold alike (bins out hold 85.3 ps
against 114.1 ps), and it could not run the test top's constraints. Sign-off's own
worst output hold at SS is 113.0 ps on ``bin_data[22]``, within 1.1 ps of the open
timer's group figure, so the check runs in the open timer.

The first comparison had no derates in the top. The inputs agreed within 1 ps, but
every output group came out optimistic:

==========  =========  ==========  =========  ==========
Group       SS setup   SS hold     FF setup   FF hold
==========  =========  ==========  =========  ==========
bins out    +26.1      +18.9       +14.1      +10.9
ahb out     +18.3      +13.6       +9.3       +7.4
scan out    +34.7      +23.7       +19.2      +10.2
==========  =========  ==========  =========  ==========

The error is about 5% of the clock to output path at each end, which showed that these arcs
are nominal. With the block's derates in the top every group agrees within 1.1 ps.
``make check-timing-models`` fails above 3 ps. Slacks are in ps, and the difference is
the model's less the block's:

=============  =====  ==========  ==========  =====  ==========  ==========  =====
Group          Check  SS block    SS model    Diff   FF block    FF model    Diff
=============  =====  ==========  ==========  =====  ==========  ==========  =====
samples in     setup  366.37      366.37      0.00   472.70      472.79      0.09
samples in     hold   58.93       59.03       0.10   22.56       22.36       -0.20
reset in       setup  223.39      223.33      -0.06  331.20      331.25      0.05
reset in       hold   88.87       88.96       0.09   32.57       32.49       -0.08
bins in        setup  109.78      108.92      -0.86  284.52      284.37      -0.15
bins in        hold   64.00       64.00       0.00   24.75       24.60       -0.15
bins out       setup  220.52      220.42      -0.10  360.86      360.61      -0.25
bins out       hold   114.11      113.96      -0.15  50.78       50.75       -0.03
ahb in         setup  1076.18     1076.14     -0.04  1273.92     1274.01     0.09
ahb in         hold   35.69       35.33       -0.36  10.31       10.10       -0.21
ahb out        setup  1218.66     1218.30     -0.36  1356.28     1356.02     -0.26
ahb out        hold   131.90      131.95      0.05   58.66       58.73       0.07
scan in        setup  286.90      286.11      -0.79  467.43      466.39      -1.04
scan in        hold   43.21       43.18       -0.03  10.54       10.41       -0.13
scan out       setup  184.41      184.40      -0.01  395.85      395.58      -0.27
scan out       hold   207.67      207.36      -0.31  99.40       99.46       0.06
=============  =====  ==========  ==========  =====  ==========  ==========  =====

Clock insertion delay
---------------------

The built tree was measured on the final netlist and SPEF without derates, from the
clock pin to every register, and to the SRAM clock pins apart. The models give their
clock tree paths at the slew that a ``BUFx2`` driver makes at the pin (30 ps at SS,
15 ps at FF). The budgets count from the reference register, whose arrival with the
derates is given late and early. All figures are in ps from the block's clock pin:

=====  ======  ==================  =====  ==============  ===============  ===============
Clock  Corner  Registers min, max  Mean   SRAMs min, max  Model min, max   Reference
=====  ======  ==================  =====  ==============  ===============  ===============
clk    SS      237.8, 262.4        249.7  190.2, 209.2    191.7, 262.7     269.8, 230.2
clk    FF      145.6, 163.7        154.6  115.2, 128.6    116.1, 164.3     166.1, 143.6
hclk   SS      113.1, 120.8        116.8  none            114.7, 121.3     125.4, 108.4
hclk   FF      69.6, 74.7          72.2   none            70.5, 75.2       77.2, 67.2
=====  ======  ==================  =====  ==============  ===============  ===============

The model's earliest path is that of the SRAMs' clock pins and its latest that of the
latest register, each within 1.6 ps of the tree. It carries neither the mean nor the
reference, so these stand in the integration notes.

Refusals
--------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Bad input
     - Refusal
   * - Abstract with ``afe_data1[4]`` moved 0.49 um
     - ``pin afe_data1[4] on M4 differs``
   * - Abstract with a square of M9 obstructed
     - ``M9 is obstructed, but it must stay open for the chip's grid``
   * - Pin order with ``bin_data[3]`` and ``bin_data[4]`` swapped
     - ``pin bin_data[3] stands 98.508 um along the east edge, not 97.510``
   * - SS model with the sample inputs' setup arcs 10 ps short
     - ``samples in setup at SS: the model gives 376.37 ps, the block 366.37 ps``
   * - FF model handed over as the SS one
     - ``bins in setup at SS: ... differs by 70.24 ps``, and others
   * - Missing pin file or timing result
     - ``cannot read``

Not checked
-----------

The models cover ``func`` only, so shift timing of the chip rests on the constraints
view. The ``shift`` view was written but not read back. The models were compared with
the block's own timing, not with flat timing of a chip that holds the block's netlist.
The abstract has not been read by a chip router or placed in a chip floorplan, and the
LEF leaves the via layers unobstructed, as the layout tool writes them. The SRAM views
are typical only, so the internal figures behind the setup and hold arcs are estimates.
One SPEF serves both corners, since the kit has one set of extraction rules.
