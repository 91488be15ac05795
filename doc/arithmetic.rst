Receiver arithmetic
===================

Every value in the Jilin-IRX datapath is an integer, and every step from the
sample port to the bin port is defined here to the bit. The reference model in
``model/`` computes exactly these steps, and it writes the expected responses in
``tests/cases/``, so a mismatch against a case is either a design fault or a fault
in this document. The RTL must agree with the model for every input, including
those that no case contains.

The chain is short. The packer puts port 0 on the real rail and port 1 on the
imaginary rail of one complex FFT. The FFT runs in place in a sample buffer with
block scaling. The separator splits the result into two real-port spectra, and a
vectoring CORDIC per port turns each bin into a log2 magnitude and a phase. From
there on, a preamble becomes a channel table entry per bin, and a data bin is
divided by its entry with two subtractions, rotated back to I and Q, and leaves on
``bin_data``. The log and phase format follows the sign/logarithm number system
with a zero flag of *The Use of Hybrid Logarithmic Arithmetic for Root Raised
Cosine Matched Filters in WCDMA Downlink* (Section III). Estimating the clock
offset from the phase difference between preambles and shrinking the LMS step per
symbol follow *Design of Digital Baseband Inner Receiver for PLC System Based on
IEEE P1901 Specification* (abstract).

Notation
--------

The operators below are used throughout. Shifts of negative numbers floor, as
an arithmetic shift in SystemVerilog does.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Operator
     - Meaning
   * - ``x >>> s``
     - Arithmetic shift right, floor(x / 2^s), also for negative x.
   * - ``rnd(x, s)``
     - Round half up, ``(x + 2^(s-1)) >>> s`` for s >= 1, and x for s = 0.
   * - ``sat(x, lo, hi)``
     - Clamp x to [lo, hi].
   * - ``wrap16(x)``
     - x modulo 65536, taken in [-32768, 32767].
   * - ``x mod 65536``
     - x modulo 65536, taken in [0, 65535].

A phase is 16 bits and a full turn is 65536, so 0x4000 is 90 degrees. A log
magnitude is a 16-bit two's complement log2 value with 10 fraction bits, so 1024
is one octave (a factor of 2 in amplitude).

Number formats
--------------

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Value
     - Bits
     - Format
   * - ``afe_data0``, ``afe_data1``
     - 12
     - Two's complement sample of each port.
   * - Stored sample I, Q
     - 16 + 16
     - Two's complement, one lane of a bank word.
   * - Separator output P
     - 17 + 17
     - Two's complement parts, ``2 * X`` of one port.
   * - L
     - 16
     - log2 magnitude with 10 fraction bits, -32768 is the zero code.
   * - theta, phic
     - 16
     - Unsigned phase, a full turn is 65536.
   * - Lc
     - 16
     - Channel log magnitude in [-32767, 32767], or -32768 for no channel.
   * - V
     - 18
     - Two's complement log gain of an equalized bin.
   * - U
     - 24
     - Two's complement unwrapped preamble phase.
   * - sigma
     - 32
     - Two's complement clock-offset slope, 2^-32 phase units per data carrier
       per sample.
   * - t
     - 24
     - Unsigned elapsed value of a data symbol, in samples.
   * - A
     - 48
     - Ramp step of a data symbol, ``t * sigma`` modulo 2^48.
   * - D, T
     - 34, 40
     - Two's complement sums of the SCO tracker.
   * - Bin I, Q
     - 12 + 12
     - Two's complement equalized output of each port.

Sample storage
--------------

Each of the two buffers is four banks of 256 words, and a word holds four complex
samples (lanes). Lane l is bits [32l+31:32l] of the word, with I in the lower and
Q in the upper 16 bits.

The packer stores sample n with ``I = afe_data0 * 8`` and ``Q = afe_data1 * 8``,
both sign-extended to 16 bits, and writes a row once its four lanes are complete.
While it fills, it also builds the headroom mask of the stored samples (see
Dynamic scaling below), which the FFT needs for its first pass.

For 4,096 points, write n in base 4 as d5 d4 d3 d2 d1 d0. Sample n goes to lane
d0 of row ``d4*64 + d3*16 + d2*4 + d1`` (that is ``(n >> 2) & 255``) in bank
``(d5 + d4 + d3 + d2 + d1) mod 4``. For example, n = 1234 has digits 1 0 3 1 0 2,
so it is stored in lane 2 of row 52 of bank 1.

For 512 points, write ``n = e*256 + d3*64 + d2*16 + d1*4 + d0`` with e a single
bit. Sample n goes to lane d0 of row ``d3*16 + d2*4 + d1`` (that is
``(n >> 2) & 63``) in bank ``(e + d3 + d2 + d1) mod 4``. Rows 64 to 255 are unused.

The bank of a sample changes by one whenever any digit above d0 changes by one, so
the four samples that a radix-4 butterfly takes on any digit above d0 always lie
in four different banks. On d0 they are the four lanes of one word. The model's
self-test checks the first property for every group.

FFT
---

The transform is in place and decimates in frequency. Each pass reads four (or
two) samples, combines them, multiplies by a twiddle, scales, and writes each
output back to the location of the input with the same digit value. The location
of a sample therefore never changes, and the mapping above holds in every pass.

