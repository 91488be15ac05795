Release 2.1: area and leakage recovery, with spare cells
========================================================

Release 2.1 is the speed grade's production layout (doc/specification.rst, Release 2.1):
release 1.1's patched RTL with the area recovery patch, laid out at 800 ps by the speed
grade's rules, with spare cells and a leakage recovery stage ahead of the timing ECO. Its
runs are V1 to V3 below. Slacks are at SS in ``func`` with 5% OCV and the setup
uncertainty unless a line says otherwise, and hold is at FF. Every layout ran at eight
threads. The class tables come from ``make recovery-classes`` (the layout tool's timer on
placed wires) and ``scripts/class_slacks.py`` (sign-off's endpoint table).

The RTL change and its synthesis
--------------------------------

``recovery/area_recovery.patch`` removes 92 register bits from release 1.1's patched RTL,
each a bit that is constant from reset or that copies or complements another register
from reset on, with the logic behind it; the list and the reason for each are in the
specification. Every other register keeps its name. On the patched sources the locked
testbench passed (16 of 16 items, 6,246 cycles of symbol latency, 2,048 output cycles,
333 mdeg of SCO error), coverage read 98.86% and 98.46%, the mutants were caught (30 of
30 and 20 of 20), the netlist was equivalent to the RTL, and an SRAM read reached its
write-back in 13 cycles.

Synthesis at 800 ps with the speed grade's script, from ``make recovery-synth``:

===========================  ===============  ===============
Figure                       Release 2.0      Release 2.1
===========================  ===============  ===============
Cells                        56,711           56,172
Registers                    10,519           10,427
Cell area (um2)              24,652.6         24,586.6
Estimated miss of 800 ps     42 ps            40 ps
Starting utilization         47.73%           47.59%, 47.77% with the spares
===========================  ===============  ===============

Starting utilization
--------------------

The specification asks for 47% over the L to within half a point, the spares counted.
The patch gains 0.14 points and the spares' 93.4 um2 cost 0.18, so release 2.1 starts at
47.77% (``make recovery-check-utilization-start`` on the synthesized netlist before
placement, and ``make recovery-check-utilization`` on the placed design). Three
attempts were laid out to placement at seven threads, each against its own netlist:

=========================================================  ========  ===========  ==========  ==========
Attempt                                                    Cells     Area (um2)   Start       With spares
=========================================================  ========  ===========  ==========  ==========
A, the release's patch                                     56,172    24,586.6     47.594%     47.767%
B, also the bits constant once loaded (not from reset)     55,890    24,531.7     47.484%     47.658%
C, the release's patch with synthesis for area             55,588    24,536.4     47.501%     47.674%
B and C together                                           n/a       n/a          n/a         47.738%
=========================================================  ========  ===========  ==========  ==========

B removed 56 more bits that hold their power-up value until a first load and a constant
after it (``level_offset[9:0]``, bits 2:0 of ``pk_wdata`` and ``row_lanes``,
``complete_mask[14]``, bit 14 of each ``mask`` word and ``fft_start_mask[14]``); the
bench passed on it, but it replaces registers by their power-up value, which the change
may not do. C's synthesis estimate lost 21 ps. None reaches 47.5%, so the start stays
listed in ``signoff/pending`` with release 2.1's figure; the further cuts, named from the
netlist's area by unit, are function (five 512-bit words, the CORDIC stages and the
multiplier pipelines).

Run V1: spare flops on the root of ``clk``
------------------------------------------

V1 put every ``clk`` spare flop on the free-running root of ``clk``. Placed, the worst
path read +4.38 ps after the placed repair, the worst class +10.5 ps on the vectoring
CORDIC; after the tree +9.33 ps and hold +10.0 ps; routed 5.7 ps and 7.3 ps by the
flow's report. The leakage stage took the standard cells' leakage at SS from 0.492 to
0.357 mW and SLVT from 9.94 to 5.59% in 251 batches (627 s), and the ECO stage changed
nothing. The whole sign-off run (36 min 41 s at 12 cores, 10.8 GB at most) passed 28
checks and failed one goal::

  FAIL goals power_mw 106.36 is over 106.17

Setup read +8.7 ps, hold +6.7 ps and ``shift`` +360.6 ps; the drop was 1.36% on VDD and
1.65% on VSS; 64,509 cells and 557,351 um of wire. ``rtl`` passed with no
``[[retimed]]`` entry (14 of 33,063 compare points on random cycles). The power groups,
beside release 2.0's:

=============  ============  ==========
Group (mW)     Release 2.0   V1
=============  ============  ==========
internal       36.45         36.74
switching      2.126         2.313
leakage        1.4115        1.3448
clock          1.531         1.963
sequential     1.702         1.810
combinational  1.777         1.644
macro          100.94        100.94
=============  ============  ==========

