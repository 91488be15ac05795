Runs
====

One line for each layout run that decided something. Setup slacks are at SS in ``func``, hold over both corners;
figures at placement have ideal clocks. Area is that of the placed standard cells and macros. From run 4 on, the
overflow is that of global routing and DRC counts the router's violations. The slacks of runs 7, 8, 13, 14 and 15 are
sign-off's (``signoff run --only slack``), those of runs 9 to 12 the flow's own, from extracted wires.

=====  =================  =========  ==========  =========  =============  =====  ==========  ========================================
Run    Stage reached      WNS (ps)   TNS (ps)    Hold (ps)  Overflow       DRC    Area (um2)  Record
=====  =================  =========  ==========  =========  =============  =====  ==========  ========================================
1      detailed place     -631.8     -631.8      not read   0.099          n/a    25,889      ``placement.rst``, reset crossing
2      detailed place     +5.95      0           not read   0.099          n/a    25,955      ``placement.rst``, outline 250.668 um
3      clock tree         +17.1      0           +10.8      0.099          n/a    26,050      ``placement.rst``, trial of the tree
4      global route       n/a        n/a         n/a        stopped        n/a    n/a         ``route_first.rst``, notch pins
5      detailed route     not read   not read    not read   2              70     n/a         ``route_first.rst``, M8 straps
6      detailed route     not read   not read    not read   0              29     n/a         ``route_first.rst``, pins off the notch
7      GDS                +23.4      0           +9.3       0              0      25,929      ``route_signoff.rst``, first sign-off
8      GDS                +31.0      0           +9.7       0              0      not read    ``route_signoff.rst``, port buffers
9      GDS                +25.9      0           +10.1      0              0      25,975      ``route_signoff.rst``, no ECO reroute
10     GDS                +18.7      0           +9.6       1              0      not read    ``grid_drop.rst``, denser grid
11     GDS                +16.7      0           +9.4       5              0      not read    ``grid_drop.rst``, more M3
12     GDS                +29.1      0           +8.5       2              0      not read    ``grid_drop.rst``, gaps kept free
13     GDS                +22.7      0           +8.9       0              0      25,991      ``grid_drop.rst``, more M6
14     GDS                +31.3      0           +9.5       0              0      26,126      ``ramp_guard.rst``, elapsed-count ramp
15     GDS                +31.3      0           +9.5       0              0      26,126      ``signoff_run4.rst``, run 14 from an empty build
=====  =================  =========  ==========  =========  =============  =====  ==========  ========================================

Synthesis runs are in ``synthesis.rst``. The layouts of runs 7 and 13 also went through the whole sign-off
run: run 7 failed on drop, a port buffer and the scan ports' limits (``signoff_run1.rst``), and run 13 gave
SIGNOFF PASS (``signoff_run2.rst``, figures in ``signoff.csv``).
