Release 1.0
===========

Release 1.0 is commit ``3a502e3``. It was cloned into a new folder with an empty build
folder, and three commands ran there one after the other on the machine's 15 cores:

=========================================================  ==========  ==============================
Command                                                    Time        Result
=========================================================  ==========  ==============================
``make signoff``                                           50.5 min    SIGNOFF PASS, own checks pass
``make check-handoff``                                     7.7 min     every view built and checked
``signoff run signoff/jilin_irx.toml --release``           42.5 min    SIGNOFF PASS at the release bars
=========================================================  ==========  ==============================

``make signoff`` synthesized the RTL, laid it out to GDS, ran the whole sign-off (29 checks
passed, the lock among them) and the project's own checks: the four-state reset, SLVT share
0%, all eight scan chains shifted, 13 cycles from SRAM read to write-back, and 47.27%
starting utilization. Its final DEF is byte for byte that of layout run 15
(``signoff_run4.rst``), and its GDS has the same cells and shapes, differing only in the
dates that the GDS header carries. ``make check-handoff`` built every view from that
database and passed the abstract check, the timing model check (every port group within
1.1 ps at SS and FF) and their refusals of doctored inputs, with the figures of
``handoff.rst``. The release run then gave::

  PASS  mutants      2 of 2 items passed, 2062 s
  PASS  drc          3 of 3 items passed, 2472 s
  PASS  ir           2 of 2 items passed, 2538 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS jilin_irx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report says ``release: true`` and lists no check as not run. Nothing stands in a
pending list.

Figures
-------

``record`` compared 17 figures with ``runs/signoff.csv`` and found each equal to the
recorded value. The table sets the release run beside the record and the README.

===============================  ==================  =====================  =====================
Figure                           ``signoff.csv``     Release run            README before
===============================  ==================  =====================  =====================
Setup slack, func, SS            +31.259 ps          +31.259 ps             +31.3 ps
Hold slack, FF                   +9.503 ps           +9.503 ps              +9.5 ps
Setup slack, shift, SS           not recorded        +552.3 ps              +552.3 ps
Symbol latency                   6,246 cycles        6,246 cycles           6,246 cycles
Symbol output                    2,048 cycles        2,048 cycles           2,048 cycles
Synthesized cells                55,035              55,035                 not given
Placed cells                     not recorded        61,374                 61,374
Die area                         62,672 um2          62,672 um2             not given
Cell area                        9,304.4 um2         9,304.4 um2            not given
Wire length                      530,242 um          530,242 um             not given
Power, workload                  90.729 mW           90.729 mW              90.7 mW
Static drop, VDD / VSS           not recorded        1.17% / 1.35%          1.17% / 1.35%
Coverage, lines / branches       not recorded        98.94% / 98.15%        98.9% / 98.1%
Mutants, all / control           not recorded        30 of 30 / 20 of 20    29 of 30 / 20 of 20
Router and DRC violations        not recorded        0 / 0                  0 / 0
===============================  ==================  =====================  =====================

The README's mutant figure was that of run 14, before the SRAM models caught the packer's
``pk_we`` mutant. The README now gives the release run's figures.

What the release leaves out
---------------------------

The release bars judge what the whole run judges. Every figure that touches the SRAMs rests
on their typical-only views and is an estimate. The DRC deck ran on the 136 windows that the
default draw gives, and three more draws on the same layout are in ``drc_windows.rst``. LVS
traced the GDS's metal to the cells' pins, since the kit has no LVS deck. The timing models
were compared with the block's own timing, not with flat timing in a chip.