Radix-4 butterfly
~~~~~~~~~~~~~~~~~

Inputs a0 to a3 are the samples whose digit of the pass is 0 to 3. With
``j*(x + jy) = -y + jx``, the outputs are::

    b0 = a0 + a1 + a2 + a3
    b1 = a0 - j*a1 - a2 + j*a3
    b2 = a0 - a1 + a2 - a3
    b3 = a0 + j*a1 - a2 - j*a3

Output k is multiplied by the twiddle of exponent e, with C and S from the table
below, and rounded by the pass shift s::

    y_re = b_re*C + b_im*S
    y_im = b_im*C - b_re*S
    out  = sat(rnd(y, 14 + s), -32768, 32767)      for each part

This is a multiplication by exp(-2*pi*j*e/4096). Exponent 0 gives C = 16384 and
S = 0, which makes the product exact, so output 0 of every butterfly and every
output of the last pass reduce to ``rnd(b, s)`` without a multiplier.

Twiddles
~~~~~~~~

A quarter-wave table holds ``SIN[i] = floor(16384*sin(2*pi*i/4096) + 0.5)`` for
i = 0 to 1024, computed in double precision (SIN[1] = 25, SIN[256] = 6270,
SIN[512] = 11585, SIN[1023] = SIN[1024] = 16384). No entry lies within 2e-4 of a
rounding boundary, so any correct double-precision evaluation gives the same
table. For an exponent e, let q = e >> 10 and i = e & 1023.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - q
     - C
     - S
   * - 0
     - SIN[1024 - i]
     - SIN[i]
   * - 1
     - -SIN[i]
     - SIN[1024 - i]
   * - 2
     - -SIN[1024 - i]
     - -SIN[i]
   * - 3
     - SIN[i]
     - -SIN[1024 - i]

No pass uses an exponent above 3,069.

Pass order and exponents
~~~~~~~~~~~~~~~~~~~~~~~~

At 4,096 points, pass p (0 to 5) works on digit q = 5 - p. For an input whose
lower part is ``j = n mod 4^q``, output k takes the exponent ``e = j * k * 4^p``.
Pass 5 works on d0, where j is always 0, so it has no twiddles.

At 512 points, pass 0 is a radix-2 pass on e. The pair is a = sample j and b =
sample j + 256 (j = n mod 256), and::

    out0 = a + b                   exponent 0, to the location of a
    out1 = (a - b) * W^(8*j)       exponent 8*j, to the location of b

with the same rounding as the radix-4 outputs. Passes 1 to 4 are radix 4 on
d3, d2, d1 and d0 (q = 4 - p), with ``j = n mod 4^q`` and ``e = j * k * 4^(5-q)``.
Pass 4 has no twiddles.

Dynamic scaling
~~~~~~~~~~~~~~~

Each pass shifts right by just enough to keep its outputs in 16 bits. For a set
of 16-bit values, ``u(v) = ~v`` for negative v and ``v`` otherwise, and the
headroom mask is the OR of u over every I and Q value of the set. h is the number
of leading zeros of this 15-bit mask (15 when the mask is 0). A radix-4 pass uses
``s = max(0, 3 - h)`` and the radix-2 pass ``s = max(0, 2 - h)``, where the mask
is taken over every value that the previous pass wrote, or over the stored input
for pass 0. The block exponent E is the sum of the six (or five) shifts and fits
in 5 bits.

For example, a 4,096-point symbol of full-scale samples is stored with values
up to 16,376 in magnitude, so its mask is 0x3FFF, h = 1 and pass 0 shifts by 2.
A symbol of zeros never shifts and ends with E = 0.

With ``|v| <= 2^(15-h)`` on the inputs, a radix-4 output is at most
``4 * sqrt(2) * 2^(15-h) / 2^s`` and a radix-2 output at most
``2 * sqrt(2) * 2^(15-h) / 2^s``, which comes to about 23,200 at most. The
saturation after the rounding therefore never acts. It is kept as a guard, and no
test can reach it.

Output order
~~~~~~~~~~~~

After the last pass, the location with digits d5 to d0 holds
``X[d0*1024 + d1*256 + d2*64 + d3*16 + d4*4 + d5]`` at 4,096 points (the base-4
digits reversed), and the location with digits e, d3 to d0 holds
``X[2*(d0*64 + d1*16 + d2*4 + d3) + e]`` at 512 points. X is the stored input's
DFT divided by 2^E, within the rounding of each pass. The self-test holds it to
12 output LSB at most and 2 LSB rms against a double-precision DFT.

Separator
---------

With N = 4,096 (2,048 bins per port) or N = 512 (256 bins per port), bin m of
each port is formed from ``Z = X[m]`` and ``W = X[(N - m) mod N]``::

    P0 = (Z_re + W_re, Z_im - W_im)        port 0
    P1 = (Z_im + W_im, W_re - Z_re)        port 1

P0 is twice the DFT of port 0 and P1 twice that of port 1, in 17-bit parts.
Bins go out in ascending m. At m = 0 both use X[0], so P0 = (2*X[0]_re, 0) and
P1 = (2*X[0]_im, 0).

