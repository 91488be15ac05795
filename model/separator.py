"""Separator: bins m and N - m of the complex transform back into two real-port spectra."""

import numpy as np


def separate(real, imag):
    """Natural-order transform in, port 0 and port 1 bins 0..N/2-1 out (17-bit parts)."""
    points = real.size
    bins = points // 2
    m = np.arange(bins)
    mirror = (points - m) % points
    z_re, z_im = real[:bins], imag[:bins]
    w_re, w_im = real[mirror], imag[mirror]
    port0 = (z_re + w_re, z_im - w_im)
    port1 = (z_im + w_im, w_re - z_re)
    return port0, port1
