#!/usr/bin/env python3
"""Runs the lockstep bench once a scenario, a few at a time, and fails
unless every run ends in LOCKSTEP PASS."""
import argparse
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path


def run(binary, log_dir, scenario, seed, flags, timeout):
    log = log_dir / (scenario + '.log')
    start = time.monotonic()
    command = [str(binary), '+scenario=' + scenario, '+seed={}'.format(seed)] + flags
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
        output, status = result.stdout, result.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b'').decode(errors='replace') + '\ntime-out after {} s\n'.format(timeout)
        status = 'time-out'
    log.write_text(output)
    lines = output.splitlines()
    passed = status == 0 and 'LOCKSTEP PASS' in lines and 'LOCKSTEP FAIL' not in lines
    summary = [line.split(': ', 1)[1] for line in lines if line.startswith(scenario + ': ') and 'core cycles' in line]
    errors = [line for line in lines if line.startswith(('MISMATCH', 'ERROR', '%Error', '%Fatal')) or 'time-out' in line]
    return scenario, passed, time.monotonic() - start, status, summary, errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--binary', type=Path, required=True)
    parser.add_argument('--logs', type=Path, required=True)
    parser.add_argument('--jobs', type=int, default=4)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--flags', default='')
    parser.add_argument('--timeout', type=int, default=600)
    parser.add_argument('scenarios', nargs='+')
    args = parser.parse_args()
    if not args.binary.is_file():
        sys.exit('lockstep: no bench at {}'.format(args.binary))
    args.logs.mkdir(parents=True, exist_ok=True)

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda scenario: run(args.binary, args.logs, scenario, args.seed, args.flags.split(),
                                                     args.timeout), args.scenarios))
    failed = []
    for scenario, passed, seconds, status, summary, errors in results:
        for line in errors[:8]:
            print('  ' + line)
        if not passed:
            failed.append(scenario)
        print('{}: {} in {:.0f} s (exit {}), {}'.format(scenario, 'pass' if passed else 'FAIL', seconds, status,
                                                        summary[0] if summary else 'no summary line'))
    if failed:
        sys.exit('lockstep failed: ' + ' '.join(failed))
    print('lockstep passed: {} scenarios'.format(len(results)))


if __name__ == '__main__':
    main()