Vectoring CORDIC and log2
-------------------------

Each port has a vectoring CORDIC that turns P = (x, y) into a log magnitude L, a
phase theta and a zero flag z. Both the preambles and the data symbols use it::

    z = (x == 0 and y == 0)
    phase = 0
    if x < 0:  x = -x;  y = -y;  phase = 0x8000
    x = x * 4;  y = y * 4
    for i in 0..13:
        if y >= 0:  x, y, phase = x + (y >>> i), y - (x >>> i), phase + ATAN[i]
        else:       x, y, phase = x - (y >>> i), y + (x >>> i), phase - ATAN[i]
    theta = phase mod 65536

The two guard bits and the CORDIC gain K = 1.64676 make x at most about 2^19.2,
so a 21-bit signed datapath holds x and y. x never decreases in an iteration, so
it is positive at the end unless z. Then::

    p = floor(log2(x))
    t = ((x << 10) >> p) & 1023          the 10 bits below the leading one
    L = p*1024 + t + CL[t >> 4] - 2785

When z is set, L is the zero code -32768 and theta is 0.

2785 is ``round(1024 * (2 + log2 K))``. It removes the factor 4 of the guard bits
and the gain K, so that L is ``1024 * log2|P|`` within the table error.

.. list-table:: ATAN[i] = floor(65536 * atan(2^-i) / (2*pi) + 0.5)
   :header-rows: 1

   * - i
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
   * - ATAN
     - 8192
     - 4836
     - 2555
     - 1297
     - 651
     - 326
     - 163
     - 81
     - 41
     - 20
     - 10
     - 5
     - 3
     - 1

CL corrects the straight-line approximation ``log2(1 + t/1024) ~ t/1024`` in 64
segments, ``CL[i] = floor(1024*(log2(1 + (i + 0.5)/64) - (i + 0.5)/64) + 0.5)``.

.. list-table:: CL[i], eight values per row
   :header-rows: 1

   * - i
     - +0
     - +1
     - +2
     - +3
     - +4
     - +5
     - +6
     - +7
   * - 0
     - 3
     - 10
     - 17
     - 23
     - 28
     - 34
     - 39
     - 44
   * - 8
     - 48
     - 52
     - 56
     - 60
     - 64
     - 67
     - 70
     - 72
   * - 16
     - 75
     - 77
     - 79
     - 81
     - 83
     - 84
     - 85
     - 86
   * - 24
     - 87
     - 87
     - 88
     - 88
     - 88
     - 88
     - 88
     - 87
   * - 32
     - 87
     - 86
     - 85
     - 84
     - 83
     - 81
     - 80
     - 78
   * - 40
     - 76
     - 74
     - 72
     - 70
     - 68
     - 65
     - 63
     - 60
   * - 48
     - 57
     - 54
     - 51
     - 48
     - 45
     - 42
     - 38
     - 34
   * - 56
     - 31
     - 27
     - 23
     - 19
     - 15
     - 11
     - 7
     - 2

The accuracy depends on the magnitude, because the shifts floor and there are only
two guard bits. The self-test holds L to ``1024*log2|P|`` and theta to ``atan2``
within these limits.

.. list-table::
   :header-rows: 1

   * - Magnitude ``|P|``
     - L error (1/1024 octave)
     - theta error (1/65536 turn)
   * - 4096 and above
     - 6
     - 5
   * - 256 and above
     - 10
     - 48
   * - 16 and above
     - 130
     - 450

Channel estimation
------------------

A preamble carries carriers 1 to 255 of a 512-point symbol on each port, all at one
amplitude, and carrier k has the reference phase ``REF[k] = (128*k*(k+1)) mod
65536`` (a quadratic chirp that keeps the crest factor low). Each port is estimated
alone from its 256 bins, with the preamble's own block exponent E::

    phi[k] = (theta[k] - REF[k]) mod 65536
    M[k]   = z[k] ? -32768 : sat(L[k] + 1024*E - 8192, -32767, 32767)

The phase is unwrapped along the carriers into 24 bits, which cannot overflow
because 256 steps of at most 32,768 fit exactly::

    U[0] = wrap16(phi[0])
    U[k] = U[k-1] + wrap16(phi[k] - phi[k-1])

Each carrier then fills eight table entries by linear interpolation towards the
next carrier. Entry ``m = 8k + r`` (r = 0 to 7) is::

    Lc[m]   = M[k] == -32768 ? -32768
              : sat(M[k] + (((nextM - M[k])*r + 4) >>> 3), -32767, 32767)
    phic[m] = (U[k] + (((nextU - U[k])*r + 4) >>> 3)) mod 65536

where (nextM, nextU) is (M[k+1], U[k+1]) for k < 255 and the linear extrapolation
(2*M[255] - M[254], 2*U[255] - U[254]) for k = 255. A zero code in nextM takes
part as the number -32768. Entry 8k (r = 0) is therefore M[k] and phi[k]
exactly, which the SCO tracker relies on.

Carrier 0 is the DC bin, which carries no preamble energy. Entries 1 to 7
interpolate from it and are not usable. The receiver still equalizes bins 1 to 7
like any other bin, and the test stimulus still fills them.

Channel table
~~~~~~~~~~~~~

