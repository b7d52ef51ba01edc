#!/usr/bin/env python3
# ==============================================================================
# find_patch.py : smallest logic patch of a routed netlist
# ==============================================================================

# The simulation only proposes the edits. The equivalence proofs after the
# ECO decide whether they are right.

import argparse
import gzip
import random
import re
import sys
import zlib
from collections import defaultdict
from itertools import combinations

LANES = 8192
MASK = (1 << LANES) - 1
ROUNDS = 24

# Two-input cells of the patch, by function
PATCH_CELLS = {
    "and": ("AND2x2_ASAP7_75t_R", lambda a, b: a & b),
    "or":  ("OR2x2_ASAP7_75t_R", lambda a, b: a | b),
    "nand": ("NAND2x1_ASAP7_75t_R", lambda a, b: ~(a & b) & MASK),
    "nor": ("NOR2x1_ASAP7_75t_R", lambda a, b: ~(a | b) & MASK),
    "xor": ("XOR2x1_ASAP7_75t_R", lambda a, b: a ^ b),
    "xnor": ("XNOR2x1_ASAP7_75t_R", lambda a, b: ~(a ^ b) & MASK),
}

SEQUENTIAL = ("DFF", "SDF", "ICG", "DHL", "DLL", "ASYNC")


# ------------------------------------------------------------------------------
# Liberty functions
# ------------------------------------------------------------------------------

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                head = body[pin.end():pin.end() + 4000]
                head = head.split("timing", 1)[0]
                direction = re.search(r"direction\s*:\s*\"?(\w+)\"?", head)
                function = re.search(r"function\s*:\s*\"([^\"]+)\"", head)
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            cells[match.group(1)] = pins
    return cells


def compile_function(expression, inputs):
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b([A-Za-z]\w*)\b", lambda m: f"v['{m.group(1)}']", text)
    code = compile(f"({text}) & MASK", expression, "eval")
    return lambda v: eval(code, {"MASK": MASK}, {"v": v})


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

class Netlist:
    def __init__(self, path, cells):
        with open(path) as handle:
            text = handle.read()
        self.cells = cells
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.alias = {}
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", text, re.S | re.M):
            cell, name, body = match.groups()
            if cell in ("module", "input", "output", "wire", "inout"):
                continue
            if cell not in cells:
                sys.exit(f"find_patch: cell {cell} of {name} has no Liberty function")
            name = name.lstrip("\\")
            pins = {pin.group(1): pin.group(2).strip().lstrip("\\")
                    for pin in re.finditer(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body)}
            self.instances[name] = (cell, pins)
            for pin, net in pins.items():
                direction = cells[cell].get(pin, (None, None))[0]
                if direction == "output":
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
        for left, right in re.findall(r"assign\s+(\S+)\s*=\s*(\S+)\s*;", text):
            self.alias[left.lstrip("\\")] = right.lstrip("\\")
        self.registers = {name: pins for name, (cell, pins) in self.instances.items()
                          if cell.startswith(SEQUENTIAL) and "D" in pins}
        self.functions = {}

    def sequential(self, name):
        return self.instances[name][0].startswith(SEQUENTIAL)

    def register_output(self):
        """Register outputs by net: (register, inverted)."""
        outputs = {}
        for name, pins in self.registers.items():
            if "QN" in pins:
                outputs[pins["QN"]] = (name, True)
            if "Q" in pins:
                outputs[pins["Q"]] = (name, False)
        return outputs

    def function(self, name, pin):
        key = (self.instances[name][0], pin)
        if key not in self.functions:
            cell = self.instances[name][0]
            inputs = [p for p, (d, _) in self.cells[cell].items() if d == "input"]
            self.functions[key] = (inputs, compile_function(self.cells[cell][pin][1], inputs))
        return self.functions[key]

    def cone(self, net):
        """Combinational gates behind a net, ending at registers and ports."""
        gates = []
        stack = [net]
        visited = set()
        while stack:
            current = stack.pop()
            current = self.alias.get(current, current)
            if current in visited:
                continue
            visited.add(current)
            if current not in self.driver:
                continue
            name, _ = self.driver[current]
            if self.sequential(name):
                continue
            gates.append(name)
            cell, pins = self.instances[name]
            for pin, other in pins.items():
                if self.cells[cell].get(pin, (None,))[0] == "input":
                    stack.append(other)
        return gates


# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

class Simulator:
    """Bit-parallel values of nets, with boundary values drawn by name."""

    def __init__(self, netlist, seed, held):
        self.netlist = netlist
        self.seed = seed
        self.held = held
        self.outputs = netlist.register_output()
        self.values = {}
        self.forced = {}

    def boundary(self, key):
        return random.Random(zlib.crc32(key.encode()) * 1000003 + self.seed).getrandbits(LANES)

    def value(self, net):
        stack = [net]
        values = self.values
        netlist = self.netlist
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current in self.forced:
                values[current] = self.forced[current]
                stack.pop()
                continue
            if current in ("1'b0", "1'h0"):
                values[current] = 0
                stack.pop()
                continue
            if current in ("1'b1", "1'h1"):
                values[current] = MASK
                stack.pop()
                continue
            if current in netlist.alias:
                source = netlist.alias[current]
                if source in values:
                    values[current] = values[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            if current in self.outputs:
                register, inverted = self.outputs[current]
                state = self.boundary("register " + register)
                values[current] = (~state & MASK) if inverted else state
                stack.pop()
                continue
            if current not in netlist.driver:
                if current in self.held:
                    values[current] = MASK if self.held[current] else 0
                else:
                    values[current] = self.boundary("port " + current)
                stack.pop()
                continue
            name, pin = netlist.driver[current]
            if netlist.sequential(name):
                values[current] = self.boundary("sequential " + name + "/" + pin)
                stack.pop()
                continue
            inputs, evaluate = netlist.function(name, pin)
            pins = netlist.instances[name][1]
            missing = [pins[p] for p in inputs if p in pins and pins[p] not in values
                       and pins[p] not in self.forced]
            if missing:
                stack.extend(missing)
                continue
            arguments = {}
            for p in inputs:
                if p not in pins:
                    arguments[p] = 0
                else:
                    source = pins[p]
                    arguments[p] = self.forced.get((name, p), values.get(source, self.forced.get(source)))
            values[current] = evaluate(arguments)
            stack.pop()
        return self.values[net]


def next_state(simulator, register):
    pins = simulator.netlist.registers[register]
    return simulator.value(pins["D"])


# ------------------------------------------------------------------------------
# Search
# ------------------------------------------------------------------------------

def differing_registers(old, new, held):
    common = sorted(set(old.registers) & set(new.registers))
    only_new = sorted(set(new.registers) - set(old.registers))
    if only_new:
        sys.exit(f"find_patch: registers only in the new netlist: {only_new[:5]}")
    changed = set()
    for seed in range(ROUNDS):
        old_sim = Simulator(old, seed, held)
        new_sim = Simulator(new, seed, held)
        for register in common:
            if register in changed:
                continue
            if next_state(old_sim, register) != next_state(new_sim, register):
                changed.add(register)
    return sorted(changed), len(common)


def rewire_trials(old, register):
    """Gates of the old cone with the one or two input pins to tie together."""
    for gate in old.cone(old.registers[register]["D"]):
        cell, pins = old.instances[gate]
        inputs = [p for p in pins if old.cells[cell].get(p, (None,))[0] == "input"]
        for size in (1, 2):
            for group in combinations(inputs, size):
                yield gate, group


def fanout_nets(old, gate, cone_gates):
    """Nets of the cone that a change at the gate's output can reach."""
    cone_gates = set(cone_gates)
    nets = set()
    stack = [gate]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        cell, pins = old.instances[current]
        for pin, net in pins.items():
            if old.cells[cell].get(pin, (None,))[0] != "output":
                continue
            nets.add(net)
            for load, _ in old.loads[net]:
                if load in cone_gates:
                    stack.append(load)
    for left, right in old.alias.items():
        if right in nets:
            nets.add(left)
    return nets


def search(old, new, register, held):
    """Gates and pin groups where one new signal gives the new function."""
    gate_cone = old.cone(old.registers[register]["D"])
    cone_nets = set()
    for gate in gate_cone:
        cell, pins = old.instances[gate]
        cone_nets.update(pins.values())
    bases = []
    targets = []
    for seed in range(ROUNDS):
        simulator = Simulator(old, seed, held)
        next_state(simulator, register)
        bases.append(simulator)
        targets.append(next_state(Simulator(new, seed, held), register))
    candidates = []
    for gate, group in rewire_trials(old, register):
        stale = fanout_nets(old, gate, gate_cone)
        required = []
        feasible = True
        for seed in range(ROUNDS):
            results = []
            for level in (0, MASK):
                simulator = Simulator(old, seed, held)
                simulator.values = {net: value for net, value in bases[seed].values.items() if net not in stale}
                for pin in group:
                    simulator.forced[(gate, pin)] = level
                results.append(next_state(simulator, register))
            low, high = results
            target = targets[seed]
            observable = low ^ high
            if (low ^ target) & ~observable & MASK:
                feasible = False
                break
            required.append((observable, (~(high ^ target)) & observable & MASK))
        if feasible:
            candidates.append((gate, group, required))
    return candidates, cone_nets


def match_signal(old, held, required, cone_nets, register):
    """An existing net, or a two-input gate of cone nets, that meets the care set."""
    simulators = [Simulator(old, seed, held) for seed in range(ROUNDS)]
    values = {net: [simulator.value(net) for simulator in simulators] for net in sorted(cone_nets)
              if not net.startswith("1'")}

    def meets(signature):
        return all(not ((signature[i] ^ need) & care) for i, (care, need) in enumerate(required))

    for net, signature in values.items():
        if meets(signature):
            return ("net", net)
    nets = sorted(values)
    for kind, (cell, operation) in PATCH_CELLS.items():
        for first, second in combinations(nets, 2):
            pairs = zip(values[first], values[second], required)
            if all(not ((operation(a, b) ^ need) & care) for a, b, (care, need) in pairs):
                return ("cell", kind, cell, first, second)
    return None


def main():
    parser = argparse.ArgumentParser(description="Smallest logic patch of a routed netlist.")
    parser.add_argument("--old", required=True, help="routed netlist")
    parser.add_argument("--new", required=True, help="resynthesized netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=0|1 held during the comparison")
    parser.add_argument("--edits", required=True, help="edit list for the layout script")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    old = Netlist(arguments.old, cells)
    new = Netlist(arguments.new, cells)
    held = {item.split("=")[0]: int(item.split("=")[1]) for item in arguments.hold}

    changed, compared = differing_registers(old, new, held)
    report = [f"registers compared  {compared}", f"registers changed   {len(changed)}"]
    edits = []
    for index, register in enumerate(changed):
        report.append(f"register {register}")
        candidates, cone_nets = search(old, new, register, held)
        best = None
        for gate, group, required in candidates:
            signal = match_signal(old, held, required, cone_nets, register)
            if signal is None:
                continue
            added = 1 if signal[0] == "cell" else 0
            if best is None or added < best[0]:
                best = (added, gate, group, signal)
            if added == 0:
                break
        if best is None:
            sys.exit(f"find_patch: no single-gate patch found for {register}")
        added, gate, group, signal = best
        cone = old.cone(old.registers[register]["D"])
        report.append(f"  cone gates        {len(cone)}")
        report.append(f"  rewired           {gate} pins {' '.join(group)} ({old.instances[gate][0]})")
        if signal[0] == "net":
            net = signal[1]
            report.append(f"  to existing net   {net}")
        else:
            _, kind, cell, first, second = signal
            name = f"eco_{index}_{kind}"
            net = f"eco_{index}_net"
            report.append(f"  to new cell       {name} {cell} of {first} and {second}")
            edits.append(f"add {name} {cell} {net} A {first} B {second} near {gate}")
        for pin in group:
            edits.append(f"connect {gate} {pin} {net}")

    with open(arguments.edits, "w") as handle:
        handle.write("\n".join(edits) + "\n")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
