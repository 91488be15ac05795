SCO tracking at the data amplitude
==================================

The specification asks the SCO ramp to leave at most 0.5 degrees on bins 1,800 to
2,047 of each port, in each of 20 data symbols at 40 ppm, with the preambles as
strong as the data carriers (doc/specification.rst, SCO tracker). The self-test's
``guards`` check sends its preambles at three times the data amplitude, and there
one preamble pair measures the slope well enough on its own. This record covers the
model runs at the data amplitude that looked for the SCO_TRACK_GAIN that holds the
figure.

Loop share
----------

A slope error e turns bin m of a symbol at elapsed value t by ``m * t * e / 2^32``,
and one LMS symbol removes the share ``k = 1.3324 * t * SCO_TRACK_GAIN / 2^32`` of
it (doc/arithmetic.rst). With the reset LMS_CONFIG the loop runs on data symbols 0
and 1 only (t = 2,344 and 7,196), so the largest setting, 0xFFFF, gives k = 0.048
and 0.146. That is a time constant of about 21 and 7 LMS symbols, and the two
symbols leave 0.825 of the preamble's error. The reset gain gives k below 0.001. No
setting in the 16-bit field can therefore hold 0.5 degrees on a frame whose slope
error at the last symbol is several degrees. We confirmed this with a handful of
gains rather than a sweep. On the self-test frame below, 256, 4,096, 16,384 and
0xFFFF end at 4.24, 4.20, 4.05 and 3.49 degrees.

Runs
----

The figures come from ``python3 -m model.selftest`` (its SCO_TRACK_GAIN lines) and
from a scratch script in the build folder that played the same frames through the
model with other gains, seeds and register values. The figure is the worst of the
two ports' mean phase error over bins 1,800 to 2,047. The self-test frame is eight
preambles and 20 QPSK symbols with the reset guards (seed 21). The ``guards_normal``
frame is the generated case of that name (three preambles, guards 2,088, 756 and
4,712, symbol 6 dropped, seed 109).

========  ========  ==========  ==========  ========  ==========  ==========
Symbol    Self-test frame                   ``guards_normal`` frame
--------  --------------------------------  --------------------------------
n         t         256         0xFFFF      t         256         0xFFFF
========  ========  ==========  ==========  ========  ==========  ==========
0         2,344     0.10        0.10        2,600     0.12        0.12
1         7,196     0.31        0.29        7,452     0.28        0.27
2         12,048    0.50        0.41        16,260    0.58        0.47
3         16,700    0.71        0.58        25,068    0.91        0.74
4         21,352    0.93        0.76        33,876    1.24        1.03
5         26,004    1.16        0.94        42,684    1.59        1.32
6         30,656    1.38        1.13        51,492    dropped     dropped
7         35,308    1.61        1.32        60,300    2.27        1.88
8         39,960    1.82        1.49        69,108    2.60        2.15
9         44,612    2.04        1.67        77,916    2.94        2.42
10        49,264    2.26        1.85        86,724    3.28        2.71
11        53,916    2.47        2.04        95,532    3.61        2.99
12        58,568    2.71        2.21
13        63,220    2.93        2.39
14        67,872    3.15        2.58
15        72,524    3.36        2.76
16        77,176    3.58        2.95
17        81,828    3.80        3.13
18        86,480    4.02        3.31
19        91,132    4.24        3.49
========  ========  ==========  ==========  ========  ==========  ==========

Both settings miss, and the error grows with t as a slope error does. The self-test
reports the two runs as listed misses, followed by the check on the share::

    MISS  SCO_TRACK_GAIN 256 (reset), ... phase error up to 4.24 deg (symbol 19) against 0.5 deg, a known limit
    MISS  SCO_TRACK_GAIN 0xFFFF, ... phase error up to 3.49 deg (symbol 19) against 0.5 deg, a known limit
    ok    SCO_TRACK_GAIN 0xFFFF leaves 0.824 of the preamble's slope error after LMS symbols 0 and 1
          (predicted 0.825, limit 0.85); the reset gain leaves 0.999

