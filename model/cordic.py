"""Vectoring CORDIC with log2 of the magnitude, and the rotating CORDIC with exp2."""

import numpy as np

from .fixed import (ATAN, CE_ARRAY, CL_ARRAY, CORDIC_STAGES, EXP_OFFSET, HALF_TURN,
                    LOG_OFFSET, ZERO_CODE, rnd, wrap16)


def floor_log2(value):
    # frexp is exact here because every value is below 2^53
    return np.frexp(value.astype(np.float64))[1].astype(np.int64) - 1


def log2_code(x):
    """L = p*1024 + f - 2785 for x > 0."""
    position = floor_log2(x)
    fraction = ((x << 10) >> position) & 1023
    return position * 1024 + fraction + CL_ARRAY[fraction >> 4] - LOG_OFFSET


def vector(real, imag):
    """Returns (L, theta, zero flag) for 17-bit inputs."""
    x = np.asarray(real, dtype=np.int64)
    y = np.asarray(imag, dtype=np.int64)
    zero = (x == 0) & (y == 0)

    # left half-plane fold
    negative = x < 0
    phase = np.where(negative, HALF_TURN, 0).astype(np.int64)
    x = np.where(negative, -x, x) * 4
    y = np.where(negative, -y, y) * 4

    for i in range(CORDIC_STAGES):
        up = y >= 0
        step_x = y >> i
        step_y = x >> i
        x, y = np.where(up, x + step_x, x - step_x), np.where(up, y - step_y, y + step_y)
        phase = np.where(up, phase + ATAN[i], phase - ATAN[i])

    theta = phase & 0xFFFF
    level = log2_code(np.where(zero, 1, x))
    level = np.where(zero, ZERO_CODE, level)
    theta = np.where(zero, 0, theta)
    return level, theta, zero


def exp2_amplitude(level):
    """Ag = 2^((V - 737)/1024) * 16, with the Mitchell correction."""
    value = np.asarray(level, dtype=np.int64) - EXP_OFFSET
    whole = value >> 10
    fraction = value & 1023
    mantissa = 1024 + fraction + CE_ARRAY[fraction >> 4]
    up = np.minimum(mantissa << np.clip(whole - 6, 0, 20), 131071)
    down_shift = np.clip(6 - whole, 1, 62)
    down = (mantissa + (np.int64(1) << (down_shift - 1))) >> down_shift
    return np.where(whole >= 6, up, down)


def rotate(amplitude, angle):
    """Rotate (Ag, 0) by a 16-bit phase; returns the 12-bit I and Q."""
    angle = np.asarray(angle, dtype=np.int64) & 0xFFFF
    back = ((angle >> 15) & 1) != ((angle >> 14) & 1)
    x = np.where(back, -amplitude, amplitude).astype(np.int64)
    y = np.zeros_like(x)
    residue = np.where(back, wrap16(angle - HALF_TURN), wrap16(angle))

    for i in range(CORDIC_STAGES):
        up = residue >= 0
        step_x = y >> i
        step_y = x >> i
        x, y = np.where(up, x - step_x, x + step_x), np.where(up, y + step_y, y - step_y)
        residue = np.where(up, residue - ATAN[i], residue + ATAN[i])

    return np.clip(rnd(x, 4), -2048, 2047), np.clip(rnd(y, 4), -2048, 2047)
