Speed grade 1G25
================

The speed grade 1G25 is release 1.1's RTL laid out anew at 800 ps (doc/specification.rst,
Speed grade 1G25). The runs below took it from a first trial to a layout that passes every
check of ``signoff/jilin_irx_1g25.toml`` but the record, which the next run writes. Slacks
are at SS in ``func`` with 5% OCV and the setup uncertainty unless a line says otherwise,
and hold is at FF. The class tables come from ``make g25-classes`` (the layout tool's timer
on placed wires) and ``scripts/class_slacks.py`` (sign-off's endpoint table).

First placement at 800 ps (G1)
------------------------------

We synthesized release 1.1's RTL at 800 ps, with RVT, LVT and SLVT, and placed it with
release 1.0's floorplan, macro, pin, grid and scan scripts. Synthesis gave 56,711 cells,
11.8% SLVT, and its own estimate missed the period by 42 ps. With only RVT and LVT it
missed by 142 ps, on the rotating CORDIC, so SLVT is needed from synthesis on. The placed
design, with ideal clocks and the scan ports at 240 ps (30% of the period), read:

::

  class                           slack depth  start -> end
  worst                           -91.0     4  u_equalizer.held_word[44]/QN -> scan_out[6]
  SCO tracker                       7.4    21  u_sco_tracker.sum_index[4]/QN -> u_sco_tracker.product_low[22]/D
  vectoring CORDICs               -22.9    30  u_cordic_vector1.g_pair[1].y_q[18]/QN -> u_cordic_vector1.g_pair[2].y_q[15]/D
  rotating CORDICs                -17.9    31  u_equalizer.g_port[1].u_rotate.stage[4][42]/QN -> ...stage[5][33]/D
  butterfly                        27.0    20  u_fft_engine.u_read_shuffle.operands[96]/QN -> ...u_butterfly.sum_re[50]/D
  twiddle multipliers             -13.9    21  ...g_multiplier[3].u_multiplier.g_part[1].stage2_carry[8]/QN -> ...result[41]/D
  block scaler                     12.9    17  u_fft_engine.u_scaler.shift_local[1]/QN -> u_fft_engine.u_scaler.headroom[0]/D
  twiddle ROM                       7.1    17  ...u_twiddle_rom.table_address1[2]/QN -> ...u_twiddle_rom.octant_cosine[11]/D
  LMS update                       63.2    19  u_equalizer.u_lms.level[16]/QN -> u_equalizer.u_lms.g_slot[5].entry1[4]/D
  write collect                    84.6    10  u_fft_engine.u_sequencer.line_slot[19]/QN -> ...bank_wdata[282]/D
  into the buffers                 21.9    15  u_separator.reading/QN -> g_bank[0]...u_macro/wd_in[113]
  read staging                    106.2     8  g_bank[3].u_bank_channel.read_buf/QN -> ...staging[494]/D
  read shuffle                    121.6     7  ...u_read_shuffle.lane_select[5]/QN -> ...operands[74]/D
  channel estimator               -27.7    19  u_chan_estimator.old_held[0][0]/QN -> u_chan_estimator.drift0[15]/D
  tns max -408.21

Beside the plan's table (slack at 941 ps less 141 ps), every class but the scan output
came out 40 to 140 ps better than planned. Synthesis rebuilds each cone for the new
period, so the release's cones, from which the plan's table is taken, are not what was
laid out: the butterfly had +27.0 ps where the plan gave -96, and the tracker +7.4 where
it gave -126. The misses were within 5% of the period, except the scan output of chain
6. Its last flop lies far from its pin, and the electrical repair at placement put three
BUFx3 on the wire, so the path arrives at about 622 ps where 532 ps are left.

G2 is the same placement after the clock tree and the flow's repair: worst +13.6 ps
(vectoring CORDIC), hold +10.0 ps, no failing endpoint, 9.3% SLVT.

First sign-off (G3)
-------------------

G3 gave the scan ports in ``func`` the tester's 280 ps of release 1.1 and went to GDS.
Its placement read -129.9 ps on the scan output of chain 6. After the tree and repair
it met, it routed with no violation, and the ECO stage read +11.6 ps setup and +9.4 ps
hold on extracted wires, so it changed nothing. The whole sign-off run ended in
SIGNOFF FAIL with 28 checks passed::

  FAIL  electrical   11 of 13 items passed, 486 s
          fail slew/func/SS: 10 pins over; worst rebuffer1227/A 0.3354 ns (at most 0.32), rebuffer1223/A 0.3353 ns (at most 0.32)
  PASS  slack        36 of 36 items passed, 510 s
  SIGNOFF FAIL jilin_irx_1g25 (not signed off): 28 passed; failed: electrical, record; ...

Setup was +16.6 ps and hold +9.9 ps. The ten pins are the inputs of nine inverters that
an INVx1 (``rebuffer1220``) drives on the tree of ``scan_en``. The repair after the tree
built that branch, and the layout tool read no slew on it, because the constraints hold
``scan_en`` constant in both modes. Sign-off counts it, since ``scan_en`` switches
between capture and shift. ``record`` failed only because ``runs/signoff.csv`` had no
row for the level yet.

Fixes (G4)
----------

* Setup is repaired on placed wires after the flow's electrical repair
  (``flow/place_repair_1g25.tcl``, the flow's POST_RESIZE hook). The placed worst went
  from -129.9 to +18.7 ps, with no failing endpoint, at 9.46% SLVT.
* The scan ports in ``func`` keep 282.3 ps, 30% of 941 ps as in release 1.1, where G3
  had 280.
* The ECO stage of the speed grade (``flow/eco_1g25.tcl``) counts slew violations with
  the case analysis of ``scan_en`` and ``scan_mode`` lifted, and repairs them the same
  way. On the layout tool's extraction of G5 (below) it counts the ten violations that
  sign-off found there, and none with the case analysis in place.

G5 tried the flow's own electrical repair with a slew margin of 10% in place of the last
fix. Its timing sign-off (``--only slack,electrical``) read +15.8 ps setup and +8.5 ps
hold, and still found the same ten pins at 0.328 ns, since that repair also runs under
the case analysis, so the setting was dropped.

G4 placed, after the tree and on extracted wires:

=====================  ==========  ===========  ===========
Class                  Placed      After tree   Sign-off
=====================  ==========  ===========  ===========
worst                  +18.7       +15.0        +20.4
SCO tracker            +23.7       +17.0        +44.0
vectoring CORDICs      +20.9       +15.0        +21.2
rotating CORDICs       +18.7       +15.3        +27.2
butterfly              +72.0       +17.5        +33.8
twiddle multipliers    +25.7       +20.4        +32.7
block scaler           +35.1       +20.4        +72.6
twiddle ROM            +73.6       +37.7        +90.6
LMS update             +95.0       +47.9        +63.6
write collect          +133.8      +60.8        +107.4
into the buffers       +117.6      +60.5        +102.9
channel estimator      +20.8       +19.1        +35.2
sample packer          +19.1       +16.0        +20.4
from ``bin_ready``     +84.8       +47.6        +47.6
=====================  ==========  ===========  ===========

The ECO stage read +14.0 ps setup, +10.5 ps hold and no slew violation, and changed
nothing. The whole sign-off run of G4 passed 29 checks and failed only ``record``::

  PASS  electrical   13 of 13 items passed, 511 s
  PASS  slack        36 of 36 items passed, 534 s
  PASS  ir           2 of 2 items passed, 1882 s
  PASS  drc          3 of 3 items passed, 2188 s
  figures: ... power_mw=105.95 period_ns=0.8 setup_slack_ns=0.020439 hold_slack_ns=0.009557 ...
  SIGNOFF FAIL jilin_irx_1g25 (not signed off): 29 passed; failed: record; ...

=====================================  ======================  ======================
Figure                                 G4                      Release 1.1
=====================================  ======================  ======================
Setup at SS, ``func``                  +20.4 ps at 800 ps      +14.7 ps at 941 ps
Hold at FF                             +9.6 ps                 +9.2 ps
Setup in ``shift``                     +404.3 ps               +551.2 ps
SLVT share, final layout               14.50% (9,285 cells)    0%
Power at TT, workload                  105.9 mW                90.7 mW
Leakage at TT                          1.41 mW                 1.31 mW
Static drop, VDD and VSS               1.35%, 1.61%            1.17%, 1.35%
Router and DRC violations              0 and 0                 0 and 0
Symbol latency, output                 6,246, 2,048 cycles     6,246, 2,048 cycles
SCO error, wrong points                333 mdeg, 0             333 mdeg, 0
Cells placed, synthesized              64,026, 56,701          64,150, 56,747
=====================================  ======================  ======================

The power and drop rest on the macro power that the limits state (5.89 and 9.42 mW) and
on the kit's typical-only SRAM views, so they are estimates. Leakage is sign-off's at TT.
The DRC deck ran on 136 of the die's 676 windows. Sign-off's ``[frozen]`` check kept
release 1.1's ports, pins, pin order and outline. The project's own checks on G4's final
layout passed (four-state reset, SLVT share, shift through all eight chains, kit layers
of the GDS, equivalence of the final netlist, read to write-back of 13 cycles), except
the starting utilization (below). The shift check first failed: the chain tracer did not
follow a clock inverter (``CKINVDCx16``) that repair had put in the link to
``scan_out[1]``, and it now follows clock buffers and inverters too.

Leakage by flavour
------------------

``make g25-leakage`` (``flow/report_leakage.tcl``) sums the timer's leakage of the final
layout's instances by threshold flavour, with fill, tap and decap cells counted in their
flavour, and of the macros, at each corner's Liberty (the releases that synthesis reads).
It ran on the build folder's final database of G4, whose DEF is the release run's::

  corner   RVT        LVT        SLVT       macros     total
  SS       0.0727 mW  0.1013 mW  0.4882 mW  1.2890 mW  1.9511 mW
  TT       0.0053 mW  0.0104 mW  0.0799 mW  1.2890 mW  1.3846 mW
  FF       0.0040 mW  0.0056 mW  0.0511 mW  1.2890 mW  1.3497 mW

The SRAM views are typical-only, so the macros' 1.289 mW is the same at every corner and
an estimate. Of the standard cells' leakage, SLVT takes 74% at SS and 84% at TT. At TT
the total is 1.38 mW where sign-off's power check gives 1.41 mW on the workload; the
difference was not traced.

Starting utilization
--------------------

The utilization check reads 47.73% over the L at the start, against the specification's
47% to within 0.5 points. The outline is release 1.0's, where release 1.0's netlist
started at 47.3%, and release 1.1's RTL adds 1,702 cells. The outline is frozen for the
drop-in, so only a smaller netlist brings the figure back. Three syntheses of release
1.1's RTL at 800 ps were tried beside the release's, each with a setting of
``tools/synth_1g25.tcl`` in a folder of its own (``make G25_DIR=build/NAME SETTING=VALUE
g25-synth``), and the utilization script was run on each netlist with the release run's
placed DEF for the L. Area is synthesis's, with plain flops; the start counts each flop
as its scan twin.

=====  ==============================  ======  =========  ==========  =======
Run    Setting                         Cells   Registers  Area (um2)  Start
=====  ==============================  ======  =========  ==========  =======
G4     none (the release)              56,711  10,519     24,652.6    47.73%
U1     ``SYNTH_GOAL=area``             56,703  10,519     24,646.0    47.72%
U2     ``SYNTH_EFFORT=high``           56,711  10,519     24,652.6    47.73%
U3     ``SYNTH_REGISTER_POLICY=free``  52,718  10,369     24,211.7    46.89%
=====  ==============================  ======  =========  ==========  =======

U1 builds for area and gives back 6.6 um2. In U2 synthesis rated its effort-3 build
12.4% worse than the medium one and kept that, so the netlist is byte for byte the
release's. With every register kept by name, the logic is at its area for the period.

U3 lets synthesis drop or join registers that are constant, equal or complementary from
reset on, where the release keeps every register by name so that sign-off's RTL check can
pair them. It dropped 150 registers, made 57 register bits constant (the equalizer's
level offsets among them; one that no reset sets was taken to power up with its constant
value), and started at 46.89%, within the specification's band. Synthesis estimated a
miss of 216 ps on the vectoring CORDIC and aimed at a period in reach, yet the layout
(``make G25_DIR=build/u3 SYNTH_REGISTER_POLICY=free g25-gds``) placed at +13.07 ps,
routed with no violation and read +6.94 ps in the flow's final report (G4: +18.74 and
+14.01 ps). The project's equivalence check proved its synthesized netlist equal to the
RTL. Sign-off's RTL check then failed: 60 registers' next states differ from the RTL
and 13 of the RTL's have no partner, all in the CORDICs' phase stages, the equalizer's
level registers and two partial products of the twiddle multipliers
(``build/u3/signoff_rtl``, ``--only rtl,equiv,structure``). With those registers listed
under ``[[retimed]]`` (``speed_grade/trial_u3.toml``, release 2.0's configuration with
the trial's paths), the whole sign-off run on U3 (``signoff run speed_grade/trial_u3.toml
-j 12 --out build/u3/signoff``) passed every check but the record, which holds release
2.0's figures (synthesized cells 52,708 against 56,701, cell area 9,329 against 9,638 um2,
wire 528,861 against 545,492 um)::

  FAIL  record       16 of 19 items passed, 0 s
  SIGNOFF FAIL jilin_irx_1g25 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Its figures beside release 2.0's: setup +11.4 ps (vectoring CORDIC) against +20.4, hold