Each port's table is 256 words of eight entries. Entry r of a word is bits
[32r+31:32r], with Lc in the lower and phic in the upper 16 bits, and AHB-Lite
reads entry m as one 32-bit word in the same layout. Word k (entries 8k to 8k+7)
is written once carrier k+1 has arrived, and word 255 after carrier 255. Before
it writes word k, the estimator reads the old word, and phic of its entry 0 is
phi_old[k] of the previous preamble. An Lc of -32768 is the zero flag. Such a bin
is output as 0, and its entry is never updated.

SCO tracker
-----------

With a sampling-clock offset delta, receiver sample n of a symbol whose first
sample is receiver sample S holds the transmitted waveform at ``(S + n) * (1 +
delta)`` sample periods. Every sample moves, so the DFT turns each bin by the offset
at the time where that bin's energy sits in the window. A data symbol fills its
window evenly, and bin m of a 4,096-point symbol turns by ``16 * m * delta * (S +
2047.5)`` phase units. The preamble's chirp sweeps its carriers through the window,
two samples per carrier (the group delay of REF), so carrier k of a 512-point
preamble sits near sample ``512 - 2k`` and turns by ``128 * k * delta * (S + 512 -
2k)``. The table holds the phases of the last kept preamble, with carrier k at data
bin m = 8k. A data symbol that starts t0 samples after that preamble therefore needs
the ramp ``16 * m * delta * (t0 + 1535.5 + m/4)``, which grows with the carrier index,
with the square of the carrier index and with the time since the preamble.

The tracker keeps one slope sigma, in 2^-32 phase units per data carrier per sample,
and the equalizer subtracts ``m * (t + m/4) * sigma / 2^32`` from bin m of a data
symbol with elapsed value t, where t is t0 + 1,536 (see Elapsed count and
Equalizer). A clock offset delta gives ``sigma = 16 * delta * 2^32``, which is
1,374,390 at 20 ppm. Releases up to 2.1 count t0 + 0 and leave out the m/4 term,
which is right only for a clock offset modelled as a delay of each symbol's start.

The stretch also spreads each carrier of a data symbol into its neighbours, about
17 dB below the carrier at bin 2,000 and 40 ppm, and no ramp can remove that. The
accuracy of the ramp is therefore measured against the exact DFT of the samples
received, with the channel and the true offset at the symbol's centre divided out
(see Test stimulus).

The preambles set the slope. A preamble with number 0 sets sigma to 0 as the
back end starts it. A preamble measures the slope only against the symbol started
just before it, and only when that symbol was a preamble that the back end estimated
just before it. The packer knows this at each ``afe_first``: the preamble is linked
when the previous started symbol was a preamble that took a buffer at its own
``afe_first`` and that this ``afe_first`` does not abandon. An ``afe_first`` while
rx_enable is 0 starts nothing, but its symbol still lies between the two, so it
breaks the link as well. A linked preamble
measures the phase change D between the two, summed over both ports, and sets sigma
to the mean over the linked pairs of its run so far::

    D     = sum over ports, k = 1..255, of k * wrap16(phi[k] - phi_old[k])
    S     = wrap40(S + D)
    P     = P + 1
    sigma = sat32(sign(S) * min(floor(floor(|S| * SCO_GAIN / 2^16) / P), 2^32))
                                                        at the preamble's end

S and P are cleared by every preamble that is not linked and by a compute reset, and
a linked preamble that finds P = 255 starts both again from its own D. The phase
changes of a run's pairs add up to the change from its first preamble to its last,
so the mean of P pairs has the noise of two preambles spread over P times the time,
P times less than one pair. After eight preambles sent back to back (P = 7) at the
data amplitude it measures the slope to about 0.09% (rms) where one pair gives 0.6%
(doc/specification.rst, Release 2.3). The quotient rounds towards zero. Releases up to 2.2 take
sigma from the last pair alone, ``sat32((D * SCO_GAIN) >>> 16)``.

Any other preamble leaves sigma unchanged. This happens when the previous
preamble of the run was dropped or abandoned, when a data symbol was started
between the two, and for the first preamble after a compute reset. For example,
when preamble 1 of a run is dropped, preamble 2 follows preamble 0 and leaves sigma
at 0, and preamble 3 measures it against preamble 2. Preambles 0 and 2 are 1,024
samples apart, so comparing them with the gain below would give twice the slope.
Likewise, when a data symbol and the next run's preamble 0 are dropped, that run's
preamble 1 leaves sigma as it was, although the back end took a preamble of the
earlier run just before it. A dropped preamble never reaches the tracker, so when
preamble 0 itself is dropped, sigma keeps the value of the previous frame.

The model's self-test runs both patterns at 20 ppm. Preambles 0, 2 and 3 with
preamble 1 dropped give 0.994 of the true slope, and preambles 0 and 2 give 0. A
rule that compared preamble 2 with preamble 0 would give 2.003 there.

