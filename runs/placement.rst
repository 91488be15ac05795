First placement
===============

This is the first layout of the full netlist at one butterfly (commit ``71b132c`` of the RTL),
taken through floorplan, scan swap, power grid, global placement, port buffering, repair and
detailed placement with ``make place``. It took about a minute on eight cores. Timing is read at
SS with the scan flops, the 26 clock gates, the 5% derates (10% on the SRAMs) and the 28 ps
setup uncertainty, with ideal clocks and wires estimated from the placement
(``flow/report_timing.tcl``).

.. image:: placement.png
   :width: 50%

Outline
-------

The first synthesis gives 7,779 um2 of standard cells, 8,506 um2 once every flop is counted at
its scan twin. The plan's outline of 247.104 by 250.02 um put that at 47.7% over the L, so we
kept the height, which the two macro rows and the centre set, and widened the outline to hold 47%:

=======================  ======================  ======================
Figure                   Plan's outline          Outline now
=======================  ======================  ======================
a by b                   247.104 by 250.02 um    250.668 by 250.02 um
Notch                    86.508 by 99.9 um       87.75 by 99.9 um
L                        53,139 um2              53,906 um2
Utilization at start     47.7%                   47.0%
Utilization placed       48.4%                   47.7%
=======================  ======================  ======================

The placed figure includes 4,603 timing buffers, 207 slew buffers and 166 port buffers, but no taps.

Cells in the wrong flavour
--------------------------

The first run placed 4,052 ``INVxp33`` and about 1,300 other fractional-drive cells, which the
layout bars because they crowd the pins. They came from the timing repair of the floorplan step,
which runs before any step of the flow sets the barred cells. ``flow/repair.tcl`` now sets them
ahead of that step, and the placed design holds none. The flavours are 50,615 RVT and 8,295 LVT
cells, with no SLVT.

Crossing from the fabric reset
------------------------------

The first run had one failing endpoint, the compute side's synchronizer of the fabric reset,
which took ``ahb_hresetn`` straight from its pin::

  Startpoint: ahb_hresetn (input port clocked by hclk)
  Endpoint: u_bridge_compute.u_sync_fabric_reset.meta$_SDFF_PP0_
                       1500.0 1503.1 ^ input external delay
                              1543.3   data arrival time
                        941.0  941.0   max_delay
                              -631.8   slack (VIOLATED)

The 1.5 ns AHB-Lite budget counts against the 941 ps crossing bound, so no layout could meet it.
The RTL now gives the compute half a registered copy of the fabric reset (commit ``4cd580f``),
and the crossing starts at a register.

Timing
------

========================  ===============  ===============
Figure                    First run        Now
========================  ===============  ===============
WNS, all groups           -631.8 ps        +5.95 ps
TNS                       -631.8 ps        0
WNS, clk                  +3.0 ps          +5.95 ps
WNS, hclk                 +1029 ps         +1038 ps
Worst crossing            -631.8 ps        +491 ps
========================  ===============  ===============

The worst endpoints by module, from the 3,000 worst of ``clk``:

========================  ==========  ==========================================================
Module                    Worst (ps)  Path
========================  ==========  ==========================================================
``u_equalizer``           +6.0        ``u_lms.level[0]`` to ``u_lms.g_slot[*].entry0[13]``
``u_cordic_vector1``      +18.5       one CORDIC pair stage (``g_pair[k]`` to ``g_pair[k+1]``)
``u_cordic_vector0``      +18.7       the same stage of the other port
``u_fft_engine``          +38.4
``u_chan_estimator``      +54.8       ``step`` to ``level_high``
``u_sco_tracker``         +62.9
``u_separator``           +74.2
========================  ==========  ==========================================================

The longest RTL path is the LMS update in ``lms_update``: the step-scaled error is added to the
table entry and saturated in one cycle, and synthesis builds the add as a ripple of 13 full
adders (``level[0]`` at 69 ps, the last carry at 657 ps, the entry at 847 ps of 853 ps). The
vectoring CORDIC stages do two iterations per register, about 25 cells deep. These paths meet
timing now, but they have less margin than the clock tree's skew is likely to take, so their
owners should look at them first. The FFT centre, with the read and write shuffles and the
twiddle multipliers, has 38 ps to spare.

Centre
------

The centre between the macro rows runs from x = 93.5 to 216.3 um and y = 85.1 to 165.0 um
(9,818 um2). It holds 28,437 cells, 4,194 um2, for a density of 42.7%. The router's estimate of
the whole placed design (``flow/report_centre.tcl``)::

  [INFO GRT-9041] The design will route. The tightest area, (208.6, 36.5) (210.9, 38.8) um,
  asks for 103% of what detailed routing fills with ease; 0% of the die asks for over 100%

The tightest spot lies beside the lower channel-table macro, outside the centre, and no part of
the centre is over capacity. Global placement ended at an overflow of 0.099 with a target
density of 0.62.

Checks
------

The placed netlist, with its scan flops, repair buffers and resized cells, was proved equal to
the RTL with ``scan_en`` held at 0 (``make equivalence-place``, 52 s), and so was the synthesized
netlist (``make equivalence``). ``make check-floorplan`` passed on the placed DEF: 9,974 scan flops, every clock gate's test
enable on ``scan_en``, the ten macros in the orientations of the floorplan, the notch free of
cells, wires and pins. ``signoff run --early`` on the first placement failed only its ``sdc``
check, because the sign-off configuration gives no port limits for ``rst_n``, the clock drivers
and the shift mode. These were first kept in a file of their own under ``constraints/`` and
now stand as ``[[timing.port]]`` entries in ``signoff/jilin_irx.toml``. With them added, the
early run on the current placement gave SIGNOFF PARTIAL (lock, placement, exceptions,
constrained and sdc passed) in 3.5 minutes.

The flow was also fed four faults to see it stop: a misspelt sample port and a bus without its
output delay in a copy of the constraints (``STA-0366`` and three ``check_setup`` findings, the
build stopped after the floorplan), an SRAM grid without its M4 to M5 vias (``PSM-0069``), and
two bank units pushed into each other (``MPL-0041``).

A first trial through the clock tree (``make cts``) read the constraints again after the tree,
with reference pins from it. Setup then opened at -20.5 ps on the LMS path above and closed at
+17.1 ps after repair. Hold opened at -60 ps on the sample pin registers, whose inputs have a
minimum delay of 0 against the tree's latency, and 759 hold buffers closed it at +10.8 ps in
the flow's own timing of both corners.

Not checked
-----------

Clocks are ideal in the figures above, so skew, the 60 ps SRAM lead and hold are not judged. The scan chains are
not stitched yet, and the SI pins sit on ``scan_en``. The fast corner was loaded but only the slow
corner was read. The two-butterfly netlist was not placed.
