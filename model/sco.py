"""Sampling-clock offset tracker: slope between preambles, per-symbol ramp, tracking steps."""

import numpy as np

from .fixed import wrap_signed

RAMP_MASK = (1 << 48) - 1
RUN_PAIRS_MAX = 255


def sat32(value):
    return max(-(1 << 31), min((1 << 31) - 1, value))


def preamble_slope(total, gain):
    """sigma from D, the slope sum over both ports."""
    return sat32((wrap_signed(total, 34) * gain) >> 16)


def ramp(sigma, elapsed, bins, offset=0, curved=False):
    """Phase ramp on bins 0..bins-1 of a data symbol that starts `elapsed` samples after its preamble.

    The curved ramp of release 2.2 adds floor(m*m*sigma/4), the phase that a stretched
    chirp's leakage leaves in entry m of the table.
    """
    step = (elapsed * sigma - offset) & RAMP_MASK
    m = np.arange(bins, dtype=np.int64)
    bend = (m * m * sigma) >> 2 if curved else 0
    return ((m * step + (1 << 31) + bend) & RAMP_MASK) >> 32


def tracking_step(sigma, total, gain):
    """Applied at the end of an LMS symbol; total is the sum of m * etheta over both ports."""
    return sat32(sigma + ((wrap_signed(total, 40) * gain) >> 32))


def sat40(value):
    return max(-(1 << 39), min((1 << 39) - 1, value))


def normalized_step(sigma, compensation, total, elapsed, step, normalized):
    """Release 1.1 step at the end of an LMS symbol; returns sigma and the compensation sum C.

    C is kept under either loop. Without the normalized loop, sigma is left to tracking_step.
    """
    total = wrap_signed(total, 40)
    compensation = sat40(compensation + (total >> step))
    if not normalized or elapsed == 0:
        return sigma, compensation

    correction = min(((abs(total) * normalized) >> 16) // elapsed, 1 << 32)
    if total < 0:
        correction = -correction
    return sat32(sigma + correction), compensation


def ramp_offset(compensation):
    """Share of the ramp slope that the table has already taken, 3/4 of C."""
    return (3 * compensation) >> 2


def run_update(run_sum, pairs, total, linked):
    """Release 2.3 sum of the slope sums D over the linked preambles of a run, and their count.

    An unlinked preamble starts a new run. The count stops at 255, and the next linked
    preamble starts the sum again from its own D.
    """
    if not linked:
        return 0, 0
    if pairs == RUN_PAIRS_MAX:
        run_sum, pairs = 0, 0
    return wrap_signed(run_sum + total, 40), pairs + 1


def run_slope(run_sum, pairs, gain):
    """sigma from the run's sum: sign(S) * min(floor(floor(|S| * gain / 2^16) / P), 2^32), saturated."""
    magnitude = min(((abs(run_sum) * gain) >> 16) // pairs, 1 << 32)
    return sat32(-magnitude if run_sum < 0 else magnitude)


def share_shift(pairs):
    """Right shift of SCO_TRACK_SHARE after a run of P linked preambles: 2 * ceil(log2(P + 1))."""
    return 2 * pairs.bit_length()