The reset value of SCO_GAIN is 6180. Two preambles that start T_p samples apart
give ``D = 2 * 128 * T_p * delta * 5,559,680``, where 5,559,680 is the sum of k^2
for k = 1 to 255 and the factor 2 counts the two ports. Equating
``D * SCO_GAIN / 2^16`` with ``16 * delta * 2^32`` gives
``SCO_GAIN = 2^44 / (T_p * 5,559,680)``, which is 6180.2 for preambles sent back
to back (T_p = 512). Rounding it to 6180 makes every measured slope 0.003% low.
The gain does not depend on the guards, because t carries them, so software
writes another value only for another preamble spacing.

On LMS symbols only (see Equalizer), the phase errors refine sigma once the
symbol's last bin has been equalized. Both loops below start from the same sum::

    T     = sum over ports, m = 0..2047, of m * etheta[m]       (40 bits, wrapping)

where etheta is 0 for every bin that was not updated. Release 1.1 adds the
normalized loop, on from reset, and keeps release 1.0's proportional loop::

    sigma = sat32(sigma + ((T * SCO_TRACK_GAIN) >>> 32))

Proportional loop (release 1.0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A slope error e (in the units of sigma) turns bin m of a symbol with elapsed value t
by ``m * t * e / 2^32``, so T comes to about ``1.3324 * t * e``, where 1.3324 is
twice the sum of m^2 for m = 0 to 2,047, divided by 2^32. One LMS symbol therefore
removes the share ``k = 1.3324 * t * SCO_TRACK_GAIN / 2^32`` of the error. The share
grows with t, so the loop overshoots once k passes 1 and diverges once it passes 2,
which is where ``SCO_TRACK_GAIN * t`` passes 6.4e9. At the reset gain that lies
beyond any t of the 24-bit count. At 0xFFFF with the reset guards and the count of
releases up to 2.1 (t = 2,344 and 7,196), k is 0.048 on data symbol 0 and 0.146 on
symbol 1. With MU_START 2, the reset value up to release 2.2, the table entries take
up a quarter of the error of symbol 0, which symbol 1 then no longer sees, and 0.825
of the preamble's error is left after the two symbols. With release 2.3's reset value
of 5 they take a 32nd, and the same reckoning gives 0.815. A loop that settled on
symbol 0 would need a gain of 1.4 million, far outside the 16-bit register.

The model's self-test sends its guards frame (see Elapsed count) with the preambles
at the data amplitude, under release 1.0's rules. With LMS on data symbols 0 and 1,
0xFFFF leaves 0.824 of the slope error and the reset gain 0.999. With LMS on all
symbols of a 40-symbol frame, whose last symbol starts at t = 184,172, 0xFFFF ends at
102 degrees against 6.5 degrees untracked, and the reset gain at 5.0 degrees.

Normalized loop (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The normalized loop divides by t, so its share no longer grows with t. It is
selected for a symbol when both SCO_TRACK_SHARE and SCO_TRACK_GAIN are not 0, as
sampled at the symbol's start. Otherwise the proportional loop runs, and
SCO_TRACK_GAIN = 0 then holds sigma as it does in release 1.0. At the end of every
LMS symbol, with t its elapsed value::

    Q     = min(floor(|T| * share / 2^16) / t, 2^32)             (integer division)
    sigma = sat32(sigma + Q)  when T >= 0
    sigma = sat32(sigma - Q)  when T < 0

The share is ``SCO_TRACK_SHARE >> (2 * ceil(log2(P + 1)))``, with P the number of
linked pairs of the last preamble run. A frame with a single preamble (P = 0) uses the
register as it stands, one pair divides it by 4, and a run of eight preambles (P = 7)
by 64. The run's mean gets better as P grows, while an LMS symbol under a real clock
measures the slope no better than about 0.5% (doc/specification.rst, Release 2.3), so the
share weighs each LMS symbol against the run by their noise. Releases up to 2.2 use
SCO_TRACK_SHARE unshifted.

Q rounds towards zero, so a positive and a negative T of one size move sigma by the
same amount. A symbol with t = 0 leaves sigma alone. t reaches 0 only when the
elapsed count wraps, which takes a frame of 2^24 samples (168 ms) after its last
preamble, and the ramp is wrong past that point in either loop.

The LMS also moves each table entry by ``rnd(etheta, s)``, so on an LMS symbol the
table takes up part of the ramp error as well. That part does not grow with t. If
the ramp left it in place, every later symbol would carry it as a fixed error, and
the next LMS symbol would read it as a slope of the opposite sign. The tracker
therefore keeps the sum C of what the table has taken since the preamble wrote it,
a signed 40-bit value, and the equalizer takes it back out of the ramp. At the end
of every LMS symbol, in either loop, with s its LMS step ``min(MU_START + n,
MU_MAX)``::

    C = sat40(C + (T >>> s))

and a data symbol that runs the normalized loop uses the ramp slope::

    A = (t * sigma - ((3 * C) >>> 2)) mod 2^48

with C as it stands at the symbol's start. sat40 saturates to [-2^39, 2^39 - 1], and
``>>>`` is an arithmetic shift, which rounds towards minus infinity. A table slope of
a phase units per bin gives T = a * 2 * sum(m^2), so the exact factor from C to the
ramp slope is ``2^32 / (2 * sum(m^2)) = 0.7505``. The 3/4 used here leaves 0.07% of
the table's share in place, under 0.01 degrees even for a frame that starts 40 ppm
off. C is cleared by a compute reset and as each preamble starts in the back end,
whatever its number, because the preamble rewrites the whole table. Under the
proportional loop the ramp is release 1.0's, and C is kept only so that a switch
between the loops in mid-frame finds it right.

With the table's share taken out of the ramp, etheta on an LMS symbol is the error
against the table as the preamble wrote it. A slope error e turns bin m by ``m * (t +
m/4) * e / 2^32``, so T is about ``(1.3324 * t + 511) * e``, where 511 is twice the sum
of m^3/4 divided by 2^32. One LMS symbol therefore removes the share ``k = (1.3324 +
511/t) * SCO_TRACK_SHARE / 2^16`` of the error, which depends on t only through the
small second term. With a share of 0xC000 (the reset value after a single preamble),
k is 1.10 on data symbol 0 and 1.04 on symbol 1 with the reset guards, so one LMS
symbol measures the remaining slope error and takes it out. t is at least 2,048, so the largest value, 0xFFFF, gives k at
most 1.58. The error left after a step is ``(1 - k)`` times the error before it plus
the noise of the measurement, so the loop converges for every k between 0 and 2, and
no value of the 16-bit field can make it diverge, however many LMS symbols a frame
has.

The noise of one step is the noise of the table's phases, which does not shrink with
t, divided by t. The last LMS symbol therefore sets the accuracy of the frame. With
the reset LMS_CONFIG that is data symbol 1, at t = 8,732 with the reset guards,
17 times the 512 samples over which a preamble pair measures the slope. By data
symbol 19 (t = 92,668) the phase that the table's noise leaves on a bin has grown
10.6 times, where a slope error of one preamble pair grows 181 times. With only two LMS symbols, about ``(1 - k)^2`` of
the preamble's error is left as well, so the accuracy holds for shares near 0xC000
and not at the ends of the range (doc/interface.rst gives the values).

For example, take a frame with a single preamble at 40 ppm, so that sigma is 0 and
the true slope is 2,748,779. Data symbol 0 (t = 3,880) turns bin 2,000 by about 31
degrees. Its T moves sigma to within about a tenth of the slope, and the table takes
a quarter of the symbol's error into C with MU_START 2 (a 32nd with release 2.3's
reset value of 5). Data symbol 1 subtracts three quarters of C from its ramp slope,
sees the remaining error against the preamble's table, and takes most of that out
too.

The model's self-test sends its frame (eight preambles, 20 QPSK data symbols, reset
guards, 40 ppm, preambles at the data amplitude, registers at reset) for noise seeds
21 to 28, under release 1.1's rules and with the offset as a delay of each symbol's
start. The normalized loop holds the mean phase error over bins 1,800 to 2,047 of
both ports at most 0.28 degrees in every symbol, where release 1.0's reset gain left
up to 4.24 degrees. On the frame of the ``guards`` case (draws 107 to 112) it holds
0.41 degrees. With LMS on every symbol of a 45-symbol frame, 0x4000, 0xC000 and
0xFFFF end at 0.02 degrees, and 0x0001, which moves sigma by a few units a symbol,
ends where a frame without any LMS symbol does (runs/sco_tracking.rst).

