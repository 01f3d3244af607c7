#!/usr/bin/env python3
import argparse
import random
import subprocess
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / 'model'))
from fde_model import decide, soft_value, tracking_input  # noqa: E402

UNIT = 'fde_slicer'
SOURCES = [
    'rtl/fde_slicer.sv',
    'rtl/fde_clock_gate.sv',
    'tests/unit/fde_slicer_tb.sv',
]
LATENCY = 2


def random_value(rng):
    choice = rng.random()
    if choice < 0.1:
        return rng.choice([-2048, 2047, -514, -513, -512, 509, 510, 511, -2, -1, 0, 1])
    if choice < 0.7:
        return rng.randint(-600, 600)
    return rng.randint(-2048, 2047)


def configuration(train_log2, main_delay, rng):
    return train_log2 | rng.getrandbits(4) << 3 | main_delay << 7 | rng.getrandbits(16) << 13


def packets(rng, count):
    # every main delay of interest with every training length, then random ones
    plan = []
    for main_delay in [0, 20, 63]:
        for train_log2 in range(5):
            plan.append((train_log2, main_delay))
    while len(plan) < count:
        plan.append((rng.randint(0, 4), rng.choice([0, 1, 20, 62, 63, rng.randint(0, 63)])))
    rng.shuffle(plan)
    result = []
    for train_log2, main_delay in plan:
        first_sent = (1 << train_log2) + 2
        start = max(0, first_sent - rng.randint(1, 3))
        if rng.random() < 0.15:
            start = rng.randint(28, 31)
        result.append((train_log2, main_delay, start, rng.randint(2, 6)))
    return result


def generate(build, seed, count):
    rng = random.Random(seed)
    blocks = []
    bit = rng.randint(0, 1)
    g = rng.randint(0, 3)
    for train_log2, main_delay, start, length in packets(rng, count):
        bit ^= 1
        for k in range(start, start + length):
            values = [(random_value(rng), random_value(rng)) for _ in range(256)]
            tag = bit << 7 | min(k, 31) << 2 | g % 4
            blocks.append((tag, train_log2, main_delay, min(k, 31), values))
            g += 1

    lines = []
    expected = []
    kept = np.ones(64, dtype=np.int64)
    sent_blocks = [0, 0]
    for tag, train_log2, main_delay, k, values in blocks:
        gap = rng.choice([0, 0, 0, 1, rng.randint(2, 10), rng.randint(10, 200)])
        for _ in range(gap):
            lines.append(rng.getrandbits(33) << 94 | rng.getrandbits(58) << 36)
            expected.append(0)
        config = configuration(train_log2, main_delay, rng)
        other = rng.getrandbits(29)
        cfg0, cfg1 = (other, config) if tag >> 7 else (config, other)
        z_i = np.array([v[0] for v in values], dtype=np.int64)
        decisions = decide(z_i)
        soft = soft_value(z_i[64 - main_delay:256 - main_delay])
        track = tracking_input(kept, decisions, main_delay)
        kept = decisions[192:].copy()
        send = k >= (1 << train_log2) + 2
        sent_blocks[send] += 1
        for p in range(256):
            fields = 1 << 127 | int(p == 0) << 126 | (values[p][0] & 0xfff) << 114 | (values[p][1] & 0xfff) << 102
            if p == 0:
                fields |= tag << 94 | cfg0 << 65 | cfg1 << 36
            else:
                fields |= rng.getrandbits(8) << 94 | rng.getrandbits(58) << 36
            lines.append(fields)
            out = 1 << 25 | int(p == 0) << 24 | int(track[p] > 0) << 23 | (tag if p == 0 else 0) << 15
            n = p - (64 - main_delay)
            if send and 0 <= n < 192:
                out |= 1 << 35 | int(n == 0) << 34 | (int(soft[n]) & 0xff) << 26
            expected.append(out)
    lines += [0] * LATENCY
    expected = [0] * LATENCY + expected
    length = len(lines)

    build.mkdir(parents=True, exist_ok=True)
    with open(build / 'vectors.hex', 'w') as out:
        for u in range(length):
            out.write('{:032x}\n'.format(lines[u] | expected[u]))
    with open(build / 'counts.hex', 'w') as out:
        out.write('{:08x}\n'.format(length))
    print('{} blocks, {} with soft values, {} without, {} unfrozen cycles'.format(
        len(blocks), sent_blocks[1], sent_blocks[0], length))


def kit_cells(build_root):
    path = build_root / 'sim' / 'kit_cells_lvt.v'
    if not path.exists():
        subprocess.run(['sh', str(ROOT / 'scripts' / 'kit_cells_lvt.sh'), str(path)], check=True)
    return path


def compile_bench(build, build_root):
    obj = build / 'obj'
    command = ['verilator', '--binary', '--timing', '-j', '2', '--assert', '-Wno-fatal',
               '--timescale', '1ns/1ps', '--top-module', UNIT + '_tb', '-Mdir', str(obj),
               '-o', UNIT + '_tb', str(kit_cells(build_root))]
    command += [str(ROOT / source) for source in SOURCES]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (build / 'compile.log').write_text(result.stdout)
    if result.returncode != 0:
        print(result.stdout[-3000:])
        sys.exit('compilation failed')
    return obj / (UNIT + '_tb')


def run_bench(binary, build, seed, freeze):
    result = subprocess.run([str(binary), '+dir=' + str(build), '+seed={}'.format(seed),
                             '+freeze={}'.format(freeze)],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    lines = result.stdout.splitlines()
    print('\n'.join(line for line in lines if not line.startswith('- ')))
    counts = [line.split() for line in lines if line.endswith(' failed') and ' passed, ' in line]
    passed, failed = (int(counts[0][0]), int(counts[0][2])) if len(counts) == 1 else (0, 0)
    if result.returncode != 0 or 'PASS' not in lines:
        failed = max(failed, 1)
    return passed, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--build-root', type=Path, default=ROOT / 'build')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--packets', type=int, default=40)
    args = parser.parse_args()
    build = args.build_root.resolve() / 'unit' / UNIT
    generate(build, args.seed, args.packets)
    binary = compile_bench(build, args.build_root.resolve())
    passed = 0
    failed = 0
    for seed, freeze in [(args.seed, 0), (args.seed + 1, 20), (args.seed + 2, 45)]:
        result = run_bench(binary, build, seed, freeze)
        passed += result[0]
        failed += result[1]
    print('{} passed, {} failed'.format(passed, failed))
    if failed:
        sys.exit(1)


if __name__ == '__main__':
    main()
