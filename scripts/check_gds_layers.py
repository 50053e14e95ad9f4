#!/usr/bin/env python3
# TopMetal2 check of the GDS

import argparse
import os
import sys
from pathlib import Path

import klayout.db as db

from kit_layers import read_layer_map

ROOT = Path(__file__).resolve().parents[1]
DEFAULT_GDS = ROOT / "build/flow/palette_ep/6_final.gds"
BUILD = ROOT / "build/checks/gds"
TOP_CELL = "palette_ep"

# The kit's TM2.bR: lines wider than 5 um with a parallel run over 50 um keep 5 um apart
WIDE_LINE = 5.0
PARALLEL_RUN = 50.0
WIDE_SPACE = 5.0


class Failure(Exception):
    pass


def say(message):
    print(f"check_gds_layers: {message}", flush=True)


def layer_map():
    try:
        path, entries = read_layer_map()
    except ValueError as error:
        raise Failure(str(error))
    layers = {}
    for name, pair in entries:
        layers.setdefault(name, set()).add(pair)
    for name in ("TopMetal1", "TopMetal2", "TopVia2"):
        if name not in layers:
            raise Failure(f"{path} does not map {name}")
    return path, layers


def shapes_on(layout, top, pairs):
    count = 0
    for layer, datatype in sorted(pairs):
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            count += 1
            shapes.next()
    return count


def check(gds):
    say(f"reading {gds}")
    if not gds.is_file():
        raise Failure(f"{gds} does not exist")
    map_path, layers = layer_map()
    top_metal2 = sorted(layers["TopMetal2"])
    say(f"TopMetal2 is {', '.join(f'{l}/{d}' for l, d in top_metal2)} in {map_path}")
    layout = db.Layout()
    try:
        layout.read(str(gds))
    except RuntimeError as error:
        raise Failure(f"cannot read {gds}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP_CELL]:
        raise Failure(f"the top cells are {tops}, not {TOP_CELL}")
    top = layout.top_cell()
    failures = []

    # The grid's TopMetal1 straps must be there, or the file or the map is not the one expected
    top_metal1 = shapes_on(layout, top, layers["TopMetal1"])
    say(f"TopMetal1 holds {top_metal1} shapes")
    if top_metal1 == 0:
        failures.append("no TopMetal1 at all, so this is not the block's GDS or the map is wrong")

    # Count every shape on TopMetal2 and on the via up to it
    for name in ("TopMetal2", "TopVia2"):
        count = shapes_on(layout, top, layers[name])
        say(f"{name} holds {count} shapes")
        if count:
            failures.append(f"{name} holds {count} shapes and belongs to the chip")

    # Measure TM2.bR on the drawn TopMetal2
    drawing = db.Region()
    for layer, datatype in layers["TopMetal2"]:
        index = layout.find_layer(layer, datatype)
        if index is not None and datatype == 0:
            drawing.insert(top.begin_shapes_rec(index))
    drawing.merge()
    dbu = layout.dbu
    half = round(WIDE_LINE / 2 / dbu)
    wide = drawing.sized(-half).sized(half)
    # Check without shielding, because the wide parts lie on their own lines, whose edges would otherwise
    # shield every neighbour and hide the violation.
    pairs = drawing.separation_check(wide, round(WIDE_SPACE / dbu), False, db.Region.Projection, None,
                                     round(PARALLEL_RUN / dbu) + 1, None, False)
    closest = min((pair.distance() * dbu for pair in pairs.each()), default=None)
    say(f"TM2.bR: {drawing.count()} TopMetal2 polygons, {wide.count()} parts wider than {WIDE_LINE:g} um, "
        f"{pairs.count()} edge pairs under {WIDE_SPACE:g} um beside them over more than {PARALLEL_RUN:g} um"
        + (f", closest {closest:.3f} um" if closest is not None else ""))
    if pairs.count():
        failures.append(f"TM2.bR broken at {pairs.count()} edge pairs, closest {closest:.3f} um")

    if failures:
        raise Failure("; ".join(failures))


# Self-test on damaged copies

def damaged_copy(source, target, rectangles):
    layout = db.Layout()
    layout.read(str(source))
    top = layout.top_cell()
    index = layout.layer(134, 0)
    for box in rectangles:
        top.shapes(index).insert(db.DBox(*box))
    layout.write(str(target))
    say(f"self-test: wrote {target.relative_to(ROOT)} with {len(rectangles)} TopMetal2 rectangles")


def expect(label, gds, wanted):
    say(f"self-test: {label}")
    try:
        check(gds)
    except Failure as failure:
        message = str(failure)
        missing = [text for text in wanted if text not in message]
        if missing:
            say(f"self-test: MISSED, the failure does not say {missing}")
            return False
        say(f"self-test: failed as expected: {message}")
        return True
    say(f"self-test: MISSED, {label} passed")
    return False


def self_test(gds):
    BUILD.mkdir(parents=True, exist_ok=True)
    results = [expect("a GDS that does not exist", BUILD / "missing.gds", ["does not exist"])]
    strap = BUILD / "strap.gds"
    damaged_copy(gds, strap, [(200.0, 200.0, 210.0, 210.0)])
    results.append(expect("one TopMetal2 rectangle", strap, ["TopMetal2 holds 1 shapes"]))
    close = BUILD / "close_lines.gds"
    damaged_copy(gds, close, [(300.0, 300.0, 308.0, 420.0), (311.0, 300.0, 314.0, 420.0)])
    results.append(expect("an 8 um and a 3 um line 3 um apart over 120 um", close,
                          ["TopMetal2 holds 2 shapes", "TM2.bR broken at 1 edge pairs", "closest 3.000 um"]))
    apart = BUILD / "spaced_lines.gds"
    damaged_copy(gds, apart, [(300.0, 300.0, 308.0, 420.0), (313.0, 300.0, 321.0, 420.0),
                              (400.0, 300.0, 408.0, 340.0), (410.0, 300.0, 418.0, 340.0),
                              (500.0, 300.0, 504.0, 420.0), (507.0, 300.0, 511.0, 420.0)])
    results.append(expect("8 um lines 5 um apart, 8 um lines 2 um apart over 40 um, 4 um lines 3 um apart", apart,
                          ["TopMetal2 holds 6 shapes"]))
    try:
        check(apart)
    except Failure as failure:
        if "TM2.bR" in str(failure):
            say("self-test: MISSED, TM2.bR failed on lines that keep the rule")
            results.append(False)
    if not all(results):
        say("self-test: FAIL, a damaged input passed or failed for the wrong reason")
        return 1
    say("self-test: PASS, every damaged input failed")
    return 0


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 check of the GDS")
    parser.add_argument("gds", nargs="?", default=os.environ.get("CHECK_GDS", str(DEFAULT_GDS)))
    parser.add_argument("--self-test", action="store_true", help="run on damaged copies and expect failures")
    arguments = parser.parse_args()
    gds = Path(arguments.gds).absolute()
    try:
        if arguments.self_test:
            return self_test(gds)
        check(gds)
    except Failure as failure:
        say(f"FAIL {failure}")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
