#!/usr/bin/env python3
# GDS layers that a stepping changes

import argparse
import os
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "scripts"))
from kit_layers import read_layer_map  # noqa: E402

TOP_CELL = "palette_ep"
ALLOWED = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4"}
DRAWING = 0


def say(message):
    print(f"stepping_layers: {message}", flush=True)


def layer_names():
    try:
        _path, entries = read_layer_map()
    except ValueError as error:
        raise SystemExit(f"stepping_layers: {error}")
    names = {}
    for name, pair in entries:
        names.setdefault(pair, name)
    return names


def read(path):
    layout = db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP_CELL]:
        raise SystemExit(f"stepping_layers: the top cells of {path} are {tops}, not {TOP_CELL}")
    return layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="GDS of the base layout")
    parser.add_argument("stepping", help="GDS of the stepping")
    parser.add_argument("--out", required=True, help="list of the changed layers")
    arguments = parser.parse_args()

    names = layer_names()
    say(f"reading {arguments.base} and {arguments.stepping}")
    base = read(arguments.base)
    stepping = read(arguments.stepping)
    pairs = sorted({(info.layer, info.datatype) for layout in (base, stepping) for info in layout.layer_infos()})

    # Compare each layer flat, in deep mode so that the cells are compared once
    store = db.DeepShapeStore()
    store.threads = int(os.environ.get("THREADS", "2"))
    changed = []
    for layer, datatype in pairs:
        regions = []
        for layout in (base, stepping):
            index = layout.find_layer(layer, datatype)
            top = layout.top_cell()
            regions.append(db.Region(top.begin_shapes_rec(index), store) if index is not None else db.Region())
        difference = regions[0] ^ regions[1]
        count = difference.count()
        name = names.get((layer, datatype), "unnamed")
        if count:
            area = difference.area() * base.dbu ** 2
            changed.append((layer, datatype, name, count, area))
            say(f"{layer}/{datatype} ({name}) differs: {count} polygons, {area:.3f} um2")

    lines = [f"{layer}/{datatype} {name} {count} {area:.3f}" for layer, datatype, name, count, area in changed]
    Path(arguments.out).write_text("".join(f"{line}\n" for line in lines))
    say(f"{len(changed)} of {len(pairs)} layers differ, listed in {arguments.out}")

    # Only drawn metal and via layers up to Metal5 may change
    outside = [f"{layer}/{datatype} ({name})" for layer, datatype, name, _count, _area in changed
               if name not in ALLOWED or datatype != DRAWING]
    if outside:
        say("FAIL: layers outside Metal1 to Metal5 and Via1 to Via4 drawing changed: " + ", ".join(outside))
        sys.exit(1)
    say("PASS: only drawn metal and via layers up to Metal5 changed")


if __name__ == "__main__":
    main()