Clock power rose by 0.43 mW. Each spare flop drew 1.53 uW of internal power on ``clk``,
which the specification's arithmetic had at half that (it took one of the Liberty's two
tables), and the tree builder spread the root over the die for them: 20 of the 36 leaf
drivers that fed spares fed nothing else. The floorplan check also found 174 ``clk``
registers with no ``clk`` spare flop within 30 um (at most 36.2 um), once it measured
each clock apart.

Run V2: clusters of both clocks beside the fabric domain
--------------------------------------------------------

V2 kept V1's root clock and gave each fabric-side cluster one ``hclk`` and one ``clk``
flop. It placed at +17.69 ps, read +13.13 ps after the tree and 9.8 ps setup and 9.1 ps
hold routed, and the leakage stage took SS leakage from 0.472 to 0.340 mW and SLVT from
9.03 to 4.97%. The floorplan check passed. It was not signed off, since its spares still
hung on the root of ``clk``.

Run V3: spare flops on the nearest register's clock net
-------------------------------------------------------

V3 is release 2.1's flow: each spare flop takes the clock net of the nearest register of
its clock, mostly a gated branch. It has 82 ``clk`` and 4 ``hclk`` spare flops (the
``hclk`` ones in clusters 0, 1, 9 and 15), and its chains hold 1,486 or 1,487 flops and
109 on ``hclk``. It placed at +1.94 ps after the placed repair, with the worst class at
+5.6 ps (vectoring CORDIC); after the tree +13.01 ps and hold +10.0 ps. Global routing
ended with an overflow of 3 tracks, and detailed routing with no violation. The leakage
stage read, before and after its 290 batches (681 s)::

  setup at SS   +5.8 ps  -> +6.2 ps
  hold at FF    +10.1 ps (func), +10.1 ps (shift) -> unchanged
  lifted-case slew violations  0 -> 0
  SLVT          6,353 (9.82%) -> 3,624 (5.60%)
  standard-cell leakage at SS  0.4868 mW -> 0.3519 mW

and the ECO stage changed nothing. Every own check passed on V3 but the listed
utilization: the floorplan check (every register within 23.8 um of a ``clk`` spare flop
and 24.6 um of an ``hclk`` one, every logic cell within 27.8 um of a cluster), the SLVT
share, the leakage at SS, four-state reset on the final netlist, the RTL and the
synthesized netlist, the shift through all eight chains, the GDS's layers, the final
netlist's equivalence and 13 cycles from read to write-back; the floorplan check refused
its bad placement.

Run V4: V3's flow from an empty build folder
--------------------------------------------

V4 is V3's flow, unchanged, built from a clean clone of ``e7ac554`` with an empty build
folder by ``make signoff``, beside releases 1.0 and 2.0, at eight threads on five cores
of its own. Synthesis gave the same 56,172 cells, and every figure that the stages print
came out as in V3: placed +1.94 ps, after the tree +13.01 ps, the leakage stage's 290
batches with the same before and after lines (954 s on five cores), and the ECO stage
changed nothing::

  Leakage: before, setup SS 5.8 ps, hold FF func 10.1 ps, shift 10.1 ps, 0 slew violations
  Leakage: after, setup SS 6.2 ps, hold FF func 10.1 ps, shift 10.1 ps, 0 slew violations
  Leakage: 290 batches, swaps by flavour {SL to R} 1317 {SL to L} 1412 {L to R} 4563
  Leakage: before, 64667 cells, RVT 47636, LVT 10678, SLVT 6353 (9.82%)
  Leakage: after, 64667 cells, RVT 53516, LVT 7527, SLVT 3624 (5.60%)
  Leakage: before, at SS RVT 0.0749 mW, LVT 0.1101 mW, SLVT 0.3019 mW, standard cells 0.4868 mW
  Leakage: after, at SS RVT 0.0807 mW, LVT 0.0895 mW, SLVT 0.1817 mW, standard cells 0.3519 mW
  ECO: before, setup 6.2 ps, hold 10.1 ps, 0 slew violations

The swap left out 159 SLVT and 1,595 LVT cells of the clock network (flops, clock gates,
clock buffers and inverters) and the 738 and 8 cells of the ``scan_en`` and
``scan_mode`` trees. A batch that lowered setup at SS or hold at FF in either mode, or
raised the lifted-case slew count, was undone and split, and a swap whose cell fell back
under the margin after its batch was taken back.

Worst path of each class, beside release 2.0's run G4 (``speed_grade.rst``); placed and
after the tree from ``make recovery-classes``, sign-off from ``scripts/class_slacks.py``
on the whole sign-off run below:

