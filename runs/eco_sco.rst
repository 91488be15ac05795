SCO tracking ECO (release 1.1)
==============================

Release 1.0's tracker left up to 4.24 degrees on bins 1,800 to 2,047 by data symbol 19
at 40 ppm with the preambles at the data amplitude, against the specification's 0.5
degrees (``sco_tracking.rst``). Release 1.1 adds the normalized loop of
doc/arithmetic.rst as a functional ECO on release 1.0's routed database. Release 1.0's
RTL, testbench and scripts stay as they were, and ``make signoff`` still rebuilds and
signs off its layout before the ECO starts from it.

The change
----------

``eco/sco_tracking.patch`` changes five RTL files and the testbench. The register file
gets SCO_TRACK_SHARE at 0x038, and the AHB-Lite slave now decodes that offset. The
tracker keeps the compensation sum C and the share, the elapsed value and the LMS step
of each data symbol, and after an LMS symbol it scales ``|T|`` by the share in the existing
16-step product, divides it by t over 40 steps and adds the signed quotient to sigma.
The equalizer subtracts 3C/4 from its ramp slope in a ninth step of its serial product.
The testbench reads the release 1.1 cases, plays ``sco_qam1024`` in ``+test=tonemap``,
checks the new register, writes it while a symbol is in flight, and stalls ``bin_ready``
around the tracking step. Synthesis of the patched copy gives 56,747 cells, 1,702 more
than release 1.0, with 275 more registers (``build/eco/synth/cells.rpt``).

The ECO
-------

``scripts/eco_compare.py`` compares the two synthesized netlists by function, since a
flat synthesis of the changed RTL restructures every module (by structure, 9,443 of
12,023 cones differed). Random simulation of 4,096 words settles most registers, and a
SAT sweep of a miter settles the rest: it caught the read multiplexer of the new
register, which differs at one address in 1,024 and which simulation alone passed. 169
existing registers changed their next state, four of them outside the touched modules
(the back-end control's state, ``pre_done`` and ``sym_done``, which wait for the
tracker's longer busy), and 275 are new. The edit puts in the new cones, 3,158 cells,
and takes out the 1,104 cells of the final netlist that only the changed registers
used.

``flow/eco_functional.tcl`` then runs on ``6_final.odb`` and saves a database after each
step (``build/eco/flow/results/eco_0_edit.odb`` to ``eco_final.odb``). It sweeps dead
gates, places the new cells at the mean of their pins and spreads them with the global
placer while every other cell is locked, gives each new flop a clock leaf and a scan
enable net behind the tracker's clock gate (shared out by load) and a place in the
nearest scan chain, reroutes only the nets whose pins changed, and repairs timing at SS
and FF on extracted parasitics with the release's cells locked. The stage takes about
four minutes at eight threads, detailed routing of the changed nets about five seconds.

Frozen figures, from the sign-off run of the final ECO layout:

=========================  ======
Figure                     Value
=========================  ======
Cells added                3,880
Cells removed              1,104
Cells resized              0
Cells moved                0
Nets rerouted              6,364
=========================  ======

The added cells are the 275 new registers, which keep their RTL names, and 3,605 gates
and buffers named ``eco_*``. The stage itself counts 6,431 nets whose wires it cleared;
sign-off counts 6,364 whose routing differs from release 1.0's, since some cleared nets
were routed again as they were. Chains 2, 3 and 4 take the new flops and grow to 1,575,
1,504 and 1,542 flops, and the other chains keep their lengths.

Runs
----

Each row is one pass of the ECO stage with the real patch. Setup is at SS in ``func``;
"stage" is the layout tool's own reading on its extraction, and "sign-off" that of
``signoff run --only slack``.

=====  ===================================================  ==========  ==========  ======  =====
Run    Change                                               Stage       Sign-off    Moved   DRC
=====  ===================================================  ==========  ==========  ======  =====
E1     legalizer alone for the new cells                    stopped     not run     n/a     ~400
E2     global placer spreads them, release cells free       -8.6 ps     +3.6 ps     3       0
       in repair
E3     release cells locked through repair                  -16.7 ps    -2.3 ps     0       0
E4     C added and saturated in two cycles                  -0.8 ps     not run     0       0
E5     limited quotient held a cycle                        -12.0 ps    not run     0       0
E6     signed quotient held a cycle                         +3.8 ps     +14.7 ps    0       0
=====  ===================================================  ==========  ==========  ======  =====

In E1 the legalizer heaped the new cells into the crowded middle of the block. Global
routing overflowed by 710 and detailed routing still had about 400 violations after 28
iterations, and the run was stopped. Spreading them with the global placer at the
flow's density, all other cells locked, brought the overflow down to 2, which the
incremental router cleared.

In E2 repair left three release cells one site aside, where its own legalizer made
room for a buffer. E3 kept the release's cells locked through repair and freed only
those it resized, and nothing moved, but sign-off then read -2.3 ps on the add of C::

  u_sco_tracker.absorbed[3]  ->  u_sco_tracker.compensation[26]   -0.0023 ns (VIOLATED)

The path is a 41-bit add and the saturation behind it in one cycle, 17 cells after
synthesis mapped it with full adders. We split it: the sum is registered and saturated
in the next cycle (E4). That moved the worst path to the update of sigma, from the
quotient's limit through the add and its saturation. Holding the limited quotient a
cycle (E5) left the sign of T, which fans out to 41 XOR gates, in front of the add. E6
applies the sign in the same extra cycle, so the update of sigma is a plain add of two
registers, as in the proportional loop. A step now takes 62 cycles.

Before and after
----------------

Release 1.0's figures are those of its release run (``release.rst``), release 1.1's
those of the whole sign-off run of E6 in the build folder, which gave SIGNOFF PASS with 30
checks passed and the frozen figures above (``signoff.csv``, ``jilin_irx_sco`` rows)::

  PASS  frozen       7 of 7 items passed, 566 s
          note: placement: frozen.except allows 1104 changes
          note: clock_tree: frozen.except allows 275 changes
  PASS  mutants      2 of 2 items passed, 954 s
  PASS  ir           2 of 2 items passed, 1858 s
  PASS  drc          3 of 3 items passed, 1989 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS jilin_irx_sco: 30 passed; not applicable: antenna, levels, faults, record

The DRC deck ran on 136 of the die's 676 windows, its default draw. Two more draws
(``signoff run --only drc --seed 1`` and ``--seed 2``, each with its own ``--out``) found no
judged violation either, and the three draws together covered 242 windows
(``scripts/drc_windows.py``). The other 434 were not checked on release 1.1's GDS.

===============================  ==================  ==================
Figure                           Release 1.0         Release 1.1
===============================  ==================  ==================
Setup slack, func, SS            +31.3 ps            +14.7 ps
Hold slack, FF                   +9.5 ps             +9.2 ps
Setup slack, shift, SS           +552.3 ps           +551.2 ps
Static drop, VDD / VSS           1.17% / 1.35%       1.17% / 1.35%
Router and DRC violations        0 / 0               0 / 0
Power, workload                  90.73 mW            90.74 mW
Synthesized, macros counted      55,045              56,747
Placed cells                     61,374              64,150
SCO accuracy, sco_qam1024        2,064 mdeg          333 mdeg
Wrong 1,024-QAM points           265 of 8,928        0 of 8,928
===============================  ==================  ==================

Release 1.0's SCO figures are those of the model under its rule on the same frame,
since its bench has no such case; the bench under release 1.0's RTL gave the same 2,064
mdeg and 265 wrong points. Setup lost 16.6 ps, all of it on the tracker's update of
sigma, whose cells the ECO placed among the centre's. The rest of the block keeps its
release 1.0 paths.

Checks
------

Sign-off's function checks on the patched sources pass: coverage 98.97% of lines and
98.6% of branches with no line of the tracker left, and mutants 30 of 30 and 20 of 20. The ECO's
final netlist is equal to the patched RTL (``make eco-equivalence-final``), the
four-state reset check and the shift through all eight chains pass on it, and its GDS
holds the kit's layers and the die outline only (``make eco-check-gds``, which refuses
release 1.0's GDS for its layer 31/0). ``make eco-compare-bad`` shows that the edit
refuses a final netlist that lacks a changed register.

``make check-handoff`` built every view from the ECO's database. The views agree on their
204 signal pins, the abstract check passed on the ECO's DEF and GDS (the outline now read
from the boundary layer) and refused its four doctored inputs, and the timing models
refused theirs. The comparison of the models with the block's own timing first missed in
one group::

  FAIL ahb in setup at SS: the model gives 1034.97 ps, the block 1045.06 ps, which differs by -10.09 ps
  FAIL ahb in setup at FF: the model gives 1265.52 ps, the block 1270.29 ps, which differs by -4.77 ps

