#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift_bench.py : shift simulation through every scan chain
# ----------------------------------------------------------------------------
"""Shifts a pattern through every scan chain of a netlist and checks it
at each scan output and at every flop."""

import argparse
import re
import sys
from pathlib import Path

# The common module is imported without leaving a cache beside the sources
sys.dont_write_bytecode = True

import netlist_sim  # noqa: E402
from netlist_sim import CheckError  # noqa: E402

# Taps of maximal-length shift registers, by degree
LFSR_TAPS = {8: (8, 6, 5, 4), 9: (9, 5), 10: (10, 7), 11: (11, 9), 12: (12, 6, 4, 1),
             13: (13, 4, 3, 1), 14: (14, 5, 3, 1), 15: (15, 14), 16: (16, 15, 13, 4)}
EXTRA_WINDOW = 4
ALTERNATING_BITS = 32
SHIFT_HALF_PERIOD_NS = 5
MIN_FIT_BITS = 64


# ============================================================================
# Chain list
# ============================================================================
class Chain:
    def __init__(self, number):
        self.number = number
        self.clock = None
        self.flops = []
        self.problems = []


def read_chains(path):
    chains = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read the chain list: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            raise CheckError(f"{path}:{number}: unparsed line '{line}'")
        chain = chains.setdefault(int(fields[0]), Chain(int(fields[0])))
        if int(fields[1]) != len(chain.flops):
            raise CheckError(f"{path}:{number}: position {fields[1]} of chain {fields[0]} follows {len(chain.flops) - 1}")
        if chain.clock not in (None, fields[2]):
            raise CheckError(f"{path}:{number}: chain {fields[0]} changes clock")
        chain.clock = fields[2]
        chain.flops.append(re.sub(r"\\(.)", r"\1", fields[3]))
    if not chains:
        raise CheckError(f"{path} lists no chain")
    return chains


def edit_chains(chains, netlist, edits):
    """Case edits: drop or swap flops in the list, or cut a link in the
    netlist by tying a flop's scan input low."""
    for edit in edits:
        verb, numbers = edit[0], edit[1:]
        if not numbers or not all(number.isdigit() for number in numbers):
            raise CheckError(f"unknown edit '{' '.join(edit)}'")
        numbers = [int(number) for number in numbers]
        if numbers[0] not in chains or any(number >= len(chains[numbers[0]].flops) for number in numbers[1:]):
            raise CheckError(f"edit '{' '.join(edit)}' names no listed flop")
        if verb == "drop" and len(numbers) == 2:
            flops = chains[numbers[0]].flops
            print(f"case: {flops.pop(numbers[1])} left out of the list of chain {numbers[0]}")
        elif verb == "swap" and len(numbers) == 3:
            flops = chains[numbers[0]].flops
            flops[numbers[1]], flops[numbers[2]] = flops[numbers[2]], flops[numbers[1]]
            print(f"case: positions {numbers[1]} and {numbers[2]} of chain {numbers[0]} swapped in the list")
        elif verb == "cut" and len(numbers) == 2:
            name = chains[numbers[0]].flops[numbers[1]]
            netlist.reconnect(name, "SI", "1'b0")
            print(f"case: scan input of {name} tied low in the netlist")
        else:
            raise CheckError(f"unknown edit '{' '.join(edit)}'")


def check_list(chains, netlist):
    """Every scan flop of the netlist is listed once; returns the result
    and each listed flop's output pin."""
    scan_flops = {name for name, instance in netlist.instances.items()
                  if "SI" in instance.pins and "SE" in instance.pins}
    width = netlist.ports.get("scan_in", ("input", 0))[1]
    if sorted(chains) != list(range(width)):
        raise CheckError(f"the list has chains {sorted(chains)} for a scan_in of {width} bits")
    problems = []

    outputs = {}
    seen = set()
    for chain in chains.values():
        for position, name in enumerate(chain.flops):
            instance = netlist.instances.get(name)
            if name in seen:
                chain.problems.append(f"{name} is listed twice")
            seen.add(name)
            if instance is None or name not in scan_flops:
                chain.problems.append(f"position {position} ({name}) is not a scan flop of the netlist")
                continue
            pin = "QN" if "QN" in instance.pins else "Q"
            if pin not in instance.pins:
                chain.problems.append(f"{name} has no connected output")
                continue
            outputs[name] = pin
    unlisted = sorted(scan_flops - seen)
    if unlisted:
        problems.append(f"{len(unlisted)} scan flops of the netlist are not listed, such as {unlisted[0]}")
    for chain in chains.values():
        problems += [f"chain {chain.number}: {problem}" for problem in chain.problems[:3]]
    if problems:
        return (False, "chain list: " + "; ".join(problems)), outputs
    return (True, f"chain list: {len(scan_flops)} scan flops of the netlist in {len(chains)} chains, each listed once"), outputs


# ============================================================================
# Pattern
# ============================================================================
def lfsr_bits(degree, count, skip):
    bits = [1] + [0] * (degree - 1)
    while len(bits) < skip + count:
        feedback = 0
        for tap in LFSR_TAPS[degree]:
            feedback ^= bits[-tap]
        bits.append(feedback)
    return bits[skip:skip + count]


