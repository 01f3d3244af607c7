#!/usr/bin/env python3
import argparse
import math
import random
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / 'model'))

import fde_model  # noqa: E402

UNIT = 'fft'
LATENCY = 279
SOURCES = [
    'rtl/fde_clock_gate.sv',
    'rtl/fde_ram_rf64x64.sv',
    'tb/models/fakeregfile_64x64.sv',
    'rtl/fde_fft_fwd.sv',
    'rtl/fde_fft_inv.sv',
    'rtl/fde_fft_trk.sv',
    'rtl/fde_fft_butterfly.sv',
    'rtl/fde_fft_twiddle.sv',
    'rtl/fde_fft_delay_ram.sv',
    'rtl/fde_fft_delay_ring.sv',
    'rtl/fde_fft_delay_shift.sv',
    'rtl/fde_fft_trk_stage1.sv',
    'rtl/fde_twiddle_fwd256.sv',
    'rtl/fde_twiddle_fwd64.sv',
    'rtl/fde_twiddle_fwd16.sv',
    'rtl/fde_twiddle_inv256.sv',
    'rtl/fde_twiddle_inv64.sv',
    'rtl/fde_twiddle_inv16.sv',
    'tests/unit/fft_tb.sv',
]


def complex_block(rng, kind):
    if kind == 'random':
        return [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(256)]
    if kind == 'small':
        return [(rng.randint(-64, 63), rng.randint(-64, 63)) for _ in range(256)]
    if kind == 'extreme':
        return [(rng.choice([-2048, 2047, -2047, 2046]), rng.choice([-2048, 2047, -2047, 2046]))
                for _ in range(256)]
    if kind == 'constant':
        value = (rng.choice([-2048, 2047]), rng.choice([-2048, 2047]))
        return [value] * 256
    if kind == 'tone':
        bin_ = rng.randrange(256)
        amplitude = rng.choice([500, 1500, 2047])
        return [(max(-2048, min(2047, round(amplitude * math.cos(2 * math.pi * bin_ * n / 256)))),
                 max(-2048, min(2047, round(amplitude * math.sin(2 * math.pi * bin_ * n / 256)))))
                for n in range(256)]
    if kind == 'samples':
        return [(4 * rng.randint(-128, 127), 4 * rng.randint(-128, 127)) for _ in range(256)]
    raise ValueError(kind)


def decision_block(rng, kind):
    if kind == 'random':
        return [rng.choice([1, -1]) for _ in range(256)]
    if kind == 'constant':
        return [rng.choice([1, -1])] * 256
    if kind == 'alternate':
        return [1 if n % 2 else -1 for n in range(256)]
    if kind == 'runs':
        value, out = 1, []
        while len(out) < 256:
            out += [value] * rng.randint(1, 40)
            value = -value
        return out[:256]
    raise ValueError(kind)


COMPLEX_KINDS = ['random', 'random', 'small', 'extreme', 'constant', 'tone', 'samples']
DECISION_KINDS = ['random', 'random', 'constant', 'alternate', 'runs']


def gap(rng):
    return rng.choice([0, 0, 0, 1, rng.randint(2, 10), rng.randint(10, 300)])


def stream(rng, blocks, transform, make):
    inputs = {}
    outputs = {}
    start = rng.randint(0, 12)
    stats = fde_model.Stats()
    gaps = []
    for _ in range(blocks):
        values, words = make()
        tag = rng.randrange(256)
        result = transform(values, stats)
        for p in range(256):
            inputs[start + p] = (p == 0, tag, words[p])
            outputs[start + LATENCY + p] = (p == 0, tag, result[p])
        gaps.append(gap(rng))
        start += 256 + gaps[-1]
    return inputs, outputs, start + LATENCY + 16, stats, gaps[:-1]


def word(entry, rng):
    # idle cycles carry random data and first flags without valid
    if entry is None:
        return rng.getrandbits(33)
    first, tag, (value_i, value_q) = entry
    return 1 << 33 | int(first) << 32 | tag << 24 | (value_i & 0xfff) << 12 | (value_q & 0xfff)


def generate(build, seed, blocks):
    rng = random.Random(seed)
    units = {}

    def forward_block():
        values = complex_block(rng, rng.choice(COMPLEX_KINDS))
        return values, values

    def inverse_block():
        values = complex_block(rng, rng.choice(COMPLEX_KINDS))
        return values, values

    def tracking_block():
        decisions = decision_block(rng, rng.choice(DECISION_KINDS))
        return decisions, [(int(d > 0), 0) for d in decisions]

    units['fwd'] = stream(rng, blocks, fde_model.fft_forward_x, forward_block)
    units['inv'] = stream(rng, blocks, fde_model.fft_inverse, inverse_block)
    units['trk'] = stream(rng, blocks, fde_model.fft_tracking, tracking_block)
    cycles = max(unit[2] for unit in units.values())

    build.mkdir(parents=True, exist_ok=True)
    covered = True
    for name, (inputs, outputs, _, stats, gaps) in units.items():
        with open(build / (name + '_in.hex'), 'w') as out:
            for u in range(cycles):
                out.write('{:09x}\n'.format(word(inputs.get(u), rng)))
        with open(build / (name + '_out.hex'), 'w') as out:
            for u in range(cycles):
                out.write('{:09x}\n'.format(word(outputs[u], rng) if u in outputs else 0))
        saturations = stats.get({'fwd': 'fft', 'inv': 'ifft', 'trk': 'trk'}[name], 0)
        adjacent = sum(1 for g in gaps if g == 0)
        print('{}: {} blocks, {} back to back, {} after a gap, {} saturations in the model'.format(
            name, blocks, adjacent, len(gaps) - adjacent, saturations))
        covered &= adjacent > 0 and adjacent < len(gaps) and (saturations > 0 or name == 'trk')
    with open(build / 'counts.hex', 'w') as out:
        out.write('{:08x}\n'.format(cycles))
    return covered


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
    print(result.stdout.strip())
    lines = result.stdout.splitlines()
    return result.returncode == 0 and 'PASS' in lines and any(
        line.endswith(' passed, 0 failed') for line in lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--build-root', type=Path, default=ROOT / 'build')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--blocks', type=int, default=64)
    args = parser.parse_args()
    build = args.build_root.resolve() / 'unit' / UNIT
    if not generate(build, args.seed, args.blocks):
        sys.exit('the blocks leave back-to-back starts, gaps or saturation unexercised')
    binary = compile_bench(build, args.build_root.resolve())
    passed = True
    for seed, freeze in [(args.seed, 0), (args.seed + 1, 20), (args.seed + 2, 45)]:
        passed &= run_bench(binary, build, seed, freeze)
    if not passed:
        sys.exit('{} failed'.format(UNIT))
    print('{} passed'.format(UNIT))


if __name__ == '__main__':
    main()