Equalizer
---------

Bin m of a data symbol with number n, elapsed value t and block exponent E meets
its table entry (Lc, phic)::

    A       = (t * sigma) mod 2^48                      sigma as at the symbol's start
                                                        (less 3C/4 under the normalized loop)
    ramp[m] = ((m * A + 2^31 + floor(m * m * sigma / 4)) mod 2^48) >> 32
    V       = L + 1024*E - Lc - 2048
    te      = (theta - phic - ramp[m]) mod 65536

t is unsigned (see Symbols) and sigma is sign-extended, so A holds the low 48 bits of
the two's complement product, and the floor rounds towards minus infinity. ramp[m] is
``m * (t + m/4) * sigma / 2^32`` rounded half up modulo a turn. The equalizer keeps it
exact with two 50-bit accumulators that wrap. R starts at 2^33 and E at ``4 * A +
sigma``, and once per bin R takes ``R + E`` and E takes ``E + 2 * sigma``. R then holds
``4 * m * A + 2^33 + m * m * sigma`` for bin m, and ramp[m] is its bits [49:34]. When z
is set for the bin or Lc is the zero code, the bin leaves as I = Q = 0, the entry is
not updated and etheta is 0. Releases up to 2.1 leave out the m * m term and use a
48-bit accumulator of A alone.

As an example, take sigma = 1,374,390 (20 ppm) and data symbol 1 after a run of
kept preambles with the reset guards, so t = 8,732. Then A = 12,001,173,480, and
ramp[1] = 3, ramp[1000] = 2,874 and ramp[2047] = 6,055, against an exact
``16 * 2047 * (8732 + 2047/4) * 20e-6`` = 6,055.0. With sigma = -1,374,390, A is
0xFFFD_34AC_A018 and ramp[2047] = 59,481, which is -6,055 modulo a turn.

Log offsets
~~~~~~~~~~~

Let X be the exact DFT of one port's 12-bit samples. The packer's factor 8, the
separator's factor 2 and the block exponent give ``L + 1024*E = 1024*(log2|X| + 4)``
for either size. A carrier of amplitude a (in LSB at the port, through the
channel) has ``|X| = 256a`` in a preamble and ``|X| = 2048a`` in a data symbol.