Over other noise draws the picture is the same. The worst error in degrees, LMS on
symbols 0 and 1:

==================================  ===========================  ===========================
Frame and noise                     256                          0xFFFF
==================================  ===========================  ===========================
Self-test frame, seeds 21 to 28     0.42 to 4.24                 0.36 to 3.49
Guards frame, seeds 107 to 112      0.72 to 10.00                0.60 to 8.09
Self-test frame, 1.0 LSB, 21 to 23  3.16 to 8.61                 2.62 to 7.00
==================================  ===========================  ===========================

Only seed 28 holds 0.5 degrees, at both gains, because its preamble pair happened to
measure the slope to 0.07%. 0xFFFF took 14 to 26% off the worst error and made no
draw worse, the noisier ones included. In a scratch run with the payload at
1,024-QAM (same preambles as the self-test frame, two QPSK symbols for the LMS), the
first wrong points appeared in symbol 7 at the reset gain and symbol 9 at 0xFFFF,
and symbol 19 had 1,498 and 1,133 of its 4,080 points wrong.

LMS on every symbol
-------------------

With LMS_CONFIG = 0x0062FF01 every QPSK symbol feeds the loop, and the larger gains
settle the slope within about ten symbols. The worst error over the draws:

========  ===============================  ===============================
Gain      Self-test frame, seeds 21 to 28  Guards frame, seeds 107 to 112
========  ===============================  ===============================
256       3.44                             8.97
16,384    0.83                             3.03
32,768    0.58                             1.86
49,152    0.47                             1.55
65,535    0.42                             1.30
========  ===============================  ===============================

The early symbols keep the preamble's error until k has grown, so even 65,535 misses
on two of the six guards-frame draws. Since k grows with t, every gain diverges once
``SCO_TRACK_GAIN * t`` passes 6.4e9. In 45-symbol frames (seeds 21 to 23), 65,535
passed 1 degree from symbols 33 to 35 on and 49,152 from symbols 41 to 43 on, while
32,768 and 16,384 stayed under 0.05 degrees at the end. The self-test keeps this
case as a check on a 40-symbol frame, where 0xFFFF ends at 102.2 degrees and the
reset gain at 4.96 degrees against 6.49 degrees untracked. A robust frame carries no
1,024-QAM, so these gains buy nothing that the specification asks for, and the reset
value, which is safe on any frame, stays the setting there.

Setting and limit
-----------------

Software should write 0xFFFF for a frame with LMS on the frame-control symbols only,
since it removes the most of the preamble's error there and stays far from the
divergence limit with any guard values. It must keep 256 when LMS_SYMBOLS = 255.
Neither holds the specification's 0.5 degrees at the data amplitude, which is listed
as a known limit in doc/interface.rst. Holding it needs the loop to settle on the
frame-control symbols, which takes a share that does not grow with t or a gain 7 to
21 times the largest the field holds, or a slope averaged over more than one
preamble pair. Each of these is an RTL change, and none was made.

The case ``guards_normal`` writes 0xFFFF on the guards frame, so the testbench sees
the tracking step with every bit of the gain set. The ``guards`` case already sends
its preambles at the data amplitude, so the new case differs from it only in the
gain and the noise draw. The expected sigma at its end is 0x0029BF00, 0.995 of the
true slope.

Bad inputs
----------

With the setting in the self-test changed to 0x4000, the share check failed (0.955
left against the limit of 0.85) and so did the divergence check (0x4000 ends the
40-symbol frame at 0.0 degrees). With the tracking frame's preambles at three times
the data amplitude, both listed misses turned into ``ok`` lines with 0.28 and 0.23
degrees and the note that they hold here.

Release 1.1
-----------

