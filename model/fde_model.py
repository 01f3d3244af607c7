import math
import os
import sys

import numpy as np

POINTS = 256
OVERLAP = 64
STEP = POINTS - OVERLAP


def rhu(x, s):
    if s <= 0:
        return x * (1 << -s)
    return (x + (1 << (s - 1))) >> s


def sat(x, n):
    low = -(1 << (n - 1))
    high = (1 << (n - 1)) - 1
    if isinstance(x, np.ndarray):
        return np.clip(x, low, high)
    return min(max(x, low), high)


def bitrev8(p):
    return int('{:08b}'.format(p)[::-1], 2)


BITREV = np.array([bitrev8(p) for p in range(POINTS)])


class Stats(dict):
    def clamp(self, key, x, n):
        y = sat(x, n)
        self[key] = self.get(key, 0) + int(np.count_nonzero(y != x))
        return y

    def add(self, other):
        for key, value in other.items():
            self[key] = self.get(key, 0) + value


def clamp(stats, key, x, n):
    if stats is None:
        return sat(x, n)
    return stats.clamp(key, x, n)


# twiddle tables

def quantize(x):
    return min(max(math.floor(x + 0.5), -512), 511)


def twiddle_table(sign):
    table = []
    for e in range(POINTS):
        angle = 2 * math.pi * e / POINTS
        table.append((quantize(512 * math.cos(angle)), quantize(sign * 512 * math.sin(angle))))
    return table


TWIDDLE_FORWARD = twiddle_table(-1)
TWIDDLE_INVERSE = twiddle_table(1)


