First whole sign-off run
========================

The first routed layout (``route_first.rst``, flow at commit ``9b5d3de``) went through the
whole sign-off run in both modes, at SS, TT and FF, with ``signoff run
signoff/jilin_irx.toml -D layout=<copy of the final DEF and GDS> -j 6``. It took 62 minutes.
The verdict was SIGNOFF FAIL: 25 checks passed, and ``ir``, ``electrical``, ``sdc`` and
``record`` failed.

Figures
-------

===============================  ==========================
Figure                           Value
===============================  ==========================
Setup slack, func, SS            +23.4 ps
Hold slack, func, FF             +9.3 ps
Setup slack, shift, SS           +515.5 ps
Clock latency, clk, SS           257.7 ps
Clock skew / port skew           20.8 ps / 14.7 ps
Clock-pin slew, TT               27.0 ps
Placed cells                     60,559 (10 macros)
Power, workload                  90.6 mW (85.9 mW macros)
Static drop                      3.72% VDD, 4.14% VSS
Router and DRC violations        0 and 0
Coverage, lines and branches     98.9% and 98.1%
Mutants caught                   29 of 30, and 20 of 20 in control
===============================  ==========================

Failures
--------

The report's lines::

  FAIL  ir           0 of 2 items passed
          fail drop/VDD: 3.7203 % (at most 3), 26 mV at sram_clock_0_5 (116.64, 1.89)
          fail drop/VSS: 4.1386 % (at most 3), 29 mV at sram_clock_0_5 (116.64, 1.62)
  FAIL  electrical   12 of 13 items passed
          fail port_buffers: 2 ports meet logic with no buffer or pad between: ahb_hwdata[0], ahb_hwdata[1]
  FAIL  sdc          19 of 23 items passed
          fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 4 more: no [[timing.port]] gives input_ns
  ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for jilin_irx: run once with --record, and commit it

The drop is worst at the south edge of the die, under the lower macro row, where the
nearest feed point of the chip's 50 um bump pattern lies furthest away and the SRAMs draw
most of the current. The two bus inputs met logic directly because port buffering passed
over inputs whose only loads were registers of the bridge. The scan ports had limits in
``shift`` but none in ``func``, where the constraints still give them delays.

What followed
-------------

The configuration now gives the scan ports limits in ``func`` (commit ``8231f55``), and the
flow buffers every input that port buffering passed over. The grid under the macro rows is
the open item for the drop. The record row is written by the next whole run, with
``--record``.
