"""Channel estimation from a preamble: log magnitude and phase per carrier, unwrap, interpolation by 8."""

import numpy as np

from .fixed import PREAMBLE_OFFSET, REF, ZERO_CODE, wrap16

CARRIERS = 256
SPREAD = 8


def carrier_estimate(level, theta, zero, exponent):
    """M[k] and phi[k] of one port for carriers 0..255."""
    phase = (theta - REF) & 0xFFFF
    magnitude = np.clip(level + 1024 * exponent - PREAMBLE_OFFSET, -32767, 32767)
    magnitude = np.where(zero, ZERO_CODE, magnitude)
    return magnitude, phase


def unwrap(phase):
    steps = wrap16(np.diff(phase))
    return np.concatenate([[wrap16(phase[0])], wrap16(phase[0]) + np.cumsum(steps)])


def interpolate(magnitude, unwrapped):
    """Entries 0..2047 as (Lc, phic)."""
    next_m = np.append(magnitude[1:], 2 * magnitude[255] - magnitude[254])
    next_u = np.append(unwrapped[1:], 2 * unwrapped[255] - unwrapped[254])
    r = np.arange(SPREAD, dtype=np.int64)

    base_m = magnitude[:, None]
    level = base_m + (((next_m - magnitude)[:, None] * r + 4) >> 3)
    level = np.clip(level, -32767, 32767)
    level = np.where(base_m == ZERO_CODE, ZERO_CODE, level)

    phase = (unwrapped[:, None] + (((next_u - unwrapped)[:, None] * r + 4) >> 3)) & 0xFFFF
    return level.reshape(-1), phase.reshape(-1)


def slope_sum(phase, old_phase):
    """Sum over k = 1..255 of k * wrap16(phi[k] - phi_old[k]) for one port."""
    k = np.arange(1, CARRIERS, dtype=np.int64)
    return int(np.sum(k * wrap16(phase[1:] - old_phase[1:])))
