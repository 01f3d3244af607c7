import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), 'model'))

import channel
import fde_model
from fde_model import (BITREV, POINTS, Equalizer, fft_forward, fft_forward_x, fft_inverse, fft_tracking, lms_step,
                       reciprocal, rotate_preamble, train_step, weight_calc)

CASE_NAMES = ['workload', 'train1', 'train2', 'train8', 'train16', 'sync', 'maindelay', 'decisions', 'short',
              'saturation']


def complex_of(values):
    values = np.array(values)
    return values[:, 0] + 1j * values[:, 1]


def control(train_log2, mu_shift, main_delay):
    return train_log2 | (mu_shift << 4) | (main_delay << 8)


def equalize(taps, noise, train_log2, blocks, main_delay=None, n0=None, seed=21):
    period = channel.preamble()
    rng = np.random.default_rng(seed)
    signal = channel.build(period, taps, noise, 1 << train_log2, [(blocks, 8)], rng)
    if main_delay is None:
        main_delay = signal.main_delay
    if n0 is None:
        n0 = channel.noise_floor(noise)
    soft, traces = Equalizer().run(control(train_log2, 4, main_delay), n0, channel.reference(period), signal.samples)
    return soft, channel.errors(signal, traces)


# transforms against the DFT

def test_forward_matches_dft():
    rng = np.random.default_rng(1)
    errors = []
    for _ in range(50):
        samples = rng.integers(-128, 128, (POINTS, 2))
        result = complex_of(fft_forward([tuple(s) for s in samples]))
        expected = np.fft.fft(4 * complex_of(samples))[BITREV] / 16
        errors.append(result - expected)
    errors = np.concatenate(errors)
    assert np.abs(errors.real).max() <= 6 and np.abs(errors.imag).max() <= 6
    assert np.sqrt(np.mean(np.abs(errors) ** 2)) < 1.5


def test_inverse_matches_idft():
    rng = np.random.default_rng(2)
    errors = []
    for _ in range(50):
        spectrum = rng.integers(-600, 600, (POINTS, 2))
        result = complex_of(fft_inverse([tuple(z) for z in spectrum]))
        natural = np.zeros(POINTS, dtype=complex)
        natural[BITREV] = complex_of(spectrum)
        errors.append(result - np.fft.ifft(natural) * POINTS / 16)
    errors = np.concatenate(errors)
    # round half up biases every halving, and the bias adds up at output 0
    assert np.abs(errors.real).max() <= 12 and np.abs(errors.imag).max() <= 12
    assert np.sqrt(np.mean(np.abs(errors) ** 2)) < 2.5


def test_tracking_matches_dft():
    rng = np.random.default_rng(3)
    for _ in range(20):
        decisions = rng.choice([-1, 1], POINTS)
        result = complex_of(fft_tracking(list(decisions)))
        assert result.tolist() == complex_of(fft_forward_x([(256 * d, 0) for d in decisions])).tolist()
        expected = np.fft.fft(256.0 * decisions)[BITREV] / 16
        assert np.abs(result - expected).max() <= 8


def test_round_trip():
    rng = np.random.default_rng(4)
    samples = rng.integers(-100, 100, (POINTS, 2))
    back = complex_of(fft_inverse(fft_forward([tuple(s) for s in samples])))
    errors = back - 4 * complex_of(samples)
    assert np.abs(errors).max() <= 24
    assert np.sqrt(np.mean(np.abs(errors) ** 2)) < 4


# weight calculator

def test_weight_calc_unit():
    assert weight_calc(4096, 0, 0) == (4096, 0)
    assert weight_calc(0, 0, 0) == (0, 0)


