Whole sign-off runs for the closure
===================================

The build folder was empty at the start, so ``make gds`` at commit ``3d2b7b2`` rebuilt the
layout from synthesis (layout run 15 in ``runs.rst``). Synthesis gave the netlist of run 14
again (55,045 cells with the macros), and the flow took about four minutes on eight cores.
The final DEF and GDS were copied aside, and two whole sign-off runs read that copy with
``signoff run signoff/jilin_irx.toml -D layout=<copy> -j 8``:

* Run A at ``3d2b7b2``, with the bench, cases and macro models of run 14. It took 51 minutes
  and gave SIGNOFF PASS, 29 checks passed, and the ``goals`` check passed the new outline
  goal (``die_area_um2 62672 (at most 62673)``). ``record`` compared 17 figures with
  ``runs/signoff.csv`` and passed.
* Run B at ``6091bf8`` with ``--record``, after the closure's bench changes: the SRAM
  models flag any enable in compute reset and sign-off simulates with them, the final
  tables of ``overflow`` and ``preamble_drops`` are read back, ``guards_normal`` is played,
  and the assertions wait for the first reset. It took 58 minutes beside a DRC run and gave
  SIGNOFF PASS, 28 checks passed and ``record`` written.

The project's own checks then passed on the same layout with ``make check-reset-final
check-vt-share-final check-scan-final check-latency check-utilization`` (3 minutes): the
four-state reset, SLVT share 0.00%, all eight chains shifted (1,448 or 1,449 flops on each
``clk`` chain, 105 on the ``hclk`` chain), 13 cycles from SRAM read to write-back, and
47.27% utilization at the start.

Figures
-------

The layout is that of run 14 to the last figure, so only the bench figures moved.

===============================  ==========================  ==========================
Figure                           Run 14 (``signoff_run3``)   Runs A and B (layout 15)
===============================  ==========================  ==========================
Setup slack, func, SS            +31.3 ps                    +31.3 ps
Hold slack, FF                   +9.5 ps                     +9.5 ps
Setup slack, shift, SS           +552.3 ps                   +552.3 ps
Clock latency, clk, SS           262.1 ps                    262.1 ps
Clock skew / port skew           11.7 / 7.4 ps               11.7 / 7.4 ps
Synthesized cells                55,035                      55,035
Placed cells                     61,374 (10 macros)          61,374 (10 macros)
Die area (bounding box)          62,672 um2                  62,672 um2 (goal 62,673)
Power, workload                  90.7 mW                     90.73 mW
Static drop, VDD / VSS           1.17% / 1.35%               1.17% / 1.35%
Router and DRC violations        0 / 0                       0 / 0
Coverage, lines / branches       98.9% / 98.1%               98.94% / 98.15% (B)
Mutants caught, all / control    29 of 30 / 20 of 20         30 of 30 / 20 of 20 (B)
Verdict                          SIGNOFF PASS                SIGNOFF PASS (A and B)
===============================  ==========================  ==========================

Report lines of run B::

  PASS  bench        16 of 16 items passed, 513 s
  PASS  slack        36 of 36 items passed, 559 s
  PASS  mutants      2 of 2 items passed, 3434 s
          note: all: set aside by rule, without proof, and redrawn: 2. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
  PASS  drc          3 of 3 items passed, 3495 s
          note: the deck ran on 136 of the die's 676 windows; --seed draws others
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS jilin_irx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The mutant of the packer's ``pk_we`` reset, the survivor of runs 13 and 14, is now caught
by ``+test=reset_compute``, which stops its samples with a row write due as the reset acts
and has the SRAM models flag the enable (``tb/README.rst``). The workload power moved by
0.4 uW with the new SRAM models in the activity run, and ``runs/signoff.csv`` holds the new
figure.

Estimates and what was not judged
---------------------------------

As before, every path into or out of a macro, the macro power and the drop rest on the
SRAMs' typical-only views and are estimates, the DRC deck ran on 136 of 676 windows, and
LVS traced metal to the cells' pins. Sign-off now simulates the SRAMs with the testbench's
models, which do not clear the whole memory on an unknown enable or address as the kit's
models do.