* 8192 places a preamble carrier at ``Lc = 1024*log2(16a)``, which keeps the
  whole range of a 12-bit port well inside 16 bits.
* 2048 sets ``V = 1024*(9 + log2(a_data / a_preamble))``.
* 6144 = 8192 - 2048 is the net offset between a data bin and its entry, so
  ``V = (L + 1024*E)_data - (L + 1024*E)_preamble + 6144``. With the factor 8
  between the FFT sizes (3 octaves), a data carrier as strong as its preamble
  carrier sits at V = 9216, the LMS target, and leaves with magnitude 2^9 = 512.
  A QPSK point then comes out at (+-362, +-362).

LMS update
~~~~~~~~~~

A data symbol is an LMS symbol when the table is valid and n < LMS_SYMBOLS, or
LMS_SYMBOLS = 255 (the whole frame). Only its carriers share one constellation, so
only it can be sliced by one register. The decision tD is taken on te.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Constellation
     - Decision
   * - BPSK (0)
     - tD = 0 when te[15] == te[14], else 0x8000
   * - QPSK (1)
     - tD = (te & 0xC000) | 0x2000

Then, with the step ``s = min(MU_START + n, MU_MAX)``::

    etheta = wrap16(te - tD)
    eL     = V - 9216
    Lc'    = sat(Lc + rnd(eL, s), -32767, 32767)
    phic'  = (phic + rnd(etheta, s)) mod 65536

and the updated word is written back. Each entry is read and written once per
symbol, so the update of one bin never affects another bin of the same symbol.

Under a real clock etheta also carries the stretched symbol's own leakage from its
neighbours, which depends on the data and reaches about 6 degrees rms at bin 2,000 and
40 ppm, and the entry keeps 2^-s of it for the rest of the frame. The reset MU_START of
5 (2 up to release 2.2) keeps that near 0.2 degrees rms on data symbol 0 and half of it
on symbol 1, about what the preamble itself leaves in the table.
Other data symbols (tone-mapped payload) are equalized with the table held and do
not change sigma.

exp2 and rotation
~~~~~~~~~~~~~~~~~

The log gain goes back to an amplitude with four guard bits::

    V' = V - 737
    q  = V' >>> 10
    r  = V' & 1023
    M  = 1024 + r + CE[r >> 4]
    Ag = q >= 6 ? min(M << (q - 6), 131071) : rnd(M, 6 - q)

737 is ``round(1024 * log2 K)``. It divides Ag by the gain of the rotating CORDIC
that follows, so that x ends at ``16 * 2^(V/1024)``. M lies between 1022 and
2044, so ``q - 6 >= 8`` always saturates and ``6 - q >= 12`` always gives 0. The
RTL can clamp both shift amounts there.

The rotation folds te into [-90, +90] degrees first and runs 14 iterations in a
19-bit signed datapath::

    x = Ag;  y = 0;  zz = wrap16(te)
    if te[15] != te[14]:  x = -Ag;  zz = wrap16(te - 0x8000)
    for i in 0..13:
        if zz >= 0:  x, y, zz = x - (y >>> i), y + (x >>> i), zz - ATAN[i]
        else:        x, y, zz = x + (y >>> i), y - (x >>> i), zz + ATAN[i]
    I = sat(rnd(x, 4), -2048, 2047)
    Q = sat(rnd(y, 4), -2048, 2047)

Against ``2^(V/1024) * exp(j*2*pi*te/65536)`` the self-test finds an error of at
most ``1.5 + 0.004*|x|`` LSB.

.. list-table:: CE[i] = floor(1024*(2^((i + 0.5)/64) - 1 - (i + 0.5)/64) + 0.5), eight values per row
   :header-rows: 1

   * - i
     - +0
     - +1
     - +2
     - +3
     - +4
     - +5
     - +6
     - +7
   * - 0
     - -2
     - -7
     - -12
     - -16
     - -21
     - -25
     - -29
     - -33
   * - 8
     - -37
     - -41
     - -45
     - -48
     - -52
     - -55
     - -58
     - -61
   * - 16
     - -64
     - -66
     - -69
     - -71
     - -73
     - -76
     - -77
     - -79
   * - 24
     - -81
     - -82
     - -84
     - -85
     - -86
     - -87
     - -87
     - -88
   * - 32
     - -88
     - -88
     - -88
     - -88
     - -88
     - -87
     - -86
     - -85
   * - 40
     - -84
     - -83
     - -81
     - -80
     - -78
     - -76
     - -74
     - -71
   * - 48
     - -68
     - -66
     - -63
     - -59
     - -56
     - -52
     - -48
     - -44
   * - 56
     - -40
     - -35
     - -30
     - -25
     - -20
     - -15
     - -9
     - -3

The bins leave in natural order 0 to 2,047 in the ``bin_data`` format of
doc/interface.rst, with n mod 16 as the symbol number.

Symbols
-------

The back end takes one symbol at a time in arrival order, and each symbol carries
a number that counts every ``afe_first``, whether the symbol is kept or dropped.