def test_weight_calc_matches_division():
    rng = np.random.default_rng(5)
    checked = 0
    for _ in range(4000):
        scale = 2 ** rng.uniform(4, 15)
        h_i, h_q = (int(x) for x in np.clip(np.round(rng.normal(0, scale, 2)), -32768, 32767))
        n0 = int(rng.integers(0, 65536)) if rng.random() < 0.7 else 0
        d = h_i * h_i + h_q * h_q + 256 * n0
        if d == 0:
            continue
        ideal = complex(h_i, -h_q) * 2 ** 24 / d
        if max(abs(ideal.real), abs(ideal.imag)) > 32000:
            continue
        w_i, w_q = weight_calc(h_i, h_q, n0)
        assert abs(w_i - ideal.real) <= 1 + 7e-5 * abs(ideal)
        assert abs(w_q - ideal.imag) <= 1 + 7e-5 * abs(ideal)
        checked += 1
    assert checked > 2000


def test_reciprocal_every_mantissa():
    m = np.arange(32768, 65536)
    q1 = np.array([reciprocal(int(x)) for x in m])
    relative = q1 * m / 2 ** 31 - 1
    assert relative.min() > -7e-5 and relative.max() < 2e-5
    assert q1.max() < 65536


# estimator steps

def test_preamble_rotation():
    assert rotate_preamble(3, 5, 0, 7) == (3, 5)
    assert rotate_preamble(3, 5, 1, 1) == (-5, 3)
    assert rotate_preamble(3, 5, 3, 3) == (-5, 3)
    assert rotate_preamble(3, 5, 1, 2) == (-3, -5)
    assert rotate_preamble(3, 5, 3, 1) == (5, -3)
    rng = np.random.default_rng(7)
    p_i, p_q = rng.integers(-2 ** 30, 2 ** 30, (2, POINTS))
    for k in range(16):
        a_i, a_q = rotate_preamble(p_i, p_q, k, BITREV)
        for p in range(0, POINTS, 17):
            assert (a_i[p], a_q[p]) == rotate_preamble(int(p_i[p]), int(p_q[p]), k, int(BITREV[p]))


def test_estimator_steps_scalar_and_array():
    rng = np.random.default_rng(8)
    h, y, r, d = (rng.integers(-2 ** k, 2 ** k, (2, POINTS)) for k in (15, 11, 15, 11))
    for k, train_log2 in ((0, 0), (1, 2), (3, 4)):
        a_i, a_q = train_step(h[0], h[1], y[0], y[1], r[0], r[1], k, BITREV, train_log2)
        for p in range(0, POINTS, 13):
            assert (a_i[p], a_q[p]) == train_step(int(h[0, p]), int(h[1, p]), int(y[0, p]), int(y[1, p]),
                                                  int(r[0, p]), int(r[1, p]), k, int(BITREV[p]), train_log2)
    a_i, a_q = lms_step(h[0], h[1], y[0], y[1], d[0], d[1], 3)
    for p in range(0, POINTS, 13):
        assert (a_i[p], a_q[p]) == lms_step(int(h[0, p]), int(h[1, p]), int(y[0, p]), int(y[1, p]),
                                            int(d[0, p]), int(d[1, p]), 3)
    # a step of mu_shift 0 with |D| = 256 corrects the whole error
    assert lms_step(4096, 0, 300, 100, 256, 0, 0) == (4800, 1600)


# equalizer

MULTIPATH = {0: 1.0, 7: 0.45 * np.exp(1.0j), 23: 0.3 * np.exp(-2.0j), 51: 0.15j}


@pytest.mark.parametrize('train_log2', [0, 1, 2, 3, 4])
@pytest.mark.parametrize('noise', [0.0, 2.0])
def test_multipath_training(train_log2, noise):
    soft, counts = equalize(MULTIPATH, noise, train_log2, (1 << train_log2) + 8)
    assert counts['total'] == 6 * 192 and len(soft) == counts['total']
    assert counts['decision'] == 0 and counts['soft'] == 0 and counts['zero'] == 0


def test_late_main_path():
    taps = {0: 0.5, 20: 1.0}
    soft, counts = equalize(taps, 1.0, 2, 14, main_delay=20)
    assert counts['total'] > 1500
    assert counts['decision'] == 0 and counts['soft'] == 0 and counts['zero'] == 0
    soft, counts = equalize(taps, 1.0, 2, 14, main_delay=0)
    assert counts['decision'] > 0


