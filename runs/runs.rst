Runs
====

One line for each layout run that decided something. Setup slacks are at SS in ``func``, hold over both corners;
figures at placement have ideal clocks. Area is that of the placed standard cells and macros.

=====  =================  =========  ==========  =========  =============  =====  ==========  ========================================
Run    Stage reached      WNS (ps)   TNS (ps)    Hold (ps)  GP overflow    DRC    Area (um2)  Record
=====  =================  =========  ==========  =========  =============  =====  ==========  ========================================
1      detailed place     -631.8     -631.8      not read   0.099          n/a    25,889      ``placement.rst``, reset crossing
2      detailed place     +5.95      0           not read   0.099          n/a    25,955      ``placement.rst``, outline 250.668 um
3      clock tree         +17.1      0           +10.8      0.099          n/a    26,050      ``placement.rst``, trial of the tree
=====  =================  =========  ==========  =========  =============  =====  ==========  ========================================

Synthesis runs are in ``synthesis.rst``.
