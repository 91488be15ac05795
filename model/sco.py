"""Sampling-clock offset tracker: slope between preambles, per-symbol ramp, tracking step."""

import numpy as np

from .fixed import wrap_signed

RAMP_MASK = (1 << 48) - 1


def sat32(value):
    return max(-(1 << 31), min((1 << 31) - 1, value))


def preamble_slope(total, gain):
    """sigma from D, the slope sum over both ports."""
    return sat32((wrap_signed(total, 34) * gain) >> 16)


def ramp(sigma, elapsed, bins):
    """Phase ramp on bins 0..bins-1 of a data symbol that starts `elapsed` samples after its preamble."""
    step = (elapsed * sigma) & RAMP_MASK
    m = np.arange(bins, dtype=np.int64)
    return ((m * step + (1 << 31)) & RAMP_MASK) >> 32


def tracking_step(sigma, total, gain):
    """Applied at the end of an LMS symbol; total is the sum of m * etheta over both ports."""
    return sat32(sigma + ((wrap_signed(total, 40) * gain) >> 32))
