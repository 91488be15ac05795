Runs
====

One line for each layout run that decided something. Setup slacks are at SS in ``func``, hold over both corners;
figures at placement have ideal clocks. Area is that of the placed standard cells and macros. From run 4 on, the
overflow is that of global routing and DRC counts the router's violations. The slacks of runs 7, 8, 13, 14 and 15 are
sign-off's (``signoff run --only slack``), those of runs 9 to 12 the flow's own, from extracted wires.

=====  =================  =========  ==========  =========  =============  ========  ==========  ========================================
Run    Stage reached      WNS (ps)   TNS (ps)    Hold (ps)  Overflow       DRC       Area (um2)  Record
=====  =================  =========  ==========  =========  =============  ========  ==========  ========================================
1      detailed place     -631.8     -631.8      not read   0.099          n/a       25,889      ``placement.rst``, reset crossing
2      detailed place     +5.95      0           not read   0.099          n/a       25,955      ``placement.rst``, outline 250.668 um
3      clock tree         +17.1      0           +10.8      0.099          n/a       26,050      ``placement.rst``, trial of the tree
4      global route       n/a        n/a         n/a        stopped        n/a       n/a         ``route_first.rst``, notch pins
5      detailed route     not read   not read    not read   2              70        n/a         ``route_first.rst``, M8 straps
6      detailed route     not read   not read    not read   0              29        n/a         ``route_first.rst``, pins off the notch
7      GDS                +23.4      0           +9.3       0              0         25,929      ``route_signoff.rst``, first sign-off
8      GDS                +31.0      0           +9.7       0              0         not read    ``route_signoff.rst``, port buffers
9      GDS                +25.9      0           +10.1      0              0         25,975      ``route_signoff.rst``, no ECO reroute
10     GDS                +18.7      0           +9.6       1              0         not read    ``grid_drop.rst``, denser grid
11     GDS                +16.7      0           +9.4       5              0         not read    ``grid_drop.rst``, more M3
12     GDS                +29.1      0           +8.5       2              0         not read    ``grid_drop.rst``, gaps kept free
13     GDS                +22.7      0           +8.9       0              0         25,991      ``grid_drop.rst``, more M6
14     GDS                +31.3      0           +9.5       0              0         26,126      ``ramp_guard.rst``, elapsed-count ramp
15     GDS                +31.3      0           +9.5       0              0         26,126      ``signoff_run4.rst``, run 14 from an empty build
E1     ECO route          not read   not read    not read   710            ~400      n/a         ``eco_sco.rst``, new cells legalized only
E2     ECO GDS            +3.6       0           +9.5       2              0         not read    ``eco_sco.rst``, new cells spread
E3     ECO GDS            -2.3       not read    not read   2              0         not read    ``eco_sco.rst``, release cells locked
E4     ECO GDS            -0.8       not read    +9.7       2              0         not read    ``eco_sco.rst``, C in two cycles
E5     ECO GDS            -12.0      not read    +7.8       7              0         not read    ``eco_sco.rst``, quotient held
E6     ECO GDS            +14.7      0           +9.2       2              0         26,482      ``eco_sco.rst``, signed quotient held
G1     detailed place     -91.0      -408.2      not read   not read       n/a       not read    ``speed_grade.rst``, first at 800 ps
G2     clock tree         +13.6      0           +10.0      n/a            n/a       not read    ``speed_grade.rst``, G1 after the tree
G3     GDS                +16.6      0           +9.9       0              0         26,494      ``speed_grade.rst``, first sign-off
G4     GDS                +20.4      0           +9.6       0              0         26,460      ``speed_grade.rst``, placed repair
G5     GDS                +15.8      not read    +8.5       0              0         not read    ``speed_grade.rst``, slew margin
U3     GDS                +11.4      0           +9.6       0              0         26,151      ``speed_grade.rst``, registers not kept
V1     GDS                +8.7       0           +6.7       not read       not read  not read    ``recovery.rst``, spare flops on the root of clk
V2     leakage stage      +9.8       not read    +9.1       not read       not read  not read    ``recovery.rst``, hclk spares beside the fabric
V3     GDS                +6.2       0           +10.1      3              0         not read    ``recovery.rst``, spare flops on gated branches
V4     GDS                +11.0      0           +9.6       3              0         26,444      ``recovery.rst``, V3 from an empty build
R1     GDS                +13.3      0           +9.7       1              0         26,475      ``repair.rst``, release 2.2's repairs
R2     GDS                +24.4      0           +10.1      not read       0         not read    ``repair.rst``, R1 with the tree built for skew alone
A1     GDS                +15.3      0           +7.5       not read       0         not read    ``accuracy.rst``, release 2.3's tracker
=====  =================  =========  ==========  =========  =============  ========  ==========  ========================================

Runs E1 to E6 are the SCO tracking ECO of release 1.1 on run 15's final database. Their
slacks are sign-off's where ``eco_sco.rst`` gives one (E2, E3, E6) and the ECO stage's own
otherwise, and their overflow is that of the incremental global route before its own
repair of it. E6 is release 1.1's layout, which also went through the whole sign-off run,
and release 1.1's release run rebuilt it byte for byte from an empty build folder
(``release_1_1.rst``).

Runs G1 to G5 are the speed grade 1G25, release 1.1's RTL laid out anew at 800 ps. Their
setup slacks are at 800 ps, those of G3 to G5 sign-off's, and G4 is the speed grade's
layout. U3 is a trial of the starting utilization with G4's flow and a synthesis that
may drop or join registers; its slacks are sign-off's, from a whole run.

Runs V1 to V4 are release 2.1, the speed grade's production layout with the area
recovery patch, spare cells and leakage recovery. The slacks of V1 and V4 are sign-off's,
from whole runs; those of V2 and V3 the flow's own after the leakage stage (V2 routed, V3
after the ECO stage), on extracted wires. V4 is release 2.1's layout, and release 2.1's
release run rebuilt it from an empty build folder with the same figures and picture
(``release_2_1.rst``).

Runs R1 and R2 are release 2.2 and run A1 release 2.3, each a new layout by release 2.1's
rules with the slacks of a whole sign-off run. ``make signoff`` on a clean clone of ``392310c`` rebuilt
R2 and A1 from an empty build folder with the same figures, and A1's DEF byte for byte
(``release_2_3.rst``).

Synthesis runs are in ``synthesis.rst``. The layouts of runs 7 and 13 also went through the whole sign-off
run: run 7 failed on drop, a port buffer and the scan ports' limits (``signoff_run1.rst``), and run 13 gave
SIGNOFF PASS (``signoff_run2.rst``, figures in ``signoff.csv``).
