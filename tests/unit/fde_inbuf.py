#!/usr/bin/env python3
import argparse
import random
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

UNIT = 'fde_inbuf'
SOURCES = [
    'rtl/fde_inbuf.sv',
    'rtl/fde_ram_rf128x64.sv',
    'rtl/fde_clock_gate.sv',
    'tb/models/fakeregfile_128x64.sv',
    'tests/unit/fde_inbuf_tb.sv',
]
MAX_CYCLES = 1 << 17

# cycle offsets of the buffer, counted from the start cycle c0 in unfrozen cycles
POP = 2
READ = 3
OUTPUT = 6


class Inbuf:
    """Cycle model of the input buffer from the rules of the specification.

    A sample at the pins in cycle y is taken in cycle y + 1, against the
    oldest needed sample O of cycle y, and is in the buffer from cycle
    y + 2. A block may start in any unfrozen cycle in which its last sample
    is in the buffer and the start rule holds. Sample j of a block started
    in unfrozen cycle c0 is read in unfrozen cycle c0 + 3 + j, which is the
    sample that the block reads next for O, and enters the transform in
    c0 + 6 + j.
    """

    def __init__(self):
        self.pin = (0, 0, 0, 0)
        self.unfrozen = 0
        self.mon_block = 0
        self.x_tag = 0
        self.reset()
        self.stats = dict(starts=0, dropped=0, late=0, forbidden=0, syncs=0, old_blocks_after_sync=0,
                          queue_two=0, saturated_k=0, mon_updates=0, bypass=0,
                          bypass_write=0)
        self.last_accept = None

    def reset(self):
        self.active = False
        self.packet_bit = 1
        self.seq = 0
        self.stored = {}
        self.prod_first = 0
        self.prod_block = 0
        self.remain = 0
        self.pending = []
        self.starts = []
        self.last_start = None
        self.block_number = 0
        self.oldest_prev = 0
        self.waiting = False
        self.overflow_set = 0
        self.pkt_start = 0
        self.late_block_set = 0
        self.mon_block = 0
        self.visible_since = {}

    def count(self):
        last = self.unfrozen - 1
        if self.last_start is None:
            return 4095
        return min(4095, last - self.last_start + 1)

    def outputs(self):
        last = self.unfrozen - 1
        x = (0, 0, 0, 0)
        for start in self.starts:
            j = last - start['u0'] - (OUTPUT - 1)
            if 0 <= j <= 255:
                i, q = self.stored[start['first'] + j]
                x = (1, int(j == 0), (4 * i) & 0xfff, (4 * q) & 0xfff)
        return x + (self.x_tag, self.pkt_start, self.packet_bit, self.overflow_set, self.late_block_set,
                    self.mon_block)

    def cycle(self, rst, run, valid, sync, i, q, mon_clear, cycle):
        last = self.unfrozen - 1
        count = self.count()

        # read position and the oldest needed sample
        read_seq = None
        for start in self.starts:
            j = last - start['u0'] - (READ - 1)
            if 0 <= j <= 255:
                read_seq = start['first'] + j
                self.read_first = start['first']
        next_first = self.pending[0]['first'] if self.pending else self.prod_first
        oldest = next_first if read_seq is None else min(read_seq, next_first)

        start = bool(run and self.pending and count >= 256 and count not in (607, 608, 609))

        if run and read_seq is not None and self.seq > 0 and (read_seq % 4 == 0 or read_seq == self.read_first):
            if (self.seq - 1) // 4 == read_seq // 4:
                self.stats['bypass'] += 1
                if (self.seq - 1) % 4 == 3 and self.last_accept == cycle - 1:
                    self.stats['bypass_write'] += 1

        if rst:
            self.reset()
            self.unfrozen += run
            self.pin = (valid, sync, i, q)
            return

        # write side
        pin_valid, pin_sync, pin_i, pin_q = self.pin
        take = pin_valid and (self.active or pin_sync)
        room = self.seq < 4 * (self.oldest_prev // 4) + 512
        accept = take and room
        self.overflow_set = int(take and not room)
        self.pkt_start = int(pin_valid and pin_sync)
        self.stats['dropped'] += self.overflow_set
        pushed = None
        if pin_valid and pin_sync:
            self.stats['syncs'] += 1
            self.stats['old_blocks_after_sync'] += len(self.pending)
            self.active = True
            self.packet_bit ^= 1
            self.prod_first = self.seq
            self.prod_block = 0
            self.remain = 255 if accept else 256
        elif accept and self.active:
            if self.remain == 1:
                pushed = dict(first=self.prod_first, block=self.prod_block, bit=self.packet_bit)
                self.prod_first += 192
                self.prod_block = min(31, self.prod_block + 1)
                self.remain = 192
            else:
                self.remain -= 1
        if accept:
            self.stored[self.seq] = (pin_i, pin_q)
            self.seq += 1
            self.last_accept = cycle

        # read side, in unfrozen cycles only
        self.late_block_set = 0
        qualifies = self.waiting or count == 256
        if start:
            head = self.pending[0]
            self.stats['starts'] += 1
            if head['block'] >= 1 and count >= 607:
                self.late_block_set = 1
                self.stats['late'] += 1
            if count == 610 and self.visible_since.get(id(head), cycle) < cycle:
                self.stats['forbidden'] += 1
            if head['block'] == 31:
                self.stats['saturated_k'] += 1
            self.starts.append(dict(u0=self.unfrozen, first=head['first']))
            self.starts = self.starts[-2:]
            self.last_start = self.unfrozen
            self.waiting = False
        elif run and count == 256 and self.pending:
            self.waiting = True
        if mon_clear:
            self.mon_block = 0
        elif start and qualifies and count > self.mon_block:
            self.mon_block = count
            self.stats['mon_updates'] += 1
        if run:
            for entry in self.starts:
                if self.unfrozen == entry['u0'] + POP:
                    head = self.pending.pop(0)
                    assert head['first'] == entry['first']
                    self.x_tag = head['bit'] << 7 | head['block'] << 2 | self.block_number
                    self.block_number = (self.block_number + 1) % 4
        if pushed is not None:
            self.pending.append(pushed)
            self.visible_since[id(pushed)] = cycle + 1
            assert len(self.pending) <= 2
            if len(self.pending) == 2:
                self.stats['queue_two'] += 1

        self.unfrozen += run
        self.oldest_prev = oldest
        self.pin = (valid, sync, i, q)


def ready_window(rng, length, low_fraction, longest_low, inside=True):
    """A run pattern, kept inside the demodulator's window unless told not to."""
    pattern = []
    while len(pattern) < length:
        pattern += [1] * rng.randint(40, 400)
        if rng.random() >= low_fraction:
            continue
        low = rng.randint(1, longest_low) if rng.random() < 0.5 else rng.randint(1, 4)
        if inside:
            low = min(low, 200)
            # the last 1000 cycles, the new low run included, keep 700 high ones
            while low > 0 and sum(pattern[-(1000 - low):]) < 700:
                low -= 1
        pattern += [0] * low
    return pattern[:length]


def within_window(pattern):
    run_low = 0
    for value in pattern:
        run_low = run_low + 1 if not value else 0
        if run_low > 200:
            return False
    prefix = [0]
    for value in pattern:
        prefix.append(prefix[-1] + value)
    return all(prefix[t + 1000] - prefix[t] >= 700 for t in range(0, len(pattern) - 1000, 50))


def packet_samples(rng, count):
    return [(rng.randint(-128, 127), rng.randint(-128, 127)) for _ in range(count)]


def scenario(name, rng):
    """Returns per-cycle inputs: (rst, run, valid, sync, i, q, mon_clear)."""
    cycles = []
    runs = []

    def idle(n, run=None):
        for _ in range(n):
            cycles.append([0, 1, 0, 0, rng.randint(-128, 127), rng.randint(-128, 127), 0])

    def reset(n):
        for _ in range(n):
            cycles.append([1, 1, 0, 0, 0, 0, 0])

    def packet(count, rate, gaps=None, rate_fn=None):
        samples = packet_samples(rng, count)
        for n, (i, q) in enumerate(samples):
            if gaps and n in gaps:
                idle(gaps[n])
            probability = rate_fn(n) if rate_fn else rate
            while rng.random() >= probability:
                idle(1)
            cycles.append([0, 1, 1, int(n == 0), i, q, 0])

    reset(4)
    idle(rng.randint(0, 30))
    # samples before the first sync are discarded
    for _ in range(rng.randint(5, 40)):
        cycles.append([0, 1, 1, 0, rng.randint(-128, 127), rng.randint(-128, 127), 0])

    if name == 'line':
        for _ in range(6):
            packet(rng.randint(640, 3000), 0.443)
            idle(rng.randint(0, 600))
        idle(2000)
        runs = ready_window(rng, len(cycles), 0.6, 200)
    elif name == 'long':
        packet(33 * 192 + 64 + 100, 0.443)
        idle(1500)
        runs = ready_window(rng, len(cycles), 0.4, 150)
    elif name == 'burst':
        for _ in range(5):
            packet(rng.randint(1500, 2500), 1.0, rate_fn=lambda n: 1.0 if n < 1200 else 0.3)
            idle(rng.randint(0, 300))
        idle(3000)
        runs = ready_window(rng, len(cycles), 0.6, 200)
    elif name == 'bypass':
        # a pause after the last sample of a block lets the block read its
        # last word while that word is still being packed
        for _ in range(12):
            count = rng.randint(1200, 1800)
            gaps = {}
            for k in range(count // 192 - 1):
                if rng.random() < 0.7:
                    gaps[192 * k + 255] = rng.randint(260, 320)
                    gaps[192 * k + 256 + rng.choice([0, 0, 0, 1, 2])] = rng.randint(248, 258)
            packet(count, 1.0, gaps=gaps)
            idle(rng.randint(0, 400))
        idle(2000)
        runs = [1] * len(cycles)
    elif name == 'overflow':
        for _ in range(4):
            packet(rng.randint(1500, 3000), 0.6)
            idle(rng.randint(0, 200))
        idle(3000)
        runs = ready_window(rng, len(cycles), 0.9, 900, inside=False)
    elif name == 'sync':
        # old blocks pile up while frozen, then a sync cuts the packet mid-block
        for _ in range(8):
            start = len(cycles)
            length = rng.randint(700, 900)
            packet(length, 1.0)
            frozen_from = start + rng.randint(0, 100)
            frozen_to = len(cycles) - rng.randint(0, 250)
            runs += [1] * (frozen_from - len(runs))
            runs += [0] * max(0, frozen_to - len(runs))
            runs += [1] * (len(cycles) - len(runs))
            packet(rng.randint(640, 1200), 0.443)
            idle(rng.randint(0, 400))
        idle(3000)
        runs += [1] * (len(cycles) - len(runs))
    elif name == 'late':
        # pauses inside packets push block starts past 600 cycles, some of
        # them into the window of 607 to 609
        for _ in range(10):
            count = rng.randint(900, 1600)
            gaps = {}
            for n in range(300, count, 192):
                if rng.random() < 0.7:
                    gaps[n] = rng.randint(405, 425) if rng.random() < 0.6 else rng.randint(150, 420)
            packet(count, 1.0, gaps=gaps)
            idle(rng.randint(0, 300))
        idle(2000)
        runs = [1] * len(cycles)
    elif name == 'reset':
        for _ in range(3):
            packet(rng.randint(700, 1500), 0.5)
            cut = len(cycles) + rng.randint(0, 300)
            idle(cut - len(cycles))
            reset(rng.randint(1, 3))
            for _ in range(rng.randint(3, 40)):
                cycles.append([0, 1, 1, 0, rng.randint(-128, 127), rng.randint(-128, 127), 0])
        packet(1000, 0.5)
        idle(2000)
        runs = ready_window(rng, len(cycles), 0.5, 100)
    else:
        raise ValueError(name)

    runs = runs[:len(cycles)] + [1] * (len(cycles) - len(runs))
    for n, entry in enumerate(cycles):
        # the hold keeps run high while the units are reset
        entry[1] = 1 if entry[0] else runs[n]
        if rng.random() < 0.002:
            entry[6] = 1
    return cycles, runs


def generate(build, name, seed):
    rng = random.Random('{}-{}'.format(name, seed))
    cycles, runs = scenario(name, rng)
    assert len(cycles) < MAX_CYCLES
    model = Inbuf()
    lines = []
    checked = False
    for n, (rst, run, valid, sync, i, q, mon_clear) in enumerate(cycles):
        expected = model.outputs()
        check = int(checked)
        model.cycle(rst, run, valid, sync, i, q, mon_clear, n)
        if rst:
            checked = True
        x_valid, x_first, x_i, x_q, x_tag, pkt_start, pkt_bit, overflow_set, late, mon_block = expected
        inputs = (rst | run << 1 | valid << 2 | sync << 3 | (i & 0xff) << 4 | (q & 0xff) << 12
                  | mon_clear << 20 | check << 21)
        outputs = (x_valid | x_first << 1 | x_i << 2 | x_q << 14 | x_tag << 26 | pkt_start << 34
                   | pkt_bit << 35 | overflow_set << 36 | late << 37 | mon_block << 38)
        lines.append('{:016x}{:08x}'.format(outputs, inputs))
    build.mkdir(parents=True, exist_ok=True)
    path = build / '{}.hex'.format(name)
    path.write_text('\n'.join(lines) + '\n')
    (build / '{}.count'.format(name)).write_text('{:08x}\n'.format(len(lines)))
    window = 'inside' if within_window(runs) else 'outside'
    print('{}: {} cycles, ready window {}, {}'.format(
        name, len(lines), window, ', '.join('{} {}'.format(k, v) for k, v in model.stats.items())))
    return model.stats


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


def run_bench(binary, build, name):
    result = subprocess.run([str(binary), '+vectors=' + str(build / (name + '.hex')),
                             '+count=' + str(build / (name + '.count'))],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    lines = result.stdout.splitlines()
    print('\n'.join(line for line in lines if not line.startswith('- ')))
    counts = [line.split() for line in lines if line.endswith(' failed') and ' passed, ' in line]
    if result.returncode != 0 or 'PASS' not in lines or len(counts) != 1:
        return 0, 1
    return int(counts[0][0]), int(counts[0][2])


SCENARIOS = ['line', 'long', 'burst', 'bypass', 'overflow', 'sync', 'late', 'reset']

# events that each scenario must produce, or the test does not test them
REQUIRED = {
    'line': ['starts'],
    'long': ['saturated_k'],
    'burst': ['dropped', 'queue_two'],
    'bypass': ['bypass', 'bypass_write'],
    'overflow': ['dropped'],
    'sync': ['old_blocks_after_sync', 'queue_two'],
    'late': ['late', 'forbidden'],
    'reset': ['starts'],
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--build-root', type=Path, default=ROOT / 'build')
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args()
    build = args.build_root.resolve() / 'unit' / UNIT
    passed = 0
    failed = 0
    for name in SCENARIOS:
        stats = generate(build, name, args.seed)
        for event in REQUIRED[name]:
            if stats[event] == 0:
                print('{}: no {} event'.format(name, event))
                failed += 1
    binary = compile_bench(build, args.build_root.resolve())
    for name in SCENARIOS:
        result = run_bench(binary, build, name)
        passed += result[0]
        failed += result[1]
    print('{} passed, {} failed'.format(passed, failed))
    if failed:
        sys.exit(1)


if __name__ == '__main__':
    main()
