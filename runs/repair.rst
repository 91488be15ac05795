Release 2.2: four design faults of release 2.1
==============================================

Release 2.2 is release 2.1 with four faults of its RTL repaired (doc/specification.rst,
Release 2.2). The RTL and testbench changes are ``repair/repair.patch`` on release 2.1's
patched copy, the model gained the rules as release ``2.2``, and the cases of
``tests/cases/release_2_2`` come from a stimulus with a real sampling clock. The layout is
one new run, R1, by release 2.1's rules and settings at eight threads. Slacks are at SS in
``func`` with 5% OCV and hold at FF, from sign-off unless a line says otherwise.

The faults
----------

**Stale acknowledge after a fabric reset.** The compute half of the bridge set its
acknowledge on finishing an access to the current level of the synchronized fabric reset,
so a reset that came and went while an access waited left no trace, and the fabric half
took any acknowledge while its request was high. A transfer sent right after the reset
then took the cut access's acknowledge and read data. The fabric half now holds its reset
flag until the compute half, having finished any access, acknowledges the flag, and at
least until the fourth ``hclk`` edge after the reset. Without that wait the compute half
can drop an acknowledge of a transfer that completed just before the reset and raise it
again as the answer to the flag, which a probe bench showed as stale data at 0.8, 1.6 and
2.0 ns. Two registers were added. The bench's ``fabric_cut`` cuts register reads and
writes and table reads in every ``hclk`` cycle of their data phase at eight ``clk``
periods from 0.8 to 2.0 ns; on release 2.1's RTL it failed from 0.8 ns on::

    clk 0.800 ns, table read cut 1 cycles into its data phase, clk lag 0.06: read of 0014
      after release answered after 4 wait cycles, where its own access takes 6
    clk 1.200 ns, register read cut 1 cycles into its data phase, clk lag 0.56: LMS_CONFIG
      read in the first cycle after release returned 00000e4f (ERROR 0), holds 00a53c01

**Slope measured across preamble runs.** The tracker compared the run numbers of the two
preambles that the back end took in a row, and the numbers restart with every run, so
preamble 0 of an earlier run passed for the predecessor of preamble 1. The packer now
records with each preamble whether the symbol started just before it was a preamble that
kept its buffer and was not abandoned, and an ``afe_first`` while rx_enable is 0 breaks
that link too; the tracker measures only on a linked preamble. The tracker's 12-bit copy
of the previous number went, and one bit per buffer and stage carries the link. On
``run_gap`` release 2.1's RTL read::

    run_gap: SCO_SLOPE after preamble 1 (symbol 6) reads 01ab7d7a, but symbol 5 before it
      was dropped, so the slope must stay 00000000

**STATUS gaps.** The buffer's waiting state ends at the edge where the engine takes it,
and the engine's busy rises an edge later, so STATUS[2] read 0 for one cycle. The same
happened between the engine's done pulse and the back end taking the symbol, where bits
2 and 3 both read 0 for one cycle. The FFT bit now includes the start cycle and the back
end's busy the done cycle. The bench's ``status_handoff`` reads STATUS at every ``clk``
cycle across the hand-offs of a preamble, a data symbol and a preamble; on release 2.1's
RTL::

    STATUS[2] reads 0 for 1 cycles between reads of 1, ending about -10343 cycles after the
      data symbol's first bin (read 21 of repeat 5)
    STATUS[3:2] reads 0 for 1 cycles between reads of 1, ending about -9651 cycles after
      the data symbol's first bin (read 48 of repeat 22)

**SCO ramp under a real clock.** The ramp took the offset as a delay of each symbol's
start, and so did the model and the case generator. The model's stimulus now places every
sample at ``(S + n)(1 + delta)``. The first attempts ran on the frame of the accuracy case
(eight preambles and 20 data symbols, 8 LSB, the two channels of the case, 0.3 LSB of
noise) for four seeds at each sign of 40 ppm, with the figure measured against the exact
DFT of the samples received, the channel and the true offset at the symbol's centre
divided out. The worst mean phase error over bins 1,800 to 2,047, in mdeg:

