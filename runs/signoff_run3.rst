Whole sign-off run after the elapsed-count ramp
===============================================

The layout of run 14 (``ramp_guard.rst``), built from commit ``8683bfc`` with ``make gds``,
went through the whole sign-off run with ``signoff run signoff/jilin_irx.toml -D
layout=<copy of the final DEF and GDS> -j 12 --record`` at commit ``0f3b9d2``, whose RTL,
bench and cases are those the layout was built from. It took 37 minutes on twelve cores and
wrote ``runs/signoff.csv``. The verdict was SIGNOFF PASS: 28 checks passed, and frozen,
antenna (the kit has no antenna rules), rebuilt, levels, faults and record (written, not
compared, by ``--record``) had nothing to judge.

The project's own checks then passed on the same layout with ``make check-reset-final
check-vt-share-final check-scan-final check-latency check-utilization``. The first attempt of
the scan shift check read the chain file of run 13, which no rule rebuilt, and reported 325
flops of the new RTL on no chain. The chain file now follows the final DEF (``Makefile``),
and the rerun shifted through all eight chains.

Figures
-------

===============================  ==========================  ==========================
Figure                           Run 13 (``signoff_run2``)   Run 14 (this run)
===============================  ==========================  ==========================
Setup slack, func, SS            +22.7 ps                    +31.3 ps
Hold slack, FF                   +8.9 ps                     +9.5 ps
Setup slack, shift, SS           +552.6 ps                   +552.3 ps
Clock latency, clk, SS           251.8 ps                    262.1 ps
Clock skew / port skew           13.3 / 6.6 ps               11.7 / 7.4 ps
Clock-pin slew, TT               27.2 ps                     27.2 ps
Synthesized cells                54,267                      55,035
Placed cells                     60,841 (10 macros)          61,374 (10 macros)
Standard-cell area               9,169 um2                   9,304 um2
Wire length                      526,974 um                  530,242 um
Power, workload                  90.6 mW                     90.7 mW
Static drop, VDD / VSS           1.17% / 1.35%               1.17% / 1.35%
Router and DRC violations        0 / 0                       0 / 0
Coverage, lines / branches       98.9% / 98.1%               98.9% / 98.1%
Mutants caught, all / control    29 of 30 / 20 of 20         29 of 30 / 20 of 20
Verdict                          SIGNOFF PASS                SIGNOFF PASS
===============================  ==========================  ==========================

Report lines::

  PASS  bench        16 of 16 items passed, 186 s
  PASS  slack        36 of 36 items passed, 408 s
  PASS  gatesim      24 of 24 items passed, 1518 s
  PASS  mutants      2 of 2 items passed, 1973 s
          note: survivor 13 (all): rtl/sample_packer.sv:230: rst stuck at 0 as the condition of 'if (rst) begin', in the logic of u_sample_packer.pk_we
  PASS  ir           2 of 2 items passed, 2132 s
          note: static, with ideal supplies: VDD at the 29 points of power.sources; VSS at the 26 points of power.sources
  PASS  drc          3 of 3 items passed, 2228 s
          note: the deck ran on 136 of the die's 676 windows; --seed draws others
  SIGNOFF PASS jilin_irx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The drop items read ``1.1696 % (at most 3), 8.19 mV at sram_clock_1_2`` and ``1.3491 % (at
most 3), 9.44 mV at sram_clock_0_5``. The surviving mutant is the one of run 13, at the line
where the packer's reset now stands.

Estimates and what was not judged
---------------------------------

The SRAM views are typical only, so every path into or out of a macro (derated by 10%), the
macro power and the drop rest on them and are estimates. The DRC deck ran on 136 of 676
windows, as the command draws them. LVS traced the GDS's metal to the cells' pins, since the
kit has no LVS deck, and took the SRAMs as their LEF pins. The surviving mutant changes
nothing that a port can show (``tb/README.rst``).
