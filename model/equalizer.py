"""Equalizer for one port of a data symbol: log-domain division, LMS update, exp2 and rotation."""

from dataclasses import dataclass

import numpy as np

from .cordic import exp2_amplitude, rotate
from .fixed import DATA_OFFSET, LMS_TARGET, ZERO_CODE, rnd, wrap16

BPSK = 0
QPSK = 1


@dataclass
class PortResult:
    real: np.ndarray
    imag: np.ndarray
    level: np.ndarray          # updated table Lc
    phase: np.ndarray          # updated table phic
    phase_error: np.ndarray    # etheta, 0 where not updated


def decide(angle, constellation):
    if constellation == BPSK:
        upper = (angle >> 15) & 1
        second = (angle >> 14) & 1
        return np.where(upper == second, 0, 0x8000)
    return (angle & 0xC000) | 0x2000


def equalize(level, theta, zero, exponent, table_level, table_phase, ramp, lms, constellation, step):
    dead = zero | (table_level == ZERO_CODE)

    gain = level + 1024 * exponent - table_level - DATA_OFFSET
    angle = (theta - table_phase - ramp) & 0xFFFF

    real, imag = rotate(exp2_amplitude(gain), angle)
    real = np.where(dead, 0, real)
    imag = np.where(dead, 0, imag)

    new_level = table_level.copy()
    new_phase = table_phase.copy()
    phase_error = np.zeros_like(angle)
    if lms:
        phase_error = np.where(dead, 0, wrap16(angle - decide(angle, constellation)))
        level_error = gain - LMS_TARGET
        new_level = np.where(dead, table_level, np.clip(table_level + rnd(level_error, step), -32767, 32767))
        new_phase = np.where(dead, table_phase, (table_phase + rnd(phase_error, step)) & 0xFFFF)

    return PortResult(real, imag, new_level, new_phase, phase_error)
