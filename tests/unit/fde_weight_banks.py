#!/usr/bin/env python3
import argparse
import random
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
UNIT = 'fde_weight_banks'
SOURCES = [
    'rtl/fde_weight_banks.sv',
    'rtl/fde_ram_rf128x64.sv',
    'rtl/fde_clock_gate.sv',
    'tb/models/fakeregfile_128x64.sv',
    'tests/unit/fde_weight_banks_tb.sv',
]


def generate(build, seed, cycles):
    rng = random.Random(seed)
    memory = [[0] * 128, [0] * 128]
    known = [[0] * 128, [0] * 128]
    lines = []
    expected = [None] * (cycles + 2)
    reads_checked = 0
    for u in range(cycles):
        # reads and writes in the same cycles, never of one word of one bank
        write = None
        if rng.random() < 0.6:
            write = (rng.randint(0, 1), rng.randint(0, 127), rng.randint(0, 1), rng.getrandbits(32))
        read = None
        if rng.random() < 0.7:
            read = (rng.randint(0, 1), rng.randint(0, 127))
            if write is not None and write[:2] == read:
                read = (read[0], (read[1] + rng.randint(1, 127)) % 128)
        fields = 0
        if write is not None:
            bank, address, half, data = write
            fields |= 1 << 127 | bank << 126 | address << 119 | half << 118 | data << 86
        else:
            fields |= rng.getrandbits(41) << 86
        if read is not None:
            bank, address = read
            fields |= 1 << 85 | bank << 84 | address << 77
            mask = known[bank][address]
            if mask:
                expected[u + 2] = (mask, memory[bank][address])
                reads_checked += 1
        else:
            fields |= rng.getrandbits(8) << 77
        lines.append(fields)
        if write is not None:
            bank, address, half, data = write
            shift = 32 * half
            memory[bank][address] = (memory[bank][address] & ~(0xffffffff << shift)) | data << shift
            known[bank][address] |= 1 << half
    build.mkdir(parents=True, exist_ok=True)
    with open(build / 'vectors.hex', 'w') as out:
        for u in range(cycles + 2):
            fields = lines[u] if u < cycles else 0
            if expected[u] is not None:
                mask, word = expected[u]
                fields |= mask << 64 | word
            out.write('{:032x}\n'.format(fields))
    with open(build / 'counts.hex', 'w') as out:
        out.write('{:08x}\n'.format(cycles + 2))
    print('{} unfrozen cycles, {} reads checked'.format(cycles, reads_checked))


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
    parser.add_argument('--cycles', type=int, default=20000)
    args = parser.parse_args()
    build = args.build_root.resolve() / 'unit' / UNIT
    generate(build, args.seed, args.cycles)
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
