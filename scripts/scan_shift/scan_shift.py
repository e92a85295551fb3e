#!/usr/bin/env python3
import argparse
import itertools
import math
import os
import re
import shutil
import subprocess
import sys
import time

import gatelib
from gatelib import CheckError

HERE = os.path.dirname(os.path.abspath(__file__))
CHAINS = 16
LENGTH_SPREAD = 0.03
CLOCKS = ("clk_core", "clk_ctrl")
PATTERN_MARGIN = 64


class Element:
    def __init__(self, name, cell, kind):
        self.name = name
        self.cell = cell
        self.kind = kind           # flop or latch
        self.inverts = False
        self.clock = None
        self.clock_inverted = False


# CELL ROLES

def scan_flop_sense(cell):
    """True if QN gives back SI inverted when SE is 1, whatever D is."""
    others = [pin for pin in cell.inputs() if pin not in ("SE", "SI")]
    senses = set()
    for shift_in in (0, 1):
        for values in itertools.product((0, 1), repeat=len(others)):
            inputs = dict(zip(others, values), SE=1, SI=shift_in)
            stored = gatelib.evaluate(cell.sequential["next_state"], inputs)
            senses.add(stored ^ shift_in)
    if len(senses) != 1:
        raise CheckError(f"{cell.name}: with SE at 1 the next state does not follow SI alone")
    _, output_value = cell.output_sense(1)
    return (senses.pop() ^ (1 - output_value)) == 1


def latch_data_pin(cell):
    tree = cell.sequential["data_in"]
    inverted = False
    if tree[0] == "not":
        tree, inverted = tree[1], True
    if tree[0] != "var":
        raise CheckError(f"{cell.name}: latch data is not a single pin")
    _, output_value = cell.output_sense(1)
    return tree[1], inverted ^ (output_value == 0)


class Design:
    def __init__(self, module, library):
        self.module = module
        self.library = library
        self.nets = gatelib.Nets(module, library)
        self.scan_flops = []
        self.other_sequential = []
        self.senses = {}
        for cell_name, name, _ in module.instances:
            cell = library.cells[cell_name]
            if cell.kind == "ff" and {"SE", "SI"} <= set(cell.inputs()):
                self.scan_flops.append(name)
                if cell_name not in self.senses:
                    self.senses[cell_name] = scan_flop_sense(cell)
            elif cell.kind == "ff":
                self.other_sequential.append(name)
            elif cell.kind == "latch" and cell_name not in self.senses:
                self.senses[cell_name] = latch_data_pin(cell)

    def cell(self, instance):
        return self.library.cells[self.nets.pins[instance][0]]

    def output_net(self, instance):
        cell = self.cell(instance)
        return self.nets.net(instance, cell.outputs()[0])

    def forward(self, net):
        """Scan inputs, latch inputs and output ports reached from net through buffers and inverters."""
        stops = []
        seen = {net}
        frontier = [(net, 0)]
        while frontier:
            current, inverters = frontier.pop()
            for sink, pin in self.nets.sinks.get(current, []):
                if sink == "port":
                    stops.append(("port", pin, inverters))
                    continue
                cell = self.cell(sink)
                if cell.kind == "ff" and pin == "SI":
                    stops.append(("flop", sink, inverters))
                elif cell.kind == "latch" and pin == self.senses[cell.name][0]:
                    stops.append(("latch", sink, inverters))
                else:
                    sense = cell.follower()
                    if sense is None:
                        sense = self.gated_follower(sink, pin)
                    if sense is None:
                        continue
                    following = self.output_net(sink)
                    if following is not None and following not in seen:
                        seen.add(following)
                        frontier.append((following, inverters + (sense < 0)))
        return stops

    def gated_follower(self, instance, pin):
        """+1 or -1 for a two-input gate that passes pin while scan_en is 1, else None."""
        cell = self.cell(instance)
        inputs = cell.inputs()
        if cell.kind != "comb" or len(inputs) != 2 or len(cell.outputs()) != 1 or pin not in inputs:
            return None
        other = inputs[1 - inputs.index(pin)]
        other_net = self.nets.net(instance, other)
        if other_net is None:
            return None
        port, parity, problem = self.source(other_net)
        if problem or port != "scan_en":
            return None
        tree = cell.functions.get(cell.outputs()[0])
        values = [gatelib.evaluate(tree, {pin: bit, other: 1 ^ parity}) for bit in (0, 1)]
        return {(0, 1): 1, (1, 0): -1}.get(tuple(values))

    def source(self, net):
        """Port that drives net through buffers and inverters, and the inversion on the way."""
        parity = 0
        for _ in range(1000):
            drivers = self.nets.drivers.get(net, [])
            if len(drivers) != 1:
                return None, parity, f"{len(drivers)} drivers on net {net}"
            driver, pin = drivers[0]
            if driver == "port":
                return pin, parity, None
            cell = self.cell(driver)
            if cell.follower() is None:
                return None, parity, f"net {net} is driven by {driver} ({cell.name})"
            parity ^= cell.follower() < 0
            net = self.nets.net(driver, cell.inputs()[0])
            if net is None:
                return None, parity, f"input of {driver} is open"
        return None, parity, f"loop of buffers behind net {net}"


