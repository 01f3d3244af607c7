#!/usr/bin/env python3
import argparse
import random
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
UNIT = 'fde_spec_store'
SOURCES = [
    'rtl/fde_spec_store.sv',
    'rtl/fde_ram_sp256x64.sv',
    'rtl/fde_clock_gate.sv',
    'tb/models/fakeram_256x64.sv',
    'tests/unit/fde_spec_store_tb.sv',
]


def random_value(rng):
    if rng.random() < 0.1:
        return rng.choice([-2048, 2047, -1, 0])
    return rng.randint(-2048, 2047)


def block_gap(rng):
    return rng.choice([0, 0, 0, rng.randint(1, 3), rng.randint(4, 40), rng.randint(40, 400)])


def schedule(rng, blocks):
    # unfrozen cycles of each block's first write value and first read
    writes = []
    start = rng.randint(0, 8)
    for g in range(blocks):
        writes.append(start)
        start += 256 + block_gap(rng)
    reads = []
    for g in range(blocks):
        low = writes[g] + 3
        if reads:
            low = max(low, reads[-1] + 256)
        high = writes[g + 4] if g + 4 < blocks else None
        start = max(low, writes[g] + rng.randint(3, 700))
        if reads:
            start = max(start, reads[-1] + 256 + block_gap(rng))
        if high is not None:
            start = min(start, high)
        assert start >= low
        reads.append(start)
    return writes, reads


def generate(build, seed, blocks):
    rng = random.Random(seed)
    writes, reads = schedule(rng, blocks)
    first_g = rng.randint(0, 3)
    length = reads[-1] + 256 + 8

    y = [None] * length
    spectra = []
    for g in range(blocks):
        tag = (rng.randint(0, 63) << 2) | ((first_g + g) % 4)
        values = [(random_value(rng), random_value(rng)) for _ in range(256)]
        spectra.append(values)
        for p in range(256):
            y[writes[g] + p] = (p == 0, values[p], tag)
    read = [None] * length
    for g in range(blocks):
        for i in range(128):
            assert read[reads[g] + 2 * i] is None
            read[reads[g] + 2 * i] = ((first_g + g) % 4, i)

    # reference behaviour: a read keeps its cycle, a write that meets it follows one cycle later
    memory = [dict(), dict()]
    expected_read = [None] * (length + 2)
    expected_writes = []
    last_read = [-10, -10]
    pending = None
    conflicts = [0, 0]
    waits_into_next_block = 0
    even = None
    for u in range(length):
        read_store = None
        if read[u] is not None:
            read_slot, read_pair = read[u]
            read_store = read_pair % 2
            assert u - last_read[read_store] >= 4
            last_read[read_store] = u
            address = 64 * read_slot + read_pair // 2
            expected_read[u + 2] = memory[read_store].get(address)
            assert expected_read[u + 2] is not None
        direct = None
        if y[u] is not None:
            first, value, tag = y[u]
            if first:
                slot = tag & 3
                position = 0
            else:
                position += 1
            word = (value[0] & 0xfff) | ((value[1] & 0xfff) << 12)
            if position % 2 == 0:
                even = word
            else:
                pair = position // 2
                direct = (pair % 2, 64 * slot + pair // 2, even | (word << 24))
        if pending is not None:
            assert read_store != pending[0]
            assert direct is None or direct[0] != pending[0]
            if y[u] is not None and y[u][0]:
                waits_into_next_block += 1
            memory[pending[0]][pending[1]] = pending[2]
            expected_writes.append((u,) + pending)
            pending = None
        if direct is not None:
            if direct[0] == read_store:
                pending = direct
                conflicts[direct[0]] += 1
            else:
                memory[direct[0]][direct[1]] = direct[2]
                expected_writes.append((u,) + direct)
    assert pending is None

    # relative phase of every write block and read block that overlap
    phases = [0] * 4
    for w in writes:
        for r in reads:
            if w < r + 256 and r < w + 256:
                phases[(w - r) % 4] += 1

    # every read returns what its own block wrote
    for g in range(blocks):
        for i in range(128):
            u = reads[g] + 2 * i + 2
            a, b = spectra[g][2 * i], spectra[g][2 * i + 1]
            word = ((a[0] & 0xfff) | ((a[1] & 0xfff) << 12) | ((b[0] & 0xfff) << 24)
                    | ((b[1] & 0xfff) << 36))
            assert expected_read[u] == word

    build.mkdir(parents=True, exist_ok=True)
    with open(build / 'vectors.hex', 'w') as out:
        for u in range(length + 2):
            fields = 0
            if u < length and y[u] is not None:
                first, value, tag = y[u]
                fields |= 1 << 95 | int(first) << 94 | (value[0] & 0xfff) << 82 | (value[1] & 0xfff) << 70
                fields |= tag << 62
            elif u < length:
                fields |= rng.getrandbits(32) << 62
            if u < length and read[u] is not None:
                slot, pair = read[u]
                fields |= 1 << 61 | slot << 59 | pair << 52
            elif u < length:
                fields |= rng.getrandbits(9) << 52
            if expected_read[u] is not None:
                fields |= 1 << 48 | expected_read[u]
            out.write('{:024x}\n'.format(fields))
    with open(build / 'writes.hex', 'w') as out:
        for u, store, address, word in expected_writes:
            out.write('{:024x}\n'.format(u << 64 | store << 56 | address << 48 | word))
    with open(build / 'counts.hex', 'w') as out:
        out.write('{:08x}\n{:08x}\n'.format(length + 2, len(expected_writes)))

    print('{} blocks, {} writes, {} reads, {} unfrozen cycles'.format(
        blocks, len(expected_writes), 128 * blocks, length))
    print('overlapping write and read blocks by relative phase: {}'.format(phases))
    print('writes that met a read: {} in store 0, {} in store 1, {} waited into the next block'.format(
        conflicts[0], conflicts[1], waits_into_next_block))
    return min(phases) > 0 and min(conflicts) > 0 and waits_into_next_block > 0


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
    parser.add_argument('--blocks', type=int, default=48)
    args = parser.parse_args()
    build = args.build_root.resolve() / 'unit' / UNIT
    if not generate(build, args.seed, args.blocks):
        sys.exit('the schedule leaves a phase or a conflict case unexercised')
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
