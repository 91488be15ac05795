DRC windows of the release layout
=================================

Sign-off's DRC deck runs on 136 of the 676 windows of the die, which it draws from its
seed. To see more of the release layout, the same final DEF and GDS (layout run 15, whose
geometry the release build repeated) went through three more draws::

  signoff run signoff/jilin_irx.toml -D layout=<copy> --only drc --seed N -j 4 --out <own folder>

for N = 1, 2 and 3, each with its own out folder. They ran one after the other on cores 0
to 6, beside other runs, and took 51, 62 and 59 minutes. Each gave SIGNOFF PARTIAL with its
one check passed, as ``--only`` runs do.

``scripts/drc_windows.py`` finds each drawn window from the clipped shapes in its GDS and
counts the distinct ones over the runs. It stops on a folder without window GDS files.

======================  =====  ========  =====================  ==================
Draw                    Drawn  Distinct  Not drawn before       Judged violations
======================  =====  ========  =====================  ==================
Default (release run)   136    136       136                    0
Seed 1                  136    136       63                     0
Seed 2                  136    136       45                     0
Seed 3                  136    135       30                     0
All four                544              274 of 676             0
======================  =====  ========  =====================  ==================

The draws favour the same windows, so each new seed added fewer. In all, 274 of the 676
windows were checked, and no judged rule was broken in any of them. Each draw also listed
230,591 to 237,662 markers of the 14 or 15 rules that stock blocks break too, which
sign-off does not judge. Seed 3 shows 135 distinct windows because two of its windows hold
so few small shapes that the script places them in the same grid cell, so the total may be
one short. The other 402 windows, the notch's among them, were not checked.

Release 2.3
-----------

Release 2.3's final DEF and GDS (run A1, as the clean build of ``392310c`` made them byte
for byte) went through six more draws beside its release run's own, on a clean clone of
``998dbd2`` whose build folder is that clean build::

  signoff run signoff/jilin_irx_1g25_accuracy.toml --only drc --seed N -j 3 --out build/signoff/drc_2_3_seedN

for N = 1, 2 and 3 side by side, beside the last minutes of release 2.2's whole run and
a CI run (35 minutes each), then N = 4, 5 and 6 side by side at ``-j 4`` (21 minutes
each). Each gave SIGNOFF PARTIAL with its one check passed. ``scripts/drc_windows.py
250.668 250.02`` on the seven out folders:

======================  =====  ========  =====================  ==================
Draw                    Drawn  Distinct  Not drawn before       Judged violations
======================  =====  ========  =====================  ==================
Default (release run)   136    136       136                    0
Seed 1                  136    136       64                     0
Seed 2                  136    136       35                     0
Seed 3                  136    135       29                     0
Seed 4                  136    136       17                     0
Seed 5                  136    135       19                     0
Seed 6                  136    135       10                     0
All seven               952              310 of 676             0
======================  =====  ========  =====================  ==================

Each draw also listed 231,446 to 239,180 markers of the 14 or 15 rules that stock blocks
break too, which sign-off does not judge. The draws favour the same windows, so the last
seeds added few. The other 366 windows, the notch's among them, were not checked.
