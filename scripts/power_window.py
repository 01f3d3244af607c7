#!/usr/bin/env python3
"""Holds the power windows of a sign-off configuration to the workload run's timeline."""
import argparse
import json
import pathlib
import re
import sys
import tomllib

# 192 new samples a block at 499.2 MS/s, in cycles of the core clock
LINE_RATE_CYCLES = 432.7
LINE = re.compile(r"WINDOW (\w+) (-?[\d.]+)(.*)")
KINDS = ["first_sample_ns", "sample_ns", "sync_ns", "block_start_ns", "first_soft_ns", "soft_first_ns", "soft_ns",
         "ring_frame_ns", "end_ns"]


class WindowError(Exception):
    pass


def read_timeline(path):
    events = {kind: [] for kind in KINDS}
    tags = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.startswith("WINDOW"):
            continue
        match = LINE.fullmatch(line.strip())
        if not match or match.group(1) not in events:
            raise WindowError(f"{path}:{number}: unread line: {line}")
        events[match.group(1)].append(float(match.group(2)))
        if match.group(1) == "block_start_ns":
            tag = re.fullmatch(r" cycle \d+ tag (\d+)", match.group(3))
            if not tag:
                raise WindowError(f"{path}:{number}: block start without its tag: {line}")
            tags.append(int(tag.group(1)))
    for kind in ["sample_ns", "block_start_ns", "soft_ns", "ring_frame_ns", "end_ns"]:
        if not events[kind]:
            raise WindowError(f"{path} has no {kind} line: not a complete workload run")
    if not re.search(r"^BENCH PASS$", path.read_text(), re.M):
        raise WindowError(f"{path} does not end in BENCH PASS")
    return events, tags


def read_window(config):
    power = tomllib.loads(config.read_text()).get("power", {})
    window = [power.get("from_ns"), power.get("to_ns")]
    if not all(isinstance(value, (int, float)) for value in window):
        raise WindowError(f"{config} sets no numeric [power] from_ns and to_ns")
    if window[0] >= window[1]:
        raise WindowError(f"{config}: from_ns {window[0]} is not before to_ns {window[1]}")
    return window


def inside(times, window):
    return [time for time in times if window[0] <= time <= window[1]]


def phase(tag, train_blocks):
    block = (tag >> 2) & 31
    if block < train_blocks:
        return "training"
    if block < train_blocks + 2:
        return "weights from training, no soft values"
    if block == train_blocks + 2:
        return "first soft values"
    return "tracking"


def accesses(events, tags, window, train_blocks):
    """Word accesses that the work of the window needs at each memory port."""
    samples = len(inside(events["sample_ns"], window))
    needs = {"u_inbuf.u_ram.u_macro.wclk": samples / 4, "u_inbuf.u_ram.u_macro.rclk": 0.0}
    for name in ["u_fwd_fft", "u_inv_fft"]:
        needs[f"{name}.u_delay128.u_ram.u_macro.rclk"] = 0.0
        needs[f"{name}.u_delay128.u_ram.u_macro.wclk"] = 0.0
    for name in ["u_estimator.u_est_ram.u_macro.rclk", "u_estimator.u_est_ram.u_macro.wclk",
                 "u_estimator.u_ref_ram.u_macro.clk", "u_spec_store.u_ram0.u_macro.clk",
                 "u_spec_store.u_ram1.u_macro.clk"] + [f"u_weight_banks.u_bank{bank}.u_macro.{pin}"
                                                      for bank in (0, 1) for pin in ("rclk", "wclk")]:
        needs[name] = 0.0
    for time, tag in zip(events["block_start_ns"], tags):
        if not window[0] <= time <= window[1]:
            continue
        block, number = (tag >> 2) & 31, tag & 3
        needs["u_inbuf.u_ram.u_macro.rclk"] += 64
        for name in ["u_fwd_fft", "u_inv_fft"]:
            needs[f"{name}.u_delay128.u_ram.u_macro.rclk"] += 128
            needs[f"{name}.u_delay128.u_ram.u_macro.wclk"] += 128
        needs[f"u_weight_banks.u_bank{number % 2}.u_macro.rclk"] += 128
        if block >= train_blocks - 1:
            needs[f"u_weight_banks.u_bank{(number + 1) % 2}.u_macro.wclk"] += 128
        needs["u_estimator.u_est_ram.u_macro.wclk"] += 128
        if block > 0:
            needs["u_estimator.u_est_ram.u_macro.rclk"] += 128
        if block < train_blocks:
            needs["u_estimator.u_ref_ram.u_macro.clk"] += 256
        for store in (0, 1):
            needs[f"u_spec_store.u_ram{store}.u_macro.clk"] += 64
            if block < train_blocks or block >= train_blocks + 3:
                needs[f"u_spec_store.u_ram{store}.u_macro.clk"] += 64
    return needs


