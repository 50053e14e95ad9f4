# Workload power by cell kind and unit

import argparse
import csv
import json
import os
import sys
from collections import defaultdict

from cell_units import SPARES, UNITS, read_dump, spread_units, unit_by_name

# Kinds in report order: the clock network, the registers, the spares, the SRAMs, logic and buffers, the rest
KINDS = ["clock tree buffers", "SRAM clock buffers", "clock sink buffers", "clock gates", "spare clock gates",
         "spare clock leaves", "register clock pins", "registers", "spare flops", "other spares", "SRAMs", "logic",
         "hold buffers", "repair buffers", "port buffers", "channel buffers", "fanout splits", "SRAM output buffers",
         "antenna buffers", "tie cells", "antenna diodes", "taps", "fill"]
TABLE_KINDS = set(KINDS) - {"register clock pins", "registers"} | {"flops"}
UNIT_NAMES = [label.split(":")[0] for _, label, _ in UNITS] + ["spare cells", "no unit", "not drawn"]

# The parts are sign-off's own figures, and the timer here reads sign-off's views and activity, so every
# comparison holds but for rounding
ROUNDING = 1e-6

failures = []


def say(message):
    print(f"power_breakdown: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    failures.append(message)


def fail_now(message):
    say(f"FAIL {message}")
    sys.exit(1)


def watts(text, where):
    try:
        return float(text)
    except ValueError:
        fail_now(f"{where}: '{text}' is not a number")


# Read a table with a fixed header, one row per instance
def read_table(path, header):
    if not os.path.isfile(path):
        fail_now(f"{path} does not exist")
    rows = {}
    with open(path) as handle:
        first = handle.readline().rstrip("\n").split("\t")
        if first != header:
            fail_now(f"{path} starts with {first}, not {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header) or not fields[0]:
                fail_now(f"{path}:{number} unparsed: '{line.rstrip()}'")
            if fields[0] in rows:
                fail_now(f"{path}:{number} repeats {fields[0]}")
            rows[fields[0]] = fields[1:]
    if not rows:
        fail_now(f"{path} holds no instance")
    return rows


def milliwatts(values):
    return [1e3 * value for value in values]


def table(title, names, sums, counts, total):
    lines = [title, f"{'':24s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>9s} "
             f"{'share':>6s}"]
    for name in names + ["total"]:
        values = milliwatts(sums[name])
        lines.append(f"{name:24s} {counts[name]:7d} {values[0]:9.4f} {values[1]:9.4f} {values[2]:9.4f} "
                     f"{sum(values):9.4f} {100 * sum(values) / total:5.1f}%")
    return lines


parser = argparse.ArgumentParser(description="Power on the workload by cell kind and by unit")
parser.add_argument("--signoff", required=True, help="sign-off folder of one layout")
parser.add_argument("--kinds", required=True, help="instance table of scripts/clock_power_split.tcl")
parser.add_argument("--layout", required=True, help="layout dump of scripts/picture_dump.tcl")
parser.add_argument("--out", required=True, help="folder for power_breakdown.txt and power_breakdown.csv")
arguments = parser.parse_args()

# Read the sign-off figures and groups
report_path = os.path.join(arguments.signoff, "report.json")
if not os.path.isfile(report_path):
    fail_now(f"{report_path} does not exist")
with open(report_path) as handle:
    figures = json.load(handle).get("figures", {})
for figure in ["power_mw", "clock_power_mw"]:
    if not isinstance(figures.get(figure), (int, float)):
        fail_now(f"{report_path} has no figure {figure}")
power_mw = figures["power_mw"]
say(f"{report_path}: power_mw {power_mw:.4f}, clock_power_mw {figures['clock_power_mw']:.4f}")

clocks_path = os.path.join(arguments.signoff, "power", "clocks.log")
if not os.path.isfile(clocks_path):
    fail_now(f"{clocks_path} does not exist")
groups = {}
with open(clocks_path) as handle:
    for number, line in enumerate(handle, 1):
        fields = line.split()
        if len(fields) == 3 and fields[0] == "GROUP" and fields[1] in ("clock", "sequential"):
            groups[fields[2]] = fields[1]
        elif not (len(fields) == 4 and fields[0] == "CLOCK") and line.strip() != "SCRIPT FINISHED":
            fail_now(f"{clocks_path}:{number} unparsed: '{line.rstrip()}'")
say(f"{clocks_path}: {sum(group == 'clock' for group in groups.values())} clock cells, "
    f"{sum(group == 'sequential' for group in groups.values())} registers and SRAMs")

tsv_path = os.path.join(arguments.signoff, "power", "instances.tsv")
signoff_rows = read_table(tsv_path, ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"])
power = {}
unbalanced = []
for name, (_, *values) in signoff_rows.items():
    internal, switching, leakage, total = (watts(value, f"{tsv_path} {name}") for value in values)
    if abs(internal + switching + leakage - total) > ROUNDING * abs(total) + 1e-15:
        unbalanced.append(name)
    power[name] = (internal, switching, leakage)
if unbalanced:
    fail(f"the parts of {len(unbalanced)} instances of {tsv_path} do not add up to their total, "
         f"the first {unbalanced[:3]}")
say(f"{tsv_path}: {len(power)} instances, {1e3 * sum(sum(parts) for parts in power.values()):.4f} mW")

kinds_rows = read_table(arguments.kinds, ["instance", "kind", "internal_w", "switching_w", "leakage_w",
                                          "clock_internal_w"])
say(f"{arguments.kinds}: {len(kinds_rows)} instances")

# Hold the two tables to the same instances, and the timer of the kinds to the sign-off figures
missing = [name for name in kinds_rows if name not in power]
extra = [name for name in power if name not in kinds_rows]
if missing:
    fail(f"{len(missing)} instances of the layout have no row in {tsv_path}, the first {missing[:3]}")
if extra:
    fail(f"{len(extra)} rows of {tsv_path} name no instance of the layout, the first {extra[:3]}")
ungrouped = [name for name in groups if name not in kinds_rows]
if ungrouped:
    fail(f"{len(ungrouped)} instances of {clocks_path} are not in the layout, the first {ungrouped[:3]}")
disagreed = []
for name, (kind, *values) in kinds_rows.items():
    if kind not in TABLE_KINDS:
        fail_now(f"{arguments.kinds}: {name} has the unknown kind '{kind}'")
    if name not in power:
        continue
    timer = [watts(value, f"{arguments.kinds} {name}") for value in values[:3]]
    if any(abs(ours - theirs) > ROUNDING * abs(theirs) + 1e-15 for ours, theirs in zip(timer, power[name])):
        disagreed.append(name)
if disagreed:
    fail(f"the timer gives other power than {tsv_path} for {len(disagreed)} instances, the first {disagreed[:3]}")
else:
    say(f"the timer agrees with {tsv_path} on each of the {len(kinds_rows) - len(missing)} instances in both")

# Give each instance its unit: cells as the layout picture does, SRAMs by name, fill and the rest not drawn.
# The dump keeps the database's escapes in names, which the sign-off tables leave out.
if not os.path.isfile(arguments.layout):
    fail_now(f"{arguments.layout} does not exist")
records = read_dump(arguments.layout)
if not records["cell"] or not records["net"]:
    fail_now(f"{arguments.layout} holds no cell or no net, so it is not a layout dump")
names = [fields[0].replace("\\", "") for fields in records["cell"]]
drawn = set(names)
# Keep the spare clock gates with the tree, since their enables on the scan nets would draw them into any unit
cells = {name: None for name in names if not name.startswith(SPARES[0])
         and (name not in kinds_rows or kinds_rows[name][0] != "spare clock gates")}
nets = [[member.replace("\\", "") for member in fields] for fields in records["net"]]
unit_of, named, rounds, frontier = spread_units(cells, nets)
say(f"{arguments.layout}: {named} cells named by unit, {len(unit_of) - named} more given one in {rounds} rounds, "
    f"{len(frontier)} without")
units = {}
for name, (kind, *_) in kinds_rows.items():
    if name in unit_of:
        units[name] = UNIT_NAMES[unit_of[name]]
    elif name.startswith(SPARES[0]) and name in drawn:
        units[name] = "spare cells"
    elif name in drawn:
        units[name] = "no unit"
    elif kind == "SRAMs" and unit_by_name(name) is not None:
        units[name] = UNIT_NAMES[unit_by_name(name)]
    else:
        units[name] = "not drawn"
undrawn = defaultdict(int)
for name, unit in units.items():
    if unit == "not drawn":
        undrawn[kinds_rows[name][0]] += 1
say("not drawn: " + (", ".join(f"{count} {kind}" for kind, count in sorted(undrawn.items())) or "none"))

# Add each instance's figures to its kind and unit; a register's clock pins apart from the rest
sums = defaultdict(lambda: [0.0, 0.0, 0.0])
counts = defaultdict(int)
clock_pins = defaultdict(float)
below = []


def add(kind, unit, values, count=1):
    for key in (kind, unit, (kind, unit), "total"):
        sums[key] = [a + b for a, b in zip(sums[key], values)]
        counts[key] += count


for name, (kind, *values) in kinds_rows.items():
    if name not in power:
        continue
    internal, switching, leakage = power[name]
    clock_internal = watts(values[3], f"{arguments.kinds} {name}")
    unit = units[name]
    if kind == "flops" and clock_internal > internal:
        below.append(clock_internal - internal)
    if groups.get(name) == "sequential":
        clock_pins[kind] += clock_internal
    if kind == "flops":
        add("register clock pins", unit, [clock_internal, 0.0, 0.0], 0)
        add("registers", unit, [internal - clock_internal, switching, leakage])
    else:
        add(kind, unit, [internal, switching, leakage])
say(f"{len(below)} registers give more internal power with only the clock pins toggling than in all, "
    f"{1e6 * sum(below):.4f} uW together, which the registers' row takes off")

total_mw = 1e3 * sum(sums["total"])
difference = total_mw - power_mw
say(f"the kinds add up to {total_mw:.4f} mW, report.json gives {power_mw:.4f} mW "
    f"({1e3 * difference:+.4f} uW)")
if abs(difference) > ROUNDING * power_mw:
    fail(f"the parts add up to {total_mw:.4f} mW, not to power_mw {power_mw:.4f} mW")

# Hold sign-off's clock group to its figure
clock_group = defaultdict(float)
for name, group in groups.items():
    if group == "clock" and name in power:
        clock_group[kinds_rows[name][0]] += 1e3 * sum(power[name])
clock_mw = sum(clock_group.values())
if abs(clock_mw - figures["clock_power_mw"]) > ROUNDING * figures["clock_power_mw"]:
    fail(f"the clock group adds up to {clock_mw:.4f} mW, not to clock_power_mw {figures['clock_power_mw']:.4f} mW")

# Write the report and the table
kinds = [kind for kind in KINDS if kind in sums]
unit_names = [unit for unit in UNIT_NAMES if unit in sums]
lines = [f"Power on the workload of {os.path.abspath(arguments.signoff)}",
         f"power_mw {power_mw:.4f}, the kinds add up to {total_mw:.4f} mW ({1e3 * difference:+.4f} uW); "
         f"figures in mW",
         "power_mw is the sum of the instances, so the clock port nets, which no instance drives, are outside it "
         "(power.log gives them).", ""]
lines += table("By kind", kinds, sums, counts, total_mw)
leakage_mw = 1e3 * sums["total"][2]
lines += ["", f"Leakage is {leakage_mw:.4f} mW of the total, the leakage column.",
          "Internal power with only the clock pins toggling: " + ", ".join(
              f"{label} {1e3 * clock_pins[kind]:.4f}" for kind, label in
              [("flops", "registers"), ("spare flops", "spare flops"), ("SRAMs", "SRAMs")]),
          f"Sign-off's clock group, clock_power_mw {figures['clock_power_mw']:.4f}: " + ", ".join(
              f"{kind} {value:.4f}" for kind, value in sorted(clock_group.items(), key=lambda item: -item[1]))]

# A spare gate that passes no clock in sign-off's mode is outside its clock group, though its clock pin still draws
spare_gates = [name for name, (kind, *_) in kinds_rows.items() if kind == "spare clock gates" and name in power]
if spare_gates:
    open_gates = [name for name in spare_gates if groups.get(name) == "clock"]
    lines.append(f"Spare clock gates: {len(spare_gates)} cells, "
                 f"{1e3 * sum(sum(power[name]) for name in spare_gates):.4f} mW. {len(open_gates)} pass a clock in "
                 f"sign-off's mode and count in its clock group ({clock_group.get('spare clock gates', 0.0):.4f} mW), "
                 f"and the other {len(spare_gates) - len(open_gates)} count in power_mw alone.")
lines.append("")
lines += table("By unit", unit_names, sums, counts, total_mw)
lines += ["", "Units: " + "; ".join(label for _, label, _ in UNITS) + "; spare cells: every spare_* instance; "
          "no unit: cells that no signal net ties to a unit (the clock tree); not drawn: fill, which the picture "
          "leaves out. SRAMs take the unit of their name.", "", "Total power by kind and unit"]
widths = [max(len(unit), 9) for unit in unit_names]
lines.append(f"{'':24s} " + " ".join(f"{unit:>{width}s}" for unit, width in zip(unit_names, widths)))
for kind in kinds:
    lines.append(f"{kind:24s} " + " ".join(f"{1e3 * sum(sums.get((kind, unit), [0.0])):{width}.4f}"
                                            for unit, width in zip(unit_names, widths)))
os.makedirs(arguments.out, exist_ok=True)
text_path = os.path.join(arguments.out, "power_breakdown.txt")
with open(text_path, "w") as handle:
    handle.write("\n".join(lines) + "\n")
csv_path = os.path.join(arguments.out, "power_breakdown.csv")
with open(csv_path, "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["kind", "unit", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw"])
    for kind in kinds:
        for unit in unit_names:
            if (kind, unit) in sums:
                values = milliwatts(sums[(kind, unit)])
                writer.writerow([kind, unit, counts[(kind, unit)], *(f"{value:.6f}" for value in values),
                                 f"{sum(values):.6f}"])
print("\n".join(lines))
say(f"wrote {text_path} and {csv_path}")
if failures:
    say(f"FAIL, {len(failures)} checks failed")
    sys.exit(1)
say("PASS, the parts add up to power_mw")
