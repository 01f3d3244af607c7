#!/usr/bin/env python3
import argparse
import random
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / 'model'))
import fde_model  # noqa: E402

MAX_BLOCKS = 160
UNIT = 'weight_calc'
SOURCES = [
    'rtl/fde_weight_calc.sv',
    'rtl/fde_recip_rom.sv',
    'rtl/fde_clock_gate.sv',
    'tests/unit/weight_calc_tb.sv',
]


def estimate(rng, kind):
    if kind == 'extreme':
        pick = [-32768, 32767, -32767, 0, 1, -1]
        return rng.choice(pick), rng.choice(pick)
    if kind == 'small':
        return rng.randint(-40, 40), rng.randint(-40, 40)
    if kind == 'scaled':
        # magnitudes of every size, so that every exponent and table entry occurs
        shift = rng.randint(0, 15)
        return rng.randint(-32768, 32767) >> shift, rng.randint(-32768, 32767) >> shift
    return rng.randint(-32768, 32767), rng.randint(-32768, 32767)


def noise(rng):
    return rng.choice([0, 0, 1, 65535, 4096, rng.randint(0, 65535), rng.randint(0, 255)])


def seed_index(h_i, h_q, n0):
    d = h_i * h_i + h_q * h_q + 256 * n0
    if d == 0:
        return None
    e = d.bit_length() - 1
    return (((d << (31 - e)) >> 16) - 32768) >> 9


def generate(build, seed, packet_count):
    rng = random.Random(seed)
    header = []
    values = []
    covered = set()
    written = 0
    zero = 0
    largest = 0
    g = rng.randint(0, 3)
    packet_bit = rng.randint(0, 1)
    for packet in range(packet_count):
        train_log2 = packet % 5 if packet < 5 else rng.randint(0, 4)
        n0 = [0, 65535, 4096, 1][packet] if packet < 4 else noise(rng)
        length = rng.randint(1, (1 << train_log2) + 6)
        for k in range(length):
            tag = packet_bit << 7 | min(k, 31) << 2 | g % 4
            header.append(tag | train_log2 << 8 | n0 << 11)
            kind = rng.choice(['full', 'extreme', 'small', 'scaled', 'scaled'])
            for p in range(256):
                h_i, h_q = estimate(rng, kind)
                if n0 == 0 and rng.random() < 0.02:
                    h_i, h_q = 0, 0
                if p == 0 and (k == 0 or kind == 'extreme'):
                    h_i, h_q = -32768, -32768
                if p == 1 and k == 0:
                    h_i, h_q = 0, 0
                w_i, w_q = fde_model.weight_calc(h_i, h_q, n0)
                largest = max(largest, h_i * h_i + h_q * h_q + 256 * n0)
                index = seed_index(h_i, h_q, n0)
                if index is None:
                    zero += 1
                else:
                    covered.add(index)
                values.append((h_i & 0xffff) | (h_q & 0xffff) << 16 | (w_i & 0xffff) << 32 | (w_q & 0xffff) << 48)
            if k >= (1 << train_log2) - 1:
                written += 1
            g += 1
        packet_bit ^= 1
    if len(header) > MAX_BLOCKS:
        sys.exit('{} blocks, more than the bench holds ({})'.format(len(header), MAX_BLOCKS))
    build.mkdir(parents=True, exist_ok=True)
    with open(build / 'blocks.hex', 'w') as out:
        for word in header:
            out.write('{:08x}\n'.format(word))
    with open(build / 'values.hex', 'w') as out:
        for word in values:
            out.write('{:016x}\n'.format(word))
    with open(build / 'counts.hex', 'w') as out:
        out.write('{:08x}\n'.format(len(header)))
    print('{} blocks, {} written; {} of 64 table entries, {} bins with d = 0, largest d {:#x}'.format(
        len(header), written, len(covered), zero, largest))
    if len(covered) < 64 or zero == 0 or largest != 2 ** 31 + 256 * 65535:
        sys.exit('vectors do not cover the table, d = 0 and the largest d')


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
    parser.add_argument('--packets', type=int, default=14)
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