=====================  ========  ==========  ========  ========  ==========  ========
Class                  G4        G4          G4        V4        V4          V4
                       placed    after tree  sign-off  placed    after tree  sign-off
=====================  ========  ==========  ========  ========  ==========  ========
worst                  +18.7     +15.0       +20.4     +5.6      +13.0       +11.0
SCO tracker            +23.7     +17.0       +44.0     +26.4     +14.0       +20.8
vectoring CORDICs      +20.9     +15.0       +21.2     +5.6      +13.7       +14.7
rotating CORDICs       +18.7     +15.3       +27.2     +11.1     +13.0       +16.1
butterfly              +72.0     +17.5       +33.8     +54.3     +42.8       +38.0
twiddle multipliers    +25.7     +20.4       +32.7     +26.6     +16.5       +33.8
block scaler           +35.1     +20.4       +72.6     +18.8     +19.4       +30.8
twiddle ROM            +73.6     +37.7       +90.6     +72.6     +32.8       +39.3
LMS update             +95.0     +47.9       +63.6     +22.4     +51.4       +38.8
write collect          +133.8    +60.8       +107.4    +110.8    +46.9       +51.1
into the buffers       +117.6    +60.5       +102.9    +125.1    +50.5       +39.6
channel estimator      +20.8     +19.1       +35.2     +29.7     +14.8       +28.8
sample packer          +19.1     +16.0       +20.4     +20.5     +13.4       +11.0
from ``bin_ready``     +84.8     +47.6       +47.6     +85.1     +29.3       +36.3
=====================  ========  ==========  ========  ========  ==========  ========

The placed worst of V4 (+5.6 ps, the vectoring CORDIC's second pair) is within 1% of the
period, against the plan's 5%. The placed worst of each class is the layout tool's
figure after the placed repair, which V4 ran with the spares in place. At sign-off the
sample packer's elapsed count is again the worst path, as in release 2.0, now starting at
the register file's ``cfg_head_symbols[0]``; the CORDICs follow within 4 ps. The worst
slack fell from +20.4 to +11.0 ps: the flavour swap takes every cell down to 30 ps of
slack at SS where it can, so more paths lie near the margin, while the swap stage's own
timer read +6.2 ps, sign-off +11.0 ps.

The whole sign-off run
~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ran V4's whole sign-off beside those of releases 1.0 and 2.0, at five
cores each. It passed every check but ``record``, since ``runs/signoff.csv`` had no row
for ``jilin_irx_1g25_recovery`` yet; release 1.0's passed (28 checks, ``record`` 17 of
17, setup +31.3 ps and power 90.729 mW as released). Release 2.0's found no frozen start,
since that is release 1.1's final DEF and the ECO was still to come (mended in
``b073081``), and was stopped. V4's run was then repeated in the working folder on the
same build with ``--record`` (``signoff run signoff/jilin_irx_1g25_recovery.toml
--record -j 12``, 34 min, 10.7 GB at most)::

  PASS  frozen       4 of 4 items passed
  PASS  slack        36 of 36 items passed
  PASS  power        4 of 4 items passed, 1099 s
  PASS  rtl          7 of 7 items passed, 1387 s
          note: not a full proof: 13 of 33064 compare points rest on 20000 random cycles
  PASS  gatesim      24 of 24 items passed, 1609 s
  PASS  ir           2 of 2 items passed, 1612 s
  PASS  drc          3 of 3 items passed, 2031 s
          note: the deck ran on 136 of the die's 676 windows; --seed draws others
  PASS  goals        7 of 7 items passed, 0 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  figures: ... synth_cells=56162 cell_area_um2=9622.1 wire_length_um=5.547e+05
    power_mw=105.99 period_ns=0.8 setup_slack_ns=0.011011 hold_slack_ns=0.009604 ...
  SIGNOFF PASS jilin_irx_1g25_recovery: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Both runs gave the same figures. ``rtl`` paired every register with no ``[[retimed]]``
entry. The project's own checks on V4 passed but the listed utilization: four-state
reset on the final netlist (74 registers), the RTL and the synthesized netlist (73), SLVT
5.60% (3,624 of 64,667 cells) against release 2.0's 14.50%, the shift through all eight
chains (1,486 or 1,487 flops on ``clk``, 109 on ``hclk``), the GDS's layers, the final
netlist's equivalence with the RTL (``EQUIVALENT (exit 0)``), 13 cycles from read to
write-back, the floorplan check (43 clusters of 989 cells and 93.4 um2, 82 ``clk`` and
4 ``hclk`` spare flops in clusters 0, 1, 9 and 15; every register within 23.8 um of a
``clk`` spare flop or 24.6 um of an ``hclk`` one, every logic cell within 27.8 um of a
cluster) and its refusal of the bad placement, and the leakage at SS. Read at SS, TT and
FF by ``make recovery-leakage``, beside release 2.0's (``speed_grade.rst``):