=============================================================  =================  =================  ==================  ==========================
Rule (model, registers at reset)                               Data symbol 0      Data symbol 1      Data symbol 19      Wrong points of 8,928
=============================================================  =================  =================  ==================  ==========================
Release 2.1                                                    13,253 - 13,626    25,926 - 27,004    145,922 - 152,485   8,882 - 8,904
t from the preamble's centre (count 2,304)                     1,014 - 1,625      321 - 1,057        3,350 - 8,758       4,625 - 6,775
Release 2.2: count 2,048 and the m*m*sigma/4 term              116 - 562          66 - 553           1,174 - 4,593       3,920 - 5,413
Release 2.2 with sigma forced to the true slope                169 - 436          169 - 436          169 - 436           3,458 - 3,732
=============================================================  =================  =================  ==================  ==========================

The second row counts t between the centres of the preamble and the data symbol. What it
leaves grows with the sign of the offset, and a double-precision check showed why: the
chirp holds carrier k near sample ``512 - 2k`` of the preamble, so a stretched preamble
carries each carrier's offset there rather than at its centre, 1.3 degrees on average over
carriers 225 to 255 at 40 ppm. The third row models that and is the release's rule; with
the true slope it leaves at most 0.44 degrees. What remains is the slope itself: one
preamble pair at the data amplitude measures it to about 0.54%, and the two LMS symbols,
which take out the rest, see each stretched data symbol's leakage between carriers, which
depends on the data. On the committed case (seed 131) the preambles gave a slope 0.9%
high, and the LMS left it 0.67% low. The channel's mean delay (about 19 and 24 samples)
also moves where a preamble carrier sits, which the fixed 2,048 does not follow. The
release therefore lists the figure as a miss; a fit over the preamble run or over the
decided points was not tried.

The RTL change and its synthesis
--------------------------------

On the patched sources the bench passed all twelve runs with release 2.2's cases, sign-off's
function checks passed (bench 16 of 16, coverage 98.88% of lines and 98.48% of branches,
mutants 30 of 30 and 20 of 20), the four-state reset check passed on the RTL and the
synthesized netlist, and an SRAM read reached its write-back in 13 cycles. Synthesis at
800 ps with the speed grade's script (``make repair-synth``):

===========================  ===============  ===============
Figure                       Release 2.1      Release 2.2
===========================  ===============  ===============
Cells                        56,172           56,665
Registers                    10,427           10,476
Cell area (um2)              24,586.6         24,621.2
Estimated miss of 800 ps     40 ps            61 ps
Starting utilization         47.77%           47.84%, spares counted
===========================  ===============  ===============

Release 2.1's figures are those of its own build in the same session, which equal its
release run's.

Run R1
------

``make repair-gds`` on five cores at eight threads, 20 minutes from synthesis to GDS.
Placement's repair ended at +20.4 ps, the routed database held +9.3 ps of setup and +9.9
ps of hold before the timing ECO, which had nothing to mend, and the leakage stage took
the standard cells' leakage at SS from 0.480 to 0.365 mW. The router and the antenna
check reported no violation.

The whole sign-off run of R1's layout (``signoff run signoff/jilin_irx_1g25_repair.toml
--record -j 10``, about 45 minutes) passed 28 checks and failed only ``goals``, on three
figures that ``signoff/pending`` lists::

    PASS  slack        36 of 36 items passed, 427 s
    PASS  frozen       4 of 4 items passed, 478 s
    PASS  rtl          7 of 7 items passed, 1640 s
    PASS  gatesim      24 of 24 items passed, 2508 s
    FAIL  goals        5 of 8 items passed, 0 s
            fail power_mw: 106.62 (at most 106.25)
            fail bench_max_sco_error_mdeg: 4199 (at most 500) [open: ...]
            fail bench_max_sco_wrong_points: 5392 (at most 0) [open: ...]

The power row was listed after this run, so its verdict read SIGNOFF FAIL; with the row
the same figures give SIGNOFF OPEN. ``--record`` wrote release 2.2's 17 rows into
``runs/signoff.csv``. The project's own checks on the same build passed: four-state
reset on the RTL, the synthesized and the final netlist, the final netlist's equivalence
with the RTL, the SLVT share (5.43%, 3,549 of 65,366 cells), leakage at SS (0.365 mW),
the spares and floorplan (43 clusters, 989 cells), scan shift on all eight chains, the
GDS's layers, and 13 cycles from SRAM read to write-back. The starting utilization is
47.84%.