def exponents(level):
    bits = level.bit_length() - 1
    q = np.arange(POINTS) % level
    k1 = (q >> (bits - 1)) & 1
    k2 = (q >> (bits - 2)) & 1
    n3 = q % (level // 4)
    return n3 * (k1 + 2 * k2)


EXPONENT = {level: exponents(level) for level in (256, 64, 16)}


def rotate(data_i, data_q, level, table, stats, key):
    e = EXPONENT[level]
    index = e * (POINTS // level)
    c_i = np.array([table[x][0] for x in index])
    c_q = np.array([table[x][1] for x in index])
    out_i = clamp(stats, key, rhu(data_i * c_i - data_q * c_q, 9), 12)
    out_q = clamp(stats, key, rhu(data_i * c_q + data_q * c_i, 9), 12)
    keep = e == 0
    return np.where(keep, data_i, out_i), np.where(keep, data_q, out_q)


# transforms on stream positions

def pairs(span):
    p = np.arange(POINTS)
    return p[(p & span) == 0]


TOP = {1 << s: pairs(1 << s) for s in range(8)}
LEVEL_AFTER = {2: 256, 4: 64, 6: 16}
LEVEL_BEFORE = {6: 16, 4: 64, 2: 256}


def forward_arrays(data_i, data_q, stats=None, key='fft'):
    data_i = np.array(data_i, dtype=np.int64)
    data_q = np.array(data_q, dtype=np.int64)
    for stage in range(1, 9):
        span = POINTS >> stage
        top = TOP[span]
        bottom = top + span
        a_i, a_q = data_i[top], data_q[top]
        b_i, b_q = data_i[bottom], data_q[bottom]
        if stage % 2 == 0:
            turn = (top & (2 * span)) != 0
            b_i, b_q = np.where(turn, b_q, b_i), np.where(turn, -b_i, b_q)
            data_i[top] = clamp(stats, key, rhu(a_i + b_i, 1), 12)
            data_q[top] = clamp(stats, key, rhu(a_q + b_q, 1), 12)
            data_i[bottom] = clamp(stats, key, rhu(a_i - b_i, 1), 12)
            data_q[bottom] = clamp(stats, key, rhu(a_q - b_q, 1), 12)
        else:
            data_i[top] = clamp(stats, key, a_i + b_i, 12)
            data_q[top] = clamp(stats, key, a_q + b_q, 12)
            data_i[bottom] = clamp(stats, key, a_i - b_i, 12)
            data_q[bottom] = clamp(stats, key, a_q - b_q, 12)
        if stage in LEVEL_AFTER:
            data_i, data_q = rotate(data_i, data_q, LEVEL_AFTER[stage], TWIDDLE_FORWARD, stats, key)
    return data_i, data_q


def inverse_arrays(data_i, data_q, stats=None, key='ifft'):
    data_i = np.array(data_i, dtype=np.int64)
    data_q = np.array(data_q, dtype=np.int64)
    for stage in range(8, 0, -1):
        span = POINTS >> stage
        if stage in LEVEL_BEFORE:
            data_i, data_q = rotate(data_i, data_q, LEVEL_BEFORE[stage], TWIDDLE_INVERSE, stats, key)
        top = TOP[span]
        bottom = top + span
        a_i, a_q = data_i[top], data_q[top]
        b_i, b_q = data_i[bottom], data_q[bottom]
        if stage % 2 == 0:
            sum_i = clamp(stats, key, rhu(a_i + b_i, 1), 12)
            sum_q = clamp(stats, key, rhu(a_q + b_q, 1), 12)
            diff_i = clamp(stats, key, rhu(a_i - b_i, 1), 12)
            diff_q = clamp(stats, key, rhu(a_q - b_q, 1), 12)
            turn = (top & (2 * span)) != 0
            diff_i, diff_q = np.where(turn, -diff_q, diff_i), np.where(turn, diff_i, diff_q)
        else:
            sum_i = clamp(stats, key, a_i + b_i, 12)
            sum_q = clamp(stats, key, a_q + b_q, 12)
            diff_i = clamp(stats, key, a_i - b_i, 12)
            diff_q = clamp(stats, key, a_q - b_q, 12)
        data_i[top], data_q[top] = sum_i, sum_q
        data_i[bottom], data_q[bottom] = diff_i, diff_q
    return data_i, data_q


def pairs_out(data_i, data_q):
    return [(int(a), int(b)) for a, b in zip(data_i, data_q)]


def fft_forward_x(v, stats=None):
    data_i, data_q = forward_arrays([x[0] for x in v], [x[1] for x in v], stats, 'fft')
    return pairs_out(data_i, data_q)


def fft_forward(samples, stats=None):
    return fft_forward_x([(4 * s_i, 4 * s_q) for s_i, s_q in samples], stats)


def fft_inverse(spectrum, stats=None):
    data_i, data_q = inverse_arrays([x[0] for x in spectrum], [x[1] for x in spectrum], stats, 'ifft')
    return pairs_out(data_i, data_q)


def fft_tracking(decisions, stats=None):
    data_i, data_q = forward_arrays([256 * d for d in decisions], [0] * POINTS, stats, 'trk')
    return pairs_out(data_i, data_q)


# weighting and slicer

def weighting_arrays(y_i, y_q, w_i, w_q, stats=None):
    z_i = clamp(stats, 'weighting', rhu(y_i * w_i - y_q * w_q, 12), 12)
    z_q = clamp(stats, 'weighting', rhu(y_i * w_q + y_q * w_i, 12), 12)
    return z_i, z_q


def weighting(spectrum, weights, stats=None):
    y = np.array(spectrum, dtype=np.int64)
    w = np.array(weights, dtype=np.int64)
    return pairs_out(*weighting_arrays(y[:, 0], y[:, 1], w[:, 0], w[:, 1], stats))


def decide(z_i):
    return np.where(np.asarray(z_i) >= 0, 1, -1)


def soft_value(z_i, stats=None):
    return clamp(stats, 'soft', rhu(np.asarray(z_i, dtype=np.int64), 2), 8)


def tracking_input(kept, decisions, main_delay):
    start = OVERLAP - main_delay
    return np.concatenate([np.asarray(kept)[:start], np.asarray(decisions)[start:]])


# estimator

def preamble_product(y_i, y_q, r_i, r_q):
    return y_i * r_i + y_q * r_q, y_q * r_i - y_i * r_q


def rotate_preamble(p_i, p_q, k, b):
    turn = (k * b) % 4
    if isinstance(turn, np.ndarray):
        out_i = np.choose(turn, [p_i, -p_q, -p_i, p_q])
        out_q = np.choose(turn, [p_q, p_i, -p_q, -p_i])
        return out_i, out_q
    return [(p_i, p_q), (-p_q, p_i), (-p_i, -p_q), (p_q, -p_i)][turn]


def train_step(h_i, h_q, y_i, y_q, r_i, r_q, k, b, train_log2, stats=None):
    p_i, p_q = preamble_product(y_i, y_q, r_i, r_q)
    p_i, p_q = rotate_preamble(p_i, p_q, k, b)
    q_i = rhu(p_i, 9 + train_log2)
    q_q = rhu(p_q, 9 + train_log2)
    if k > 0:
        q_i = q_i + h_i
        q_q = q_q + h_q
    return clamp(stats, 'estimate', q_i, 16), clamp(stats, 'estimate', q_q, 16)


def lms_step(h_i, h_q, y_i, y_q, d_i, d_q, mu_shift, stats=None):
    hd_i = rhu(h_i * d_i - h_q * d_q, 12)
    hd_q = rhu(h_i * d_q + h_q * d_i, 12)
    e_i = clamp(stats, 'error', y_i - hd_i, 16)
    e_q = clamp(stats, 'error', y_q - hd_q, 16)
    g_i = e_i * d_i + e_q * d_q
    g_q = e_q * d_i - e_i * d_q
    h_i = clamp(stats, 'estimate', h_i + rhu(g_i, 4 + mu_shift), 16)
    h_q = clamp(stats, 'estimate', h_q + rhu(g_q, 4 + mu_shift), 16)
    return h_i, h_q


# weight calculator

RECIPROCAL = [math.floor(2 ** 31 / (32768 + 512 * t + 256) + 0.5) for t in range(64)]


def reciprocal(m):
    q0 = RECIPROCAL[(m - 32768) >> 9]
    c = (1 << 32) - m * q0
    return rhu(q0 * c, 31)


def weight_calc(h_i, h_q, n0, stats=None):
    h_i = int(h_i)
    h_q = int(h_q)
    d = (h_i * h_i + h_q * h_q + 256 * int(n0)) & 0xffffffff
    if d == 0:
        return 0, 0
    e = d.bit_length() - 1
    q1 = reciprocal((d << (31 - e)) >> 16)
    w_i = clamp(stats, 'weight', rhu(h_i * q1, e - 8), 16)
    w_q = clamp(stats, 'weight', rhu(-(h_q * q1), e - 8), 16)
    return w_i, w_q


# configuration

class Config:
    def __init__(self, ctrl, n0):
        self.train_log2 = min(ctrl & 7, 4)
        self.mu_shift = (ctrl >> 4) & 15
        self.main_delay = (ctrl >> 8) & 63
        self.n0 = n0 & 0xffff
        self.train_blocks = 1 << self.train_log2


def split_packets(samples):
    packets = []
    for s_i, s_q, sync in samples:
        if sync:
            packets.append([])
        if packets:
            packets[-1].append((s_i, s_q))
    return packets


def block_count(length):
    if length < POINTS:
        return 0
    return (length - POINTS) // STEP + 1


# equalizer

class Equalizer:
    def __init__(self):
        zero = np.zeros(POINTS, dtype=np.int64)
        self.banks = [(zero.copy(), zero.copy()), (zero.copy(), zero.copy())]
        self.estimate = (zero.copy(), zero.copy())
        self.kept = np.ones(OVERLAP, dtype=np.int64)
        self.block_number = 0
        self.pending = None
        self.packet_number = 0

    def run(self, ctrl, n0, reference, samples):
        config = Config(ctrl, n0)
        reference = np.array(reference, dtype=np.int64)
        soft = []
        traces = []
        for packet in split_packets(samples):
            for k in range(block_count(len(packet))):
                trace = self.block(config, reference, packet[STEP * k:STEP * k + POINTS], k)
                soft.extend(trace['soft'])
                traces.append(trace)
            self.packet_number += 1
        return soft, traces

    def block(self, config, reference, block_samples, k):
        stats = Stats()
        g = self.block_number
        p = config.main_delay
        m = config.train_blocks
        s = np.array(block_samples, dtype=np.int64)

        # forward transform and weights of bank g mod 2
        y_i, y_q = forward_arrays(4 * s[:, 0], 4 * s[:, 1], stats, 'fft')
        w_i, w_q = self.banks[g % 2]
        w_read = np.stack([w_i, w_q], axis=1)
        if self.pending is not None:
            bank, values = self.pending
            self.banks[bank] = values
            self.pending = None

        # weighting, inverse and slicer
        weighted_i, weighted_q = weighting_arrays(y_i, y_q, w_i, w_q, stats)
        z_i, z_q = inverse_arrays(weighted_i, weighted_q, stats, 'ifft')
        decisions = decide(z_i)
        values = soft_value(z_i[OVERLAP - p:POINTS - p], stats)
        soft = []
        if k >= m + 2:
            soft = [(int(n == 0), int(v)) for n, v in enumerate(values)]

        # tracking
        track = tracking_input(self.kept, decisions, p)
        self.kept = decisions[STEP:].copy()
        d_i, d_q = forward_arrays(256 * track, np.zeros(POINTS, dtype=np.int64), stats, 'trk')

        # estimator
        h_i, h_q = self.estimate
        if k < m:
            h_i, h_q = train_step(h_i, h_q, y_i, y_q, reference[BITREV, 0], reference[BITREV, 1],
                                  k, BITREV, config.train_log2, stats)
            phase = 'train'
        elif k < m + 3:
            phase = 'hold'
        else:
            h_i, h_q = lms_step(h_i, h_q, y_i, y_q, d_i, d_q, config.mu_shift, stats)
            phase = 'lms'
        self.estimate = (h_i, h_q)

        # weight calculator
        written = None
        if k >= m - 1:
            written = np.array([weight_calc(a, b, config.n0, stats) for a, b in zip(h_i, h_q)], dtype=np.int64)
            self.pending = ((g + 1) % 2, (written[:, 0].copy(), written[:, 1].copy()))

        self.block_number += 1
        return {
            'packet': self.packet_number, 'k': k, 'g': g, 'phase': phase, 'main_delay': p,
            'samples': s, 'Y': np.stack([y_i, y_q], axis=1), 'W_read': w_read,
            'Z': np.stack([weighted_i, weighted_q], axis=1), 'z': np.stack([z_i, z_q], axis=1),
            'decisions': decisions, 'tracking': track, 'D': np.stack([d_i, d_q], axis=1),
            'H': np.stack([h_i, h_q], axis=1), 'W_written': written,
            'soft_values': values, 'soft': soft, 'stats': dict(stats),
        }


# test case files

HEADER = '// generated by model/fde_model.py; do not edit'
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, 'tests', 'cases')


def write_hex(path, words, digits):
    with open(path, 'w') as handle:
        handle.write(HEADER + '\n')
        for word in words:
            handle.write('{:0{}x}\n'.format(word, digits))


def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split('//')[0].strip()
            if line:
                words.append(int(line, 16))
    return words


def signed(word, bits):
    word &= (1 << bits) - 1
    return word - (1 << bits) if word >> (bits - 1) else word


def reference_words(reference):
    return [((r_q & 0xffff) << 16) | (r_i & 0xffff) for r_i, r_q in reference]


def sample_words(samples):
    return [(sync << 16) | ((s_q & 0xff) << 8) | (s_i & 0xff) for s_i, s_q, sync in samples]


def soft_words(soft):
    return [(first << 8) | (value & 0xff) for first, value in soft]


def write_case(folder, ctrl, n0, reference, samples, soft):
    os.makedirs(folder, exist_ok=True)
    write_hex(os.path.join(folder, 'config.hex'), [ctrl, n0, len(samples), len(soft)], 8)
    write_hex(os.path.join(folder, 'ref.hex'), reference_words(reference), 8)
    write_hex(os.path.join(folder, 'samples.hex'), sample_words(samples), 5)
    write_hex(os.path.join(folder, 'soft.hex'), soft_words(soft), 3)


def read_case(folder):
    ctrl, n0, count, soft_count = read_hex(os.path.join(folder, 'config.hex'))
    reference = [(signed(w, 16), signed(w >> 16, 16)) for w in read_hex(os.path.join(folder, 'ref.hex'))]
    samples = [(signed(w, 8), signed(w >> 8, 8), (w >> 16) & 1) for w in read_hex(os.path.join(folder, 'samples.hex'))]
    soft = [((w >> 8) & 1, signed(w, 8)) for w in read_hex(os.path.join(folder, 'soft.hex'))]
    if len(samples) != count or len(soft) != soft_count:
        raise ValueError('{}: counts in config.hex do not match the files'.format(folder))
    return ctrl, n0, reference, samples, soft


def payload_saturation(traces):
    stats = Stats()
    for trace in traces:
        if trace['soft']:
            stats.add(trace['stats'])
    return {key: value for key, value in stats.items() if value}


def make_cases(folder=CASES):
    import shutil
    import channel

    if os.path.isdir(folder):
        for name in os.listdir(folder):
            path = os.path.join(folder, name)
            if os.path.isdir(path):
                shutil.rmtree(path)
    for name, case in channel.cases().items():
        soft, traces = Equalizer().run(case.ctrl, case.n0, case.reference, case.signal.samples)
        write_case(os.path.join(folder, name), case.ctrl, case.n0, case.reference, case.signal.samples, soft)
        counts = channel.errors(case.signal, traces)
        print('{:10s} ctrl {:04x} n0 {:5d} samples {:5d} blocks {:3d} soft {:5d} sign errors {} zero {} saturation {}'.format(
            name, case.ctrl, case.n0, len(case.signal.samples), len(traces), len(soft),
            counts['soft'], counts['zero'], payload_saturation(traces) or 'none'))


def checksum(values):
    data = np.asarray(values, dtype=np.int64).ravel() & 0xffff
    return int(np.sum(data * (np.arange(len(data)) % 251 + 1)) & 0xffff)


def show_block(trace):
    p = trace['main_delay']
    for name in ('samples', 'Y', 'W_read', 'Z', 'z', 'D', 'H', 'W_written'):
        values = trace[name]
        if values is None:
            print('{}: none'.format(name))
            continue
        print('{}:'.format(name))
        for start in range(0, len(values), 8):
            print('  {:3d} '.format(start) + ' '.join('{:>13s}'.format('({},{})'.format(*v)) for v in values[start:start + 8]))
    print('tracking: ' + ''.join('+' if d > 0 else '-' for d in trace['tracking']))
    print('soft ({} to {}): {}'.format(64 - p, 255 - p, ' '.join(str(int(v)) for v in trace['soft_values'])))


def trace_case(name, block=None):
    folder = name if os.path.isdir(name) else os.path.join(CASES, name)
    ctrl, n0, reference, samples, expected = read_case(folder)
    soft, traces = Equalizer().run(ctrl, n0, reference, samples)
    config = Config(ctrl, n0)
    print('case {}: train_log2 {} mu_shift {} main_delay {} n0 {} samples {} blocks {} soft {} (file {}, {})'.format(
        name, config.train_log2, config.mu_shift, config.main_delay, config.n0, len(samples), len(traces),
        len(soft), len(expected), 'match' if soft == expected else 'MISMATCH'))
    print('  g pkt  k phase Y    W_rd Z    z    D    H    W_wr dec+ soft  min  max saturation')
    for trace in traces:
        written = trace['W_written']
        values = trace['soft_values']
        print('{:3d} {:3d} {:2d} {:5s} {:04x} {:04x} {:04x} {:04x} {:04x} {:04x} {:>4s} {:4d} {:>4s} {:4d} {:4d} {}'.format(
            trace['g'], trace['packet'], trace['k'], trace['phase'], checksum(trace['Y']), checksum(trace['W_read']),
            checksum(trace['Z']), checksum(trace['z']), checksum(trace['D']), checksum(trace['H']),
            '{:04x}'.format(checksum(written)) if written is not None else '-',
            int(np.sum(trace['decisions'][64 - trace['main_delay']:] > 0)),
            'sent' if trace['soft'] else '-', int(values.min()), int(values.max()),
            ' '.join('{} {}'.format(key, value) for key, value in trace['stats'].items() if value) or '-'))
    print('checksum: sum of (value & 0xffff) * (index % 251 + 1) over the flattened I, Q pairs, modulo 2^16')
    if block is not None:
        show_block(traces[block])


def main(arguments):
    if arguments[:1] == ['cases']:
        make_cases()
    elif arguments[:1] == ['trace'] and len(arguments) in (2, 3):
        trace_case(arguments[1], int(arguments[2]) if len(arguments) == 3 else None)
    else:
        print('usage: fde_model.py cases | trace CASE [BLOCK]')
        return 2
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
