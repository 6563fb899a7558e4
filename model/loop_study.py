"""Period-level simulation of the calibration loop over many sweeps."""

import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import numpy as np

import calib_model as cm


@dataclass
class Scenario:
    config: cm.EngineConfig = field(default_factory=lambda: cm.EngineConfig(int_shift=1, pre_shift=2, mu=14))
    subbands: int = 16
    tone: int = 256
    snr_db: float = 30.0
    gain_spread_db: float = 3.0
    phase_spread_deg: float = 45.0
    equalized: bool = True
    dead: tuple = ()
    conj_source: str = "reference"
    divisor: int = None
    seed: int = 1


def element_gains(elements, subbands, gain_spread_db, phase_spread_deg, rng):
    """Per-element, per-subband complex gains within the stated spreads.

    Each element gets a fixed gain and phase plus a slow ripple across the
    subbands, and the sum of the two stays inside the spread.
    """
    position = np.linspace(-1.0, 1.0, subbands)[None, :]
    ripple_db = min(0.5, gain_spread_db / 4)
    ripple_deg = min(10.0, phase_spread_deg / 4)
    gain_db = rng.uniform(-(gain_spread_db - ripple_db), gain_spread_db - ripple_db, (elements, 1))
    gain_db = gain_db + ripple_db * np.sin(np.pi * position + rng.uniform(0, 2 * np.pi, (elements, 1)))
    phase = rng.uniform(-(phase_spread_deg - ripple_deg), phase_spread_deg - ripple_deg, (elements, 1))
    phase = phase + ripple_deg * position * rng.choice([-1.0, 1.0], (elements, 1))
    return 10 ** (gain_db / 20) * np.exp(1j * np.deg2rad(phase))


def equalizing_weights(x_r, x_i, usable):
    """Weights that give every usable element the array-mean response."""
    x = x_r + 1j * x_i
    common = np.where(usable[:, None], x, 0).sum(axis=0) / usable.sum()
    safe = np.where(x == 0, 1, x)
    w = np.where(usable[:, None], cm.UNITY * common[None, :] / safe, cm.UNITY)
    return np.rint(w.real).astype(np.int64), np.rint(w.imag).astype(np.int64)


class LoopStudy:
    def __init__(self, scenario):
        self.scenario = scenario
        config = scenario.config
        config.validate()
        self.config = config
        self.rng = np.random.default_rng(scenario.seed)
        elements = config.elements

        h = element_gains(elements, scenario.subbands, scenario.gain_spread_db, scenario.phase_spread_deg, self.rng)
        dead = np.zeros(elements, bool)
        dead[list(scenario.dead)] = True
        h[dead] = 0
        self.x_r = np.rint(scenario.tone * h.real).astype(np.int64)
        self.x_i = np.rint(scenario.tone * h.imag).astype(np.int64)

        self.observed = config.enabled() & ~dead
        if scenario.equalized:
            self.w_r, self.w_i = equalizing_weights(self.x_r, self.x_i, ~dead)
        else:
            self.w_r = np.full((elements, scenario.subbands), cm.UNITY, np.int64)
            self.w_i = np.zeros((elements, scenario.subbands), np.int64)

        signs = config.signs()
        self.plus = (signs.T == 1).astype(float)
        self.minus = (signs.T == -1).astype(float)

        # Beam noise is set from the estimate's SNR, not the beam sample's:
        # one estimate sums 32*(N-GUARD) beam samples of one element's tone.
        frames = config.integrated_frames
        y_power = np.mean(np.abs(2 * (self.x_r + 1j * self.x_i)[self.observed]) ** 2)
        self.beam_sigma = np.sqrt(cm.CHIPS * frames * y_power / 10 ** (scenario.snr_db / 10))
        self.beam_snr_db = 10 * np.log10(y_power / self.beam_sigma ** 2)
        self.sweeps = 0
        self.start = self.common_level()

    def responses(self):
        return (self.x_r + 1j * self.x_i) * (self.w_r + 1j * self.w_i) / cm.UNITY

    def common(self):
        return self.responses()[self.observed].mean(axis=0)

    def common_level(self):
        return float(np.mean(np.abs(self.common())))

    def spread(self):
        """Largest distance of an observed element's response from the mean, relative."""
        responses = self.responses()[self.observed]
        common = responses.mean(axis=0)
        return float(np.max(np.abs(responses - common) / np.abs(common)))

    def beam(self):
        config = self.config
        plus_r, plus_i = cm.corrector(self.x_r, self.x_i, self.w_r, self.w_i)
        minus_r, minus_i = cm.corrector(-self.x_r, -self.x_i, self.w_r, self.w_i)
        tone_i = self.plus @ plus_r + self.minus @ minus_r
        tone_q = self.plus @ plus_i + self.minus @ minus_i
        shape = (cm.CHIPS, config.integrated_frames, self.scenario.subbands)
        noise = self.rng.standard_normal((2,) + shape) * (self.beam_sigma / np.sqrt(2))
        beam_i = cm.sat(np.rint(tone_i[:, None, :] + noise[0]).astype(np.int64), 16)
        beam_q = cm.sat(np.rint(tone_q[:, None, :] + noise[1]).astype(np.int64), 16)
        return beam_i, beam_q

    def step(self):
        beam_i, beam_q = self.beam()
        period = cm.measured_period_fast(beam_i, beam_q, self.config, self.scenario.divisor)
        self.w_r, self.w_i = cm.sweep(self.w_r, self.w_i, period, self.config, self.scenario.conj_source)
        self.sweeps += 1
        return period

    def run(self, sweeps, every=10):
        """Run sweeps, returning the common level relative to the start every few sweeps."""
        levels = [1.0]
        for index in range(sweeps):
            self.step()
            if (index + 1) % every == 0 or index + 1 == sweeps:
                levels.append(self.common_level() / self.start)
        return np.array(levels)


def drift(levels):
    """Largest excursion of the common level from its start, relative."""
    return float(np.max(np.abs(levels - 1.0)))


def main():
    parser = argparse.ArgumentParser(description="Run the calibration loop for many sweeps.")
    parser.add_argument("--sweeps", type=int, default=10000)
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--subbands", type=int, default=16)
    parser.add_argument("--snr", type=float, default=30.0)
    parser.add_argument("--pre-shift", type=int, default=2)
    parser.add_argument("--mu", type=int, default=14)
    parser.add_argument("--conj", choices=["reference", "estimate"], default="reference")
    parser.add_argument("--anchor", type=int, default=None, help="anchor lane (off when not given)")
    parser.add_argument("--unequal", action="store_true", help="start from unity weights")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    config = cm.EngineConfig(lanes=args.lanes, int_shift=1, pre_shift=args.pre_shift, mu=args.mu,
                             lane_enable=(1 << 4 * args.lanes) - 1)
    if args.anchor is not None:
        config.anchor_lane = args.anchor
        config.anchor_enable = True
    scenario = Scenario(config=config, subbands=args.subbands, snr_db=args.snr, conj_source=args.conj,
                        equalized=not args.unequal, seed=args.seed)
    study = LoopStudy(scenario)
    print(f"beam SNR per element {study.beam_snr_db:.1f} dB, estimate SNR {args.snr:.1f} dB")
    every = max(1, args.sweeps // 20)
    levels = study.run(args.sweeps, every)
    for index, level in enumerate(levels):
        print(f"sweep {min(index * every, args.sweeps):6d}  common {level:.5f}")
    print(f"largest drift {100 * drift(levels):.3f} %, final spread {100 * study.spread():.3f} %")


if __name__ == "__main__":
    main()
