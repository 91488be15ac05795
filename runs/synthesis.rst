First synthesis at one and two butterflies
==========================================

The full RTL was synthesized at SS (0.63 V, 100 C) with the RVT and LVT libraries, scan-ready
flops and registers kept by name, once as committed (``BUTTERFLIES`` = 1) and once from a copy
under ``build/`` with ``BUTTERFLIES`` = 2. Both runs read the same constraints and RTL
(commit ``71b132c``), ``make synth`` for the first and ``tools/synth.tcl`` on the copy for the
second.

Results
-------

=============================  ==================  ==================
Figure                         1 butterfly         2 butterflies
=============================  ==================  ==================
Cells (10 macros included)     54,277              70,747
Registers                      9,974               12,030
Area with macros               24,290.0 um2        26,652.2 um2
Standard cells at LEF size     7,778.7 um2         10,140.9 um2
Clock gates                    26                  26
Estimated clock miss           29 ps               27 ps
=============================  ==================  ==================

The second butterfly adds 16,470 cells, almost all in the FFT engine (a trial of the engine alone,
before the top level landed, gave 20,354 cells at one butterfly and 35,642 at two). The estimated miss at both values is the same path, ``ahb_hresetn``
into the fabric reset synchronizer, and is an artefact of the estimate, which takes the tighter
of the crossing bound and the ``hclk`` period for the whole pin. At placement this path has more
than 1 ns to spare (see the placement record).

Choice
------

We keep ``BUTTERFLIES`` = 1. The rule is to take the value whose placed cell count lies nearest
50,000. One butterfly placed at 58,716 cells, with the 10 macros, 4,401 timing buffers and 170
port buffers and without taps (58,920 after the outline was widened). Two butterflies start at
70,747 before any buffer, so they would land above 75,000. One butterfly also keeps the
6,400-cycle latency bound and the centre of the plan, where two butterflies would need a taller
centre and the 3,300-cycle bound.

Scan and the outline
--------------------

Every flop is a ``DFFHQNx1``, ``x2`` or ``x3`` before the swap. At their LEF sizes the
standard cells come to 7,779 um2 (the Liberty area of the SRAMs is smaller than their outline, so
the total above understates the cells), and the scan twins (``SDFHx1`` to ``x3``) add 0.0729 um2
each, 727 um2 in all. The outline is sized from the resulting 8,506 um2 in the placement record.

Elapsed-count ramp
------------------

The RTL of ``26a55c6`` (``runs/ramp_guard.rst``) gave 55,045 cells and 10,244 registers at one
butterfly (``make synth``), 768 cells and 270 registers more than the figures above, which the
same synthesis reproduced on the older RTL. The choice of ``BUTTERFLIES`` does not change.

Assertion change at the freeze
------------------------------

Commit ``c76388b`` put the sharing assertions of the channel table, and a flag that arms
them at the first reset, under ``ifndef SYNTHESIS``. To show that synthesis reads the same
design, we ran ``make synth`` at that commit and compared its netlist with the one that the
layout run had built at ``3d2b7b2``, whose RTL, constraints and script are those of
``26a55c6``.

=============================  ==========================  ==========================
Figure                         ``3d2b7b2`` (layout run)    ``c76388b``
=============================  ==========================  ==========================
Cells                          55,045 (10 macros)          55,045 (10 macros)
Registers                      10,244                      10,244
Netlist SHA-256                ``22408637f579...``         ``22408637f579...``
=============================  ==========================  ==========================

The two netlists are identical byte for byte, the header line included, and so are the
cell and area reports and the stage files. The results reports differ only in the CPU
time and peak memory of the run. ``make equivalence`` then proved the new netlist equal
to the RTL at ``c76388b`` in 51 s, with no difference found (exit 0).

Commit ``751a902`` did the same for the assertions of the channel estimator and the
equalizer, which failed at time 0 in the same way (3 of 40 random starts each in the
simulator that sign-off uses). ``make synth`` at that commit again gave the netlist
``22408637f579...`` byte for byte.

Cells by unit
-------------

The unit table of the specification comes from one more synthesis of ``c76388b``, with
the same script, libraries and constraints, in which every module was kept as a block and
logic was still optimized across the borders. Its flat cell report is identical to that
of ``make synth``, so the units add up to the same 55,045 cells, and only the grouping is
new. The same run on the RTL before the elapsed-count ramp (``a8a2378``, 54,277 cells)
shows where the ramp's 768 cells went.

=====================================  ===========  ===========  ==========
Unit                                   ``a8a2378``  ``c76388b``  Change
=====================================  ===========  ===========  ==========
Sample packer and buffer control       1,225        1,772        +547
Equalizer without bin output           12,011       12,321       +310
AHB-Lite slave, bridge, register file  993          1,178        +185
Back-end control                       170          276          +106
Other units and the top level          39,878       39,498       -380
=====================================  ===========  ===========  ==========

A trial with registers left free to merge or go gave 54,031 cells and 10,094 registers,
so keeping every register as written costs 1,014 cells, 723 of them in the two vectoring
CORDICs.

Not checked
-----------

The two-butterfly netlist was neither placed nor proved equivalent. Cell counts move by about 2%
with the synthesis seed, which does not change the choice. The runs by unit were made from
a copy of the synthesis script in the build folder, which ``make`` does not run, and their
netlists were neither placed nor proved equivalent.