def check_line(events, tags, window, period_ns, train_blocks):
    blocks = events["block_start_ns"]
    softs = events["soft_ns"]
    slack_ns = LINE_RATE_CYCLES * period_ns
    configuring = [time for time in events["ring_frame_ns"] if time < events["sample_ns"][0]]
    failures = []
    if window[0] > blocks[0]:
        failures.append(f"the first block starts at {blocks[0]:.3f} ns, before from_ns {window[0]}")
    if window[1] < softs[-1]:
        failures.append(f"the last soft value leaves at {softs[-1]:.3f} ns, after to_ns {window[1]}")
    if window[0] < blocks[0] - slack_ns:
        failures.append(f"from_ns {window[0]} lies more than a line-rate block period ({slack_ns:.1f} ns) "
                        f"before the first block start at {blocks[0]:.3f} ns")
    if window[1] > softs[-1] + slack_ns:
        failures.append(f"to_ns {window[1]} lies more than a line-rate block period ({slack_ns:.1f} ns) "
                        f"after the last soft value at {softs[-1]:.3f} ns")
    if frames := inside(events["ring_frame_ns"], window):
        failures.append(f"{len(frames)} ring frames lie in the window, the first at {frames[0]:.3f} ns")
    cycles = (window[1] - window[0]) / period_ns
    intervals = (blocks[-1] - blocks[0]) / period_ns / (len(blocks) - 1)
    phases = {}
    for time, tag in zip(blocks, tags):
        if not window[0] <= time <= window[1]:
            continue
        phases[phase(tag, train_blocks)] = phases.get(phase(tag, train_blocks), 0) + 1
    lines = [f"line-rate window {window[0]} to {window[1]} ns ({cycles:,.0f} cycles of {period_ns} ns)",
             f"  ring configuration load {events['ring_frame_ns'][0]:.3f} to {configuring[-1]:.3f} ns "
             f"({len(configuring)} ring frames), first sample {events['sample_ns'][0]:.3f} ns, "
             f"last sample {events['sample_ns'][-1]:.3f} ns",
             f"  blocks starting in the window {len(inside(blocks, window))} of {len(blocks)}, first "
             f"{blocks[0]:.3f} ns, last {blocks[-1]:.3f} ns, mean interval {intervals:.1f} cycles "
             f"(line rate {LINE_RATE_CYCLES})",
             f"  soft values in the window {len(inside(softs, window))} of {len(softs)}, first {softs[0]:.3f} ns, "
             f"last {softs[-1]:.3f} ns; packets (syncs) {len(events['sync_ns'])}",
             "  blocks by phase of their packet (training over " f"{train_blocks} blocks): " +
             ", ".join(f"{name} {count}" for name, count in phases.items())]
    return failures, lines


def check_idle(events, window, period_ns):
    failures = []
    for kind, name in [("sample_ns", "samples"), ("block_start_ns", "block starts"), ("soft_ns", "soft values")]:
        if found := inside(events[kind], window):
            failures.append(f"{len(found)} {name} lie in the idle window, the first at {found[0]:.3f} ns")
    frames = inside(events["ring_frame_ns"], window)
    if not frames:
        failures.append("no ring frame lies in the idle window: the ring is not loading the configuration")
    if window[0] < events["ring_frame_ns"][0]:
        failures.append(f"from_ns {window[0]} lies before the first ring frame at {events['ring_frame_ns'][0]:.3f} ns")
    lines = [f"idle window {window[0]} to {window[1]} ns ({(window[1] - window[0]) / period_ns:,.0f} cycles), "
             f"{len(frames)} ring frames in it, no sample, block or soft value; first sample at "
             f"{events['sample_ns'][0]:.3f} ns"]
    return failures, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, type=pathlib.Path, help="workload run with the timeline probe")
    parser.add_argument("--line", required=True, type=pathlib.Path, action="append",
                        help="configuration with the line-rate window (repeatable)")
    parser.add_argument("--idle", required=True, type=pathlib.Path, help="configuration with the idle window")
    parser.add_argument("--period-ns", required=True, type=float, help="core clock period of the run")
    parser.add_argument("--needs", type=pathlib.Path,
                        help="JSON file for the word accesses per cycle that the first line-rate window needs")
    parser.add_argument("--case-config", required=True, type=pathlib.Path, help="config.hex of the workload's case")
    args = parser.parse_args()
    try:
        events, tags = read_timeline(args.log)
        words = [line for line in args.case_config.read_text().splitlines() if not line.startswith("//")]
        if not words or not re.fullmatch(r"[0-9a-fA-F]{8}", words[0].strip()):
            raise WindowError(f"{args.case_config}: no CTRL word on its first line")
        train_blocks = 1 << min(int(words[0], 16) & 7, 4)
        line_failures, line_lines = [], []
        for config in args.line:
            failures, lines = check_line(events, tags, read_window(config), args.period_ns, train_blocks)
            line_failures += [f"{config}: {failure}" for failure in failures]
            line_lines += [f"{config}:"] + lines
        idle_failures, idle_lines = check_idle(events, read_window(args.idle), args.period_ns)
        idle_failures = [f"{args.idle}: {failure}" for failure in idle_failures]
        idle_lines = [f"{args.idle}:"] + idle_lines
    except (WindowError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL: {error}")
        sys.exit(1)
    if args.needs:
        window = read_window(args.line[0])
        cycles = (window[1] - window[0]) / args.period_ns
        needs = {name: count / cycles for name, count in accesses(events, tags, window, train_blocks).items()}
        args.needs.write_text(json.dumps({"window_ns": window, "accesses_per_cycle": needs}, indent=1) + "\n")
    print("\n".join(line_lines + idle_lines))
    for failure in line_failures + idle_failures:
        print(f"FAIL: {failure}")
    if line_failures or idle_failures:
        sys.exit(1)
    print("power windows: PASS")


if __name__ == "__main__":
    main()
