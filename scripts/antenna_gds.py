#!/usr/bin/env python3
"""Antenna ratios measured on a GDS, with the metal and gates inside the SRAMs.

Sign-off's antenna check is check_antennas on the routed database, which sees an SRAM input only through its LEF
figures, and the kit's own antenna deck counts the diffusion of a driver or diode on a net at every metal, even
where only a higher metal joins it. This check runs the kit's antenna deck (rules 7.1 Ant.a to Ant.i) read
strictly: a diffusion of more than 0.16 um2 protects a gate only from the metal level at which it joins the gate's
net, so each metal level below counts in full against the gate area. The strict deck is written at run time from
the kit's deck into the output folder, and each of its three edits must match exactly once.

A gate whose cumulative metal ratio (Ant.b) lies over the limit but within the allowance given with this strict
reading (220 against 200) is printed as standing; a larger ratio, any via ratio over its limit (Ant.d) and any
item of the other rules fail. An unread report, an unparsed item or a deck that does not finish fail too.

Usage: antenna_gds.py --gds FILE --top CELL --out DIR [--threads N] [--timeout SECONDS]
"""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

# The cumulative ratio that each Ant.b and Ant.d category compares, by the deck's own names
METAL_RATIOS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
                "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
VIA_RATIOS = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
              "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}
METAL_LIMIT = 200.0
METAL_STANDING = 220.0

# The edits that make the kit's deck strict: no diode flag, the diffusion handed to each level's evaluation, and a
# level counted only while no diffusion joins the gate's net at or below it
EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
]


def fail(message):
    print(f"antenna_gds: FAIL {message}")
    sys.exit(1)


def write_deck(out_dir):
    deck_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc",
                            "rule_decks")
    with open(os.path.join(deck_dir, "antenna.drc")) as handle:
        text = handle.read()
    for old, new in EDITS:
        if text.count(old) != 1:
            fail(f"the kit's antenna deck holds '{old}' {text.count(old)} times, not once")
        text = text.replace(old, new)
    text, count = re.subn(r"^ *script_dir = .*$", f"script_dir = '{deck_dir}'", text, flags=re.M)
    if count != 1:
        fail(f"the kit's antenna deck sets script_dir {count} times, not once")
    path = os.path.join(out_dir, "strict_antenna.drc")
    with open(path, "w") as handle:
        handle.write(text)
    return path


def run_deck(deck, args, report, log):
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}", "-rd",
               f"topcell={args.top}", "-rd", f"report={report}", "-rd", f"log={log}", "-rd",
               f"threads={args.threads}"]
    print("antenna_gds: " + " ".join(command), flush=True)
    with open(os.path.join(args.out, "klayout.log"), "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            fail(f"the deck did not finish in {args.timeout} s")
    if result.returncode != 0:
        fail(f"klayout exited with {result.returncode}, see {output.name}")
    if not os.path.exists(report):
        fail(f"the deck wrote no report {report}")


def read_items(report):
    """Return (category, cell, bbox text, values dict) for each item of the report."""
    root = ElementTree.parse(report).getroot()
    if root.tag != "report-database":
        fail(f"{report} is no report database")
    items = root.find("items")
    if items is None:
        fail(f"{report} has no items section")
    found = []
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or ""
        shape = None
        values = {}
        for value in item.iter("value"):
            text = value.text or ""
            match = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif re.match(r"(polygon|box): ", text):
                shape = text
            else:
                fail(f"unparsed value '{text}' in an item of {category}")
        if not category or shape is None:
            fail(f"an item without category or shape in {report}")
        found.append((category, cell, shape, values))
    return found


def bbox(shape):
    points = [tuple(float(n) for n in pair.split(",")) for pair in re.findall(r"-?[\d.]+,-?[\d.]+", shape)]
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return f"({min(xs):.2f}, {min(ys):.2f}) to ({max(xs):.2f}, {max(ys):.2f})"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=7200)
    args = parser.parse_args()
    if not os.path.exists(args.gds):
        fail(f"no GDS {args.gds}")
    os.makedirs(args.out, exist_ok=True)
    report = os.path.abspath(os.path.join(args.out, "antenna.lyrdb"))
    log = os.path.abspath(os.path.join(args.out, "deck.log"))
    for stale in (report, log):
        if os.path.exists(stale):
            os.remove(stale)
    run_deck(write_deck(args.out), args, report, log)

    # The worst metal ratio of each gate over the limit, the rest of the items by rule
    gates = {}
    others = []
    for category, cell, shape, values in read_items(report):
        kind, _, level = category.partition("_")
        if kind == "Ant.b":
            if level not in METAL_RATIOS or METAL_RATIOS[level] not in values:
                fail(f"no ratio for {category} in an item at {shape}")
            ratio = values[METAL_RATIOS[level]]
            key = (cell, shape)
            if key not in gates or ratio > gates[key][0]:
                gates[key] = (ratio, level)
        elif kind == "Ant.d" and level in VIA_RATIOS and VIA_RATIOS[level] in values:
            others.append(f"{category} {values[VIA_RATIOS[level]]:.1f} in {cell} at {bbox(shape)}")
        else:
            others.append(f"{category} in {cell} at {bbox(shape)}")

    standing = {key: value for key, value in gates.items() if value[0] <= METAL_STANDING}
    failing = {key: value for key, value in gates.items() if value[0] > METAL_STANDING}
    for label, group in (("stands", standing), ("FAIL", failing)):
        for (cell, shape), (ratio, level) in sorted(group.items(), key=lambda entry: -entry[1][0]):
            print(f"antenna_gds: {label} gate in {cell} at {bbox(shape)}: metal ratio {ratio:.1f} "
                  f"up to {level}, against {METAL_LIMIT:.0f}")
    for line in others:
        print(f"antenna_gds: FAIL {line}")
    print(f"antenna_gds: {len(gates)} gates over the metal limit of {METAL_LIMIT:.0f}, {len(standing)} of them "
          f"within {METAL_STANDING:.0f}; {len(others)} items of other rules")
    if failing or others:
        fail(f"{len(failing)} gates over {METAL_STANDING:.0f} and {len(others)} other items in {args.gds}")
    print(f"antenna_gds: PASS {args.gds}")


if __name__ == "__main__":
    main()
