#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# netlist_sim.py : gate-level netlist runs with the kit's cell models
# ----------------------------------------------------------------------------
"""Runs a testbench on a netlist, from X, with the kit's cell models."""

import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

VT_SUFFIX = re.compile(r"^(.*_ASAP7_75t)_(L|SL|SRAM)$")
INSTANCE = re.compile(r"^[ \t]*([A-Za-z_][\w$]*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.([A-Za-z_]\w*)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^[ \t]*assign\s+(\\\S+\s|[^=;]+?)\s*=\s*(\\\S+\s|[^;]+?)\s*;", re.M)
SIMPLE_NAME = re.compile(r"^[A-Za-z_][\w$]*$")
RESULT = re.compile(r"^(PASS|FAIL) ")

# Cells whose single input is passed on, so a driver can be traced through
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV)")


class CheckError(Exception):
    pass


def plain_name(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def verilog_name(name):
    return name if SIMPLE_NAME.match(name) else f"\\{name} "


# ============================================================================
# Netlist
# ============================================================================
class Instance:
    def __init__(self, cell, name, pins, start, end):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.start = start
        self.end = end


class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        try:
            self.text = self.path.read_text()
        except OSError as error:
            raise CheckError(f"cannot read the netlist: {error}")
        self.parse()

    def parse(self):
        self.instances = {}
        for match in INSTANCE.finditer(self.text):
            cell, name = match.group(1), plain_name(match.group(2))
            if cell == "module":
                continue
            pins = {pin: plain_name(net) for pin, net in CONNECTION.findall(match.group(3))}
            self.instances[name] = Instance(cell, name, pins, match.start(3), match.end(3))
        if not self.instances:
            raise CheckError(f"no cell instance found in {self.path}")
        self.assigns = {plain_name(left): plain_name(right) for left, right in ASSIGN.findall(self.text)}
        ports = re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)\s*;", self.text, re.M)
        self.ports = {name: (direction, int(high) - int(low) + 1 if high else 1)
                      for direction, high, low, name in ports}

    def cells(self):
        return {instance.cell for instance in self.instances.values()}

    def reconnect(self, instance_name, pin, net):
        """Rewrites one pin's connection in the text, then parses again."""
        instance = self.instances.get(instance_name)
        if instance is None:
            raise CheckError(f"no instance {instance_name} in the netlist")
        body = self.text[instance.start:instance.end]
        pattern = re.compile(r"(\.%s\s*\()\s*(\\\S+\s|[^()]*?)\s*(\))" % re.escape(pin))
        if not pattern.search(body):
            raise CheckError(f"{instance_name} has no pin {pin}")
        body = pattern.sub(lambda match: match.group(1) + net + match.group(3), body, count=1)
        self.text = self.text[:instance.start] + body + self.text[instance.end:]
        self.parse()

    def driver(self, net, outputs):
        """The instance that drives a net, past assigns."""
        for _ in range(16):
            if net not in self.assigns:
                break
            net = self.assigns[net]
        for instance in self.instances.values():
            for pin, connected in instance.pins.items():
                if connected == net and pin in outputs.get(instance.cell, ()):
                    return instance
        return None

    def register_behind(self, port, outputs):
        """The flop behind an output port, through buffers and inverters."""
        net = port
        for _ in range(32):
            instance = self.driver(net, outputs)
            if instance is None:
                raise CheckError(f"nothing drives {net}")
            if "CLK" in instance.pins and "D" in instance.pins:
                return instance
            if not PASS_THROUGH.match(instance.cell):
                raise CheckError(f"{port} is driven through {instance.name} ({instance.cell}), not by a flop")
            inputs = [net for pin, net in instance.pins.items() if pin not in outputs.get(instance.cell, ())]
            if len(inputs) != 1:
                raise CheckError(f"{instance.name} ({instance.cell}) has {len(inputs)} inputs")
            net = inputs[0]
        raise CheckError(f"no flop found behind {port}")

    def write(self, path):
        Path(path).write_text(self.text)


# ============================================================================
# Cell models
# ============================================================================
def model_ports(files):
    """Ports of the kit's modules, in order, with their directions."""
    ports = {}
    for path in files:
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        for name, order, body in re.findall(r"\bmodule\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)\bendmodule", text, re.S):
            directions = {}
            for direction, names in re.findall(r"\b(input|output)\s+([^;]*);", body):
                for port in names.split(","):
                    directions[port.strip()] = direction
            order = [port.strip() for port in (order or "").split(",") if port.strip()]
            ports[name] = [(port, directions.get(port, "input")) for port in order]
    return ports


def module_names(files):
    names = set()
    for path in files:
        names.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))
    return names