def patterns(chains, longest):
    """Per chain: alternating bits, a walking one and a walking zero, then
    a maximal-length sequence whose windows name every position."""
    degree = next((degree for degree in sorted(LFSR_TAPS) if (1 << degree) - 1 >= longest), None)
    if degree is None:
        raise CheckError(f"a chain of {longest} flops is longer than the sequences at hand")
    window = degree + EXTRA_WINDOW
    walking_one = [0] * 12 + [1] + [0] * 12
    walking_zero = [1 - bit for bit in walking_one]
    prefix = ALTERNATING_BITS + len(walking_one) + len(walking_zero)
    cycles = prefix + 2 * longest + window - 1
    period = (1 << degree) - 1
    streams = {}
    for number in chains:
        alternating = [(number + bit) % 2 for bit in range(ALTERNATING_BITS)]
        sequence = lfsr_bits(degree, cycles - prefix, number * period // len(chains))
        streams[number] = alternating + walking_one + walking_zero + sequence
    first = prefix + longest - 1
    return streams, cycles, first, first + window - 1


def expected_flop(stream, parity, position, cycle):
    return stream[cycle - position] ^ parity[position]


# ============================================================================
# Bench
# ============================================================================
def write_bench(path, netlist, chains, outputs, streams, cycles, window_first, window_last, top, clocks, ties):
    width = len(chains)
    lines = [
        "// Generated by scripts/scan_shift_bench.py from the chain list",
        "`timescale 1ns/1ps",
        "",
        "module scan_shift_tb;",
        "",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int WINDOW_FIRST = {window_first};",
        f"  localparam int WINDOW_LAST = {window_last};",
        "",
        "  // Every domain shifts at 100 MHz on one waveform",
        "  logic shift_clk = 1'b0;",
        f"  always #{SHIFT_HALF_PERIOD_NS} shift_clk = ~shift_clk;",
        "",
        f"  logic [{width - 1}:0] scan_in = '0;",
        f"  wire [{width - 1}:0] scan_out;",
        f"  logic [CYCLES-1:0] stream [{width}];",
        f"  logic [CYCLES-1:0] captured [{width}];",
        "",
        f"  {top} dut (",
    ]
    lines += [f"    .{clock} (shift_clk)," for clock in clocks]
    lines += [f"    .{port} (1'b{value})," for port, value in ties]
    lines += [
        "    .scan_en (1'b1),",
        "    .scan_in (scan_in),",
        "    .scan_out (scan_out),",
    ]
    held = set(clocks) | {port for port, _ in ties} | {"scan_en", "scan_in", "scan_out"}
    others = [(name, direction, bits) for name, (direction, bits) in sorted(netlist.ports.items())
              if name not in held]
    for index, (name, direction, bits) in enumerate(others):
        value = f"{bits}'b0" if direction == "input" else ""
        lines.append(f"    .{name} ({value}){',' if index < len(others) - 1 else ''}")
    lines += ["  );", ""]

    # Every listed flop's output, by position
    for chain in chains.values():
        lines.append(f"  wire [{len(chain.flops) - 1}:0] chain_{chain.number};")
        for position, name in enumerate(chain.flops):
            if name in outputs:
                lines.append(f"  assign chain_{chain.number}[{position}] = dut.{netlist_sim.verilog_name(name)}.{outputs[name]};")
        lines.append("")

    lines += ["  initial begin"]
    for number, stream in streams.items():
        value = int("".join(str(bit) for bit in reversed(stream)), 2)
        lines.append(f"    stream[{number}] = {cycles}'h{value:x};")
    lines += [
        "",
        "    // Inputs change and outputs are read at the falling edge",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        f"      for (int chain = 0; chain < {width}; chain++)",
        "        scan_in[chain] = stream[chain][cycle];",
        "      @(posedge shift_clk);",
        "      @(negedge shift_clk);",
        f"      for (int chain = 0; chain < {width}; chain++)",
        "        captured[chain][cycle] = scan_out[chain];",
        "      if (cycle >= WINDOW_FIRST && cycle <= WINDOW_LAST) begin",
    ]
    for chain in chains.values():
        lines.append(f"        $display(\"FLOPS {chain.number} %0d %b\", cycle, chain_{chain.number});")
    lines += ["      end", "    end", ""]
    for number in streams:
        lines.append(f"    $display(\"OUT {number} %b\", captured[{number}]);")
    lines += ["    $display(\"END\");", "    $finish;", "  end", "", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


# ============================================================================
# Results
# ============================================================================
def matching_delay(out, stream):
    """Delays and inversions at which at least a chain's worth of the
    captured output repeats the stream."""
    text = "".join(str(bit) for bit in stream)
    flipped = "".join(str(bit ^ 1) for bit in stream)
    found = []
    for delay in range(1, len(out) - MIN_FIT_BITS + 2):
        tail = out[delay - 1:]
        for inverse, source in ((False, text), (True, flipped)):
            if tail == source[:len(tail)]:
                found.append((delay, inverse))
    return found


def chain_result(chain, stream, out, flops, window_first, window_last):
    length = len(chain.flops)
    inversions = chain.inversions
    parity = inversions % 2
    if chain.problems:
        return False, f"chain {chain.number}: {chain.problems[0]}"

    # Scan output: the stream, delayed by the chain's length
    expected = "".join(str(bit ^ parity) for bit in stream[:len(out) - length + 1])
    seen = out[length - 1:]
    problems = []
    if seen != expected:
        wrong = [cycle for cycle, (got, want) in enumerate(zip(seen, expected)) if got != want]
        first = wrong[0] + length - 1
        fits = matching_delay(out, stream)
        fit = (f", the stream comes out after {fits[0][0]} cycles{' inverted' if fits[0][1] else ''}"
               if fits else ", at no delay")
        problems.append(f"scan_out wrong at {len(wrong)} of {len(expected)} cycles, first at cycle {first} "
                        f"({seen[wrong[0]]} for {expected[wrong[0]]}){fit}")

    # Every flop, at each cycle of the window
    wrong_flops = []
    for position in range(length):
        for cycle in range(window_first, window_last + 1):
            value = flops.get(cycle, "")
            want = str(expected_flop(stream, chain.parity, position, cycle))
            if position >= len(value) or value[position] != want:
                wrong_flops.append(position)
                break
    if wrong_flops:
        first = wrong_flops[0]
        problems.append(f"{len(wrong_flops)} flops differ from their expected bits, first at position {first} "
                        f"({chain.flops[first]})")
    if problems:
        return False, f"chain {chain.number}: {length} flops, " + "; ".join(problems)
    return True, (f"chain {chain.number} ({chain.clock}): {length} flops, {inversions} inversions, scan_out "
                  f"repeats scan_in {length} cycles later{', inverted' if parity else ''} ({len(expected)} bits); "
                  f"every flop holds its bit at {window_last - window_first + 1} cycles")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the chain list written at stitching")
    parser.add_argument("--simulator", required=True, help="command with {top} and {files}")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--models", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--case", help="edits of the chain list or the netlist, for a bad input")
    parser.add_argument("--top", required=True, help="the netlist's top module")
    parser.add_argument("--clocks", required=True, help="clock ports, space-separated, all driven by the shift clock")
    parser.add_argument("--ties", default="", help="PORT=0 or PORT=1 pairs held during the shift, space-separated")
    args = parser.parse_args()
    clocks = args.clocks.split()
    ties = []
    for pair in args.ties.split():
        port, _, value = pair.partition("=")
        if value not in ("0", "1"):
            parser.error(f"--ties: '{pair}' is not PORT=0 or PORT=1")
        ties.append((port, value))

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        netlist = netlist_sim.Netlist(args.netlist)
        files, _ = netlist_sim.cell_library(netlist, args.platform, args.models, work)
        chains = read_chains(args.chains)
        if args.case:
            edit_chains(chains, netlist, netlist_sim.read_case(args.case))
        list_result, outputs = check_list(chains, netlist)

        # Each flop with only QN inverts the data once
        for chain in chains.values():
            chain.parity = []
            count = 0
            for name in chain.flops:
                count += outputs.get(name) == "QN"
                chain.parity.append(count % 2)
            chain.inversions = count

        longest = max(len(chain.flops) for chain in chains.values())
        streams, cycles, window_first, window_last = patterns(chains, longest)
        for chain in chains.values():
            codes = {tuple(expected_flop(streams[chain.number], chain.parity, position, cycle)
                           for cycle in range(window_first, window_last + 1))
                     for position in range(len(chain.flops))}
            if len(codes) != len(chain.flops):
                raise CheckError(f"the pattern of chain {chain.number} gives two flops the same bits")

        design = work / "netlist.v"
        netlist.write(design)
        bench = work / "scan_shift_tb.sv"
        write_bench(bench, netlist, chains, outputs, streams, cycles, window_first, window_last,
                    args.top, clocks, ties)
    except (CheckError, OSError) as error:
        netlist_sim.report("", [(False, f"set-up: {error}")])
        return 1

    status, lines, seconds = netlist_sim.simulate(args.simulator, "scan_shift_tb", files + [str(design), str(bench)],
                                                  work, args.timeout)
    results = [list_result]
    problem = netlist_sim.run_failure(status, lines, work / "sim.log", args.timeout)
    if problem:
        results.append((False, f"run: {problem}"))
    else:
        captured = {}
        flops = {number: {} for number in chains}
        for line in lines:
            fields = line.split()
            if len(fields) == 3 and fields[0] == "OUT":
                captured[int(fields[1])] = fields[2][::-1]
            elif len(fields) == 4 and fields[0] == "FLOPS":
                flops[int(fields[1])][int(fields[2])] = fields[3][::-1]
        for number, chain in sorted(chains.items()):
            if number not in captured:
                results.append((False, f"chain {number}: no output captured"))
                continue
            results.append(chain_result(chain, streams[number], captured[number], flops[number],
                                        window_first, window_last))
    failed = netlist_sim.report("", results)
    print(f"scan shift: {len(results) - failed} passed, {failed} failed, {cycles} shift cycles, "
          f"simulation {seconds:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
