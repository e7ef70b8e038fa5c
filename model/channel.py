# Optical channel and converter samples for the three apertures.

from dataclasses import dataclass

import numpy as np

SEED_WORKLOAD = 1001
SEED_BURSTS = 1002
SEED_COMMON_NOISE = 1003
SEED_FIXED = 1004
SEED_HEADER = 1005
SEED_UNSAVED = 1006

SAMPLE_MIN = -32
SAMPLE_MAX = 31


@dataclass(frozen=True)
class Channel:
    pulses: tuple  # impulse response at T/2 per aperture, main cursor at index main
    main: int
    gains: tuple  # per aperture
    amplitude: float  # LSB at the main cursor for a gain of 1


@dataclass(frozen=True)
class Noise:
    own: tuple  # independent noise per aperture, rms in LSB
    common: tuple = (0.0, 0.0, 0.0)  # share of the common component per aperture
    common_rms: float = 0.0


# STANDARD CHANNELS

# Each aperture sees its own scattering, so the three pulses differ.
TURBID = Channel(
    pulses=((0.08, 0.2, 1.0, 0.75, 0.55, 0.35, 0.3, 0.18, 0.12),
            (0.12, 0.3, 1.0, 0.85, 0.7, 0.45, 0.35, 0.2, 0.1),
            (0.04, 0.12, 1.0, 0.6, 0.35, 0.2, 0.12, 0.05, 0.02)),
    main=2,
    gains=(1.0, 0.7, 0.45),
    amplitude=13.0,
)

CLEAR = Channel(
    pulses=((0.05, 0.1, 1.0, 0.6, 0.45, 0.25, 0.2, 0.1),
            (0.03, 0.08, 1.0, 0.5, 0.3, 0.15, 0.1, 0.05),
            (0.08, 0.15, 1.0, 0.7, 0.5, 0.3, 0.25, 0.12)),
    main=2,
    gains=(0.5, 1.0, 0.8),
    amplitude=13.0,
)

# y0 = d + n, y1 = 0.2 d + n, aperture 2 weak and independent
COMMON = Channel(
    pulses=((0.0, 0.1, 1.0, 0.7, 0.3, 0.1),) * 3,
    main=2,
    gains=(1.0, 0.2, 0.3),
    amplitude=14.0,
)

RECEIVER_NOISE = Noise(own=(0.8, 0.8, 0.8))
LOW_SNR = Noise(own=(6.0, 6.0, 6.0))
COMMON_NOISE = Noise(own=(0.5, 0.5, 1.5), common=(1.0, 1.0, 0.0), common_rms=3.5)


class Stream:

    def __init__(self, symbols, rng, noise):
        self.symbols = symbols
        self.rng = rng
        self.noise = noise
        self.clean = np.zeros((3, 2 * symbols))

    def add(self, start, bits, channel):
        levels = 2.0 * np.asarray(bits, dtype=float) - 1.0
        upsampled = np.zeros(2 * len(levels))
        upsampled[0::2] = levels
        first = 2 * start - channel.main
        for i in range(3):
            shaped = np.convolve(upsampled, np.asarray(channel.pulses[i]))
            low = max(0, -first)
            high = min(len(shaped), 2 * self.symbols - first)
            scale = channel.gains[i] * channel.amplitude
            self.clean[i, first + low:first + high] += scale * shaped[low:high]

    def samples(self):
        length = 2 * self.symbols
        shared = self.rng.normal(0.0, 1.0, length) * self.noise.common_rms
        noisy = np.zeros_like(self.clean)
        for i in range(3):
            own = self.rng.normal(0.0, 1.0, length) * self.noise.own[i]
            noisy[i] = self.clean[i] + own + self.noise.common[i] * shared
        quantized = np.clip(np.round(noisy), SAMPLE_MIN, SAMPLE_MAX).astype(int)
        early = [tuple(int(v) for v in quantized[:, 2 * n]) for n in range(self.symbols)]
        late = [tuple(int(v) for v in quantized[:, 2 * n + 1]) for n in range(self.symbols)]
        return early, late
