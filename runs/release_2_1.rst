Release 2.1
===========

Release 2.1 is commit ``e1a91a3``: the speed grade's production layout, with the area
recovery patch, 43 clusters of spare cells and the leakage recovery stage
(``recovery.rst``). The commit was cloned into a new folder with an empty build folder
(a real folder, not a link), with a copy of the locked files beside the clone for the
sign-off command's ``lock`` check, and these commands ran there on the machine's 15 cores:

=====================================================================  ==========  =============================================================
Command                                                                Time        Result
=====================================================================  ==========  =============================================================
``make signoff``                                                       129 min     SIGNOFF PASS on all four levels; exit 2 on the two listed utilization misses
``make recovery-check-handoff``                                        4.5 min     every view built and checked, exit 0
``signoff run signoff/jilin_irx_1g25_recovery.toml --release -j 12``   21 min      SIGNOFF PASS at the release bars, 30 passed
three DRC draws, ``--only drc --seed N -j 4`` (N = 4, 5, 6)            20 min      each passed, no judged violation
=====================================================================  ==========  =============================================================

``make signoff`` ran alone (2 h 9 min wall, 988% CPU, 10.5 GB at most). The view checks
ran once the last of its layouts and release 2.1's sign-off run had ended, while release
1.1's sign-off run, the last of ``make signoff``, was still going on five other cores;
the release run started after ``make signoff`` had ended. ``--out
build/signoff/jilin_irx_1g25_recovery_release`` kept the release run's reports apart from
those of ``make signoff``, whose run of the same configuration writes the default folder.

What ``make signoff`` did
-------------------------

Phase one built the four layouts side by side on five cores each, in about 15 minutes: release
1.0 from its RTL to GDS and release 1.1's ECO on it (cores 0 to 4), release 2.0 (5 to 9)
and release 2.1 (10 to 14). Phase two ran the whole sign-off runs at ``-j 5`` side by
side, each followed by the project's own checks on its layout:

=======================================  =========================================================  ================================================
Level                                    Sign-off                                                   Own checks
=======================================  =========================================================  ================================================
``jilin_irx`` (1.0)                      SIGNOFF PASS, 28 passed, ``record`` 17 of 17               all passed (utilization 47.27%)
``jilin_irx_sco`` (1.1, after 1.0)       SIGNOFF PASS, 30 passed, ``record`` 19 of 19               all passed
``jilin_irx_1g25`` (2.0)                 SIGNOFF PASS, 29 passed, ``record`` 19 of 19               all passed but the listed utilization, 47.73%
``jilin_irx_1g25_recovery`` (2.1)        SIGNOFF PASS, 29 passed, ``record`` 19 of 19               all passed but the listed utilization, 47.77%
=======================================  =========================================================  ================================================

``lock`` was not applicable in these four runs, since the clone has no locked files beside
it under the name that the command looks for; the release run below compared them. Each
run's figures equal its rows in ``runs/signoff.csv`` to the digits stored there (15, 17,
17 and 17 rows, compared by a short script on the four ``report.json`` files), so releases
1.0, 1.1 and 2.0 still build and sign off as released. Release 2.1's figures are those of
run V4: setup +11.011 ps, hold +9.604 ps, shift +370.371 ps, 105.994 mW, 56,162
synthesized and 64,667 placed cells, 554,703 um of wire. ``make recovery-layout-picture``
on this build wrote ``runs/layout_2_1.png`` byte for byte as committed.

Release 2.1's own checks in ``make signoff``::

  RESET CHECK PASS                                   (final netlist, RTL and synthesized netlist)
  SLVT share 5.60%, limit 14.49%
  chain 0: 1486 flops ... chain 7: 109 flops         SCAN SHIFT PASS (all eight chains, spares in)
  build/recovery/flow/jilin_irx_final.gds: every layer with shapes is in the kit's layer map
  Verdict: EQUIVALENT (exit 0)                       (final netlist against the patched RTL)
  fft_read_to_writeback_cycles 13 (limit 14)
  spares: 43 clusters, 989 cells, 93.4 um2
  spare flops: 82 on 'clk', 4 on 'hclk', hclk in clusters 0, 1, 9, 15
  spare reach: logic cell load_slew7752 is farthest, 27.8 um from cluster 30
  check_floorplan: passed
  standard cells at SS: 0.3520 mW over 194934 instances (SLVT 0.1817 mW), limit 0.5000 mW
  start:  cells 8834 um2, macros 16822 um2, utilization 47.77%
  FAIL starting utilization 47.77% is not 47% to within 0.5 points

