# Signal measurements
import math

import numpy as np

DAC_RATE_MHZ = 491.52
IF_CENTRE_MHZ = 122.88
BIN_SPACING_MHZ = 3.84


def blackman_harris(length):
    n = np.arange(length)
    phase = 2 * np.pi * n / length
    return 0.35875 - 0.48829 * np.cos(phase) + 0.14128 * np.cos(2 * phase) - 0.01168 * np.cos(3 * phase)


class BandPower:
    """Welch band powers of a real DAC-rate signal, summed over blocks."""

    def __init__(self, bands_mhz, nfft=65536, rate_mhz=DAC_RATE_MHZ):
        self.nfft = nfft
        self.window = blackman_harris(nfft)
        frequency = np.fft.rfftfreq(nfft, 1.0 / rate_mhz)
        self.masks = [(frequency >= low) & (frequency <= high) for low, high in bands_mhz]
        self.power = np.zeros(len(bands_mhz))
        self.blocks = 0

    def add(self, signal):
        signal = np.asarray(signal, dtype=np.float64)
        step = self.nfft // 2
        for start in range(0, len(signal) - self.nfft + 1, step):
            spectrum = np.abs(np.fft.rfft(signal[start:start + self.nfft] * self.window)) ** 2
            self.power += [spectrum[mask].sum() for mask in self.masks]
            self.blocks += 1


def slot_if_band(b, occupied_mhz):
    centre = IF_CENTRE_MHZ + BIN_SPACING_MHZ * b
    return centre - occupied_mhz / 2, centre + occupied_mhz / 2


def error_ratio(error_power, signal_power):
    return np.sqrt(np.asarray(error_power) / np.asarray(signal_power))


def poisson_upper(count, confidence=0.95):
    """Exact one-sided upper confidence bound on a Poisson mean."""
    alpha = 1.0 - confidence
    k = np.arange(count + 1)
    log_factorial = np.array([math.lgamma(i + 1.0) for i in k])

    def cdf(mean):
        terms = k * math.log(mean) - mean - log_factorial
        top = terms.max()
        return math.exp(top) * np.exp(terms - top).sum()

    low = float(count)
    high = count + 10.0 + 10.0 * math.sqrt(count + 1.0)
    if count == 0:
        return -math.log(alpha)
    while cdf(high) > alpha:
        high *= 2
    for _ in range(200):
        middle = 0.5 * (low + high)
        if cdf(middle) > alpha:
            low = middle
        else:
            high = middle
    return 0.5 * (low + high)


def rate_with_bound(count, samples, confidence=0.95):
    return count / samples, poisson_upper(count, confidence) / samples


def halfband_mirror_response(hb, frequency_mhz, composite_rate_mhz=245.76):
    """Mirror over wanted amplitude of the odd-phase interpolator at composite frequencies."""
    hb = np.asarray(hb, dtype=np.float64) / 2 ** 17
    K = len(hb) // 2
    offset = np.arange(2 * K) - K + 0.5
    f = np.atleast_1d(np.asarray(frequency_mhz, dtype=np.float64)) / composite_rate_mhz
    response = np.cos(2 * np.pi * np.outer(f, offset)) @ hb
    return np.abs(1 - response) / np.abs(1 + response)
