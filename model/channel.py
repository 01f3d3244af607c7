import math

import numpy as np

POINTS = 256
AMPLITUDE = 64
LEAD = 64


def flatness(chips):
    spectrum = np.abs(np.fft.fft(chips))
    return spectrum.min() / spectrum.mean()


def preamble(seed=7, rounds=3):
    # greedy chip flips from a random start, so the spectrum has no deep bin
    rng = np.random.default_rng(seed)
    chips = rng.choice([-1, 1], POINTS)
    best = flatness(chips)
    for _ in range(rounds):
        for n in range(POINTS):
            chips[n] = -chips[n]
            score = flatness(chips)
            if score > best:
                best = score
            else:
                chips[n] = -chips[n]
    return chips


def reference(chips):
    spectrum = np.fft.fft(4 * AMPLITUDE * np.asarray(chips, dtype=float))
    ratio = 2 ** 25 / np.conj(spectrum)
    r_i = np.clip(np.floor(ratio.real + 0.5), -32768, 32767).astype(np.int64)
    r_q = np.clip(np.floor(ratio.imag + 0.5), -32768, 32767).astype(np.int64)
    return [(int(a), int(b)) for a, b in zip(r_i, r_q)]


def response(taps):
    delays = max(taps) + 1
    h = np.zeros(delays, dtype=complex)
    for delay, gain in taps.items():
        h[delay] += gain
    return h


def main_path(taps):
    return max(taps, key=lambda delay: abs(taps[delay]))


def receive(chips, taps, noise, rng):
    signal = np.convolve(AMPLITUDE * np.asarray(chips, dtype=float), response(taps))[:len(chips)]
    if noise > 0:
        signal = signal + rng.normal(0, noise, len(signal)) + 1j * rng.normal(0, noise, len(signal))
    s_i = np.clip(np.floor(signal.real + 0.5), -128, 127).astype(np.int64)
    s_q = np.clip(np.floor(signal.imag + 0.5), -128, 127).astype(np.int64)
    return s_i, s_q


def preamble_samples(train_blocks):
    return 192 * (train_blocks + 2) + 64


def packet_chips(period, train_blocks, payload):
    # cyclic lead, so that block 0 already sees a periodic preamble through the channel memory
    length = preamble_samples(train_blocks)
    repeat = math.ceil((length + LEAD) / POINTS) + 1
    cycle = np.tile(period, repeat)
    lead = cycle[POINTS - LEAD:POINTS - LEAD + LEAD + length]
    return np.concatenate([lead, np.asarray(payload)])


class Signal:
    def __init__(self, chips, syncs, samples, taps):
        self.chips = chips
        self.syncs = syncs
        self.samples = samples
        self.taps = taps
        self.main_delay = main_path(taps)

    def chip_at(self, sample):
        return int(self.chips[sample - self.main_delay])


def build(period, taps, noise, train_blocks, packets, rng, payloads=None):
    # packets: (blocks, extra), extra being the samples after the packet's last complete block
    main = main_path(taps)
    pieces = []
    syncs = []
    position = 0
    for index, (blocks, extra) in enumerate(packets):
        length = 192 * (blocks - 1) + 256 + extra
        count = length - LEAD - preamble_samples(train_blocks)
        if payloads is not None and payloads[index] is not None:
            payload = np.asarray(payloads[index])[:count]
        else:
            payload = rng.choice([-1, 1], count)
        syncs.append(position + LEAD + main)
        pieces.append(packet_chips(period, train_blocks, payload))
        position += LEAD + preamble_samples(train_blocks) + count
    tail = LEAD + 64
    chips = np.concatenate(pieces + [rng.choice([-1, 1], tail)])
    s_i, s_q = receive(chips, taps, noise, rng)
    sync = np.zeros(len(chips), dtype=np.int64)
    sync[syncs] = 1
    end = syncs[-1] + length
    samples = [(int(a), int(b), int(c)) for a, b, c in zip(s_i[:end], s_q[:end], sync[:end])]
    return Signal(chips, syncs, samples, taps)


def errors(signal, traces):
    counts = {'soft': 0, 'zero': 0, 'decision': 0, 'total': 0}
    for trace in traces:
        if not trace['soft']:
            continue
        p = trace['main_delay']
        start = signal.syncs[trace['packet']] + 192 * trace['k'] + 64 - p
        for n, (first, value) in enumerate(trace['soft']):
            chip = signal.chip_at(start + n)
            counts['total'] += 1
            if value == 0:
                counts['zero'] += 1
            elif (value > 0) != (chip > 0):
                counts['soft'] += 1
            if trace['decisions'][64 - p + n] != chip:
                counts['decision'] += 1
    return counts


# test cases

