#!/usr/bin/env python3
import argparse
import random
import subprocess
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / 'model'))
import fde_model  # noqa: E402

MAX_BLOCKS = 160
UNIT = 'estimator'
TOP = 'fde_estimator'
SOURCES = [
    'rtl/fde_estimator.sv',
    'rtl/fde_ram_rf128x64.sv',
    'rtl/fde_ram_sp256x32.sv',
    'rtl/fde_clock_gate.sv',
    'tb/models/fakeregfile_128x64.sv',
    'tb/models/fakeram7_256x32.sv',
    'tests/unit/estimator_tb.sv',
]


def reference_table(rng):
    table = []
    for _ in range(256):
        if rng.random() < 0.1:
            table.append((rng.choice([-32768, 32767, 0]), rng.choice([-32768, 32767, -1])))
        else:
            table.append((rng.randint(-32768, 32767), rng.randint(-32768, 32767)))
    return np.array(table, dtype=np.int64)


def spectrum(rng, kind, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if kind == 'extreme':
        values = [rng.choice([low, high, low + 1, -1, 0, 1]) if rng.random() < 0.5 else rng.randint(low, high)
                  for _ in range(512)]
    elif kind == 'small':
        values = [rng.randint(-96, 96) for _ in range(512)]
    else:
        values = [rng.randint(low, high) for _ in range(512)]
    return np.array(values[:256], dtype=np.int64), np.array(values[256:], dtype=np.int64)


def decisions(rng, kind):
    # tracking spectra of real decisions are near 256 in size; random ones cover the range
    if kind == 'decided':
        d = [rng.choice([256, -256, 512, -512, 0]) + rng.randint(-64, 64) for _ in range(512)]
        return np.array(d[:256], dtype=np.int64), np.array(d[256:], dtype=np.int64)
    return spectrum(rng, kind, 12)


def packets(rng, count):
    plan = [(4, 34), (0, 6), (1, 7), (2, 9), (3, 13)]
    while len(plan) < count:
        train_log2 = rng.randint(0, 4)
        plan.append((train_log2, rng.randint(1, (1 << train_log2) + 6)))
    rng.shuffle(plan)
    return plan[:count]


def generate(build, seed, packet_count):
    rng = random.Random(seed)
    reference = reference_table(rng)
    r_i = reference[fde_model.BITREV, 0]
    r_q = reference[fde_model.BITREV, 1]
    h_i = np.zeros(256, dtype=np.int64)
    h_q = np.zeros(256, dtype=np.int64)
    header = []
    values = []
    g = rng.randint(0, 3)
    packet_bit = rng.randint(0, 1)
    phases = {'train': 0, 'hold': 0, 'lms': 0}
    for train_log2, length in packets(rng, packet_count):
        m = 1 << train_log2
        mu_shift = rng.randint(0, 15)
        for k in range(length):
            kind = rng.choice(['full', 'extreme', 'small'])
            y_i, y_q = spectrum(rng, kind, 12)
            d_i, d_q = decisions(rng, rng.choice(['full', 'extreme', 'decided', 'decided']))
            if k < m:
                h_i, h_q = fde_model.train_step(h_i, h_q, y_i, y_q, r_i, r_q, k, fde_model.BITREV, train_log2)
                phases['train'] += 1
            elif k < m + 3:
                phases['hold'] += 1
            else:
                h_i, h_q = fde_model.lms_step(h_i, h_q, y_i, y_q, d_i, d_q, mu_shift)
                phases['lms'] += 1
            tag = packet_bit << 7 | min(k, 31) << 2 | g % 4
            header.append(tag | train_log2 << 8 | mu_shift << 11)
            for p in range(256):
                values.append((int(d_i[p]) & 0xfff) | (int(d_q[p]) & 0xfff) << 12 | (int(y_i[p]) & 0xfff) << 24
                              | (int(y_q[p]) & 0xfff) << 36 | (int(h_i[p]) & 0xffff) << 48
                              | (int(h_q[p]) & 0xffff) << 64)
            g += 1
        packet_bit ^= 1
    if len(header) > MAX_BLOCKS:
        sys.exit('{} blocks, more than the bench holds ({})'.format(len(header), MAX_BLOCKS))
    build.mkdir(parents=True, exist_ok=True)
    with open(build / 'reference.hex', 'w') as out:
        for entry in fde_model.reference_words([(int(a), int(b)) for a, b in reference]):
            out.write('{:08x}\n'.format(entry))
    with open(build / 'blocks.hex', 'w') as out:
        for word in header:
            out.write('{:04x}\n'.format(word))
    with open(build / 'values.hex', 'w') as out:
        for word in values:
            out.write('{:020x}\n'.format(word))
    with open(build / 'counts.hex', 'w') as out:
        out.write('{:08x}\n'.format(len(header)))
    limits = sum(1 for word in values for shift in (48, 64) if (word >> shift) & 0xffff in (0x8000, 0x7fff))
    print('{} blocks: {} training, {} hold, {} tracking; {} estimates at -32768 or 32767'.format(
        len(header), phases['train'], phases['hold'], phases['lms'], limits))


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


def run_bench(binary, build, seed, freeze, access):
    result = subprocess.run([str(binary), '+dir=' + str(build), '+seed={}'.format(seed),
                             '+freeze={}'.format(freeze), '+access={}'.format(access)],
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
    parser.add_argument('--packets', type=int, default=9)
    args = parser.parse_args()
    build = args.build_root.resolve() / 'unit' / UNIT
    generate(build, args.seed, args.packets)
    binary = compile_bench(build, args.build_root.resolve())
    passed = 0
    failed = 0
    for seed, freeze, access in [(args.seed, 0, 0), (args.seed + 1, 0, 30), (args.seed + 2, 20, 30),
                                 (args.seed + 3, 45, 60)]:
        result = run_bench(binary, build, seed, freeze, access)
        passed += result[0]
        failed += result[1]
    print('{} passed, {} failed'.format(passed, failed))
    if failed:
        sys.exit(1)


if __name__ == '__main__':
    main()
