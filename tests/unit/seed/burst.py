"""Training-field sums of one burst through a random channel"""

import numpy as np

SYMBOLS_PER_WORD = 12
ESTIMATOR_LANES = 4
WORDS_PER_HALF = 31
AMPLITUDE = 32


def haar_unitary(rng):
    z = (rng.normal(size=(2, 2)) + 1j * rng.normal(size=(2, 2))) / np.sqrt(2.0)
    q, r = np.linalg.qr(z)
    d = np.diag(r)
    return q * (d / np.abs(d))


def received_half(channel, half, first_word, phase0, omega, sigma, rng, lanes=ESTIMATOR_LANES):
    """Quantized samples of lanes 0 to E of each word of one half, shape (words, E+1, 2)."""
    words = np.arange(first_word, first_word + WORDS_PER_HALF)
    k = words[:, None] * SYMBOLS_PER_WORD + np.arange(lanes + 1)[None, :]
    t = AMPLITUDE * (1 + 1j) * (1j ** (k % 4))
    if half == 0:
        sent = np.stack([t, np.zeros_like(t)], axis=-1)
    else:
        sent = np.stack([t, t], axis=-1)
    rotated = np.einsum("ij,wlj->wli", channel, sent) * np.exp(1j * (phase0 + omega * k))[..., None]
    noise = sigma * (rng.normal(size=rotated.shape) + 1j * rng.normal(size=rotated.shape))
    samples = rotated + noise
    re = np.clip(np.round(samples.real), -128, 127).astype(np.int64)
    im = np.clip(np.round(samples.imag), -128, 127).astype(np.int64)
    return re + 1j * im


def stokes_sums(samples, lanes=ESTIMATOR_LANES):
    x = samples[:, :lanes, 0]
    y = samples[:, :lanes, 1]
    xr, xi, yr, yi = (np.rint(v).astype(np.int64) for v in (x.real, x.imag, y.real, y.imag))
    px = xr * xr + xi * xi
    py = yr * yr + yi * yi
    s2 = 2 * (xr * yr + xi * yi)
    s3 = 2 * (xi * yr - xr * yi)
    return [int(px.sum() + py.sum()), int(px.sum() - py.sum()), int(s2.sum()), int(s3.sum())]


def diff_sums(samples, lanes=ESTIMATOR_LANES):
    a = samples[:, :lanes, :]
    b = samples[:, 1:lanes + 1, :]
    z = (np.conj(a) * b).sum()
    # data removal by -j
    return int(round(z.imag)), int(round(-z.real))


def burst(channel, snr_db, omega, rng, lanes=ESTIMATOR_LANES):
    """Sums (sa, sb, dr, di) of one burst over E = lanes; SNR is per polarization against the QPSK point."""
    sigma = np.sqrt(2.0 * AMPLITUDE ** 2 / 10.0 ** (snr_db / 10.0) / 2.0)
    phase0 = rng.uniform(-np.pi, np.pi)
    half_a = received_half(channel, 0, 1, phase0, omega, sigma, rng, lanes)
    half_b = received_half(channel, 1, 33, phase0, omega, sigma, rng, lanes)
    sa = stokes_sums(half_a, lanes)
    sb = stokes_sums(half_b, lanes)
    dra, dia = diff_sums(half_a, lanes)
    drb, dib = diff_sums(half_b, lanes)
    return sa, sb, dra + drb, dia + dib