=======  ==============================  ==============================
Corner   Release 2.0 (R, L, SL; mW)      Release 2.1 (R, L, SL; mW)
=======  ==============================  ==============================
SS       0.0727, 0.1013, 0.4882 = 0.662  0.0807, 0.0896, 0.1817 = 0.352
TT       0.0053, 0.0104, 0.0799 = 0.096  0.0059, 0.0091, 0.0298 = 0.045
FF       0.0040, 0.0056, 0.0511 = 0.061  0.0046, 0.0049, 0.0190 = 0.029
=======  ==============================  ==============================

The macros' 1.289 mW comes on top at every corner. Standard-cell leakage at SS fell by
47%, against the target of a quarter. Sign-off's own leakage at TT, on the workload, is
1.344 mW against release 2.0's 1.4115 mW and the goal of 1.381 mW.

Sign-off's power groups on the workload at TT, from the same checks run again with
``-v`` on V4 (``signoff run signoff/jilin_irx_1g25_recovery.toml --only power,ir,slack -v
--out build/recovery/signoff_detail``), beside release 2.0's and V1's:

=============  ============  ==========  ==========
Group (mW)     Release 2.0   V1          V4
=============  ============  ==========  ==========
internal       36.45         36.74       36.536
switching      2.126         2.313       2.154
leakage        1.4115        1.3448      1.3438
clock          1.531         1.963       1.719
sequential     1.702         1.810       1.708
combinational  1.777         1.644       1.624
macro          100.94        100.94      100.94
total          105.947       106.36      105.994
=============  ============  ==========  ==========

The clock group rose by 0.19 mW over release 2.0's, where V1's spares on the root of
``clk`` had raised it by 0.43 mW, and the specification's bound for the spare flops is
0.302 mW. The leakage at TT fell by 0.068 mW and the combinational power by 0.153 mW, so
the total is 0.047 mW over release 2.0's. The same run read the drop at 1.50% on VDD
(10.5 mV at ``clkbuf_leaf_4_clk``) and 1.66% on VSS (11.6 mV at ``clkbuf_3_3_0_clk``),
against release 2.0's 1.35% and 1.61%, and setup in ``shift`` at +370.4 ps (release 2.0:
+404.3 ps).

Views
~~~~~

``make recovery-check-handoff`` built every view of V4 from its final database into
``build/recovery/handoff`` and checked them, in the clean clone beside the sign-off runs
(616 s, exit 0). The abstract, both timing models and the netlist carry the same 204
signal pins; the abstract check passed on the DEF and GDS (206 pins in the stated order)
and refused its four doctored inputs; the GDS holds the kit's layers only. The timing
models agreed with the block's own timing in all 32 port groups within 3 ps (worst 1.79
ps, the scan inputs' setup at FF), and the check refused its three bad inputs. The
insertion delays it printed are in doc/integration.rst, Release 2.1.

DRC draws
~~~~~~~~~

The recording run's DRC deck drew its default 136 windows with no judged violation.
Three more draws (``signoff run signoff/jilin_irx_1g25_recovery.toml --only drc --seed N
-j 4 --out build/recovery/drc_seedN``, seeds 1 to 3 side by side) ran on V4's GDS, each
in 44 to 45 minutes, and passed with no judged violation (228,039 to 237,783 markers in
14 or 15 rules that stock blocks break too). ``scripts/drc_windows.py 250.668 250.020``
counts the windows::

  build/signoff/jilin_irx_1g25_recovery: 136 windows drawn, 136 distinct, 136 not drawn before
  build/recovery/drc_seed1: 136 windows drawn, 136 distinct, 63 not drawn before
  build/recovery/drc_seed2: 136 windows drawn, 136 distinct, 40 not drawn before
  build/recovery/drc_seed3: 136 windows drawn, 135 distinct, 33 not drawn before
  all: 272 of 676 windows

The other 404 windows, the notch's among them, were not checked on release 2.1's GDS.
These draws are on V4's build, not on the GDS of a release run.

Repeat of the side-by-side layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mended ``make signoff`` ran from a clean clone of ``348cdbc`` with an empty build
folder. It built release 1.0's layout with release 1.1's ECO, release 2.0's and release
2.1's side by side in about 21 minutes and started the four sign-off runs, where release 2.0's
``frozen`` check read its start, release 1.1's final DEF; it was then stopped. Its final
DEFs of releases 1.0, 1.1, 2.0 and 2.1, and release 2.1's synthesized and final
netlists, are byte for byte those of V4's build (``cmp``).

Release 2.1's release run, from a clean clone of ``e1a91a3``, is in ``release_2_1.rst``.