Release 1.1 adds the normalized loop (doc/arithmetic.rst, SCO tracker). The rule was
chosen in the model among the changes that the setting above calls for. Each row below
is the same model with one tracking rule, registers at reset, preambles at the data
amplitude and 40 ppm. The first two columns are the worst mean error over bins 1,800
to 2,047 of both ports and every data symbol, the third the worst of data symbols 2 to
19 on the self-test frame with one preamble (seed 21).

==========================================  ==============  ===============  ==============
Rule                                        Seeds 21 to 28  Guards, 107-112  One preamble
==========================================  ==============  ===============  ==============
Release 1.0, gain 256                       4.24            10.00            not run
Normalized, no compensation                 0.31            0.62             46.79
Normalized, C added into the tracker's sum  0.29            0.40             3.48
Normalized, 3C/4 taken out of the ramp      0.28            0.41             0.19
==========================================  ==============  ===============  ==============

Without compensation the table's share of data symbol 0 reads as a slope of the
opposite sign on symbol 1. Adding C into the tracker's sum sets sigma right, but the
table keeps its share as a fixed error on every later symbol, which the design review
showed on a frame with one preamble (R15 in doc/design_review.rst). Taking 3C/4 out of
the ramp removes it from the bins as well, and release 1.1 uses that rule. The last
row comes from ``python3 -m model.selftest``; the other rows and the sweep below come
from scratch scripts in the build folder that changed one line of the model, and are
not committed.

The share sets how much of the measured error one step removes. Over seeds 21 to 28
with the final rule, the worst error in degrees was:

========  ========  ========  ========  ========  ========  ========  ========  ========
0x4000    0x8000    0x9C00    0xA800    0xC000    0xD800    0xE400    0xF000    0xFFFF
========  ========  ========  ========  ========  ========  ========  ========  ========
1.90      0.45      0.35      0.34      0.28      0.16      0.14      0.26      0.48
========  ========  ========  ========  ========  ========  ========  ========  ========

Shares a little above 1 did best on these draws, because the second step then takes
back part of the table noise that the first one put into sigma. That gain depends on
the ratio of the two symbols' elapsed values, so we kept the reset value at k = 1
(0xC000), which needs no such argument, and the interface gives 0x9C00 to 0xE400 as
the range that holds the accuracy with three standard deviations of preamble error.

With LMS on every symbol of a 45-symbol frame (seeds 21 to 23, self-test), 0x4000,
0xC000 and 0xFFFF end at 0.02 degrees. 0x0001 ends at 9.83 degrees, as a frame without
LMS symbols does, since it moves sigma by a few units a symbol and the ramp takes the
table's share back out. No share diverges, and none can, since k stays below 1.34.

The new case ``sco_qam1024`` (CHANNEL_A, seed 110) gives 333 mdeg and no wrong point
of 8,928 with release 1.1 (``python3 -m model.gen_cases --figures sco_qam1024``). Under
release 1.0's rule the same frame gave 2,064 mdeg and 265 wrong points at the reset
gain, and 1,629 mdeg and 5 wrong points at 0xFFFF (scratch run).

With the ramp term left out of a scratch copy of the model, the self-test's check on
one preamble failed (46.79 degrees) and the guards line turned into a listed miss
(0.62 degrees). With SCO_TRACK_SHARE at 0x4000 the seeds line was a miss at 1.84
degrees, and with the share shifted by 15 in place of 16 the stability check failed
(0xFFFF at 163 degrees).

Not run
-------

``+test=overflow`` has played ``guards_normal`` against the model since the case was
added, and it passed in release 1.0's sign-off runs (runs/signoff_run4.rst,
runs/release.rst). Only the two channels of these frames, 40 ppm, noise of 0.3 and 1.0
LSB and the seeds above were tried. That the slope noise does not depend on the offset
rests on the analysis, not on a run. Release 1.0's 1,024-QAM point counts come from
the scratch script only. Release 1.1's are counted by the testbench on
``sco_qam1024``.
