"""Integer helpers and constant tables shared by every unit."""

import math

import numpy as np

ZERO_CODE = -32768
PHASE_TURN = 65536
HALF_TURN = 0x8000
QUARTER_TURN = 0x4000

CORDIC_STAGES = 14
LOG_OFFSET = 2785
EXP_OFFSET = 737
PREAMBLE_OFFSET = 8192
DATA_OFFSET = 2048
LMS_TARGET = 9216


def rnd(value, shift):
    # Round half up by an arithmetic shift; works on ints and int64 arrays.
    if shift <= 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, low, high):
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return max(low, min(high, value))


def wrap16(value):
    return ((value + 32768) & 0xFFFF) - 32768


def wrap_signed(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def half_up(real):
    return int(math.floor(real + 0.5))


# Quarter-wave sine for the twiddles
SIN = [half_up(16384 * math.sin(2 * math.pi * i / 4096)) for i in range(1025)]


def twiddle(exponent):
    quadrant = (exponent >> 10) & 3
    index = exponent & 1023
    if quadrant == 0:
        return SIN[1024 - index], SIN[index]
    if quadrant == 1:
        return -SIN[index], SIN[1024 - index]
    if quadrant == 2:
        return -SIN[1024 - index], -SIN[index]
    return SIN[index], -SIN[1024 - index]


TWIDDLE_COS = np.array([twiddle(e)[0] for e in range(4096)], dtype=np.int64)
TWIDDLE_SIN = np.array([twiddle(e)[1] for e in range(4096)], dtype=np.int64)

# CORDIC angles, a full turn is 65536
ATAN = [half_up(65536 * math.atan(2.0 ** -i) / (2 * math.pi)) for i in range(CORDIC_STAGES)]

# Mitchell corrections for log2 and exp2, 64 segments each
CL = [half_up(1024 * (math.log2(1 + (i + 0.5) / 64) - (i + 0.5) / 64)) for i in range(64)]
CE = [half_up(1024 * (2 ** ((i + 0.5) / 64) - 1 - (i + 0.5) / 64)) for i in range(64)]
CL_ARRAY = np.array(CL, dtype=np.int64)
CE_ARRAY = np.array(CE, dtype=np.int64)

CORDIC_GAIN = math.prod(math.sqrt(1 + 2.0 ** (-2 * i)) for i in range(CORDIC_STAGES))


def reference_phase(carrier):
    return (128 * carrier * (carrier + 1)) % PHASE_TURN


REF = np.array([reference_phase(k) for k in range(256)], dtype=np.int64)
