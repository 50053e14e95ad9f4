#!/usr/bin/env python3
# Scan shift simulation of the layout netlist

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
DEFAULT_DESIGN = ROOT / "build/flow/palette_ep/6_final.odb"
BUILD = ROOT / "build/checks/scan"
CHAINS = 8
THREADS = os.environ.get("THREADS", "3")


class Failure(Exception):
    pass


def say(message):
    print(f"scan: {message}", flush=True)


def run(command, log, cwd=None):
    say(f"running {Path(command[0]).name}, log in {log.relative_to(ROOT)}")
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd)
    except FileNotFoundError:
        raise Failure(f"{command[0]} is not installed")
    if result.returncode != 0:
        tail = log.read_text(errors="replace").splitlines()[-15:]
        raise Failure(f"{Path(command[0]).name} stopped with status {result.returncode}:\n  " + "\n  ".join(tail))


def pdk_file(relative):
    if "PDK_ROOT" not in os.environ:
        raise Failure("PDK_ROOT is not set")
    path = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / relative
    if not path.is_file():
        raise Failure(f"missing {path}")
    return path


# Netlist of the layout

def write_netlist(design, work):
    if not design.is_file():
        raise Failure(f"missing {design}")
    if design.suffix == ".v":
        say(f"using the netlist {design}")
        return design
    netlist = work / "netlist.v"
    netlist.unlink(missing_ok=True)
    environment = dict(os.environ, SCAN_DATABASE=str(design), SCAN_NETLIST=str(netlist))
    say(f"writing the netlist of {design}")
    log = work / "write_netlist.log"
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", THREADS, str(HERE / "write_netlist.tcl")],
                                stdout=handle, stderr=subprocess.STDOUT, env=environment)
    if result.returncode != 0 or not netlist.is_file():
        raise Failure(f"openroad wrote no netlist (status {result.returncode}), see {log}")
    return netlist


# Cell models from the kit's Liberty

def write_models(work):
    cells = work / "cells.v"
    srams = work / "srams.v"
    standard = pdk_file("libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
    macros = [pdk_file(f"libs.ref/sg13g2_sram/lib/{name}_typ_1p20V_25C.lib") for name in
              ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist",
               "RM_IHPSG13_2P_512x32_c2_bm_bist")]
    say("writing cell models from the typical Liberty")
    # read_liberty skips the clock gates, whose Liberty has no output function, so the project's own model
    # of sg13g2_slgcp_1 is compiled beside these.
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {standard}; write_verilog -noattr {cells}"],
        work / "cells.log")
    # The SRAMs are outside every chain, so port-only modules are enough.
    run(["yosys", "-q", "-p", f"read_liberty -lib {' '.join(map(str, macros))}; write_verilog -noattr -blackboxes {srams}"],
        work / "srams.log")
    return [cells, srams, ROOT / "tb/models/sg13g2_slgcp_1.sv"]


def port_directions(models):
    directions = {}
    for model in models:
        if not model.is_file():
            raise Failure(f"missing {model}")
        text = model.read_text()
        for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            pins = directions.setdefault(module.group(1), {})
            for port in re.finditer(r"\b(input|output)\s+(?:logic\s+|wire\s+)?(?:\[[^\]]*\]\s*)?(\w+)", module.group(2)):
                pins[port.group(2)] = port.group(1)
    return directions


