Release 2.0
===========

Release 2.0 is commit ``833f518``: the speed grade 1G25, release 1.1's RTL laid out anew at
800 ps (``speed_grade.rst``). It was cloned into a new folder with an empty build folder,
and three commands ran there one after the other on the machine's 15 cores, the tools
pinned to eight of them, beside other runs:

=================================================================  ==========  ======================================
Command                                                            Time        Result
=================================================================  ==========  ======================================
``make signoff``                                                   134 min     SIGNOFF PASS on all three levels; exit 2 on the listed utilization miss
``make g25-check-handoff``                                         7 min       every view built and checked, exit 0
``signoff run signoff/jilin_irx_1g25.toml --release``              33 min      SIGNOFF PASS at the release bars
=================================================================  ==========  ======================================

What ``make signoff`` did
-------------------------

It built release 1.0 from its RTL to GDS and ran its whole sign-off: SIGNOFF PASS, 29
checks passed, ``record`` 17 of 17, and its own checks passed. It then ran release 1.1's
ECO on that layout and its whole sign-off: SIGNOFF PASS, 31 checks passed, ``record`` 19
of 19, and its own checks passed (all eight chains shifted, 1,448 to 1,575 flops and 105,
and the final netlist equivalent to the patched RTL). Both releases thus still build and
sign off as released.

It then synthesized release 1.1's RTL at 800 ps, laid it out to GDS with the speed
grade's settings and ran the whole sign-off of ``signoff/jilin_irx_1g25.toml``::

  PASS  slack        36 of 36 items passed
  PASS  frozen       4 of 4 items passed          (ports, pins, pin order, outline: 0 changes)
  PASS  rtl          7 of 7 items passed
          note: not a full proof: 13 of 33302 compare points rest on 20000 random cycles
          (u_sco_tracker.product_high[16], u_sco_tracker.product_low[10], ... and 10 more)
  PASS  record       19 of 19 items passed
  SIGNOFF PASS jilin_irx_1g25: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its final DEF and netlist are byte for byte those of run G4 in the build folder, and its
GDS holds the same layout (KLayout's layout comparison), differing only in dates of the
header records. The own checks on its layout passed: four-state reset, SLVT share
14.50% (9,285 of 64,016 cells), all eight chains shifted (1,487 or 1,488 flops on
``clk`` and 105 on ``hclk``), the GDS holds the kit's layers only, the final netlist is
equivalent to the RTL (``EQUIVALENT (exit 0)``), and 13 cycles from SRAM read to
write-back. The utilization check ran last and failed as listed. In this run it found
no placed DEF, since the make include named the placed DEF after the check that needs
it (mended in ``b6634aa``); run afterwards in the same folder on the placed DEF of this
build (``make g25-placed-def g25-check-utilization``) it read the listed miss::

  start:  cells 8907 um2, macros 16822 um2, utilization 47.73%
  FAIL starting utilization 47.73% is not 47% to within 0.5 points

What ``make g25-check-handoff`` did
-----------------------------------

It built every view from the speed grade's final database into ``build/1g25/handoff``.
The abstract, both timing models and the netlist carry the same 204 signal pins, the
abstract check passed on the DEF and GDS (outline 250.668 by 250.020 um with its notch,
206 pins in the stated order) and refused its four doctored inputs, and the GDS holds the
kit's layers only. The timing models agreed with the block's own timing in all 32 port
groups within 3 ps, and the check refused its three bad inputs.

The release run
---------------

Its report says ``release: true`` and lists no check as not run::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  slack        36 of 36 items passed
  PASS  frozen       4 of 4 items passed
  PASS  gatesim      24 of 24 items passed, 1675 s
  PASS  ir           2 of 2 items passed, 1875 s
  PASS  drc          3 of 3 items passed, 2010 s
          note: the deck ran on 136 of the die's 676 windows; --seed draws others
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS jilin_irx_1g25: 30 passed; not applicable: antenna, rebuilt, levels, faults

``signoff/pending`` holds one row of the project's own, the starting utilization; the
sign-off command's own checks have nothing pending.

Figures
-------

=====================================  ======================  ======================
Figure                                 Release 2.0             Release 1.1
=====================================  ======================  ======================
Period of ``clk``                      800 ps                  941 ps
Setup at SS, ``func``                  +20.439 ps              +14.702 ps
Hold at FF                             +9.557 ps               +9.171 ps
Setup in ``shift`` at SS               +404.342 ps             +551.2 ps
Port skew, clock skew                  7.4 ps, 15.9 ps         not recorded here
SLVT share, final layout               14.50%                  0%
Power at TT, workload                  105.947 mW              90.743 mW
Leakage at TT                          1.411 mW                1.311 mW
Static drop, VDD and VSS               1.35%, 1.61%            1.17%, 1.35%
Synthesized and placed cells           56,701 and 64,016       56,737 and 64,150
Coverage, lines and branches           98.87%, 98.47%          98.97%, 98.55%
Mutants, all and control               100%, 100%              100%, 100%
=====================================  ======================  ======================

Release 1.1's figures are those of its own release run (``release_1_1.rst``), and the
cell counts are sign-off's. The power and drop rest on the limits' macro
power and the kit's typical-only SRAM views, so they are estimates.

DRC draws
---------

The release run's DRC deck ran on its default draw of 136 windows with no judged
violation. Three more draws (``--only drc --seed N``, each with its own ``--out``) ran on
the GDS of the build folder, whose layout the release run rebuilt (same DEF and netlist,
and a GDS that KLayout finds equal). They ran with ``-j 3``
beside the release run and the CI run, seeds 1 and 2 one after the other at first.
``scripts/drc_windows.py`` counts the windows::

  .../signoff_release: 136 windows drawn, 136 distinct, 136 not drawn before
  build/1g25/drc_seed1: 136 windows drawn, 136 distinct, 64 not drawn before
  build/1g25/drc_seed2: 136 windows drawn, 136 distinct, 41 not drawn before
  build/1g25/drc_seed3: 136 windows drawn, 135 distinct, 33 not drawn before
  build/1g25/drc_seed4: 136 windows drawn, 136 distinct, 13 not drawn before
  build/1g25/drc_seed5: 136 windows drawn, 135 distinct, 14 not drawn before
  build/1g25/drc_seed6: 136 windows drawn, 135 distinct, 9 not drawn before
  build/1g25/drc_seed7: 136 windows drawn, 136 distinct, 10 not drawn before
  all: 320 of 676 windows

Seeds 1 and 2 took 78 and 113 minutes and found no judged violation (238,915 and
238,758 markers of the rules that stock blocks break too). Seed 3 did not finish beside
the release run; it ran again alone on the same GDS with ``-j 6`` (``signoff run
signoff/jilin_irx_1g25.toml --only drc --seed 3 -j 6 --out build/1g25/drc_seed3``) and
passed in 1,337 s with no judged violation (231,232 markers in 15 such rules). Four
draws beyond the three that the release asks for (seeds 4 to 7, two at a time with ``-j
7``) each passed in 29 to 32 minutes with no judged violation (233,523 to 237,137 such
markers). The draws favour the same windows, so the later seeds added 9 to 14 windows
each. The eight draws checked 320 of the 676 windows; the other 356, the notch's among
them, were not checked.