Every other group agreed within 1.3 ps. Per port, each ``ahb_haddr`` bit and
``ahb_hsize`` missed by 10.1 ps at SS, and ``ahb_hsel``, ``ahb_htrans[1]`` and
``ahb_hwrite`` by 4.6 ps. Their worst paths end at ``u_ahb_slave.ahb_hresp`` through the
ECO's new address decode, about 360 ps of gates against release 1.0's shorter path,
where the model and the block agreed within 0.04 ps.

The cause is in the model writer's timer, not in the model. Timed on the ECO's database
with the same SPEF, constraints and a 20 ps input slew, the path from ``ahb_haddr[14]``
had 1,038.48 ps of slack in the layout tool's timer and 1,048.63 ps in OpenROAD's, with
equal slews and loads at every pin. The difference sits in two gates whose inputs carry
one signal: 78.20 against 72.55 ps on ``eco_1359`` (OA331x1) and 51.06 against 46.98 ps
on ``eco_1362`` (AO221x1). The layout tool's delay calculation reports for them a term for
inputs that switch together, 3.8 and 3.9 ps before derating, which OpenROAD's timer and
sign-off's do not add. With that term off for the models only (``tools/README.rst``), the
layout tool read the same path 1,048.60 ps, and the rebuilt models agree with the block in
all 32 groups (``ahb in`` setup +0.02 ps at SS)::

  SS     ahb in       setup     1045.06    1045.08     0.02
  compare_port_timing: 32 slacks within 3 ps

The doctored SS model is still refused; its refusal now reads 9.99 ps for the 10 ps shift,
since the true model of the sample inputs differs from the block by 0.01 ps, and the
check's expected message accepts 9.90 to 10.09 ps. These figures come from the build folder
on the sources of the commit that made the change, and release 1.1's release run gave the
same (``release_1_1.rst``).

Not checked
-----------

The figures above come from the build folder in which the ECO was developed. Release
1.1's release run from a clean checkout (``release_1_1.rst``) rebuilt the same DEF, final
netlist and views byte for byte, and gave the same sign-off figures.

A gate-level run with delays was not made. The placement of the new cells was judged by
routing and timing, not by a picture of the centre. The 1,024-QAM figures rest on one
frame (seed 110) of the model's channel; the model's self-test covers eight seeds of
QPSK frames.