# Netlist reader

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdh][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def net_name(tokens, index):
    name = tokens[index].lstrip("\\")
    index += 1
    if index + 2 < len(tokens) and tokens[index] == "[" and tokens[index + 2] == "]":
        name += f"[{tokens[index + 1]}]"
        index += 3
    return name, index


class Netlist:
    def __init__(self, path, directions):
        self.cells = {}
        self.pins = {}
        self.alias = {}
        self.ports = {}
        tokens = tokens_of(path.read_text())
        try:
            start = tokens.index("palette_ep", tokens.index("module"))
        except ValueError:
            raise Failure(f"{path} holds no module palette_ep")
        index = tokens.index(";", start) + 1
        statement = []
        while index < len(tokens) and tokens[index] != "endmodule":
            if tokens[index] == ";":
                self.statement(statement)
                statement = []
            else:
                statement.append(tokens[index])
            index += 1
        self.port_nets = {}
        for port in self.ports:
            self.port_nets.setdefault(self.find(port), []).append(port)
        self.loads = {}
        self.drivers = {}
        for instance, cell in self.cells.items():
            if cell not in directions:
                raise Failure(f"no model for {cell} ({instance})")
            for pin, nets in self.pins[instance].items():
                if pin not in directions[cell]:
                    raise Failure(f"{cell} has no pin {pin} ({instance})")
                table = self.loads if directions[cell][pin] == "input" else self.drivers
                for net in nets:
                    table.setdefault(self.find(net), []).append((instance, pin))

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def statement(self, tokens):
        if not tokens:
            return
        kind = tokens[0]
        if kind in ("input", "output", "inout"):
            name = tokens[-1].lstrip("\\")
            if tokens[1] == "[":
                high, low = int(tokens[2]), int(tokens[4])
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = kind
            else:
                self.ports[name] = kind
        elif kind == "wire":
            return
        elif kind == "assign":
            left, index = net_name(tokens, 1)
            right, _ = net_name(tokens, index + 1)
            if "'" in right:
                return
            left, right = self.find(left), self.find(right)
            if left != right:
                self.alias[right] = left
        else:
            cell, instance = tokens[0], tokens[1].lstrip("\\")
            self.cells[instance] = cell
            pins = self.pins[instance] = {}
            index = 3
            while index < len(tokens) and tokens[index] == ".":
                pin = tokens[index + 1]
                index += 3
                nets = []
                if tokens[index] == "{":
                    index += 1
                    while tokens[index] != "}":
                        if tokens[index] != ",":
                            name, index = net_name(tokens, index)
                            nets.append(name)
                        else:
                            index += 1
                    index += 1
                elif tokens[index] != ")":
                    name, index = net_name(tokens, index)
                    nets.append(name)
                pins[pin] = [net for net in nets if "'" not in net]
                index += 1
                if index < len(tokens) and tokens[index] == ",":
                    index += 1

    def net(self, instance, pin):
        nets = self.pins[instance].get(pin, [])
        return self.find(nets[0]) if nets else None

    def port_names(self, net):
        return self.port_nets.get(net, [])


# Chain tracer

def is_buffer(cell):
    return re.match(r"sg13g2_(buf|dlygate)", cell) is not None


def is_inverter(cell):
    return re.match(r"sg13g2_inv_", cell) is not None


def is_scan_flop(cell, netlist, instance):
    return "SCD" in netlist.pins[instance] and "Q" in netlist.pins[instance]


def constant_high_nets(netlist):
    # scan_mode and scan_en are 1 in shift, through any buffers the flow added
    high = set()
    pending = [netlist.find(port) for port in ("scan_mode", "scan_en")]
    while pending:
        net = pending.pop()
        if net in high:
            continue
        high.add(net)
        for instance, pin in netlist.loads.get(net, []):
            if is_buffer(netlist.cells[instance]):
                pending.append(netlist.net(instance, "X"))
    return high


def next_stops(netlist, net, high):
    # Follow the shift path from a net through buffers, inverters and AND gates held open by scan_mode,
    # and return every scan input or port that it reaches, with its polarity.
    stops = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in netlist.port_names(net):
            if port.startswith("scan_out["):
                stops.append(("port", port, inverted))
        for instance, pin in netlist.loads.get(net, []):
            cell = netlist.cells[instance]
            if pin == "SCD" and is_scan_flop(cell, netlist, instance):
                stops.append(("flop", instance, inverted))
            elif is_buffer(cell):
                pending.append((netlist.net(instance, "X"), inverted))
            elif is_inverter(cell):
                pending.append((netlist.net(instance, "Y"), inverted ^ 1))
            elif re.match(r"sg13g2_and\d_", cell):
                others = [netlist.net(instance, other) for other in netlist.pins[instance] if other not in (pin, "X")]
                if all(other in high for other in others):
                    pending.append((netlist.net(instance, "X"), inverted))
    return stops


def clock_root(netlist, instance):
    net = netlist.net(instance, "CLK")
    for _ in range(200):
        if net is None:
            return None
        for port in netlist.port_names(net):
            if netlist.ports[port] == "input":
                return port
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            return None
        driver, _ = drivers[0]
        cell = netlist.cells[driver]
        if is_buffer(cell) or is_inverter(cell):
            net = netlist.net(driver, "A")
        elif "GCLK" in netlist.pins[driver]:
            net = netlist.net(driver, "CLK")
        else:
            return None
    return None


def trace_chains(netlist):
    high = constant_high_nets(netlist)
    flops = [instance for instance, cell in netlist.cells.items() if is_scan_flop(cell, netlist, instance)]
    say(f"tracing {CHAINS} chains through {len(flops)} scan flops")
    chains = []
    on_chain = set()
    for chain in range(CHAINS):
        port = f"scan_in[{chain}]"
        if port not in netlist.ports:
            raise Failure(f"the netlist has no port {port}")
        net = netlist.find(port)
        members = []
        inverted = 0
        while True:
            stops = next_stops(netlist, net, high)
            if len(stops) != 1:
                where = members[-1] if members else port
                found = ", ".join(name for _, name, _ in stops) or "nothing"
                raise Failure(f"chain {chain} reaches {found} after {where}")
            kind, name, polarity = stops[0]
            inverted ^= polarity
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    raise Failure(f"chain {chain} comes out on {name}")
                break
            if name in on_chain:
                raise Failure(f"chain {chain} meets {name} a second time")
            on_chain.add(name)
            members.append(name)
            net = netlist.net(name, "Q")
        clocks = sorted({str(clock_root(netlist, member)) for member in members})
        if len(clocks) != 1 or clocks[0] not in ("fabric_clk", "sample_clk"):
            raise Failure(f"chain {chain} is clocked from {', '.join(clocks)}")
        say(f"chain {chain}: {len(members)} flops on {clocks[0]}, {'inverted' if inverted else 'not inverted'}, "
            f"last {members[-1] if members else 'none'}")
        chains.append({"length": len(members), "inverted": inverted, "clock": clocks[0], "flops": members})
    missing = len(flops) - len(on_chain)
    if missing:
        raise Failure(f"{missing} scan flops are on no chain, for example {sorted(set(flops) - on_chain)[0]}")
    return chains


# Verilator build and run

def simulate(netlist, models, chains, work):
    objects = work / "obj"
    shutil.rmtree(objects, ignore_errors=True)
    started = time.time()
    run(["verilator", "--binary", "--timing", "-j", THREADS, "--top-module", "scan_shift_tb",
         "--x-assign", "unique", "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "-Wno-MULTIDRIVEN", "--Mdir", str(objects), "-o", "scan_shift",
         *map(str, models), str(netlist), str(HERE / "scan_shift_tb.sv")], work / "verilator.log")
    say(f"built the simulation in {time.time() - started:.0f} s")
    arguments = ["+verilator+rand+reset+2", "+verilator+seed+7"]
    for chain, traced in enumerate(chains):
        arguments += [f"+length{chain}={traced['length']}", f"+inverted{chain}={traced['inverted']}",
                      f"+fabric{chain}={int(traced['clock'] == 'fabric_clk')}"]
    say("shifting")
    log = work / "simulation.log"
    with open(log, "w") as handle:
        process = subprocess.Popen([str(objects / "scan_shift"), *arguments], stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            handle.write(line)
            print(line, end="", flush=True)
        status = process.wait()
    text = log.read_text()
    result = re.search(r"scan shift: (\d+) passed, (\d+) failed", text)
    if status != 0 or result is None or int(result.group(1)) != CHAINS:
        raise Failure(f"the shift simulation failed (status {status})")


def check(design, work):
    work.mkdir(parents=True, exist_ok=True)
    netlist = write_netlist(design, work)
    models = write_models(work)
    say(f"reading {netlist}")
    parsed = Netlist(netlist, port_directions(models))
    chains = trace_chains(parsed)
    simulate(netlist, models, chains, work)
    return chains


# Self-test on damaged copies

def expect_failure(label, action):
    say(f"self-test: {label}")
    try:
        action()
    except Failure as failure:
        say(f"self-test: failed as expected: {str(failure).splitlines()[0]}")
        return True
    say(f"self-test: MISSED, {label} passed")
    return False


def damage(source, target, flop, pin, value):
    text = source.read_text()
    name = flop if re.fullmatch(r"\w+", flop) else "\\" + flop
    found = re.search(r"\s" + re.escape(name) + r"\s*\(", text)
    if found is None:
        raise Failure(f"cannot find {flop}")
    start = found.start()
    end = text.index(";", start)
    instance = text[start:end]
    changed, count = re.subn(rf"\.{pin}\([^)]*\)", f".{pin}({value})", instance)
    if count != 1:
        raise Failure(f"cannot find pin {pin} of {flop}")
    target.write_text(text[:start] + changed + text[end:])
    say(f"self-test: {flop}/{pin} tied to {value} in {target.relative_to(ROOT)}")


def self_test(design):
    work = BUILD / "self_test"
    work.mkdir(parents=True, exist_ok=True)
    results = []
    results.append(expect_failure("a database that does not exist",
                                  lambda: check(work / "missing.odb", work / "missing")))
    good = work / "good"
    good.mkdir(exist_ok=True)
    netlist = write_netlist(design, good)
    models = write_models(good)
    chains = trace_chains(Netlist(netlist, port_directions(models)))

    # Hold one flop of chain 3 in reset and take one flop of chain 6 off its shift input, which the trace
    # cannot see, so only the simulation can catch them.
    stuck = work / "stuck.v"
    damage(netlist, stuck, chains[3]["flops"][chains[3]["length"] // 2], "RESET_B", "1'b0")
    damage(stuck, stuck, chains[6]["flops"][chains[6]["length"] // 3], "SCE", "1'b0")
    results.append(expect_failure("chain 3 stuck in reset and chain 6 capturing its data input",
                                  lambda: check(stuck, work / "stuck")))
    log = (work / "stuck" / "simulation.log").read_text() if (work / "stuck" / "simulation.log").is_file() else ""
    named = re.findall(r"FAIL chain (\d)", log)
    say(f"self-test: the simulation failed chains {', '.join(named) or 'none'}")
    results.append(named == ["3", "6"])

    # Cut chain 5 by tying one shift input low
    cut = work / "cut.v"
    damage(netlist, cut, chains[5]["flops"][10], "SCD", "1'b0")
    results.append(expect_failure("chain 5 cut at its eleventh flop", lambda: check(cut, work / "cut")))
    if not all(results):
        say("self-test: FAIL, a damaged input passed")
        return 1
    say("self-test: PASS, every damaged input failed")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of the layout netlist")
    parser.add_argument("design", nargs="?", default=os.environ.get("SCAN_DESIGN", str(DEFAULT_DESIGN)),
                        help="database (.odb) or netlist (.v)")
    parser.add_argument("--self-test", action="store_true", help="run on damaged copies and expect failures")
    arguments = parser.parse_args()
    design = Path(arguments.design).absolute()
    try:
        if arguments.self_test:
            return self_test(design)
        check(design, BUILD)
    except Failure as failure:
        say(f"FAIL {failure}")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
