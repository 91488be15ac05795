"""Sample packer: stored samples, their bank, row and lane, and the elapsed count of each symbol."""

from dataclasses import dataclass

import numpy as np

from .fixed import sign_extend

LONG_POINTS = 4096
SHORT_POINTS = 512
BANKS = 4
ROWS = 256
LANES = 4
ELAPSED_BITS = 24
ELAPSED_MASK = (1 << ELAPSED_BITS) - 1
GUARD_MASK = 0x1FFF

# Release 2.2 starts t at 2,048, which with the ramp's m/4 term spans from the chirp's
# carriers in the preamble to the centre of the data symbol under a stretched clock.
CENTRE_ELAPSED = 2048


def location(index, points):
    """Bank, row and lane of sample index in a buffer."""
    lane = index & 3
    if points == LONG_POINTS:
        row = (index >> 2) & 255
        digits = [(index >> (2 * i)) & 3 for i in range(1, 6)]
    else:
        row = (index >> 2) & 63
        digits = [(index >> (2 * i)) & 3 for i in range(1, 4)] + [(index >> 8) & 1]
    bank = sum(digits) & 3
    return bank, row, lane


def location_table(points):
    banks = np.empty(points, dtype=np.int64)
    rows = np.empty(points, dtype=np.int64)
    lanes = np.empty(points, dtype=np.int64)
    for index in range(points):
        banks[index], rows[index], lanes[index] = location(index, points)
    return banks, rows, lanes


def headroom_mask(real, imag):
    values = np.concatenate([np.asarray(real, dtype=np.int64), np.asarray(imag, dtype=np.int64)])
    magnitude = np.where(values < 0, ~values, values)
    return int(np.bitwise_or.reduce(magnitude)) if magnitude.size else 0


def pack(port0, port1):
    """Stored 16-bit I and Q of each sample, and the headroom mask of pass 0."""
    real = np.array([sign_extend(int(value), 12) * 8 for value in port0], dtype=np.int64)
    imag = np.array([sign_extend(int(value), 12) * 8 for value in port1], dtype=np.int64)
    return real, imag, headroom_mask(real, imag)


def to_memory(real, imag, points):
    """Bank words of a buffer, indexed [bank][row], as 128-bit integers."""
    words = [[0] * ROWS for _ in range(BANKS)]
    for index in range(points):
        bank, row, lane = location(index, points)
        sample = ((int(imag[index]) & 0xFFFF) << 16) | (int(real[index]) & 0xFFFF)
        words[bank][row] |= sample << (32 * lane)
    return words


def from_memory(words, points):
    real = np.zeros(points, dtype=np.int64)
    imag = np.zeros(points, dtype=np.int64)
    for index in range(points):
        bank, row, lane = location(index, points)
        sample = (words[bank][row] >> (32 * lane)) & 0xFFFFFFFF
        real[index] = sign_extend(sample & 0xFFFF, 16)
        imag[index] = sign_extend(sample >> 16, 16)
    return real, imag


@dataclass
class Guards:
    """Guard lengths in samples, as GUARD_START and GUARD_PAYLOAD hold them."""

    first: int = 1832
    head: int = 756
    head_symbols: int = 2
    payload: int = 556

    @classmethod
    def from_registers(cls, start, payload):
        return cls(first=start & GUARD_MASK, head=(start >> 16) & GUARD_MASK,
                   head_symbols=(payload >> 16) & 0xF, payload=payload & GUARD_MASK)

    def registers(self):
        start = (self.head << 16) | self.first
        payload = (self.head_symbols << 16) | self.payload
        return start, payload

    def before(self, number):
        """Guard ahead of data symbol `number`."""
        if number == 0:
            return self.first
        if number <= self.head_symbols:
            return self.head
        return self.payload


def preamble_elapsed(elapsed, number, kept, start=SHORT_POINTS):
    """Count after a preamble starts; a dropped preamble p >= 1 adds its 512 samples."""
    if kept or number == 0:
        return start
    return (elapsed + SHORT_POINTS) & ELAPSED_MASK


def data_elapsed(elapsed, number, guards):
    """The symbol's own elapsed value and the count after it."""
    start = (elapsed + guards.before(number)) & ELAPSED_MASK
    return start, (start + LONG_POINTS) & ELAPSED_MASK