The utilization check runs last, and its listed miss, with release 2.0's, gives the exit
status 2; no other target failed.

Final files of this build (MD5), for later rebuilds to compare with::

  8e0063535ca83ed05070f2f9b9e2c7e6  build/flow/jilin_irx_final.def          (1.0)
  3b2fd9897fb82c5e96cbe4ce96505cc9  build/eco/flow/jilin_irx_eco.def        (1.1)
  37013e1a233937eb30a4337ccae189f7  build/1g25/flow/jilin_irx_final.def     (2.0)
  45f789a9ed2fbcae5fd7dbf619c63a22  build/recovery/flow/jilin_irx_final.def (2.1)
  af65797a86d58c667c417f1db20e212d  build/recovery/flow/jilin_irx_final.v   (2.1)

What ``make recovery-check-handoff`` did
----------------------------------------

It built every view of release 2.1 into ``build/recovery/handoff`` (GDS, LEF, Liberty at
SS and FF, each corner in a session of its own and from the constraints without
``set_driving_cell``, netlist, SPEF, SDC of both modes, pin order) and checked them:
``check_views`` passed; the abstract check found the outline of 250.668 by 250.020 um
with its notch and 206 pins equal in the abstract, the DEF and the GDS, 204 signal pins in
the stated order, and refused its four bad inputs; the timing models agreed with the
block's own timing in all 32 port groups within 3 ps (worst 1.79 ps, scan inputs' setup
at FF), and the check refused its three bad inputs; the GDS holds the kit's layers only.
``make g25-handoff`` then built release 2.0's views in the same build: release 2.1's
abstract and pin order file are byte for byte release 2.0's.

The release run
---------------

Its report says ``release: true`` and lists no check as not run (20 min 36 s wall,
13.9 GB at most)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  bench        16 of 16 items passed, 106 s
  PASS  equiv        6 of 6 items passed, 173 s
  PASS  slack        36 of 36 items passed, 174 s
  PASS  frozen       4 of 4 items passed, 186 s
  PASS  coverage     3 of 3 items passed, 205 s
  PASS  lvs          7 of 7 items passed, 329 s
  PASS  rtl          7 of 7 items passed, 512 s
          note: not a full proof: 13 of 33064 compare points rest on 20000 random cycles
  PASS  power        4 of 4 items passed, 833 s
  PASS  ir           2 of 2 items passed, 1046 s
  PASS  gatesim      24 of 24 items passed, 1174 s
  PASS  mutants      2 of 2 items passed, 1204 s
  PASS  drc          3 of 3 items passed, 1227 s
          note: the deck ran on 136 of the die's 676 windows; --seed draws others
          note: 233753 markers lie in 15 rules that stock blocks break too, and are not judged
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  figures: ... synth_cells=56162 cell_area_um2=9622.1 wire_length_um=5.547e+05
    power_mw=105.99 period_ns=0.8 setup_slack_ns=0.011011 hold_slack_ns=0.009604 ...
  SIGNOFF PASS jilin_irx_1g25_recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its items read: drop 1.4977% on VDD (10.5 mV at ``clkbuf_leaf_4_clk``) and 1.659% on VSS
(11.6 mV at ``clkbuf_3_3_0_clk``); coverage 98.864% of lines (2,002 of 2,025) and 98.464%
of branches (1,154 of 1,172); mutants 30 of 30 and 20 of 20 caught; goals power 105.99
mW (at most 106.25) and leakage 1.3438 mW (at most 1.381); setup in ``shift`` at SS
+370.371 ps. ``rtl`` paired every register with no ``[[retimed]]`` entry. Each of its 105 figures equals that of
``make signoff``'s run above but the RTL simulation's run time, and its 17 recorded figures equal
the rows recorded from run V4.