* A data symbol's number is the count of 4,096-point ``afe_first`` since the last
  512-point ``afe_first`` (0 for the first data symbol after a preamble, and 0 for
  the first after a compute reset).
* A preamble's number is its index within its run of preambles (0 for the first
  preamble after a data symbol or after a compute reset).
* Both counters are 12 bits wide and wrap.

A dropped symbol reaches neither the FFT nor the back end, but it still advances
these counters. DROP_COUNT counts it (saturating at 65535) and sets the sticky
overflow bit. A symbol whose ``afe_first`` arrives while CONTROL.rx_enable is 0 is
not started at all and counts nowhere.

A compute reset clears table_valid and keeps the table contents. A preamble sets
table_valid once its last word is written. A data symbol that reaches the back end
while table_valid is 0 is still transformed, but it is skipped whole: it produces
no bins, no table access and no change to sigma. Only data symbols that arrive
after a compute reset and before the first estimated preamble are skipped.

LMS_CONFIG, SCO_GAIN, SCO_TRACK_GAIN and SCO_TRACK_SHARE are sampled as the back
end starts a symbol. A register write while a symbol is in flight takes effect from the next
symbol. GUARD_START and GUARD_PAYLOAD are read by the packer at each started
symbol, so a write to them applies from the next symbol that starts.

The status registers count only what the back end completed. SYMBOL_COUNT and
EXPONENT[4:0] change when a data symbol has been output, not when one is skipped.
PREAMBLE_COUNT and EXPONENT[12:8] change when a preamble has been estimated.

Elapsed count
~~~~~~~~~~~~~

The AFE controller removes the guard intervals, so the packer cannot see how long
ago the preamble started. It keeps a 24-bit count instead, ``elapsed``, which
wraps and is cleared by a compute reset. The count changes at every started
symbol (``afe_valid``, ``afe_first`` and rx_enable), whether the symbol is kept,
dropped or later abandoned, and the packer reads GUARD_START and GUARD_PAYLOAD in
that same cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Started symbol
     - Update
   * - Preamble, kept or number 0
     - ``elapsed = 2048``
   * - Preamble, dropped, number >= 1
     - ``elapsed = (elapsed + 512) mod 2^24``
   * - Data symbol, number n
     - ``t = (elapsed + G) mod 2^24``, then ``elapsed = (t + 4096) mod 2^24``

G is FIRST_GUARD for n = 0, HEAD_GUARD for 1 <= n <= HEAD_SYMBOLS and
PAYLOAD_GUARD for larger n, with n compared as the full 12-bit number. t travels
with the symbol's buffer and is used only if the symbol is equalized. A preamble
counts as kept when it takes a buffer at its ``afe_first``, even if the next
``afe_first`` abandons it later. An abandoned data symbol moves the count by
4,096 all the same.

Since the preambles of a run are sent back to back, t is 1,536 more than the number
of sample periods from the start of the last kept preamble of the run (or of its
first preamble, when all were dropped) to the symbol's first sample. This is the
preamble whose phases are in the table, and the 1,536 samples with the ramp's m/4
term move the reference from that preamble's carriers to the data symbol's centre
(see SCO tracker). With the reset guards (1,832, then 756 for symbols 1 and 2, then
556), a run of kept preambles followed by data symbols 0 to 3 gives t = 3,880, 8,732,
13,584 and 18,236. A dropped data symbol between them changes no value, because its
number and its 4,096 samples still count. Releases up to 2.1 set the count to 512 at
a kept preamble or one with number 0.

The model's self-test sends a frame at 40 ppm with these guards, eight preambles
and 20 QPSK symbols, under release 1.0's count and ramp and with the offset as a
delay of each symbol's start. Its preambles are three times as strong as the data
carriers, so that one pair measures the slope to 0.18% (one standard deviation).
The mean phase error of port 0 over bins 1,800 to 2,047 stays below 0.3 degrees
in every symbol, against a bound of 3.8 degrees that allows three standard
deviations of the slope at the last symbol. With every guard register set to 556
the same frame shows 8.7 degrees.

Test stimulus
-------------

The generator in ``model/gen_cases.py`` builds the samples from a transmitter
model, so that the cases look like real traffic. Every port sees the same
transmitted carriers through its own channel of a few real taps, and the
carriers of a preamble and of a data symbol have one amplitude (10 LSB), so
that equalized QPSK lands near (+-362, +-362). Each symbol is placed at its true
start time. In release 1.1's cases, a clock offset delta is applied as a timing
drift of ``(i - last) * 512 * delta`` samples on preamble i of a run and ``t * delta``
samples on data symbol n, where t is the elapsed value of the Symbols section
computed with the frame's own guards (the reset values unless the case writes
GUARD_START and GUARD_PAYLOAD). Each carrier is turned by its share of that
drift. Release 2.2's cases use a real clock instead, with receiver sample n of a
symbol that starts at receiver sample S taken at (S + n)(1 + delta). Gaussian noise
of 0.3 LSB is added before rounding, and no sample clips except in the ``fullscale``
case. The random numbers come from Python's own
generator with fixed seeds, so the cases do not depend on the NumPy version.
The format of the cases is described in tests/cases/README.rst.
