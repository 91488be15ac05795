SCO ramp from the elapsed sample count
======================================

The second review of the plan (R12 in ``doc/design_review.rst``) asked whether the SCO ramp
allows for the guard interval. Up to run 13 the equalizer took the ramp as
``(n + 1) * sigma``, with SCO_GAIN folding in one data period of 4,652 samples. That holds
only if every data symbol, the first after the preambles included, starts one data period
after the last. This record covers the model run that showed the fault, the RTL change and
the layout that followed it (run 14).

Model run
---------

The frame was eight preambles and 20 QPSK data symbols at 40 ppm, with guards of 1,832
samples before the frame-control symbol, 756 before the next two and 556 after them. We
took the mean equalized phase error on port 0, bins 1,800 to 2,047, for each symbol
(``python3 -m model.selftest``, check ``guards``, and the same frame through the old ramp
in a scratch copy of the model):

=====================================================  ===================
Ramp                                                   Mean error, degrees
=====================================================  ===================
``(n + 1) * sigma``, one data period (runs 1 to 13)    7.7 to 15.6
``t * sigma``, guard registers as in the frame          at most 0.28
``t * sigma``, registers as if every guard were 556     8.65 (refused)
=====================================================  ===================

The error of the old ramp stands rather than grows, so QPSK still decodes, but it is too
large for the 1,024-QAM of a tone-mapped payload. The self-test sends this frame's
preambles at three times the data amplitude, because at the normal amplitude one preamble
pair measures the slope only to about 0.5%, which alone reaches 4.2 degrees by symbol 19.

RTL change
----------

The packer now counts elapsed samples over every symbol it starts and adds the guards from
GUARD_START and GUARD_PAYLOAD. Each buffer carries its symbol's count to the back end, and
the equalizer forms ``t * sigma`` radix 8 over eight cycles from ``ctx_start``, where it
formed ``(n + 1) * sigma`` in seven. The first data bin is still taken in cycle 14, so no
bin waits and the symbol latency stays at 6,246 cycles. An assertion in the equalizer
states that no bin is taken while the product is being formed. Synthesis gave 55,045 cells
and 10,244 registers, against 54,277 and 9,974 before. The widest new paths had 115 to
171 ps to spare at SS in the synthesized netlist without wires.

Layout, run 14
--------------

The layout was rebuilt from synthesis with the scripts and outline of run 13 (``make gds``
at commit ``8683bfc``, whose RTL is that of ``26a55c6``).

=========================================  ==============  ==============
Figure                                     Run 13          Run 14
=========================================  ==============  ==============
Placed cells (10 macros)                   60,851          61,384
Standard cells and macros                  25,991 um2      26,126 um2
Utilization over the L                     48.2%           48.5%
Global routing overflow                    0               0
Router violations after detailed routing   0               0
Setup at SS, sign-off ``slack``            +22.7 ps        +31.3 ps
Hold, sign-off ``slack``                   +8.9 ps         +9.5 ps
=========================================  ==============  ==============

Cells, areas and utilization are those of ``make layout-report`` on each final database.
The run 14 slacks come from ``signoff run --only slack,electrical,clocks,sdc,constrained,
exceptions,placement,macros,grid,routing,antenna`` on a copy of the final DEF and GDS,
which passed all ten checks in 23 minutes (``antenna`` is N/A, as the kit has no antenna
rules). The flow's own extracted timing before the ECO read +25.5 ps and +9.7 ps, so the ECO
stage had nothing to repair. The whole run on this layout is in ``signoff_run3.rst``.