def test_preamble_rotation_needed(monkeypatch):
    monkeypatch.setattr(fde_model, 'rotate_preamble', lambda p_i, p_q, k, b: (p_i, p_q))
    soft, counts = equalize(MULTIPATH, 0.0, 0, 9)
    assert counts['decision'] == 0
    for train_log2 in (1, 2):
        soft, counts = equalize(MULTIPATH, 0.0, train_log2, (1 << train_log2) + 8)
        assert counts['decision'] > 100


def test_weights_from_three_blocks_back():
    period = channel.preamble()
    rng = np.random.default_rng(9)
    signal = channel.build(period, MULTIPATH, 2.0, 4, [(12, 100), (13, 8)], rng)
    soft, traces = Equalizer().run(control(2, 4, 0), 128, channel.reference(period), signal.samples)
    for number, trace in enumerate(traces):
        if trace['k'] >= 3:
            source = traces[number - 3]
            assert source['k'] == trace['k'] - 3
            if trace['k'] >= 4 + 2:
                assert source['W_written'] is not None
            if source['W_written'] is not None:
                assert np.array_equal(trace['W_read'], source['W_written'])
            else:
                assert not trace['soft']


def test_lms_tracks_channel_change():
    # the channel turns and weakens at the payload, and only the updates can follow it
    changed = {delay: 0.8 * gain * np.exp(0.5j) for delay, gain in MULTIPATH.items()}
    period = channel.preamble()
    before = channel.build(period, MULTIPATH, 0.0, 2, [(30, 8)], np.random.default_rng(10))
    after = channel.build(period, changed, 0.0, 2, [(30, 8)], np.random.default_rng(10))
    cut = before.syncs[0] + channel.preamble_samples(2)
    samples = before.samples[:cut] + after.samples[cut:]
    soft, traces = Equalizer().run(control(1, 2, 0), 16, channel.reference(period), samples)
    target = 4096 * np.fft.fft(channel.response(changed), POINTS)[BITREV]
    scale = np.sqrt(np.mean(np.abs(target) ** 2))
    first = np.sqrt(np.mean(np.abs(complex_of(traces[5]['H']) - target) ** 2)) / scale
    last = np.sqrt(np.mean(np.abs(complex_of(traces[-1]['H']) - target) ** 2)) / scale
    assert first > 0.3 and last < 0.12
    counts = channel.errors(channel.Signal(before.chips, before.syncs, samples, MULTIPATH), traces)
    assert counts['decision'] == 0


def test_blocks_at_sync():
    period = channel.preamble()
    rng = np.random.default_rng(6)
    signal = channel.build(period, MULTIPATH, 0.0, 1, [(7, 150), (8, 8)], rng)
    soft, traces = Equalizer().run(control(0, 4, 0), 16, channel.reference(period), signal.samples)
    assert [(t['packet'], t['k']) for t in traces] == [(0, k) for k in range(7)] + [(1, k) for k in range(8)]
    assert [t['g'] for t in traces] == list(range(15))
    assert sum(first for first, value in soft) == 4 + 5

    # a new packet starts its estimate afresh, and its blocks take their decisions from the block before
    alone = Equalizer().run(control(0, 4, 0), 16, channel.reference(period), signal.samples[signal.syncs[1]:])[1]
    assert np.array_equal(traces[7]['H'], alone[0]['H'])
    for previous, trace in zip(traces, traces[1:]):
        assert np.array_equal(trace['tracking'][:64], previous['decisions'][192:])
        assert np.array_equal(trace['tracking'][64:], trace['decisions'][64:])


# case files

def test_case_files():
    for name in CASE_NAMES:
        folder = os.path.join(fde_model.CASES, name)
        for file in ('config.hex', 'ref.hex', 'samples.hex', 'soft.hex'):
            with open(os.path.join(folder, file)) as handle:
                assert handle.readline().rstrip('\n') == fde_model.HEADER
        ctrl, n0, reference, samples, expected = fde_model.read_case(folder)
        soft, traces = Equalizer().run(ctrl, n0, reference, samples)
        assert soft == expected, name
    total = sum(os.path.getsize(os.path.join(root, file)) for root, _, files in os.walk(fde_model.CASES) for file in files)
    assert total < 4 * 2 ** 20


