#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# period_files.py : files that follow the core_clk period
# ----------------------------------------------------------------------------
"""Writes or checks design.json's core clock and the power window of the
sign-off configuration against the clock file.

design  design.json's first clock gets the period of the clock file.
window  the power window is read from a verbose workload run at that period.
stamp   the power window was read at the clock file's period.
"""

import argparse
import json
import math
import re
import sys

STAMP = "# Read from the workload run at core_clk {period} ps by make power-window"
STAMP_PATTERN = re.compile(r"^# Read from the workload run at core_clk (\d+) ps by make power-window$", re.M)
RING_LINE = re.compile(r"^\[(\d+)\] ring ")
WINDOW_LINES = re.compile(r"^from_ns = \d+\nto_ns   = \d+\n", re.M)


def fail(message):
    print(f"FAIL period: {message}")
    sys.exit(1)


def clock_period_ps(path):
    text = open(path).read()
    match = re.search(r"^set core_period\s+(\d+)\s*$", text, re.M)
    if not match:
        fail(f"{path} sets no core_period")
    return int(match.group(1))


def design(args, period):
    text = open(args.design).read()
    data = json.loads(text)
    clock = data["clocks"][0]
    period_ns = round(period / 1000.0, 3)
    if clock["period_ns"] == period_ns and clock["target_ns"] == period_ns:
        print(f"PASS period: {args.design} gives {clock['port']} {period_ns} ns, as {args.clocks}")
        return
    if not args.write:
        fail(f"{args.design} gives {clock['port']} {clock['period_ns']} ns (target {clock['target_ns']} ns), "
             f"{args.clocks} {period_ns} ns")
    clock["period_ns"] = period_ns
    clock["target_ns"] = period_ns
    with open(args.design, "w") as out:
        json.dump(data, out, indent=2)
        out.write("\n")
    print(f"period: {args.design} now gives {clock['port']} {period_ns} ns")


# The vector phase lies between the end of the table load over the ring and
# the start of the counter reads. Each ring access is printed at its end.
def read_window(log, access_ns):
    text = open(log).read()
    lines = text.splitlines()
    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        fail(f"{log} has no BENCH PASS, or a BENCH FAIL")
    before, marker, after = text.partition("FIGURE vectors_per_cycle")
    if not marker:
        fail(f"{log} has no vectors_per_cycle figure")
    load_ends = [int(m.group(1)) for m in map(RING_LINE.match, before.splitlines()) if m]
    read_ends = [int(m.group(1)) for m in map(RING_LINE.match, after.splitlines()) if m]
    if not load_ends or not read_ends:
        fail(f"{log} prints no ring accesses on both sides of the vector phase (run it with +verbose)")
    load_end_ns = load_ends[-1] / 1000.0
    read_start_ns = read_ends[0] / 1000.0 - access_ns
    from_ns = int(math.ceil(load_end_ns / 100.0) * 100)
    to_ns = int(math.floor(read_start_ns / 100.0) * 100)
    if to_ns <= from_ns:
        fail(f"no window between {load_end_ns} and {read_start_ns} ns")
    return load_end_ns, read_start_ns, from_ns, to_ns


def window(args, period):
    load_end_ns, read_start_ns, from_ns, to_ns = read_window(args.log, args.access_ns)
    text = open(args.config).read()
    lines = f"from_ns = {from_ns}\nto_ns   = {to_ns}\n"
    stamp = STAMP.format(period=period)
    stamped = STAMP_PATTERN.search(text)
    found = WINDOW_LINES.search(text)
    if not stamped or not found:
        fail(f"{args.config} has no stamped power window")
    summary = f"table load ends at {load_end_ns:.1f} ns, counter reads start at {read_start_ns:.1f} ns"
    if found.group(0) == lines and stamped.group(0) == stamp:
        print(f"PASS period: power window {from_ns} to {to_ns} ns at {period} ps ({summary})")
        return
    if not args.write:
        fail(f"{args.config} gives {found.group(0).split()[2]} to {found.group(0).split()[5]} ns "
             f"at {stamped.group(1)} ps, the run at {period} ps {from_ns} to {to_ns} ns ({summary})")
    text = text[:found.start()] + lines + text[found.end():]
    text = STAMP_PATTERN.sub(stamp, text)
    open(args.config, "w").write(text)
    print(f"period: power window now {from_ns} to {to_ns} ns at {period} ps ({summary})")


def stamp(args, period):
    stamped = STAMP_PATTERN.search(open(args.config).read())
    if not stamped:
        fail(f"{args.config} has no stamped power window")
    if int(stamped.group(1)) != period:
        fail(f"{args.config}'s power window was read at {stamped.group(1)} ps, {args.clocks} gives {period} ps")
    print(f"PASS period: the power window was read at {period} ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("step", choices=["design", "window", "stamp"])
    parser.add_argument("--clocks", required=True, help="the clock file")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--config", help="sign-off configuration with the power window")
    parser.add_argument("--log", help="verbose workload run")
    parser.add_argument("--access-ns", type=float, default=240.0, help="length of one ring access")
    parser.add_argument("--write", action="store_true", help="write the file instead of checking it")
    args = parser.parse_args()
    period = clock_period_ps(args.clocks)
    if args.step == "design":
        design(args, period)
    elif args.step == "window":
        window(args, period)
    else:
        stamp(args, period)


if __name__ == "__main__":
    main()
