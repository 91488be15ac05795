Routed layout against sign-off
==============================

The routed layouts of runs 7 and 8 were judged by ``signoff run signoff/jilin_irx.toml
--only slack,electrical,clocks,sdc,constrained``, which took 14 and 17 minutes on eight
cores. Both read the final DEF, ``build/flow/jilin_irx_final.def``.

Results
-------

=============  ===========================  ===========================
Check          Run 7                        Run 8
=============  ===========================  ===========================
slack          pass, +23.4 ps, hold +9.3    pass, +31.0 ps, hold +9.7
electrical     fail, 2 ports unbuffered     pass
clocks         pass                         pass
constrained    pass                         pass
sdc            fail, scan ports             fail, scan ports
=============  ===========================  ===========================

Setup is read at SS in ``func``, hold at FF, where it is tightest. In ``shift`` the worst
setup slack of run 7 is 516 ps, and hold is the same as in ``func``.

Port buffers
------------

Run 7 failed ``electrical`` on two inputs::

  fail port_buffers: 2 ports meet logic with no buffer or pad between: ahb_hwdata[0], ahb_hwdata[1]

The flow's port buffering passed over these two, which drive their ``AO32x1`` gates
straight from the pins from global placement on. A step after global placement
(``flow/port_buffers.tcl``) now finds every switching input without a buffer of its own
and gives it one. It buffered these two in run 8, and ``electrical`` passed.

Scan ports in ``func``
----------------------

Both runs failed ``sdc`` on the scan ports::

  fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 4 more: no [[timing.port]] gives input_ns
  fail load/func: scan_out[0], scan_out[1], scan_out[2] and 5 more: no [[timing.port]] gives load_ff

The chains now drive ``scan_out`` and take ``scan_in``, so these ports have paths in
``func`` too, and the sign-off configuration gave limits for them only in ``shift``. The
constraints give them 30% of the period each way (282 ps on ``clk``, 900 ps on ``hclk``),
a 5 fF load and the common driver. The configuration now has entries of its own for them
in ``func``, and ``sdc`` passed on run 13 (``grid_drop.rst``).

Hold in the ECO stage
---------------------

The ECO stage of run 7 read setup at +58.5 ps and hold at -40.5 ps after extraction. Its
repair resized 4,692 cells, found no hold fault, and the design was routed again, which
left setup at +23.7 ps. Sign-off read +9.3 ps of hold on the result. The stage's timer had
seen none of the extracted parasitics, so every wire counted as empty (``STA-9772``).
The worst path was ``scan_in[1]`` into the first flop of chain 1, whose clock arrives
35 ps after the mean that the input delay counts from. The stage now writes the extracted
parasitics to a SPEF file and reads it back before it times anything. In run 9 it then
read +25.9 ps and +10.1 ps, and left the layout as routed.

Not checked
-----------

Routing, DRC and LVS were left to the whole sign-off run. The SRAM views are typical
only, so the slacks of paths into and out of the macros are estimates.
