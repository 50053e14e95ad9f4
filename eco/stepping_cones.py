#!/usr/bin/env python3
# Stepping cones

import argparse
import hashlib
import itertools
import json
import os
import re
import subprocess
import sys
import tempfile

WIDTH = 8192
MAX_FANOUT = 8
MASK = (1 << WIDTH) - 1
HELD_LOW = {"scan_en", "scan_mode"}


def fail(message):
    print(f"stepping_cones: {message}", file=sys.stderr)
    sys.exit(1)


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = None
        with open(path) as handle:
            for line in handle:
                stripped = line.strip()
                match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', stripped)
                if match and cell is None:
                    cell = {"inputs": [], "outputs": {}, "sequential": False, "gate": False}
                    cells[match.group(1)] = cell
                    cell_depth = depth
                match = re.match(r'pin\s*\(\s*"?(\w+)"?\s*\)', stripped)
                if match and cell is not None and pin is None:
                    pin = {"name": match.group(1), "direction": None, "function": None}
                    pin_depth = depth
                if cell is not None:
                    if re.match(r"(ff|latch)\s*\(", stripped):
                        cell["sequential"] = True
                    if stripped.startswith("clock_gating_integrated_cell"):
                        cell["gate"] = True
                if pin is not None:
                    match = re.match(r"direction\s*:\s*\"?(\w+)", stripped)
                    if match:
                        pin["direction"] = match.group(1)
                    match = re.match(r'function\s*:\s*"([^"]*)"', stripped)
                    if match:
                        pin["function"] = match.group(1)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    if pin["name"].startswith("int_") or pin["direction"] is None:
                        pass
                    elif pin["direction"] == "input":
                        cell["inputs"].append(pin["name"])
                    else:
                        cell["outputs"][pin["name"]] = pin["function"]
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells


# Parse a Liberty function into nested tuples. Inversion binds first, then exclusive-or, then AND, then OR.
def parse_function(text, inputs):
    tokens = re.findall(r"\w+|[!*+^()']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def atom():
        token = take()
        if token == "!":
            return ("not", atom())
        if token == "(":
            result = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced {text}")
        elif token in ("0", "1"):
            result = ("const", int(token))
        elif token in inputs:
            result = ("pin", token)
        else:
            raise ValueError(f"unknown name {token} in {text}")
        while peek() == "'":
            take()
            result = ("not", result)
        return result

    def exclusive():
        result = atom()
        while peek() == "^":
            take()
            result = ("xor", result, atom())
        return result

    def conjunction():
        result = exclusive()
        while peek() not in (None, "+", ")"):
            if peek() == "*":
                take()
            result = ("and", result, exclusive())
        return result

    def disjunction():
        result = conjunction()
        while peek() == "+":
            take()
            result = ("or", result, conjunction())
        return result

    tree = disjunction()
    if position != len(tokens):
        raise ValueError(f"trailing tokens in {text}")
    return tree


def render(tree, pin, true, false, invert):
    kind = tree[0]
    if kind == "pin":
        return pin(tree[1])
    if kind == "const":
        return true if tree[1] else false
    if kind == "not":
        return invert(render(tree[1], pin, true, false, invert))
    symbol = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({render(tree[1], pin, true, false, invert)} {symbol} {render(tree[2], pin, true, false, invert)})"


def compile_function(text, inputs):
    expression = render(parse_function(text, inputs), lambda name: f"v[{name!r}]", "MASK", "0",
                        lambda inner: f"(MASK ^ {inner})")
    return eval(f"lambda v: {expression}", {"MASK": MASK})


def verilog_function(text, inputs, nets):
    return render(parse_function(text, inputs), lambda name: nets[name], "1'b1", "1'b0", lambda inner: f"(~{inner})")


def run_yosys(script):
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"yosys failed:\n{result.stdout[-3000:]}\n{result.stderr[-3000:]}")


def read_netlist(verilog, liberty_paths, top):
    with tempfile.TemporaryDirectory() as folder:
        out = os.path.join(folder, "netlist.json")
        libraries = "; ".join(f"read_liberty -lib {path}" for path in liberty_paths)
        run_yosys(f"{libraries}; read_verilog {verilog}; hierarchy -top {top}; write_json {out}")
        with open(out) as handle:
            return json.load(handle)["modules"][top]


