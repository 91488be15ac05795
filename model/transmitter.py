"""Test stimulus: preambles and data symbols through a smooth channel with a sampling-clock offset."""

import math
import random

import numpy as np

from .fixed import REF

PREAMBLE_SPACING = 512
DATA_POINTS = 4096
CARRIER_AMPLITUDE = 10.0
FINE_SAMPLES = 64


class Channel:
    """Multipath taps (delay in transmitter samples, gain). A complex gain turns every carrier by its phase."""

    def __init__(self, taps):
        self.taps = taps

    def response(self, frequency):
        return sum(gain * np.exp(-2j * np.pi * frequency * delay) for delay, gain in self.taps)


class Source:
    """Deterministic random numbers that do not depend on the NumPy version."""

    def __init__(self, seed):
        self.random = random.Random(seed)

    def uniform(self):
        return self.random.random()

    def integers(self, count, high):
        return np.array([self.random.randrange(high) for _ in range(count)], dtype=np.int64)

    def normal(self, count, deviation):
        values = np.empty(count)
        for i in range(0, count, 2):
            radius = math.sqrt(-2.0 * math.log(1.0 - self.random.random()))
            angle = 2 * math.pi * self.random.random()
            values[i] = radius * math.cos(angle)
            if i + 1 < count:
                values[i + 1] = radius * math.sin(angle)
        return values * deviation


def square_qam(order):
    side = int(round(math.sqrt(order)))
    levels = np.arange(side) * 2 - (side - 1)
    scale = math.sqrt(2 * (order - 1) / 3)
    return levels / scale


def constellation_points(source, count, order):
    """Unit-power points; order 2 is BPSK, 4 QPSK, larger orders square QAM."""
    if order == 2:
        return np.where(source.integers(count, 2) == 0, 1.0, -1.0).astype(complex)
    levels = square_qam(order)
    side = levels.size
    return levels[source.integers(count, side)] + 1j * levels[source.integers(count, side)]


def tone_map(source, count):
    """Bits per carrier for a payload: mostly 1024-QAM, with weaker carriers at lower orders."""
    choices = [1024] * 6 + [256, 64, 16, 4]
    return [choices[source.random.randrange(len(choices))] for _ in range(count)]


def mapped_points(source, orders):
    points = np.empty(len(orders), dtype=complex)
    for order in sorted(set(orders)):
        where = [i for i, value in enumerate(orders) if value == order]
        points[where] = constellation_points(source, len(where), order)
    return points


def quantize(signal, noise, clip=True):
    values = np.floor(signal + noise + 0.5)
    if clip:
        values = np.clip(values, -2048, 2047)
    elif values.max() > 2047 or values.min() < -2048:
        raise ValueError("stimulus clips; lower the carrier amplitude")
    return values.astype(np.int64)


def real_symbol(carriers, points, spectrum):
    """Real signal whose carrier k has the complex amplitude spectrum[k-1] (k = 1..points/2-1)."""
    full = np.zeros(points, dtype=complex)
    full[1:points // 2] = spectrum * points / 2
    full[points // 2 + 1:] = np.conj(full[1:points // 2][::-1])
    return np.fft.ifft(full).real


def preamble(channels, drift, source, noise=0.3, amplitude=CARRIER_AMPLITUDE, clip=False):
    """512 samples per port; carrier k has phase REF[k] before the channel."""
    k = np.arange(1, 256)
    reference = np.exp(2j * np.pi * REF[1:] / 65536.0)
    ports = []
    for channel in channels:
        frequency = k / 512.0
        spectrum = amplitude * reference * channel.response(frequency) * np.exp(2j * np.pi * frequency * drift)
        signal = real_symbol(k, 512, spectrum)
        ports.append(quantize(signal, source.normal(512, noise), clip=clip))
    return ports


def data_symbol(channels, points, drift, source, noise=0.3, amplitude=CARRIER_AMPLITUDE, clip=False):
    """4096 samples per port; both ports carry the same carriers 1..2047 through their own channel."""
    m = np.arange(1, 2048)
    frequency = m / 4096.0
    ports = []
    for channel in channels:
        spectrum = amplitude * points * channel.response(frequency) * np.exp(2j * np.pi * frequency * drift)
        signal = real_symbol(m, 4096, spectrum)
        ports.append(quantize(signal, source.normal(4096, noise), clip=clip))
    return ports


def tones(carriers, amplitude, source, points=512):
    """Real cosines of one amplitude on the given carriers, each with a random phase."""
    n = np.arange(points)
    signal = np.zeros(points)
    for k in carriers:
        phase = 2 * math.pi * source.uniform()
        signal += amplitude * np.cos(2 * math.pi * k * n / points + phase)
    return quantize(signal, np.zeros(points), clip=False)


def preamble_drift(offset, index, count):
    """Timing drift of preamble `index` of a run of `count`, relative to the last one."""
    return (index - (count - 1)) * PREAMBLE_SPACING * offset


def data_start(guards, number):
    """Samples from the start of the last preamble to the first sample of data symbol `number`."""
    return PREAMBLE_SPACING + sum(guards.before(n) for n in range(number + 1)) + number * DATA_POINTS


def data_drift(offset, start):
    return start * offset


# Real sampling clock

def carrier_sums(start, points, offset, carriers, spectra):
    """Re of sum over k of c[k] * exp(2*pi*j*k*u/points) for each spectrum c, at the receiver samples of a symbol.

    Receiver sample n of a symbol whose first sample is receiver sample `start`, counted from
    the first sample of the frame's first preamble, is the transmitted waveform at
    (start + n)(1 + offset), so u = n + (start + n) * offset samples after the symbol's
    nominal start, and the offset stretches every symbol as well as moving it. Sample
    n = a*FINE_SAMPLES + b takes the product of a coarse and a fine phasor per carrier, which
    keeps the sum exact with far fewer exponentials.
    """
    rate = 1.0 + offset
    fine = np.arange(FINE_SAMPLES) * rate
    coarse = np.arange(points // FINE_SAMPLES) * FINE_SAMPLES * rate + start * offset
    fine_phasors = np.exp(2j * np.pi * np.outer(fine, carriers) / points)
    coarse_phasors = np.exp(2j * np.pi * np.outer(carriers, coarse) / points)
    return [(fine_phasors @ (spectrum[:, None] * coarse_phasors)).real.T.reshape(-1) for spectrum in spectra]


def clocked_preamble(channels, start, offset, source, noise=0.3, amplitude=CARRIER_AMPLITUDE):
    """The preamble of `preamble` taken with a receiver clock `offset` off, from receiver sample `start`."""
    k = np.arange(1, 256)
    chirp = amplitude * np.exp(2j * np.pi * REF[1:] / 65536.0)
    spectra = [chirp * channel.response(k / 512.0) for channel in channels]
    signals = carrier_sums(start, 512, offset, k, spectra)
    return [quantize(signal, source.normal(512, noise), clip=False) for signal in signals]


def clocked_data_symbol(channels, points, start, offset, source, noise=0.3, amplitude=CARRIER_AMPLITUDE):
    """The data symbol of `data_symbol` taken with a receiver clock `offset` off, from receiver sample `start`."""
    m = np.arange(1, 2048)
    spectra = [amplitude * points * channel.response(m / 4096.0) for channel in channels]
    signals = carrier_sums(start, 4096, offset, m, spectra)
    return [quantize(signal, source.normal(4096, noise), clip=False) for signal in signals]