# CHAIN TRACING

def trace(design, index, owner, errors):
    scan_in = design.nets.find(f"scan_in[{index}]")
    elements = []
    inverters = 0
    net = scan_in
    for _ in range(len(design.module.instances) + 1):
        stops = design.forward(net)
        links = [stop for stop in stops if stop[0] in ("flop", "latch")]
        outputs = [stop for stop in stops if stop[0] == "port" and stop[1].startswith("scan_out[")]
        after = elements[-1].name if elements else f"scan_in[{index}]"
        if len(links) > 1:
            names = ", ".join(stop[1] for stop in links[:4])
            errors.append(f"chain {index} forks after {after} into {names}")
            return None
        if links and outputs:
            errors.append(f"chain {index}: {outputs[0][1]} taps the chain after {after}")
            return None
        if not links:
            if not outputs:
                errors.append(f"chain {index} stops after {after}: "
                              "no scan flop, lockup latch or scan_out follows")
                return None
            if len(outputs) > 1 or outputs[0][1] != f"scan_out[{index}]":
                errors.append(f"chain {index} from scan_in[{index}] ends at "
                              + ", ".join(stop[1] for stop in outputs))
                return None
            return elements, inverters + outputs[0][2]
        kind, name, path_inverters = links[0]
        if name in owner:
            errors.append(f"chain {index} reaches {name}, already on chain {owner[name]}")
            return None
        owner[name] = index
        cell = design.cell(name)
        element = Element(name, cell, kind)
        element.inverts = design.senses[cell.name] if kind == "flop" else design.senses[cell.name][1]
        inverters += path_inverters + element.inverts
        elements.append(element)
        net = design.output_net(name)
        if net is None:
            errors.append(f"chain {index}: output of {name} is open")
            return None
    errors.append(f"chain {index} does not end")
    return None


def check_pins(design, elements, index, errors):
    for element in elements:
        clock_pin, _ = element.cell.clock_pin()
        port, parity, problem = design.source(design.nets.net(element.name, clock_pin))
        if port not in CLOCKS:
            errors.append(f"chain {index}: clock of {element.name} does not come from a clock port"
                          + (f" ({problem})" if problem else f" ({port})"))
        element.clock = port
        element.clock_inverted = bool(parity)
        if element.kind == "latch" and element.cell.clock_pin()[1] ^ element.clock_inverted:
            errors.append(f"chain {index}: lockup latch {element.name} is open while its clock is high")
        if element.kind == "flop":
            port, parity, problem = design.source(design.nets.net(element.name, "SE"))
            if port != "scan_en" or parity:
                errors.append(f"chain {index}: SE of {element.name} is not tied to scan_en"
                              + (f" ({problem})" if problem else f" ({'inverted ' if parity else ''}{port})"))

    domain = None
    lockup = False
    for element in elements:
        if element.kind == "latch":
            lockup = True
            continue
        if domain is not None and element.clock != domain and not lockup:
            errors.append(f"chain {index} changes from {domain} to {element.clock} at {element.name} "
                          "without a lockup latch")
        domain = element.clock
        lockup = False


