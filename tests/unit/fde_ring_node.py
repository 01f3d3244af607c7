#!/usr/bin/env python3
import argparse
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

UNIT = 'fde_ring_node'
SOURCES = [
    'rtl/fde_ring_node.sv',
    'rtl/fde_core_regs.sv',
    'rtl/fde_sync2.sv',
    'tests/unit/fde_ring_node_tb.sv',
]
# ring periods of 10, 3.1, 1.7, 0.888 and 0.61 ns against the 0.888 ns core clock
RATIOS = range(5)


def compile_bench(build):
    obj = build / 'obj'
    build.mkdir(parents=True, exist_ok=True)
    command = ['verilator', '--binary', '--timing', '-j', '2', '--assert', '-Wno-fatal',
               '--timescale', '1ns/1ps', '--top-module', UNIT + '_tb', '-Mdir', str(obj),
               '-o', UNIT + '_tb']
    command += [str(ROOT / source) for source in SOURCES]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (build / 'compile.log').write_text(result.stdout)
    if result.returncode != 0:
        print(result.stdout[-3000:])
        sys.exit('compilation failed')
    return obj / (UNIT + '_tb')


def run_bench(binary, seed, ratio, operations):
    result = subprocess.run([str(binary), '+seed={}'.format(seed), '+ratio={}'.format(ratio),
                             '+operations={}'.format(operations)],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    lines = result.stdout.splitlines()
    print('\n'.join(line for line in lines if not line.startswith('- ')))
    counts = [line.split() for line in lines if line.endswith(' failed') and ' passed, ' in line]
    if result.returncode != 0 or 'PASS' not in lines or len(counts) != 1:
        return 0, 1
    return int(counts[0][0]), int(counts[0][2])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--build-root', type=Path, default=ROOT / 'build')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--operations', type=int, default=300)
    args = parser.parse_args()
    build = args.build_root.resolve() / 'unit' / UNIT
    binary = compile_bench(build)
    passed = 0
    failed = 0
    for ratio in RATIOS:
        for seed in range(args.seed, args.seed + 2):
            result = run_bench(binary, seed * 10 + ratio, ratio, args.operations)
            passed += result[0]
            failed += result[1]
    print('{} passed, {} failed'.format(passed, failed))
    if failed:
        sys.exit(1)


if __name__ == '__main__':
    main()