def cell_library(netlist, platform, models, work):
    """Files to compile with the netlist: the kit's models where they lie,
    the project's macro models and a wrapper for each threshold voltage
    that the kit has no model of."""
    stdcell = Path(platform) / "verilog" / "stdcell"

    # dff.v repeats the flops of the SEQ file for another simulator
    kit_files = sorted(stdcell.glob("asap7sc7p5t_*.v")) + [stdcell / "empty.v"]
    macro_files = sorted(Path(models).glob("*.sv"))
    for path in kit_files + macro_files:
        if not path.is_file():
            raise CheckError(f"missing cell model file {path}")
    ports = model_ports(kit_files)
    for name in module_names(macro_files):
        ports.setdefault(name, [])

    # Other threshold voltages behave as the regular one
    wrappers = []
    missing = []
    for cell in sorted(netlist.cells()):
        if cell in ports:
            continue
        match = VT_SUFFIX.match(cell)
        if not match or f"{match.group(1)}_R" not in ports:
            missing.append(cell)
            continue
        regular = f"{match.group(1)}_R"
        pins = ports[regular]
        header = ", ".join(pin for pin, _ in pins)
        lines = [f"module {cell} ({header});"]
        lines += [f"  {direction} {pin};" for pin, direction in pins]
        lines.append(f"  {regular} regular_cell ({', '.join(f'.{pin}({pin})' for pin, _ in pins)});")
        lines.append("endmodule")
        wrappers.append("\n".join(lines))
        ports[cell] = pins
    if missing:
        raise CheckError(f"no model for the cells {' '.join(missing)}")

    wrapper_file = Path(work) / "threshold_wrappers.v"
    wrapper_file.write_text("`timescale 1ns/1ps\n\n" + "\n\n".join(wrappers) + "\n")
    outputs = {cell: {pin for pin, direction in pins if direction == "output"} for cell, pins in ports.items()}
    return [str(path) for path in kit_files + macro_files] + [str(wrapper_file)], outputs


# ============================================================================
# Run
# ============================================================================
def simulate(simulator, top, files, work, timeout):
    """Runs the simulator's command with {top} and {files} filled in;
    returns its exit status (None on a time-out) and its output lines."""
    work = Path(work).resolve()
    file_list = work / "files.f"
    file_list.write_text("".join(f"{Path(path).resolve()}\n" for path in files))
    words = [word.replace("{top}", top).replace("{files}", str(file_list)) for word in shlex.split(simulator)]
    log = work / "sim.log"
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(words, stdout=handle, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                    cwd=work, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = None
        except OSError as error:
            handle.write(f"cannot start the simulator: {error}\n")
            status = -1
    return status, log.read_text(errors="replace").splitlines(), time.monotonic() - start


def run_failure(status, lines, log, timeout):
    if status is None:
        return f"the simulator ran out of its {timeout} s"
    if status != 0:
        tail = " / ".join(line.strip() for line in lines[-3:])
        return f"the simulator exited with {status} ({tail}), see {log}"
    if "END" not in (line.strip() for line in lines):
        return f"the bench did not reach its end, see {log}"
    return None


def report(prefix, results):
    """Prints one line per item; returns the number of failures."""
    failed = 0
    for passed, text in results:
        print(f"{'PASS' if passed else 'FAIL'} {prefix}{text}")
        failed += not passed
    return failed


# ============================================================================
# Cases
# ============================================================================
def read_case(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read the case: {error}")
    edits = []
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            edits.append(line.split())
    if not edits:
        raise CheckError(f"{path} holds no edit")
    return edits


def hold_register(netlist, port, outputs):
    """The flop behind an output port takes its own output as data, so it
    keeps its start value through reset."""
    flop = netlist.register_behind(port, outputs)
    data_out = next((flop.pins[pin] for pin in ("QN", "Q") if flop.pins.get(pin)), None)
    if data_out is None:
        raise CheckError(f"{flop.name} has no connected output")
    netlist.reconnect(flop.name, "D", verilog_name(data_out))
    return flop.name


# ============================================================================
# Hand-written bench on a netlist
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--label", required=True, help="names the netlist in each result line")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--items", type=int, required=True, help="result lines that the bench prints")
    parser.add_argument("--simulator", required=True, help="command with {top} and {files}")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--models", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--case", help="edits of the netlist, for a bad input")
    args = parser.parse_args()

    prefix = f"{args.label}: "
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        netlist = Netlist(args.netlist)
        files, outputs = cell_library(netlist, args.platform, args.models, work)
        if args.case:
            for edit in read_case(args.case):
                if edit[0] == "hold" and len(edit) == 2:
                    name = hold_register(netlist, edit[1], outputs)
                    print(f"case: {name} holds its start value")
                else:
                    raise CheckError(f"unknown edit '{' '.join(edit)}' in {args.case}")
        design = work / "netlist.v"
        netlist.write(design)
        if not Path(args.bench).is_file():
            raise CheckError(f"missing bench {args.bench}")
    except (CheckError, OSError) as error:
        report(prefix, [(False, f"set-up: {error}")])
        return 1

    status, lines, seconds = simulate(args.simulator, args.top, files + [str(design), args.bench],
                                      work, args.timeout)
    results = []
    for line in lines:
        match = RESULT.match(line.strip())
        if match:
            results.append((match.group(1) == "PASS", line.strip()[5:]))
    problem = run_failure(status, lines, work / "sim.log", args.timeout)
    if problem:
        results.append((False, f"run: {problem}"))
    elif len(results) != args.items:
        results.append((False, f"run: the bench printed {len(results)} results, not {args.items}"))
    failed = report(prefix, results)
    print(f"{args.label}: {len(results) - failed} passed, {failed} failed, simulation {seconds:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