def shift_delay(elements):
    """Cycles from a scan_in change to the scan_out change, both clocks aligned.

    Time counts half periods: rising edges on even numbers, falling edges on odd
    numbers. The bench drives and samples a quarter period after each rising edge.
    """
    time_now = 0.5
    for element in elements:
        _, active = element.cell.clock_pin()
        active ^= element.clock_inverted
        if element.kind == "flop":
            edge = math.floor(time_now) + 1
            if (edge % 2 == 0) != bool(active):
                edge += 1
            time_now = edge
        else:
            high = math.floor(time_now) % 2 == 0
            if high != bool(active):
                time_now = math.floor(time_now) + 1
    cycles = 0
    while 2 * cycles + 0.5 <= time_now:
        cycles += 1
    return cycles


# BENCH

def write_bench(path, module, chains, pattern):
    lines = ["// Generated by scripts/scan_shift/scan_shift.py from the traced chains.", "",
             f"  localparam int CHAINS = {CHAINS};",
             f"  localparam int PATTERN = {pattern};",
             f"  localparam int LAST_CYCLE = {pattern + max(chain['delay'] for chain in chains)};", ""]
    for name in module.port_order:
        bits = module.bits_of(name)
        span = f"[{len(bits) - 1}:0] " if len(bits) > 1 else ""
        lines.append(f"  logic {span}{name};")
    lines.append("")
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(f"    .{name}({name})" for name in module.port_order))
    lines.append("  );")
    lines.append("")
    lines.append("  int delay [0:CHAINS - 1];")
    lines.append("  bit invert [0:CHAINS - 1];")
    lines.append("")
    lines.append("  task automatic load_chains;")
    for index, chain in enumerate(chains):
        lines.append(f"    delay[{index}] = {chain['delay']};")
        lines.append(f"    invert[{index}] = {int(chain['inverted'])};")
    lines.append("  endtask")
    lines.append("")
    lines.append("  task automatic drive_functional_inputs;")
    fixed = set(CLOCKS) | {"rst_core_n", "rst_ctrl_n", "scan_en", "scan_mode", "scan_in"}
    for name in module.port_order:
        if module.ports[name] == "input" and name not in fixed:
            lines.append(f"    {name} = 'x;")
    lines.append("  endtask")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} ran past {timeout} s, see {log}")
    with open(log) as handle:
        return result.returncode, handle.read()


