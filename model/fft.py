"""In-place decimation-in-frequency FFT with block scaling, as the engine computes it.

Arrays are indexed by the sample index n whose location (bank, row, lane) holds the
value, so a pass that writes output k to the location of input k is a plain reshape.
"""

import numpy as np

from .fixed import TWIDDLE_COS, TWIDDLE_SIN, rnd
from .packer import LONG_POINTS, SHORT_POINTS, headroom_mask


def leading_zeros(mask):
    return 15 - int(mask).bit_length()


def scale_and_round(value, shift):
    return np.clip(rnd(value, 14 + shift), -32768, 32767)


def rotate(real, imag, exponent, shift):
    cos = TWIDDLE_COS[exponent]
    sin = TWIDDLE_SIN[exponent]
    out_real = scale_and_round(real * cos + imag * sin, shift)
    out_imag = scale_and_round(imag * cos - real * sin, shift)
    return out_real, out_imag


def radix4_pass(real, imag, digit, weight, shift):
    """One radix-4 pass on base-4 digit `digit`; twiddle exponent j*k*weight."""
    span = 4 ** digit
    groups = real.size // (4 * span)
    a_re = real.reshape(groups, 4, span)
    a_im = imag.reshape(groups, 4, span)
    a0r, a1r, a2r, a3r = (a_re[:, m, :] for m in range(4))
    a0i, a1i, a2i, a3i = (a_im[:, m, :] for m in range(4))

    # butterfly, -j*(x + jy) = y - jx
    butterfly = [
        (a0r + a1r + a2r + a3r, a0i + a1i + a2i + a3i),
        (a0r + a1i - a2r - a3i, a0i - a1r - a2i + a3r),
        (a0r - a1r + a2r - a3r, a0i - a1i + a2i - a3i),
        (a0r - a1i - a2r + a3i, a0i + a1r - a2i - a3r),
    ]

    lower = np.arange(span, dtype=np.int64)
    out_re = np.empty_like(a_re)
    out_im = np.empty_like(a_im)
    for k, (b_re, b_im) in enumerate(butterfly):
        exponent = np.broadcast_to((lower * k * weight) & 4095, b_re.shape)
        out_re[:, k, :], out_im[:, k, :] = rotate(b_re, b_im, exponent, shift)
    return out_re.reshape(-1), out_im.reshape(-1)


def radix2_pass(real, imag, shift):
    a_re, b_re = real[:256], real[256:]
    a_im, b_im = imag[:256], imag[256:]
    zero = np.zeros(256, dtype=np.int64)
    sum_re, sum_im = rotate(a_re + b_re, a_im + b_im, zero, shift)
    exponent = 8 * np.arange(256, dtype=np.int64)
    diff_re, diff_im = rotate(a_re - b_re, a_im - b_im, exponent, shift)
    return np.concatenate([sum_re, diff_re]), np.concatenate([sum_im, diff_im])


def transform(real, imag, mask, points):
    """Returns the stored result in location order, the block exponent and the shifts."""
    real = np.asarray(real, dtype=np.int64).copy()
    imag = np.asarray(imag, dtype=np.int64).copy()
    shifts = []

    if points == LONG_POINTS:
        for p in range(6):
            shift = max(0, 3 - leading_zeros(mask))
            real, imag = radix4_pass(real, imag, 5 - p, 4 ** p, shift)
            mask = headroom_mask(real, imag)
            shifts.append(shift)
    elif points == SHORT_POINTS:
        shift = max(0, 2 - leading_zeros(mask))
        real, imag = radix2_pass(real, imag, shift)
        mask = headroom_mask(real, imag)
        shifts.append(shift)
        for p in range(1, 5):
            digit = 4 - p
            shift = max(0, 3 - leading_zeros(mask))
            real, imag = radix4_pass(real, imag, digit, 4 ** (5 - digit), shift)
            mask = headroom_mask(real, imag)
            shifts.append(shift)
    else:
        raise ValueError(f"unsupported size {points}")

    return real, imag, sum(shifts), shifts


def output_index(location, points):
    """Frequency index k held at a location after the last pass."""
    if points == LONG_POINTS:
        digits = [(location >> (2 * i)) & 3 for i in range(6)]
        return sum(digits[i] * 4 ** (5 - i) for i in range(6))
    digits = [(location >> (2 * i)) & 3 for i in range(4)]
    top = (location >> 8) & 1
    return 2 * (digits[0] * 64 + digits[1] * 16 + digits[2] * 4 + digits[3]) + top


def natural_order(real, imag, points):
    order = np.array([output_index(n, points) for n in range(points)], dtype=np.int64)
    out_re = np.empty(points, dtype=np.int64)
    out_im = np.empty(points, dtype=np.int64)
    out_re[order] = real
    out_im[order] = imag
    return out_re, out_im