def stable_word(key):
    seed = hashlib.sha256(key.encode()).digest()
    words = []
    counter = 0
    while len(words) * 32 < WIDTH:
        words.append(hashlib.sha256(seed + counter.to_bytes(4, "little")).digest())
        counter += 1
    return int.from_bytes(b"".join(words)[: WIDTH // 8], "little")


def register_name(instance):
    return instance.split("$_")[0]


class Netlist:
    def __init__(self, module, cells, renamed=None):
        renamed = renamed or {}
        self.cells = module["cells"]
        self.renamed = renamed
        self.library = cells
        self.names = {}
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                    if bit not in self.names or net.get("hide_name", 0) == 0 and self.names[bit].startswith("$"):
                        self.names[bit] = label
        self.driver = {}
        self.sources = {}
        self.port_bits = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                if port["direction"] == "input" and isinstance(bit, int):
                    self.sources[bit] = f"port:{label}"
                    self.port_bits[label] = bit
                elif port["direction"] == "output":
                    self.port_bits[label] = bit
        self.outputs = {name: port for name, port in module["ports"].items() if port["direction"] == "output"}
        for instance, cell in self.cells.items():
            library_cell = cells.get(cell["type"])
            for pin, bits in cell["connections"].items():
                direction = cell.get("port_directions", {}).get(pin)
                if direction != "output":
                    continue
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if library_cell is None or library_cell["sequential"] or library_cell["gate"] or \
                            library_cell["outputs"].get(pin) is None:
                        self.sources[bit] = f"source:{renamed.get(instance, register_name(instance))}:{pin}"
                    else:
                        self.driver[bit] = (instance, pin)
        self.compiled = {}
        self.values = {}

    def pin_bit(self, instance, pin):
        bits = self.cells[instance]["connections"].get(pin)
        return None if not bits else bits[0]

    def value(self, bit):
        if bit in ("0", "x", "z"):
            return 0
        if bit == "1":
            return MASK
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in self.sources:
                key = self.sources[current]
                if key.startswith("port:") and key[5:].split("[")[0] in HELD_LOW:
                    self.values[current] = 0
                else:
                    self.values[current] = stable_word(key)
                stack.pop()
                continue
            if current not in self.driver:
                self.values[current] = 0
                stack.pop()
                continue
            instance, pin = self.driver[current]
            cell = self.cells[instance]
            library_cell = self.library[cell["type"]]
            inputs = {name: cell["connections"].get(name, ["x"])[0] for name in library_cell["inputs"]}
            missing = [b for b in inputs.values() if isinstance(b, int) and b not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function_key = (cell["type"], pin)
            if function_key not in self.compiled:
                self.compiled[function_key] = compile_function(library_cell["outputs"][pin], library_cell["inputs"])
            words = {name: self.value(b) if not isinstance(b, int) else self.values[b] for name, b in inputs.items()}
            self.values[current] = self.compiled[function_key](words) & MASK
            stack.pop()
        return self.values[bit]

    # Follow a clock pin back through buffers and inverters to a clock gate
    def clock_gate(self, instance):
        bit = self.pin_bit(instance, "CLK")
        for _ in range(64):
            if bit in self.driver:
                driver, pin = self.driver[bit]
                library_cell = self.library[self.cells[driver]["type"]]
                if len(library_cell["inputs"]) != 1:
                    return None
                bit = self.pin_bit(driver, library_cell["inputs"][0])
                continue
            key = self.sources.get(bit, "")
            if key.startswith("source:"):
                gate = key.split(":")[1]
                for name, cell in self.cells.items():
                    if register_name(name) == gate and self.library.get(cell["type"], {}).get("gate"):
                        return name
            return None
        return None

    def registers(self):
        found = {}
        for instance, cell in self.cells.items():
            library_cell = self.library.get(cell["type"])
            if library_cell and library_cell["sequential"] and "D" in cell["connections"]:
                found[self.renamed.get(instance, register_name(instance))] = instance
        return found

    # Next state of a register, with a clock gate's enable folded in
    def next_state(self, instance):
        data = self.value(self.pin_bit(instance, "D"))
        gate = self.gates.get(instance)
        if gate is None:
            return data
        enable = self.value(self.pin_bit(gate, "GATE"))
        state = self.value(self.pin_bit(instance, "Q"))
        return (enable & data) | ((MASK ^ enable) & state)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--final", required=True, help="netlist of the base layout")
    parser.add_argument("--top", default="palette_ep")
    parser.add_argument("--unit", default="u_host.", help="name prefix of the registers that the patch may read")
    parser.add_argument("--max-gates", type=int, default=4, help="largest patch of one point, in spare gates")
    parser.add_argument("--registers", help="spare flops that hold registers of the patched RTL, one pair a line")
    parser.add_argument("--expect-none", action="store_true", help="fail unless the netlists agree at every register")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    renamed = {}
    if arguments.registers:
        with open(arguments.registers) as handle:
            for line in handle:
                if line.strip():
                    register, instance = line.split()
                    renamed[instance] = register

    cells = read_liberty(arguments.liberty)
    print(f"stepping_cones: {len(cells)} library cells")
    netlists = {}
    for kind in ("patched", "final"):
        module = read_netlist(getattr(arguments, kind), arguments.liberty, arguments.top)
        netlists[kind] = Netlist(module, cells, renamed if kind == "final" else None)
        print(f"stepping_cones: {kind} netlist with {len(module['cells'])} cells")
    patched, final = netlists["patched"], netlists["final"]

    # Find the clock gate of every register
    for netlist in (patched, final):
        netlist.gates = {}
        for name, instance in netlist.registers().items():
            gate = netlist.clock_gate(instance)
            if gate is not None:
                netlist.gates[instance] = gate

    # Compare next states and outputs by name
    changed = []
    patched_registers = patched.registers()
    final_registers = final.registers()
    for name, instance in sorted(patched_registers.items()):
        if name not in final_registers:
            changed.append({"point": name, "kind": "new register", "instance": instance})
        elif patched.next_state(instance) != final.next_state(final_registers[name]):
            changed.append({"point": name, "kind": "changed register", "instance": instance,
                            "final_instance": final_registers[name]})
    for name in final_registers:
        if name not in patched_registers and not name.startswith("spare_"):
            fail(f"register {name} of the base layout is missing from the patched netlist")
    for name, bit in sorted(patched.port_bits.items()):
        if name in final.port_bits and bit in patched.driver and \
                patched.value(bit) != final.value(final.port_bits[name]):
            fail(f"output {name} changed outside a register")
    print(f"stepping_cones: {len(changed)} points differ: " + ", ".join(p["point"] for p in changed))
    if arguments.expect_none:
        with open(arguments.out, "w") as handle:
            json.dump({"points": [p["point"] for p in changed], "registers": len(patched_registers)}, handle)
        if changed:
            fail(f"{len(changed)} registers of the patched RTL differ from the changed layout")
        print(f"stepping_cones: all {len(patched_registers)} registers agree with the patched netlist")
        return

    # Index the base layout's nets by function, and count their loads
    by_value = {}
    for bit in list(final.driver) + list(final.sources):
        word = final.value(bit)
        if word not in (0, MASK):
            by_value.setdefault(word, []).append(bit)
    final.by_value = by_value
    final.loads = {}
    for cell in final.cells.values():
        for pin, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(pin) == "input":
                for bit in bits:
                    if isinstance(bit, int):
                        final.loads[bit] = final.loads.get(bit, 0) + 1

    # Walk each changed cone of the patched netlist back to nets that the base layout already has
    new_registers = {register_name(p["instance"]) for p in changed if p["kind"] == "new register"}
    for point in changed:
        instance = point["instance"]
        roots = {"D": patched.pin_bit(instance, "D")}
        gate = patched.gates.get(instance)
        if gate is not None:
            roots["enable"] = patched.pin_bit(gate, "GATE")
        cone, leaves = [], set()
        seen = set()
        stack = list(roots.values())
        while stack:
            bit = stack.pop()
            if bit in seen or not isinstance(bit, int):
                continue
            seen.add(bit)
            word = patched.value(bit)
            source = patched.sources.get(bit, "")
            if source.startswith("source:") and source.split(":")[1] in new_registers or word in (0, MASK):
                continue
            for candidate in (word, MASK ^ word):
                if candidate in by_value:
                    leaves.add(by_value[candidate][0])
            if word in by_value or MASK ^ word in by_value:
                continue
            if bit not in patched.driver:
                fail(f"{point['point']}: net {patched.names.get(bit)} has no driver and no match in the base layout")
            cone.append(patched.driver[bit][0])
            cell = patched.cells[patched.driver[bit][0]]
            stack.extend(cell["connections"][name][0] for name in cells[cell["type"]]["inputs"])
        point["roots"] = roots
        point["cone"] = cone
        point["leaves"] = leaves
        print(f"stepping_cones: {point['point']} ({point['kind']}): {len(cone)} gates of the patched netlist, "
              f"{len(leaves)} nets of the base layout at its edge")

    # Map each cone onto the spare kinds, smallest first, and prove it
    new_values = {name: stable_word(f"source:{name}:Q") for name in new_registers}
    unit_registers = {name: instance for name, instance in final_registers.items() if name.startswith(arguments.unit)}
    gates, outputs = [], []
    for point in changed:
        target, care, old = point_target(point, patched, final)
        pool = point_pool(point, final, unit_registers, old, new_values)
        print(f"stepping_cones: {point['point']}: searching {len(pool)} nets")
        found = None
        for circuit in ranked(target & care, (MASK ^ target) & care, pool, arguments.max_gates):
            if prove(point, circuit, patched, final, cells, arguments):
                found = circuit
                break
        if found is None:
            fail(f"{point['point']}: no proved patch of up to {arguments.max_gates} spare gates")
        output = flatten(found, gates, final, point["point"])
        entry = {"point": point["point"], "kind": point["kind"], "output": output,
                 "gates": circuit_size(found)}
        if point["kind"] == "changed register":
            entry["instance"] = point["final_instance"]
        outputs.append(entry)
        print(f"stepping_cones: {point['point']}: {describe(found)}")

    counts = {}
    for gate in gates:
        counts[gate["kind"]] = counts.get(gate["kind"], 0) + 1
    print(f"stepping_cones: patch of {len(gates)} spare gates and {len(new_registers)} spare flops: " +
          ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())))
    with open(arguments.out, "w") as handle:
        json.dump({"points": outputs, "gates": gates}, handle, indent=1)

    # Write the same patch as Tcl lists for the layout stage
    def reference(ref):
        kind = next(iter(ref))
        value = " ".join(f"{{{name}}}" for name in ref[kind]) if kind == "net" else ref[kind]
        return "{" + f"{kind} {{{value}}}" + "}"

    lines = ["# Generated by eco/stepping_cones.py; do not edit", "set stepping_points {"]
    for entry in outputs:
        target = entry.get("instance", "")
        lines.append(f"  {{{{{entry['point']}}} {{{entry['kind']}}} {reference(entry['output'])} {{{target}}}}}")
    lines += ["}", "set stepping_gates {"]
    for gate in gates:
        pins = " ".join(f"{pin} {reference(ref)}" for pin, ref in gate["pins"].items())
        lines.append(f"  {{{gate['output']} {gate['kind']} {{{gate['point']}}} {{{pins}}}}}")
    lines += ["}", ""]
    with open(os.path.splitext(arguments.out)[0] + ".tcl", "w") as handle:
        handle.write("\n".join(lines))
    print(f"stepping_cones: wrote {arguments.out} and its Tcl form")


# Next state that the patched netlist wants, where it matters, and the base layout's data net
def point_target(point, patched, final):
    roots = point["roots"]
    target = patched.value(roots["D"])
    old = None
    care = MASK
    if point["kind"] == "new register":
        if "enable" in roots:
            enable = patched.value(roots["enable"])
            state = stable_word(f"source:{register_name(point['instance'])}:Q")
            target = (enable & target) | ((MASK ^ enable) & state)
        return target, care, old
    old = final.pin_bit(point["final_instance"], "D")
    gate = final.gates.get(point["final_instance"])
    if gate is not None:
        care = final.value(final.pin_bit(gate, "GATE"))
    elif "enable" in roots:
        fail(f"{point['point']}: a clock gate in the patched netlist only")
    return target, care, old


# Nets that a patch may read: the cone's edge, the old data net and its inputs, the unit's registers and the new ones
def point_pool(point, final, unit_registers, old, new_values):
    bits = set(point["leaves"])
    if old is not None:
        bits.add(old)
        frontier = [old]
        for _ in range(2):
            following = []
            for bit in frontier:
                if bit in final.driver:
                    instance, _pin = final.driver[bit]
                    cell = final.cells[instance]
                    for name in final.library[cell["type"]]["inputs"]:
                        input_bit = cell["connections"][name][0]
                        if isinstance(input_bit, int):
                            bits.add(input_bit)
                            following.append(input_bit)
            frontier = following
    for name, instance in unit_registers.items():
        if ".counter[" in name:
            continue
        bits.add(final.pin_bit(instance, "Q"))
        if ".ahb_hrdata[" in name or ".irq" in name:
            bits.add(final.pin_bit(instance, "D"))
    pool = {0: ("const", 0), MASK: ("const", 1)}
    if old is not None:
        name = final.names.get(old, f"bit{old}")
        pool[final.value(old)] = ("net", name, old, "old", ((name, old),))
    equals = {}
    for bit in sorted(b for b in bits if isinstance(b, int)):
        word = final.value(bit)
        if word in (0, MASK) or word in pool:
            continue
        if word not in equals:
            equals[word] = tappable(final, word)
        if equals[word]:
            name, first = equals[word][0]
            pool[word] = ("net", name, first, "", tuple(equals[word]))
    for name, word in sorted(new_values.items()):
        pool.setdefault(word, ("new", name))
    return [(word, leaf) for word, leaf in pool.items()]


# Nets of a function that a spare may load: not a port, not the output of a hold delay cell, and under the fanout
# limit, so that a tap neither breaks the limit nor slows a delay cell on a timed path
def tappable(final, word):
    found = []
    for bit in final.by_value.get(word, []):
        if bit in final.sources and final.sources[bit].startswith("port:"):
            continue
        driver = final.driver.get(bit)
        if driver and final.cells[driver[0]]["type"].startswith("sg13g2_dlygate"):
            continue
        if final.loads.get(bit, 0) >= MAX_FANOUT:
            continue
        found.append((final.names.get(bit, f"bit{bit}"), bit))
    return found


def covers(word, on, off):
    return (on & ~word) & MASK == 0 and word & off == 0


# Circuits of spare gates whose output is 1 on every 'on' pattern and 0 on every 'off' one
def solve(on, off, pool, size):
    if on & off:
        return
    if size == 0:
        for word, leaf in pool:
            if covers(word, on, off):
                yield leaf
        return
    below = size - 1
    cared = on | off
    arms = [(word, leaf) for word, leaf in pool if leaf[0] == "const" or leaf[0] == "net" and leaf[3] == "old"]
    # The present data net is the slow input, so circuits that take it through one gate come first
    # AND-OR-invert that ORs the old data net or a tie level into a circuit ANDed with a pool net
    if below > 0:
        for word, leaf in arms:
            inverse = MASK ^ word
            if on & word:
                continue
            rest_on, rest_off = on & inverse, off & inverse
            for other, other_leaf in pool:
                if rest_off & ~other & MASK == 0 and rest_on & other:
                    yield from (("a21oi", {"A1": other_leaf, "A2": x, "B1": leaf})
                                for x in solve(rest_off & other, rest_on & other, pool, below))
    # Multiplexer selected by a circuit, with arms from the old data net and the constants
    for word, leaf in arms:
        for other, other_leaf in arms:
            if word == other:
                continue
            if (on & ~(word | other) | off & word & other) & MASK:
                continue
            rises = ~word & other & MASK
            falls = word & ~other & MASK
            select_on = (on & rises) | (off & falls)
            select_off = (off & rises) | (on & falls)
            yield from (("mux", {"S": x, "A0": leaf, "A1": other_leaf})
                        for x in solve(select_on, select_off, pool, below))
    # Inverter
    yield from (("inv", {"A": x}) for x in solve(off, on, pool, below))
    for word, leaf in pool:
        inverse = MASK ^ word
        if not cared & word or not cared & inverse:
            continue
        # NAND and NOR with one input from the pool
        if off & inverse == 0:
            yield from (("nand", {"A": leaf, "B": x}) for x in solve(off & word, on & word, pool, below))
        if on & word == 0:
            yield from (("nor", {"A": leaf, "B": x}) for x in solve(off & inverse, on & inverse, pool, below))
        # Multiplexer selected from the pool, with one arm from the pool
        high = next((other_leaf for other, other_leaf in pool if covers(other, on & word, off & word)), None)
        if high is not None:
            yield from (("mux", {"S": leaf, "A0": x, "A1": high}) for x in solve(on & inverse, off & inverse, pool, below))
        low = next((other_leaf for other, other_leaf in pool if covers(other, on & inverse, off & inverse)), None)
        if low is not None:
            yield from (("mux", {"S": leaf, "A0": low, "A1": x}) for x in solve(on & word, off & word, pool, below))
        # AND-OR-invert of pool nets
        if below == 0 and on & word == 0:
            rest_on, rest_off = on & inverse, off & inverse
            for other, other_leaf in pool:
                if rest_off & ~other & MASK == 0 and rest_on & other:
                    yield from (("a21oi", {"A1": other_leaf, "A2": x, "B1": leaf})
                                for x in solve(rest_off & other, rest_on & other, pool, 0))
# Candidates of each size, those that one spare group can hold first, then fewer gates after the present data net,
# fewer multiplexers and fewer levels
GROUP_KINDS = {"inv": 2, "nand": 1, "nor": 1, "a21oi": 2, "mux": 2}
CANDIDATES_PER_SIZE = 100


def kind_counts(circuit, counts):
    if circuit[0] in GROUP_KINDS:
        counts[circuit[0]] = counts.get(circuit[0], 0) + 1
        for child in circuit[1].values():
            kind_counts(child, counts)
    return counts


def depth(circuit):
    if circuit[0] not in GROUP_KINDS:
        return 0
    return 1 + max(depth(child) for child in circuit[1].values())


# Gates between the present data net and the output
def old_depth(circuit):
    if circuit[0] not in GROUP_KINDS:
        return 0
    inner = [old_depth(child) for child in circuit[1].values()
             if child[0] in GROUP_KINDS or child[0] == "net" and child[3] == "old"]
    return 1 + max(inner) if inner else 0


def ranked(on, off, pool, most):
    for size in range(0, most + 1):
        yield from order(list(itertools.islice(solve(on, off, pool, size), CANDIDATES_PER_SIZE)))


def order(batch):
    def key(circuit):
        counts = kind_counts(circuit, {})
        fits = all(count <= GROUP_KINDS[kind] for kind, count in counts.items())
        return (not fits, old_depth(circuit), counts.get("mux", 0), depth(circuit))
    return sorted(batch, key=key)


def circuit_size(circuit):
    if circuit[0] in ("net", "new", "const"):
        return 0
    return 1 + sum(circuit_size(x) for x in circuit[1].values())


def describe(circuit):
    if circuit[0] == "net":
        return circuit[1] + ("(old)" if circuit[3] == "old" else "")
    if circuit[0] == "new":
        return f"{circuit[1]}(new)"
    if circuit[0] == "const":
        return str(circuit[1])
    return f"{circuit[0]}(" + ", ".join(f"{pin}={describe(x)}" for pin, x in circuit[1].items()) + ")"


# Turn a circuit into gates with patch nets; return the reference of its output
def flatten(circuit, gates, final, point):
    if circuit[0] == "net":
        return {"net": [name for name, _bit in circuit[4]]}
    if circuit[0] == "new":
        return {"new_register": circuit[1]}
    if circuit[0] == "const":
        return {"constant": circuit[1]}
    pins = {pin: flatten(x, gates, final, point) for pin, x in circuit[1].items()}
    name = f"stepping_{len(gates)}"
    gates.append({"kind": circuit[0], "point": point, "output": name, "pins": pins})
    return {"patch": name}


# Write a net's cone down to registers, ports and macros as assignments
def cone_assignments(netlist, bits, prefix, cells, sources):
    lines = []
    seen = set()
    stack = [bit for bit in bits if isinstance(bit, int)]
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if bit in netlist.sources:
            key = netlist.sources[bit]
            if key.startswith("port:") and key[5:].split("[")[0] in HELD_LOW:
                lines.append(f"  assign {prefix}{bit} = 1'b0;")
            else:
                sources.setdefault(key, f"s_{len(sources)}")
                lines.append(f"  assign {prefix}{bit} = {sources[key]};")
            continue
        if bit not in netlist.driver:
            lines.append(f"  assign {prefix}{bit} = 1'b0;")
            continue
        instance, pin = netlist.driver[bit]
        cell = netlist.cells[instance]
        library_cell = cells[cell["type"]]
        nets = {}
        for name in library_cell["inputs"]:
            input_bit = cell["connections"].get(name, ["x"])[0]
            if isinstance(input_bit, int):
                nets[name] = f"{prefix}{input_bit}"
                stack.append(input_bit)
            else:
                nets[name] = "1'b1" if input_bit == "1" else "1'b0"
        lines.append(f"  assign {prefix}{bit} = {verilog_function(library_cell['outputs'][pin], library_cell['inputs'], nets)};")
    return lines


def prove(point, circuit, patched, final, cells, arguments):
    sources = {}
    lines = []
    checks = []
    roots = point["roots"]
    lines += cone_assignments(patched, list(roots.values()), "p_", cells, sources)
    reference = f"p_{roots['D']}"
    if "enable" in roots and point["kind"] == "new register":
        key = f"source:{register_name(point['instance'])}:Q"
        sources.setdefault(key, f"s_{len(sources)}")
        reference = f"(p_{roots['enable']} ? {reference} : {sources[key]})"
    care = "1'b1"
    if point["kind"] == "changed register":
        gate_final = final.gates.get(point["final_instance"])
        gate_patched = patched.gates.get(point["instance"])
        if (gate_final is None) != (gate_patched is None):
            fail(f"{point['point']}: clock gate in one netlist only")
        if gate_final is not None:
            enable_final = final.pin_bit(gate_final, "GATE")
            enable_patched = patched.pin_bit(gate_patched, "GATE")
            lines += cone_assignments(final, [enable_final], "f_", cells, sources)
            lines += cone_assignments(patched, [enable_patched], "p_", cells, sources)
            checks.append(f"(f_{enable_final} ^ p_{enable_patched})")
            care = f"f_{enable_final}"

    # The circuit on the base layout's nets
    gate_count = [0]

    def render_circuit(node):
        if node[0] == "net":
            lines.extend(cone_assignments(final, [bit for _name, bit in node[4]], "f_", cells, sources))
            for _name, bit in node[4][1:]:
                checks.append(f"(f_{bit} ^ f_{node[2]})")
            return f"f_{node[2]}"
        if node[0] == "new":
            key = f"source:{node[1]}:Q"
            sources.setdefault(key, f"s_{len(sources)}")
            return sources[key]
        if node[0] == "const":
            return "1'b1" if node[1] else "1'b0"
        type_name = SPARE_TYPES[node[0]]
        library_cell = cells[type_name]
        pins = {pin: render_circuit(x) for pin, x in node[1].items()}
        name = f"m_{gate_count[0]}"
        gate_count[0] += 1
        function = next(iter(library_cell["outputs"].values()))
        lines.append(f"  assign {name} = {verilog_function(function, library_cell['inputs'], pins)};")
        return name

    output = render_circuit(circuit)
    checks.append(f"({care} & ({output} ^ {reference}))")
    assigned = {}
    for line in lines:
        assigned.setdefault(line.split()[1], line)
    text = ["module stepping_proof (" + ", ".join(list(sources.values()) + ["bad"]) + ");"]
    text += [f"  input {name};" for name in sources.values()]
    text += ["  output bad;"] + [f"  wire {name};" for name in sorted(assigned)]
    text += list(assigned.values()) + ["  assign bad = " + " | ".join(checks) + ";", "endmodule", ""]
    folder = os.path.dirname(os.path.abspath(arguments.out))
    stem = os.path.join(folder, "stepping_proof_" + re.sub(r"\W+", "_", point["point"]).strip("_"))
    with open(stem + ".v", "w") as handle:
        handle.write("\n".join(text))
    result = subprocess.run(["yosys", "-p", f"read_verilog {stem}.v; hierarchy -top stepping_proof; proc; opt; "
                             "sat -prove bad 0 -verify -timeout 600"], capture_output=True, text=True)
    with open(stem + ".log", "w") as handle:
        handle.write(result.stdout + result.stderr)
    proved = result.returncode == 0 and "SUCCESS!" in result.stdout
    print(f"stepping_cones: {point['point']}: {describe(circuit)} "
          f"{'proved' if proved else 'refuted or undecided, see ' + stem + '.log'} over {len(sources)} inputs")
    return proved


SPARE_TYPES = {"inv": "sg13g2_inv_2", "nand": "sg13g2_nand2_1", "nor": "sg13g2_nor2_1", "a21oi": "sg13g2_a21oi_1",
               "mux": "sg13g2_mux2_1"}


if __name__ == "__main__":
    main()