def main():
    parser = argparse.ArgumentParser(description="Scan chain trace and shift simulation of a gate-level netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="ptw")
    parser.add_argument("--out", required=True)
    parser.add_argument("--macros", default="sim/macros")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    started = time.time()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} not found")
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set")
    os.makedirs(arguments.out, exist_ok=True)

    # NETLIST
    module = gatelib.read_netlist(arguments.netlist, arguments.top)
    cells = {cell for cell, _, _ in module.instances}
    library = gatelib.CellLibrary(cells, os.path.join(flow_home, "platforms/asap7/lib/NLDM"),
                                  arguments.macros, gatelib.unconnected_cells(module))
    for name, direction in (("scan_in", "input"), ("scan_out", "output"), ("scan_en", "input"),
                            ("scan_mode", "input"), *((clock, "input") for clock in CLOCKS)):
        if module.ports.get(name) != direction:
            raise CheckError(f"{arguments.netlist}: no {direction} port {name}")
    for name in ("scan_in", "scan_out"):
        if module.bits_of(name) != [f"{name}[{i}]" for i in range(CHAINS - 1, -1, -1)]:
            raise CheckError(f"{arguments.netlist}: {name} is not [{CHAINS - 1}:0]")
    design = Design(module, library)
    print(f"scan-shift: {arguments.netlist}, {len(module.instances)} instances, "
          f"{len(design.scan_flops)} scan flops")

    # CHAINS
    errors = []
    owner = {}
    chains = []
    for index in range(CHAINS):
        traced = trace(design, index, owner, errors)
        if traced is None:
            chains.append(None)
            continue
        elements, inverting = traced
        check_pins(design, elements, index, errors)
        flops = [element for element in elements if element.kind == "flop"]
        chains.append({
            "flops": len(flops),
            "latches": len(elements) - len(flops),
            "ctrl": sum(element.clock == "clk_ctrl" for element in flops),
            "inverted": inverting % 2 == 1,
            "inverting": inverting,
            "delay": shift_delay(elements) if all(element.clock for element in elements) else None,
        })

    unchained = [name for name in design.scan_flops if name not in owner]
    if unchained:
        errors.append(f"{len(unchained)} scan flops on no chain, first {', '.join(unchained[:3])}")
    if design.other_sequential:
        errors.append(f"{len(design.other_sequential)} flops without scan, first "
                      + ", ".join(design.other_sequential[:3]))
    lengths = [chain["flops"] for chain in chains if chain]
    if len(lengths) == CHAINS:
        longest, shortest = max(lengths), min(lengths)
        if longest == 0 or longest - shortest > LENGTH_SPREAD * longest:
            errors.append(f"chain lengths {shortest} to {longest} differ by more than "
                          f"{LENGTH_SPREAD:.0%} of the longest")

    report = ["chain  flops  on clk_ctrl  lockups  inverting cells  shift cycles  scan_out"]
    for index, chain in enumerate(chains):
        if chain is None:
            report.append(f"{index:5d}  not traced")
            continue
        report.append(f"{index:5d}  {chain['flops']:5d}  {chain['ctrl']:11d}  {chain['latches']:7d}  "
                      f"{chain['inverting']:15d}  {chain['delay'] if chain['delay'] is not None else '-':>12}  "
                      f"{'inverted' if chain['inverted'] else 'true'}")
    with open(os.path.join(arguments.out, "chains.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    for line in report:
        print("scan-shift: " + line)
    if errors:
        for error in errors:
            print(f"scan-shift: {error}")
        raise CheckError(f"chains not simulated, faults found: {len(errors)}")

    # SIMULATION
    pattern = max(lengths) + PATTERN_MARGIN
    models = os.path.join(arguments.out, "cells.v")
    macro_files = library.write_models(models)
    write_bench(os.path.join(arguments.out, "chains.svh"), module, chains, pattern)
    image = os.path.join(arguments.out, "scan_shift.vvp")
    code, text = run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-I", arguments.out, "-o", image,
                      models, *macro_files, arguments.netlist, os.path.join(HERE, "scan_shift_tb.sv")],
                     os.path.join(arguments.out, "compile.log"), arguments.timeout)
    if code != 0:
        print(text[-3000:])
        raise CheckError(f"iverilog failed with exit code {code}")
    code, text = run(["vvp", "-n", image], os.path.join(arguments.out, "sim.log"), arguments.timeout)
    for line in text.splitlines():
        if line.startswith("scan-shift:"):
            print(line)
    results = re.findall(r"^scan-shift: RESULT (PASS|FAIL)", text, re.M)
    if code != 0 or results != ["PASS"]:
        raise CheckError(f"shift simulation did not pass (exit code {code}), see {arguments.out}/sim.log")
    print(f"scan-shift: PASS in {time.time() - started:.0f} s")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"scan-shift: FAIL: {error}")
        sys.exit(1)