``signoff/pending`` holds the project's two rows of the starting utilization, release
2.0's and release 2.1's; the sign-off command's own checks have nothing pending.

Figures
-------

=====================================  ======================  ======================  ======================
Figure                                 Target                  Release 2.1             Release 2.0
=====================================  ======================  ======================  ======================
Setup at SS, ``func``, 5% OCV          met at 800 ps           +11.011 ps              +20.439 ps
Hold at FF                             met                     +9.604 ps               +9.557 ps
Setup in ``shift`` at SS               met at 10 ns            +370.371 ps             +404.342 ps
Starting utilization over the L        47% within 0.5 points   47.77% (listed miss)    47.73% (listed miss)
Standard-cell leakage at SS            at most 0.50 mW         0.352 mW                0.662 mW
SLVT share, final layout               below 14.50%            5.60% (3,624 cells)     14.50% (9,285 cells)
Power at TT, workload                  at most 106.25 mW       105.994 mW              105.947 mW
Leakage at TT, sign-off                at most 1.381 mW        1.344 mW                1.411 mW
Static drop, VDD and VSS               3% per rail             1.50%, 1.66%            1.35%, 1.61%
Spare cells                            a cluster within 30 um  43 clusters, 989 cells  none
Synthesized and placed cells           none                    56,162 and 64,667       56,701 and 64,016
Symbol latency, read to write-back     6,400 and 14 cycles     6,246 and 13            6,246 and 13
SCO error, 1,024-QAM bins              at most 500 mdeg        333 mdeg                333 mdeg
Coverage, lines and branches           90%                     98.86%, 98.46%          98.87%, 98.47%
Mutants, all and control               26 of 30, 14 of 20      100%, 100%              100%, 100%
=====================================  ======================  ======================  ======================

Sign-off's power groups at TT on the workload, from the release run's figures, beside
release 2.0's (``recovery.rst``):

=============  ============  ============
Group (mW)     Release 2.0   Release 2.1
=============  ============  ============
internal       36.45         36.536
switching      2.126         2.154
leakage        1.4115        1.3438
clock          1.531         1.719
sequential     1.702         1.708
combinational  1.777         1.624
macro          100.94        100.943
total          105.947       105.994
=============  ============  ============

The spares'
86 flops carry 82 ``clk`` and 4 ``hclk`` clock pins; the power target is release 2.0's
power plus their own clock power by the specification's arithmetic (0.302 mW, an upper
bound). The figures rest on the kit's typical-only SRAM views, so power and drop are
estimates.

DRC draws
---------

The release run's DRC deck drew its default 136 windows with no judged violation. Three
more draws ran on the release build's GDS side by side, after the release run, each with
its own folder (``signoff run signoff/jilin_irx_1g25_recovery.toml --only drc --seed N -j
4 --out build/recovery/drc_seedN``, N = 4, 5 and 6). Each passed in 20 minutes (3.1 GB at
most) with no judged violation; the markers of the rules that stock blocks break too
were 231,118, 232,106 and 234,167, in 15, 14 and 15 such rules. ``scripts/drc_windows.py
250.668 250.020`` counts the windows::

  build/signoff/jilin_irx_1g25_recovery_release: 136 windows drawn, 136 distinct, 136 not drawn before
  build/recovery/drc_seed4: 136 windows drawn, 136 distinct, 63 not drawn before
  build/recovery/drc_seed5: 136 windows drawn, 135 distinct, 41 not drawn before
  build/recovery/drc_seed6: 136 windows drawn, 135 distinct, 23 not drawn before
  all: 263 of 676 windows

The other 413 windows, the notch's among them, were not checked on the release's GDS.
Seeds 1 to 3 drew their windows on run V4's GDS, whose layout this build repeats, and
passed too (``recovery.rst``); their folders were not kept, so their windows are not
counted here.
