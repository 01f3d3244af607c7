#!/usr/bin/env python3
import argparse
import random
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / 'model'))
from fde_model import weighting  # noqa: E402

UNIT = 'fde_weighting'
SOURCES = [
    'rtl/fde_weighting.sv',
    'rtl/fde_weight_banks.sv',
    'rtl/fde_ram_rf128x64.sv',
    'rtl/fde_clock_gate.sv',
    'tb/models/fakeregfile_128x64.sv',
    'tests/unit/fde_weighting_tb.sv',
]
LATENCY = 8


def random_value(rng, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    choice = rng.random()
    if choice < 0.05:
        return rng.choice([low, high, low + 1, -1, 0, 1])
    if choice < 0.85:
        return rng.randint(low >> 2, high >> 2)
    return rng.randint(low, high)


def generate(build, seed, blocks):
    rng = random.Random(seed)
    memory = [[0] * 256, [0] * 256]

    # every bin of both banks first, then blocks with weight writes going on beside them
    stream = [None] * 520
    starts = []
    u = 520
    for j in range(blocks):
        u += rng.choice([0, 0, 1, rng.randint(2, 20), rng.randint(20, 300)])
        starts.append(u)
        stream += [None] * (u - len(stream))
        u += 256
    length = u + LATENCY + 2
    stream += [None] * (length - len(stream))
    first_g = rng.randint(0, 3)
    spectra = []
    for j, start in enumerate(starts):
        tag = rng.randint(0, 63) << 2 | (first_g + j) % 4
        values = [(random_value(rng, 12), random_value(rng, 12)) for _ in range(256)]
        spectra.append((tag, values))
        for p in range(256):
            stream[start + p] = (p, tag, values[p])

    lines = [0] * length
    weights_read = [[None] * 256 for _ in starts]
    block_of = {}
    for j, start in enumerate(starts):
        for p in range(256):
            block_of[start + p] = j
    for u in range(length):
        fields = 0
        read = None
        if stream[u] is not None:
            p, tag, value = stream[u]
            bank = tag & 1
            read = (bank, p // 2)
            weights_read[block_of[u]][p] = memory[bank][p]
            fields |= 1 << 127 | int(p == 0) << 126 | (value[0] & 0xfff) << 114 | (value[1] & 0xfff) << 102
            fields |= (tag if p == 0 else rng.getrandbits(8)) << 94
            fields |= 1 << 93 | bank << 92 | (p // 2) << 85
        else:
            fields |= rng.getrandbits(33) << 94
        write = None
        if u < 512:
            write = (u // 256, u % 256, (random_value(rng, 16), random_value(rng, 16)))
        elif rng.random() < 0.5:
            write = (rng.randint(0, 1), rng.randint(0, 255), (random_value(rng, 16), random_value(rng, 16)))
            if read is not None and (write[0], write[1] // 2) == read:
                write = None
        if write is not None:
            bank, position, weight = write
            memory[bank][position] = weight
            data = (weight[0] & 0xffff) | (weight[1] & 0xffff) << 16
            fields |= 1 << 84 | bank << 83 | (position // 2) << 76 | (position % 2) << 75 | data << 43
        else:
            fields |= rng.getrandbits(41) << 43
        lines[u] = fields

    # expected weighted stream, LATENCY unfrozen cycles after the spectrum
    saturated = 0
    for j, start in enumerate(starts):
        tag, values = spectra[j]
        product = weighting(values, weights_read[j])
        saturated += sum(1 for z in product if 2047 in z or -2048 in z)
        for p in range(256):
            z_i, z_q = product[p]
            lines[start + p + LATENCY] |= (1 << 42 | int(p == 0) << 41 | (z_i & 0xfff) << 29
                                           | (z_q & 0xfff) << 17 | (tag if p == 0 else 0) << 9)

    build.mkdir(parents=True, exist_ok=True)
    with open(build / 'vectors.hex', 'w') as out:
        for fields in lines:
            out.write('{:032x}\n'.format(fields))
    with open(build / 'counts.hex', 'w') as out:
        out.write('{:08x}\n'.format(length))
    print('{} blocks, {} unfrozen cycles, {} saturated outputs'.format(blocks, length, saturated))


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
    parser.add_argument('--blocks', type=int, default=40)
    args = parser.parse_args()
    build = args.build_root.resolve() / 'unit' / UNIT
    generate(build, args.seed, args.blocks)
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