+9.6 ps at FF against +9.6, shift +320.6 ps against +404.3, 62,627 placed cells against
64,016, SLVT 12.06% against 14.50%, power 105.9 mW at TT with 1.38 mW of leakage against
1.41, drop 1.37% and 1.58% against 1.35% and 1.61%. The RTL check's note says that 181 of
33,087 compare points rest on random cycles, not a proof. The project's own checks on its final layout passed (four-state reset, SLVT share, shift
through all eight chains, kit layers of the GDS, equivalence of the final netlist, and
the starting utilization at 46.89%).

The release keeps G4's netlist, and the starting utilization stays listed in
``signoff/pending`` with its 47.73% (U1's 47.72% is the best build that keeps every
register). U3 meets it, but it is another netlist and layout of the level. It passed
sign-off's checks but the record only in this trial, behind a ``[[retimed]]`` entry for
the registers that synthesis dropped or joined; no run wrote its record, and it has had
no release run. Taking it would be a release of its own.

One iteration a stage in the vectoring CORDIC (T1)
--------------------------------------------------

The plan's second means was tried apart, with G4's flow. The vectoring CORDIC with one
iteration a stage gave the same outputs on all 2^34 inputs and passed every run of the
bench, with a symbol latency of 6,253 cycles. Placed, its class went from +20.9 to +34.1
ps, while the worst of the block stayed at +19.5 ps (rotating CORDIC), and synthesis
gave 700 more registers (11,219). G4 meets at sign-off without it, so the speed grade
keeps release 1.1's CORDIC. The trial's module is not kept in the repository, since no
build uses it, so T1's figures cannot be rebuilt from the committed files.

Not run
-------

Routing and sign-off of T1. Layouts of U1 and U2 (their netlists are the release's or
within 7 um2 of it). For U3: a run with ``--record``, the hand-off views and their checks,
and the further DRC draws; its whole sign-off drew the default 136 windows.
