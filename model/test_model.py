"""Tests of the reference model and its loop behaviour."""

import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import calib_model as cm
import loop_study as ls
import make_case as mc

SPEC_DIVISORS = [65536, 32768, 21845, 16384, 13107, 10923, 9362, 8192,
                 7282, 6554, 5958, 5461, 5041, 4681, 4369, 4096]


def loop_config(**changes):
    settings = dict(int_shift=1, pre_shift=2, mu=14)
    settings.update(changes)
    return cm.EngineConfig(**settings)


# Arithmetic rules

def test_rounding_rules(figure):
    assert [cm.rnd(v, 1) for v in (-3, -2, -1, 0, 1, 2, 3)] == [-1, -1, 0, 0, 1, 1, 2]
    assert [cm.rne(v, 1) for v in (-3, -1, 1, 3, 5)] == [-2, 0, 0, 2, 2]
    assert [cm.rne(v, 4) for v in (24, 40, -24, -40, 7, 9, -9)] == [2, 2, -2, -2, 0, 1, -1]
    assert cm.rnd(12345, 0) == 12345 and cm.rne(-7, 0) == -7
    assert cm.sat(40000, 16) == 32767 and cm.sat(-40000, 16) == -32768
    assert cm.wrap(32768, 16) == -32768 and cm.wrap(65541, 16) == 5 and cm.wrap(-32769, 16) == 32767

    values = np.arange(-5000, 5000)
    assert np.array_equal(cm.rne(values, 3), [cm.rne(int(v), 3) for v in values])
    assert np.array_equal(cm.rnd(values, 3), [cm.rnd(int(v), 3) for v in values])

    divisors = [cm.reference_divisor(n) for n in range(1, 17)]
    assert divisors == SPEC_DIVISORS
    assert [65536 // n for n in range(1, 17)] != SPEC_DIVISORS, "floor division must differ from the table"
    figure("divisor_table_entries", len(divisors))


def test_walsh_codes(figure):
    signs = cm.sign_matrix(list(range(1, 32)))
    assert np.array_equal(signs @ signs.T, 32 * np.eye(31, dtype=np.int64))
    assert np.all(cm.sign_matrix([0]) == 1)
    assert cm.walsh_sign(5, 3) == -1 and cm.walsh_sign(5, 2) == 1 and cm.walsh_sign(16, 15) == 1
    duplicated = cm.sign_matrix([3, 3])
    assert (duplicated @ duplicated.T)[0, 1] == 32
    figure("walsh_rows_orthogonal", 31)


def test_corrector(figure):
    assert cm.corrector(1000, -2047, cm.UNITY, 0) == (2000, -4094)
    assert cm.corrector(2047, 2047, 32767, 32767) == (0, 8191)
    assert cm.corrector(-2048, 0, -32768, 0) == (8191, 0)
    assert cm.corrector(1, 0, 4096, 0) == (1, 0)
    assert cm.corrector(-1, 0, 4096, 0) == (0, 0)
    assert cm.corrector(3, 5, 4096, -4096) == (4, 1)
    figure("corrector_unity_gain", 2)


def test_integration(figure):
    assert np.array_equal(cm.integrate_chip(np.array([[1], [1]]), 1), [0])
    assert np.array_equal(cm.integrate_chip(np.array([[30000], [30000]]), 0), [32767])
    assert np.array_equal(cm.integrate_chip(np.array([[-30000], [-30000], [100]]), 0), [-32668])
    assert np.array_equal(cm.integrate_chip(np.array([[-3], [-3]]), 1), [-4])
    assert np.array_equal(cm.integrate_frame(np.array([999]), np.array([-7]), 1, True), [-4])
    figure("integration_saturated_value", 32767)


def test_lms_update(figure):
    w = (16384, 0)
    assert cm.lms_update(w, (900, 100), (1000, 0), 10) == (16482, -98)
    assert cm.lms_update(w, (900, 100), (1000, 0), 10, conj_source="estimate") == (16462, -98)
    assert cm.lms_update(w, (1000, -200), (1000, -200), 10) == w
    assert cm.lms_update((32767, 0), (0, 0), (20000, 0), 0)[0] == 32767
    assert cm.lms_update((-32768, 0), (0, 0), (20000, 0), 0)[0] == -32768

    config = cm.EngineConfig(mu=10, lane_enable=0xFFFF & ~(1 << 6), anchor_lane=9, anchor_enable=True)
    w_r = np.full((16, 4), cm.UNITY, np.int64)
    w_i = np.zeros((16, 4), np.int64)
    period = {"e_i": np.full((16, 4), 900), "e_q": np.full((16, 4), 100),
              "r_i": np.full(4, 1000), "r_q": np.zeros(4, np.int64)}
    new_r, new_i = cm.sweep(w_r, w_i, period, config)
    moved = np.any((new_r != w_r) | (new_i != w_i), axis=1)
    assert list(np.flatnonzero(~moved)) == [6, 9]
    assert new_r[0, 0] == 16482 and new_i[0, 0] == -98
    figure("lms_example_step", 98)


def test_despreading_matches_chip_by_chip(figure):
    rng = np.random.default_rng(11)
    rows = list(rng.permutation(np.arange(1, 32))[:16])
    config = cm.EngineConfig(chip_frames=3, guard=1, int_shift=2, pre_shift=1,
                             lane_enable=0xF7EF, rows=rows)
    beam_i = rng.integers(-32768, 32768, (32, 2, 64))
    beam_q = rng.integers(-32768, 32768, (32, 2, 64))
    stale = (rng.integers(-32768, 32768, (16, 64)), rng.integers(-32768, 32768, (16, 64)),
             rng.integers(-32768, 32768, 64), rng.integers(-32768, 32768, 64))
    literal = cm.measured_period(beam_i, beam_q, config, prior=stale)
    cleared = cm.measured_period(beam_i, beam_q, config)
    fast = cm.measured_period_fast(beam_i, beam_q, config)
    for name in ("g_i", "g_q", "e_i", "e_q", "r_i", "r_q"):
        assert np.array_equal(literal[name], fast[name]), name
        assert np.array_equal(literal[name], cleared[name]), name

    reads_stale = cm.wrap(literal["e_i"] + stale[0], 16)
    assert not np.array_equal(reads_stale, fast["e_i"]), "a chip 0 that reads the memory must differ"
    figure("despread_words_compared", 6 * 16 * 64)


# O2: wrap-around despreading

def test_o2_wraparound(figure):
    config = cm.EngineConfig(int_shift=0, pre_shift=0)
    signs = config.signs()
    rng = np.random.default_rng(2)
    subbands = 8
    tone_i = 16 * rng.integers(-3, 4, (16, subbands))
    tone_q = 16 * rng.integers(-3, 4, (16, subbands))
    common_i = np.where(np.arange(subbands) % 2 == 0, 31200, -31200)
    common_q = -common_i
    g_i = common_i[None, :] + signs.T @ tone_i
    g_q = common_q[None, :] + signs.T @ tone_q
    assert np.abs(g_i).max() <= 32767 and np.abs(g_q).max() <= 32767

    beam_i = np.stack([g_i // 2, g_i - g_i // 2], axis=1)
    beam_q = np.stack([g_q // 2, g_q - g_q // 2], axis=1)
    period = cm.measured_period(beam_i, beam_q, config)
    assert np.array_equal(period["g_i"], g_i) and not period["integral_saturated"]
    assert np.array_equal(period["e_i"], 32 * tone_i)
    assert np.array_equal(period["e_q"], 32 * tone_q)
    assert np.array_equal(period["r_i"], 2 * tone_i.sum(axis=0))
    assert np.array_equal(period["r_q"], 2 * tone_q.sum(axis=0))

    running = np.cumsum(signs[:, :, None] * g_i[None, :, :], axis=1)
    peak = int(np.abs(running).max())
    assert peak > 32767

    saturating = np.zeros_like(tone_i)
    for chip in range(32):
        saturating = cm.sat(saturating + signs[:, chip][:, None] * g_i[chip], 16)
    assert not np.array_equal(saturating, 32 * tone_i), "a saturating accumulator must get this wrong"
    figure("o2_running_sum_over_full_scale", peak / 32768, "exact estimates after wrap")


# Second review, case 2: reference of equal estimates

def test_reference_of_4000(figure):
    config = cm.EngineConfig()
    chip_zero = np.zeros((32, 2, 1), np.int64)
    chip_zero[0, :, 0] = 2000
    period = cm.measured_period(chip_zero, np.zeros_like(chip_zero), config)
    assert np.all(period["e_i"] == 4000)
    assert period["r_i"][0] == 4000

    late_division = cm.wrap(int(period["e_i"].sum()), 16) // 16
    assert late_division == -96 and late_division != period["r_i"][0]

    equal_lanes = (125 * config.sign_sums()).reshape(32, 1, 1)
    spread = cm.measured_period(np.concatenate([equal_lanes, np.zeros_like(equal_lanes)], axis=1),
                                np.zeros((32, 2, 1), np.int64), config)
    assert np.all(spread["e_i"] == 4000)
    figure("sr2_reference", int(period["r_i"][0]), "accumulate then divide gives -96")
    figure("sr2_reference_equal_lanes", int(spread["r_i"][0]), "per-chip rounding of 125*S(c)")


# O1: the common gain under noise

def test_o1_mean_held_under_noise(figure):
    held = ls.LoopStudy(ls.Scenario(config=loop_config(), snr_db=30.0, seed=1))
    levels = held.run(10000)
    figure("o1_drift_percent", 100 * ls.drift(levels), f"conj(r), 10,000 sweeps, 30 dB, beam {held.beam_snr_db:.1f} dB")
    assert ls.drift(levels) < 0.02

    # Expected to drift: the rejected conj(e) update must fail the same check.
    shrinking = ls.LoopStudy(ls.Scenario(config=loop_config(), snr_db=30.0, seed=1, conj_source="estimate"))
    bad_levels = shrinking.run(10000)
    figure("o1_conj_e_final_level", float(bad_levels[-1]), "expected to drift")
    assert ls.drift(bad_levels) > 0.02 and bad_levels[-1] < 0.9

    low_level = ls.LoopStudy(ls.Scenario(config=loop_config(pre_shift=4, mu=10), snr_db=30.0, seed=2))
    low_levels = low_level.run(4000)
    figure("o1_drift_percent_at_r_1024", 100 * ls.drift(low_levels), "PRE_SHIFT 4, MU 10, 4,000 sweeps, not asserted")


# Convergence

def test_convergence(figure):
    study = ls.LoopStudy(ls.Scenario(config=loop_config(), snr_db=40.0, equalized=False, seed=4))
    initial = study.spread()
    first = None
    for index in range(150):
        study.step()
        if first is None and study.spread() < 0.01:
            first = index + 1
    spreads = []
    for _ in range(50):
        study.step()
        spreads.append(study.spread())
    worst = max(spreads)
    figure("convergence_initial_spread_percent", 100 * initial)
    figure("convergence_sweeps_to_1_percent", first if first else -1, "40 dB")
    figure("convergence_worst_spread_after_150_percent", 100 * worst)
    figure("convergence_common_shift_percent", 100 * (study.common_level() / study.start - 1))
    assert initial > 0.5
    assert first is not None and first <= 150 and worst < 0.01


# O5: other LANES values

@pytest.mark.parametrize("lanes", [2, 3, 4])
def test_o5_lanes(lanes, figure):
    # With the anchor held, the common response moves to the anchor's with a
    # time constant of about n / (loop gain) sweeps, so convergence is judged
    # after 2,000 sweeps and the hold over the 5,000 that follow.
    config = loop_config(lanes=lanes, lane_enable=(1 << 4 * lanes) - 1, anchor_lane=0, anchor_enable=True)
    study = ls.LoopStudy(ls.Scenario(config=config, snr_db=40.0, equalized=False, seed=5))
    first = None
    for index in range(2000):
        study.step()
        if first is None and index % 10 == 9 and study.spread() < 0.01:
            first = index + 1
    spread = study.spread()
    study.start = study.common_level()
    levels = study.run(5000)
    figure(f"o5_lanes{lanes}_sweeps_to_1_percent", first if first else -1, "anchor on, 40 dB")
    figure(f"o5_lanes{lanes}_drift_percent", 100 * ls.drift(levels), "5,000 sweeps after convergence")
    assert first is not None and spread < 0.01 and ls.drift(levels) < 0.02


def test_o5_fixed_divisor_fails(figure):
    config = loop_config(lanes=3, lane_enable=0xFFF)
    study = ls.LoopStudy(ls.Scenario(config=config, divisor=4096, seed=5))
    levels = study.run(500)
    figure("o5_divide_by_16_level", float(levels[-1]), "LANES 3, 500 sweeps, expected to fall")
    assert levels[-1] < 0.5


def test_divisor_near_ties(figure):
    # R(12) is slightly below 65536/12, so exact halves of S*a/12 always
    # round down, and the common gain decays without the anchor.
    config = loop_config(lanes=3, lane_enable=0xFFF)
    study = ls.LoopStudy(ls.Scenario(config=config, seed=5))
    enabled = config.enabled()
    log_prediction = 0.0
    levels = [1.0]
    for index in range(10000):
        period = study.step()
        r = period["r_i"] + 1j * period["r_q"]
        e_mean = (period["e_i"] + 1j * period["e_q"])[enabled].mean(axis=0)
        log_prediction += float(np.mean((np.conj(r) * (r - e_mean)).real)) / 2 ** (config.mu + 14)
        if (index + 1) % 10 == 0:
            levels.append(study.common_level() / study.start)
    levels = np.array(levels)
    predicted = np.exp(log_prediction)
    figure("divisor_lanes3_final_level", float(levels[-1]), "10,000 sweeps, no anchor")
    figure("divisor_lanes3_predicted_level", predicted, "from the measured reference bias")
    assert abs(np.log(levels[-1]) - log_prediction) < 0.25 * abs(log_prediction)
    assert ls.drift(levels) > 0.02, "the hold check fails here, which is why LANES 3 needs the anchor"


# Second review, case 1: a dead element

def test_dead_element(figure):
    disabled = ls.LoopStudy(ls.Scenario(config=loop_config(lane_enable=0xFFDF), dead=(5,), seed=6))
    kept = disabled.run(2000)
    figure("sr1_disabled_drift_percent", 100 * ls.drift(kept), "15 good lanes, 2,000 sweeps")
    assert ls.drift(kept) < 0.02

    enabled = ls.LoopStudy(ls.Scenario(config=loop_config(), dead=(5,), seed=6))
    fallen = enabled.run(2000)
    figure("sr1_enabled_final_level", float(fallen[-1]), "dead lane left enabled, expected to fall")
    assert fallen[-1] < 0.9


# Second review, case 3: long run and the anchor

def test_anchor_long_run(figure):
    anchored = ls.LoopStudy(ls.Scenario(config=loop_config(anchor_lane=3, anchor_enable=True), snr_db=40.0, seed=7))
    levels = anchored.run(20000, every=20)
    figure("sr3_anchor_drift_percent", 100 * ls.drift(levels), "20,000 sweeps, 40 dB")
    assert ls.drift(levels) < 0.01

    free = ls.LoopStudy(ls.Scenario(config=loop_config(), snr_db=40.0, seed=7))
    free_levels = free.run(20000, every=20)
    figure("sr3_no_anchor_drift_percent", 100 * ls.drift(free_levels), "reported only")


# Generated case

def read_words(path):
    lines = path.read_text().splitlines()
    assert lines[0] == mc.HEADER, path.name
    return np.array([int(line, 16) for line in lines[1:]], dtype=np.int64)


def config_from_params(words):
    assert len(words) == 25 and words[24] == mc.GUARD_WORD
    return cm.EngineConfig(lanes=4, chip_frames=int(words[0]), guard=int(words[1]),
                           subband_delay=int(words[2]), chip_delay=int(words[3]),
                           int_shift=int(words[4]) & 0xF, pre_shift=(int(words[4]) >> 8) & 0xF,
                           mu=int(words[5]), lane_enable=int(words[6]),
                           anchor_lane=int(words[7]) & 0xF, anchor_enable=bool((int(words[7]) >> 8) & 1),
                           rows=[int(word) for word in words[8:24]])


@pytest.mark.parametrize("variant", ["", "overflow"])
def test_case_files(variant, tmp_path, figure):
    committed = mc.OUTPUT / variant
    if not (committed / "params.hex").exists():
        pytest.fail(f"{committed} is missing; run python3 model/make_case.py")
    case = mc.build_case(overflow=variant == "overflow")
    mc.write_case(case, tmp_path)
    names = ["params.hex", "beam.hex", "initial_weights.hex", "expected_estimates.hex",
             "expected_reference.hex", "expected_weights.hex", "check_points.hex"]
    for name in names:
        assert (tmp_path / name).read_text() == (committed / name).read_text(), f"{name} is stale"

    config = config_from_params(read_words(committed / "params.hex"))
    config.validate()
    assert (config.chip_frames, config.guard, config.subband_delay, config.chip_delay) == (2, 0, 6, 1)
    frames = config.integrated_frames
    beam = read_words(committed / "beam.hex")
    assert beam.size == 32 * frames * 256
    beam_i, beam_q = cm.unpack(beam.reshape(32, frames, 256))
    w_r, w_i = cm.unpack(read_words(committed / "initial_weights.hex").reshape(16, 256))
    assert int(np.sum((w_r != cm.UNITY) | (w_i != 0))) <= 64

    period = cm.measured_period(beam_i, beam_q, config)
    new_r, new_i = cm.sweep(w_r, w_i, period, config)
    estimates = read_words(committed / "expected_estimates.hex")
    reference = read_words(committed / "expected_reference.hex")
    weights = read_words(committed / "expected_weights.hex")
    assert np.array_equal(estimates, cm.pack(period["e_i"], period["e_q"]).reshape(-1))
    assert np.array_equal(reference, cm.pack(period["r_i"], period["r_q"]))
    assert np.array_equal(weights, cm.pack(new_r, new_i).reshape(-1))

    points = read_words(committed / "check_points.hex")
    lanes = points >> 8
    assert points.size == 64 and len(set(points.tolist())) == 64 and np.all(points < 1 << 12)
    assert set(lanes.tolist()) == set(range(16))
    held = config.held()
    assert held.sum() == 2 and config.lane_enable != 0xFFFF and config.anchor_enable
    final_r, final_i = cm.unpack(weights.reshape(16, 256))
    assert np.array_equal(final_r[held], w_r[held]) and np.array_equal(final_i[held], w_i[held])
    moved = (final_r != w_r) | (final_i != w_i)
    assert moved[~held].mean() > 0.9

    summary = case["summary"]
    if variant == "overflow":
        assert summary["running_estimate_peak"] > 32767 and summary["running_reference_peak"] > 32767
    else:
        assert config.rows != list(range(1, 17))
    figure(f"case{'_' + variant if variant else ''}_mean_weight_step", summary["mean_step"],
           f"reference {summary['reference_mean']:.0f}, running peak {summary['running_estimate_peak']}")
