Whole sign-off run on the final layout
======================================

The layout of run 13 (``grid_drop.rst``), built from commit ``1004b97`` with ``make gds``,
went through the whole sign-off run with ``signoff run signoff/jilin_irx.toml -D
layout=<copy of the final DEF and GDS> -j 8 --record``. It took 45 minutes on eight cores and
wrote ``runs/signoff.csv``. The verdict was SIGNOFF PASS: 28 checks passed, and frozen,
antenna (the kit has no antenna rules), rebuilt, levels, faults and record (written, not
compared, by ``--record``) had nothing to judge.

The project's own checks then passed on the same layout with ``make check-reset-final
check-vt-share-final check-scan-final check-latency check-utilization``.

Figures
-------

===============================  ==========================  ==========================
Figure                           First run (run 7)           This run (run 13)
===============================  ==========================  ==========================
Setup slack, func, SS            +23.4 ps                    +22.7 ps
Hold slack, FF                   +9.3 ps                     +8.9 ps
Setup slack, shift, SS           +515.5 ps                   +552.6 ps
Clock latency, clk, SS           257.7 ps                    251.8 ps
Clock skew / port skew           20.8 / 14.7 ps              13.3 / 6.6 ps
Clock-pin slew, TT               27.0 ps                     27.2 ps
Placed cells                     60,559                      60,841 (10 macros)
Standard-cell area               9,107 um2                   9,169 um2
Wire length                      488,805 um                  526,974 um
Power, workload                  90.6 mW                     90.6 mW
Static drop, VDD / VSS           3.72% / 4.14%               1.17% / 1.35%
Router and DRC violations        0 / 0                       0 / 0
Coverage, lines / branches       98.9% / 98.1%               98.9% / 98.1%
Mutants caught, all / control    29 of 30 / 20 of 20         29 of 30 / 20 of 20
Verdict                          SIGNOFF FAIL                SIGNOFF PASS
===============================  ==========================  ==========================

Report lines::

  PASS  slack        36 of 36 items passed
  PASS  ir           2 of 2 items passed
          note: static, with ideal supplies: VDD at the 29 points of power.sources; VSS at the 26 points of power.sources
  PASS  electrical   13 of 13 items passed
  PASS  sdc          23 of 23 items passed
  PASS  drc          3 of 3 items passed
          note: the deck ran on 136 of the die's 676 windows; --seed draws others
  PASS  mutants      2 of 2 items passed
          note: survivor 12 (all): rtl/sample_packer.sv:184: rst stuck at 0 as the condition of 'if (rst) begin', in the logic of u_sample_packer.pk_we
  SIGNOFF PASS jilin_irx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The drop is now worst at the south and north edges, under the macro rows, at 8 to 9 mV.

Estimates and what was not judged
---------------------------------

The SRAM views are typical only, so every path into or out of a macro (derated by 10%), the
macro power and the drop rest on them and are estimates. The DRC deck ran on 136 of 676
windows, as the command draws them. LVS traced the GDS's metal to the cells' pins, since the
kit has no LVS deck, and took the SRAMs as their LEF pins. The one surviving mutant changes
nothing that a port can show (``tb/README.rst``). The SRAM clock lead is 47 ps at SS and 30 ps
at FF after extraction, not the 60 ps of the plan; hold into the SRAMs still meets.
