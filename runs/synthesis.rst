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

Not checked
-----------

The two-butterfly netlist was neither placed nor proved equivalent. Cell counts move by about 2%
with the synthesis seed, which does not change the choice.