=============================  =====================  =====================
Figure                         Release 2.1 (V4)       Release 2.2 (R1)
=============================  =====================  =====================
Setup at SS                    +11.0 ps               +13.3 ps
Hold at FF                     +9.6 ps                +9.7 ps
Shift                          +370.4 ps              +386.3 ps
Power at TT, workload          105.99 mW              106.62 mW
Clock power                    1.72 mW                2.21 mW
Leakage at TT                  1.344 mW               1.346 mW
Static drop, VDD and VSS       1.50% and 1.66%        1.34% and 1.59%
=============================  =====================  =====================

Power
-----

Power at TT rose by 0.63 mW and misses release 2.1's goal of 106.25 mW by 0.37 mW.
Sign-off's power check on release 2.1's layout in the same session (``--only power``)
read 105.99 mW, as its release run did, so the two breakdowns compare directly: clock
power rose by 0.49 mW, the other standard cells by 0.14 mW, and the macros by 0.01 mW.
Run R1's tree builder made 665 clock buffers, 520 of them at the leaves, where release
2.1's made 560 and 427, for 10,451 sinks of ``clk`` against 10,404; the buffers on
``clk`` in the power report went from 578 to 679. The latency rose by 10 ps, and the
skew stayed under 9 ps. The other 0.14 mW holds the repaired logic (the equalizer's two
50-bit accumulators run on every bin) and the workload's new samples, which come from
the real-clock stimulus; they were not separated. No layout with other tree settings was
run, so the cause of the larger tree at the leaves is not known beyond the moved sinks.

Run R2
------

The clock tree builder's log of run R1 said that it had balanced a tree "with skew on
purpose", and its fanout table held many leaves of 15 to 17 sinks and 59 buffers driving
one to four pins, with paths 8 to 10 deep, where release 2.1's tree had leaves of 24 to
28 sinks and paths 6 to 9 deep. The tree was built again from the same placements of
run R1 and of release 2.1's run V4, once with the data-path mode and once without it
(``-no_timing``), and the clock group of the timer's power report at TT with every clock
toggling each cycle was read after each:

==============================  =============  =============  =============  =============
Tree                            V4, timing     V4, no timing  R1, timing     R1, no timing
==============================  =============  =============  =============  =============
Buffers on ``clk``              560            626            665            611
Leaf buffers                    427            473            520            472
Clock group, full activity      9.56 mW        9.22 mW        10.13 mW       9.48 mW
Setup slack after the tree      +13.0 ps       +13.9 ps       +13.8 ps       +13.3 ps
==============================  =============  =============  =============  =============

The data-path mode thus cost clock power on both placements for under a picosecond of
setup slack, and on release 2.2's placement 0.65 mW. Run R2 is run R1 with the tree
built without it (``tools/clock_tree_options_repair.tcl``); synthesis and placement are
run R1's. It routed with no router or antenna violation. Its whole sign-off run
(``signoff run signoff/jilin_irx_1g25_repair.toml --record -j 10``, at ``5da0ee9``) gave
SIGNOFF OPEN: 28 checks passed and ``goals`` failed only on the two listed SCO figures
(4,199 mdeg and 5,392 points, as in run R1, since the function is the same). Its figures
replace run R1's under release 2.2's name in ``runs/signoff.csv``:

=============================  =====================  =====================
Figure                         Run R1                 Run R2
=============================  =====================  =====================
Setup at SS                    +13.3 ps               +24.4 ps
Hold at FF                     +9.7 ps                +10.1 ps
Shift                          +386.3 ps              +406.8 ps
Power at TT, workload          106.62 mW              106.00 mW
Clock power                    2.21 mW                1.59 mW
Leakage at TT                  1.346 mW               1.347 mW
Static drop, worst rail        1.59%                  1.58%
=============================  =====================  =====================

The power goal of 106.25 mW is met, and its row left ``signoff/pending``. The project's
own checks on the same build passed (four-state reset on RTL, netlist and layout, the
final netlist's equivalence with the RTL, SLVT share 5.61% with 3,683 of 65,628 cells,
standard-cell leakage at SS 0.370 mW, floorplan and spares, scan shift on every chain,
13 cycles from SRAM read to write-back, the GDS's layers) but the starting utilization,
which is listed. ``make repair-check-handoff`` built and checked the views of run R2:
every check passed, the models agree with the block in all 32 port groups within
0.6 ps, and the insertion delay of ``clk`` at the registers is 235.3 to 265.4 ps at SS
(mean 249.1) and 144.3 to 168.7 ps at FF (mean 156.4).

