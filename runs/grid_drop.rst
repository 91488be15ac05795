Supply grid and static drop
===========================

The supply enters the block on its M8 straps, which the chip's M9 grid feeds at its bumps.
The sign-off configuration models each bump as feed points on the straps, and the drop
limit is 3% of the supply on each rail. This record covers the grid change that the drop
called for and the global routing overflow that followed it (runs 9 to 13).

Drop on the first grid
----------------------

On run 9, with the first grid and one feed point for each bump of a 50 um array whose
nets alternate (11 VDD and 10 VSS points), sign-off read::

  PASS  power        4 of 4 items passed, 823 s
  FAIL  ir           0 of 2 items passed, 1076 s
        fail drop/VDD: 3.7889 % (at most 3), 26.5 mV at sram_clock_0_5 (116.748, 1.89)
        fail drop/VSS: 4.139 % (at most 3), 29 mV at sram_clock_0_5 (116.748, 1.62)
  figures: power_mw=90.566

The drop was spread over the whole L, 13 to 29 mV, and lowest near the west edge, where
little logic sits. It was not one weak spot but the grid as a whole.

Finding the weak layers
-----------------------

We rebuilt only the grid of the run 9 database and timed its drop with the layout tool's
own analysis at TT, which takes the default activity (193 mW) and so reads higher than
sign-off. The sources were either one 1.6 um square point for each bump, as above, or a
16 um pad for each bump with the bumps of each net 50 um apart. Each step below keeps the
one before it.

================================================  ===============  ===============
Grid                                              1.6 um points    16 um pads
================================================  ===============  ===============
First grid                                        12.8%            8.9%
M8 2 um wide every 6 um, not 1.6 um every 21.6    10.8%            4.7%
M7 pairs every 5.4 um, not 10.8 um                7.9%             3.5%
M5 pairs every 2.7 um, not 5.4 um                 6.8%             2.6%
M6 pairs every 2.7 um as well                     6.4%             not run
================================================  ===============  ===============

A single feed point pushes a bump's whole current into one strap, and M8 and M7 then
carry it sideways. Denser M8 and M7 straps spread it. The denser M5 straps double the
stacks from M5 down to the M2 rails, which gave the largest single gain once the upper
layers were strong. Denser M6 gained little for its cost in tracks, so M6 stays at
5.4 um. The grid of ``flow/pdn.tcl`` now has M5 and M7 pairs every 2.7 and 5.4 um and M8
straps 2 um wide, the widest that the rules allow, with 1 um between them. M8 carries no
signals, so the straps cost no routing, while those of M5 and M7 take about an eighth
and a fifth of those layers.

The feed points also changed. A bump's pad is about 16 um wide and touches every strap
of its net beneath it, so each bump is now modelled as the two or three points where
those straps pass under its pad (29 for VDD and 26 for VSS).

Overflow after the change
-------------------------

The denser straps left global routing with small overflows at the edges of the macro
rows, each in a different place from run to run:

=====  ==============================================  ========  =================================
Run    Change                                          Overflow  Where
=====  ==============================================  ========  =================================
10     denser grid                                     1         M3, below A_2 in the centre
11     M3 keeps 80% of its tracks, not 75%             5         M6, over the east edge of B_0
12     global placement kept out of the gaps           2         M6, over the west edge of A_2
13     M6 keeps 90% of its tracks, not 85%             0
=====  ==============================================  ========  =================================

In run 11 the nets over ``B_0`` joined cells that global placement had put in the 8 um
gap between the lower units and in the strip between the notch and ``A_0`` (for example
``_086387_`` at x = 90.2 um and ``_086298_`` at x = 141.0 um, both at y = 25.9 um) to the
pins of ``B_0``. No pins face those gaps, so soft blockages in ``flow/macros.tcl`` now
keep global placement out of them. A hard blockage failed (``DPL-0033``), because the
rows in the gaps already hold their taps. The remaining overflow was on M6, the only
horizontal layer over the macros, where wires from the west of the block cross the upper
macro row, and it went away when M6 kept more of its tracks. Every one of these runs
routed in detail without a violation.

Sign-off on run 13
------------------

``signoff run signoff/jilin_irx.toml --only slack,electrical,clocks,sdc,constrained,grid,ir,power``
took 20 minutes and passed all eight checks::

  PASS  ir           2 of 2 items passed, 1184 s
        note: static, with ideal supplies: VDD at the 29 points of power.sources; VSS at the 26 points of power.sources
  figures: power_mw=90.578 period_ns=0.941 setup_slack_ns=0.022663 hold_slack_ns=0.008909 timed_endpoints=43418

===========================  ===============  ===============
Figure                       Run 9            Run 13
===========================  ===============  ===============
Drop on VDD                  3.79%            1.17%
Drop on VSS                  4.14%            1.35%
Power, workload at TT        90.6 mW          90.6 mW
Setup at SS                  not read         +22.7 ps
Hold at FF                   not read         +8.9 ps
Clock skew, port skew        not read         13.3 ps, 6.6 ps
Clock-pin slew at TT         not read         27.2 ps
===========================  ===============  ===============

The worst setup paths are in the vectoring CORDICs, from one pair stage to the next
(``u_cordic_vector0.g_pair[3].y_q[14]`` to ``g_pair[4].y_q[12]``), as at placement.

Other checks on run 13
----------------------

============================================  =============================================
Check                                         Result
============================================  =============================================
Final netlist against the RTL, ``scan_en`` 0  equivalent (``make equivalence-final``)
Placed netlist against the RTL                equivalent (``make equivalence-place``)
Chains traced in the final database           same order and parity as stitched
                                              (``make scan-chains``)
Shift through every chain, final netlist      pass (``scripts/scan_shift.sh``, 1.7 min)
Floorplan and scan targets, placed DEF        pass (``make check-floorplan``)
Early sign-off on the placed DEF              partial, 5 of 5 checks passed
============================================  =============================================

The chain file of the stitching is ``build/flow/jilin_irx_scan_chains.txt`` and that traced
from the final database ``build/flow/jilin_irx_final_scan_chains.txt``. Each chain starts
with a line ``chain N CLOCK scan_in[N] scan_out[N] LENGTH OUT_PARITY``, and each flop
follows with its position from ``scan_in``, its parity and its name as in the DEF. Every
flop drives the next from its inverting output, so the flop at position k holds the bit
shifted in inverted k times, and ``scan_out`` shows the bit inverted LENGTH times. The
first stage of each of the five synchronizers is followed in its chain by its own second
stage, so no chain ends on one.

=====  =====  =======  ======
Chain  Clock  Flops    Parity
=====  =====  =======  ======
0      clk    1,410    0
1      clk    1,411    1
2      clk    1,410    0
3      clk    1,411    1
4      clk    1,410    0
5      clk    1,411    1
6      clk    1,411    1
7      hclk   100      0
=====  =====  =======  ======

Not checked
-----------

The SRAM views give no current of their own, so the drop counts the 5 and 8 mW per macro
that the specification gives, and the figures are estimates.