MULTIPATH = {0: 1.0, 9: 0.35 * np.exp(2.1j), 26: 0.25 * np.exp(-0.9j), 55: 0.12 * np.exp(0.3j)}
SHORT_PATHS = {0: 1.0, 3: 0.4 * np.exp(0.7j), 17: 0.25 * np.exp(-2.0j), 41: 0.15j}
LATE_MAIN = {0: 0.5, 20: 1.0}
# the multipath channel turned by -0.8 rad, so that the weights that a 12 dB
# gain step leaves too large clamp at +32767 in both components in some bins
TURNED = {delay: gain * np.exp(-0.8j) for delay, gain in MULTIPATH.items()}


def control(train_log2, mu_shift, main_delay):
    return train_log2 | (mu_shift << 4) | (main_delay << 8)


def noise_floor(noise):
    return max(16, round(32 * noise * noise))


class Case:
    def __init__(self, name, train_log2, mu_shift, taps, noise, packets, seed, payloads=None):
        self.name = name
        self.period = preamble()
        self.reference = reference(self.period)
        rng = np.random.default_rng(seed)
        self.signal = build(self.period, taps, noise, 1 << train_log2, packets, rng, payloads)
        self.ctrl = control(train_log2, mu_shift, main_path(taps))
        self.n0 = noise_floor(noise)


def decision_payload(rng, train_blocks, count):
    # every fourth block gets equal or opposite halves, so all its first-stage differences are 0 or +-2
    chips = rng.choice([-1, 1], count)
    first = -preamble_samples(train_blocks) % 192
    for number, start in enumerate(range(first, count - 256, 768)):
        half = rng.choice([-1, 1], 128)
        chips[start:start + 128] = half
        chips[start + 128:start + 256] = half if number % 2 == 0 else -half
    return chips


def saturating_payload(rng, train_blocks, count):
    # every fourth chip follows a period of 16, which gathers the imaginary parts of bins
    # 16 + 64t and of their mirrors into one pair of the inverse transform's stage 6
    chips = rng.choice([-1, 1], count)
    position = (preamble_samples(train_blocks) + np.arange(count)) % 16
    chips[position == 4] = -1
    chips[position == 12] = 1
    return chips


def stepped(period, taps, noise, train_blocks, packets, seed, payloads, preamble_gain):
    # the receiver's gain rises at the first payload sample, so the weights from training
    # are too large by 1 / preamble_gain until the updates catch up
    quiet = {delay: preamble_gain * gain for delay, gain in taps.items()}
    before = build(period, quiet, noise, train_blocks, packets, np.random.default_rng(seed), payloads)
    after = build(period, taps, noise, train_blocks, packets, np.random.default_rng(seed), payloads)
    cut = after.syncs[0] + preamble_samples(train_blocks)
    return Signal(after.chips, after.syncs, before.samples[:cut] + after.samples[cut:], taps)


class SteppedCase(Case):
    def __init__(self, name, train_log2, mu_shift, taps, noise, packets, seed, payloads, preamble_gain):
        self.name = name
        self.period = preamble()
        self.reference = reference(self.period)
        self.signal = stepped(self.period, taps, noise, 1 << train_log2, packets, seed, payloads, preamble_gain)
        self.ctrl = control(train_log2, mu_shift, main_path(taps))
        self.n0 = noise_floor(noise)


def cases():
    rng = np.random.default_rng(11)
    return {
        'workload': Case('workload', 2, 4, MULTIPATH, 6.0, [(16, 70), (16, 130), (16, 8)], 1),
        'train1': Case('train1', 0, 2, SHORT_PATHS, 2.0, [(9, 8)], 2),
        'train2': Case('train2', 1, 3, MULTIPATH, 2.0, [(10, 8)], 3),
        'train8': Case('train8', 3, 5, SHORT_PATHS, 2.0, [(16, 8)], 4),
        'train16': Case('train16', 4, 4, MULTIPATH, 2.0, [(24, 8)], 5),
        'sync': Case('sync', 1, 4, SHORT_PATHS, 3.0, [(9, 100), (10, 8)], 6),
        'maindelay': Case('maindelay', 2, 4, LATE_MAIN, 2.0, [(14, 8)], 7),
        'decisions': Case('decisions', 1, 1, MULTIPATH, 1.0, [(30, 8)], 8,
                          [decision_payload(rng, 2, 192 * 30)]),
        'short': Case('short', 0, 0, SHORT_PATHS, 1.0, [(8, 8)], 9),
        'saturation': SteppedCase('saturation', 0, 4, TURNED, 1.0, [(9, 8)], 10,
                                  [saturating_payload(np.random.default_rng(12), 1, 192 * 9)], 0.25),
    }
