Release 1.1
===========

Release 1.1 is commit ``773f872``: release 1.0 with the SCO tracking ECO
(``eco_sco.rst``). It was cloned into a new folder with an empty build folder, and three
commands ran there one after the other on the machine's 15 cores, the tools pinned to
eight of them:

=================================================================  ==========  ======================================
Command                                                            Time        Result
=================================================================  ==========  ======================================
``make signoff``                                                   74.5 min    SIGNOFF PASS on both, own checks pass
``make -k check-handoff``                                          6.7 min     every view built and checked, exit 0
``signoff run signoff/jilin_irx_sco.toml --release``               31.2 min    SIGNOFF PASS at the release bars
=================================================================  ==========  ======================================

``make check-handoff`` ran with ``-k`` so that a miss would not hide the checks after it;
none missed, and make exited 0.

What ``make signoff`` did
-------------------------

It synthesized release 1.0's RTL, laid it out to GDS and ran the whole sign-off of
``signoff/jilin_irx.toml``: SIGNOFF PASS, 29 checks passed, ``record`` 17 of 17 against
``signoff.csv``, with release 1.0's figures (setup +31.259 ps, hold +9.503 ps, power
90.729 mW, 55,035 synthesized and 61,374 placed cells). Its final DEF is byte for byte
that of release 1.0's release run (``release.rst``). The project's own checks on it passed:
four-state reset, SLVT share 0%, all eight chains shifted (1,448 to 1,449 flops and 105), 13
cycles from SRAM read to write-back.

It then applied ``eco/sco_tracking.patch`` to a copy of the sources, synthesized it, found
the changed registers, ran the ECO stage on release 1.0's final database, wrote the ECO's
DEF, netlists and GDS, and ran the whole sign-off of ``signoff/jilin_irx_sco.toml``: SIGNOFF
PASS, 31 checks passed (``frozen`` and ``rebuilt`` among them), ``record`` 19 of 19. The
ECO's own checks passed on its layout: four-state reset, SLVT share 0%, all eight chains
shifted (1,448, 1,448, 1,575, 1,504, 1,542, 1,448, 1,449 and 105 flops), its GDS holds the
kit's layers only and the check refuses release 1.0's GDS, the final netlist is equivalent
to the patched RTL (``EQUIVALENT (exit 0)``), 13 cycles from read to write-back, and the
edit refuses a netlist that lacks a changed register. The ECO's DEF, final netlist, timing
models and abstract are byte for byte those of the build folder in which the ECO was
developed; its GDS differs only in 1,260 bytes, all of them dates in the library's and the
cells' header records.

What ``make check-handoff`` did
-------------------------------

It built every view from the ECO's database. The abstract, both timing models and the
netlist carry the same 204 signal pins; the abstract check passed on the ECO's DEF and
GDS (outline 250.668 by 250.020 um with its notch, 206 pins) and refused its four doctored
inputs. The timing models agreed with the block's own timing in all 32 port groups within
3 ps (worst 1.28 ps, ``scan in`` setup at FF; ``ahb in`` setup +0.02 ps at SS and +0.04
ps at FF), and the check refused its three bad inputs (a model with shifted arcs, the FF
model as the SS one, a missing result).

The release run
---------------

The sign-off configuration is that of ``eco_sco.rst``. Its report says ``release: true``
and lists no check as not run, and nothing stands in a pending list::

  PASS  frozen       7 of 7 items passed, 484 s
          note: placement: frozen.except allows 1104 changes
          note: clock_tree: frozen.except allows 275 changes
  PASS  rtl          7 of 7 items passed, 1458 s
          note: not a full proof: 16 of 33302 compare points rest on 20000 random cycles
          (u_sco_tracker.product_high[12], u_sco_tracker.product_high[17], u_sco_tracker.product_low[10] and 13 more)
  PASS  drc          3 of 3 items passed, 1858 s
          note: the deck ran on 136 of the die's 676 windows; --seed draws others
  PASS  goals        5 of 5 items passed, 0 s
          note: cells_added = 3880, with no bound
          note: cells_removed = 1104, with no bound
          note: cells_resized = 0, with no bound
          note: cells_moved = 0, with no bound
          note: nets_rerouted = 6364, with no bound
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS jilin_irx_sco: 31 passed; not applicable: antenna, levels, faults

Figures
-------

``record`` compared 19 figures with ``signoff.csv`` and found each equal to the recorded
value. The table sets the release run beside release 1.0's release run.

===============================  =====================  =====================
Figure                           Release 1.1            Release 1.0
===============================  =====================  =====================
Setup slack, func, SS            +14.702 ps             +31.259 ps
Hold slack, FF                   +9.171 ps              +9.503 ps
Setup slack, shift, SS           +551.2 ps              +552.3 ps
SCO phase error, sco_qam1024     333 mdeg               not on the bench
Wrong 1,024-QAM points           0                      not on the bench
Symbol latency                   6,246 cycles           6,246 cycles
Symbol output                    2,048 cycles           2,048 cycles
Synthesized cells                56,737                 55,035
Placed cells                     64,150                 61,374
Die area                         62,672 um2             62,672 um2
Cell area                        9,660.3 um2            9,304.4 um2
Wire length                      545,564 um             530,242 um
Power, workload                  90.743 mW              90.729 mW
Static drop, VDD / VSS           1.17% / 1.35%          1.17% / 1.35%
Coverage, lines / branches       98.97% / 98.55%        98.94% / 98.15%
Mutants, all / control           30 of 30 / 20 of 20    30 of 30 / 20 of 20
Router and DRC violations        0 / 0                  0 / 0
Cells added / removed            3,880 / 1,104          n/a
Cells resized / moved            0 / 0                  n/a
Nets rerouted                    6,364                  n/a
===============================  =====================  =====================

Synthesized cells are sign-off's count, without the ten macros; the specification counts
them (55,045 and 56,747). Release 1.0's SCO figures on the same frame, from the model
under its rule and from its bench on release 1.0's RTL, are 2,064 mdeg and 265 wrong
points (``eco_sco.rst``).

What the release leaves out
---------------------------

The release bars judge what the whole run judges. Every figure that touches the SRAMs rests
on their typical-only views and is an estimate. The DRC deck ran on the 136 windows of the
default draw; two more draws on the same layout are in ``eco_sco.rst`` (242 of 676 windows
in all). LVS traced the GDS's metal to the cells' pins, since the kit has no LVS deck. The
equivalence of the ECO's netlist with its RTL rests, for 16 of 33,302 compare points in the
tracker's multiplier, on 20,000 random cycles in sign-off's ``rtl`` check; the project's own
equivalence check of the final netlist proved it whole. The timing models were compared
with the block's own timing, not with flat timing in a chip. No gate-level run with delays
was made.