def test_case_files_current():
    built = channel.cases()
    assert sorted(built) == sorted(CASE_NAMES)
    for name, case in built.items():
        ctrl, n0, reference, samples, expected = fde_model.read_case(os.path.join(fde_model.CASES, name))
        assert (ctrl, n0, reference, samples) == (case.ctrl, case.n0, case.reference, case.signal.samples), name


def test_case_coverage():
    built = channel.cases()
    blocks = {}
    for name, case in built.items():
        soft, traces = Equalizer().run(case.ctrl, case.n0, case.reference, case.signal.samples)
        counts = channel.errors(case.signal, traces)
        assert counts['soft'] == 0 and counts['zero'] == 0, name
        blocks[name] = traces
    assert len(built['workload'].signal.syncs) >= 2 and len(blocks['workload']) >= 40
    for name, train_log2 in (('train1', 0), ('train2', 1), ('train8', 3), ('train16', 4)):
        assert built[name].ctrl & 7 == train_log2
        assert sum(1 for t in blocks[name] if t['soft']) >= 6
    assert built['maindelay'].ctrl >> 8 == 20
    assert blocks['sync'][-1]['packet'] == 1
    syncs = built['sync'].signal.syncs
    assert (syncs[1] - syncs[0] - 256) % 192 > 64
    codes = set()
    for trace in blocks['decisions']:
        if trace['phase'] == 'lms':
            codes.update((trace['tracking'][:128] - trace['tracking'][128:]).tolist())
    assert codes == {-2, 0, 2}


def stage6_difference_q(weighted):
    # the inverse transform's stages 8 and 7 and the twiddle before stage 6, then the
    # halved difference of stage 6 in Q before saturation
    rhu, sat = fde_model.rhu, fde_model.sat
    data_i = weighted[:, 0].astype(np.int64)
    data_q = weighted[:, 1].astype(np.int64)
    for stage in (8, 7):
        span = POINTS >> stage
        top = fde_model.TOP[span]
        halve = 1 if stage % 2 == 0 else 0
        a_i, a_q, b_i, b_q = data_i[top], data_q[top], data_i[top + span], data_q[top + span]
        sum_i, sum_q = sat(rhu(a_i + b_i, halve), 12), sat(rhu(a_q + b_q, halve), 12)
        diff_i, diff_q = sat(rhu(a_i - b_i, halve), 12), sat(rhu(a_q - b_q, halve), 12)
        if halve:
            turn = (top & (2 * span)) != 0
            diff_i, diff_q = np.where(turn, -diff_q, diff_i), np.where(turn, diff_i, diff_q)
        data_i[top], data_q[top], data_i[top + span], data_q[top + span] = sum_i, sum_q, diff_i, diff_q
    data_i, data_q = fde_model.rotate(data_i, data_q, 16, fde_model.TWIDDLE_INVERSE, None, None)
    top = fde_model.TOP[4]
    return rhu(data_q[top] - data_q[top + 4], 1)


def test_stage6_difference():
    weighted = np.zeros((POINTS, 2), dtype=np.int64)
    weighted[8:12, 1] = 2047
    weighted[12:16, 1] = -2048
    difference = stage6_difference_q(weighted)
    pair = list(fde_model.TOP[4]).index(8)
    assert difference[pair] == 2048
    assert np.abs(np.delete(difference, pair)).max() < 2048


def test_saturation_case():
    # a gain step after training and a patterned payload saturate the difference of
    # stage 6 in Q in several payload blocks, while every chip is still decided right
    case = channel.cases()['saturation']
    soft, traces = Equalizer().run(case.ctrl, case.n0, case.reference, case.signal.samples)
    saturated = [t['k'] for t in traces if t['soft'] and stage6_difference_q(t['Z']).max() > 2047]
    assert len(saturated) >= 3
    counts = channel.errors(case.signal, traces)
    assert counts['total'] == 6 * 192 and counts['decision'] == 0


if __name__ == '__main__':
    sys.exit(pytest.main([__file__, '-q']))
