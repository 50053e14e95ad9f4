#!/usr/bin/env python3
"""Cell count by unit"""

import argparse
import json
import re
import sys


def read_units(specification):
    text = open(specification).read()
    table = re.search(r"\n   \* - Unit\n(.*?)\n\n", text, re.S)
    if not table:
        sys.exit("unit_cells: no unit table in " + specification)
    units = []
    for row in re.split(r"\n   \* - ", table.group(1))[1:]:
        columns = [column.strip() for column in re.split(r"\n     - ", row)]
        modules = re.findall(r"``(\w+)``", columns[1])
        budget = int(re.match(r"[\d,]+", columns[4]).group(0).replace(",", ""))
        units.append((columns[0], modules, budget))
    return units


def read_areas(liberty):
    text = open(liberty).read()
    return {name: float(value) for name, value in re.findall(r"cell \(\"?(\w+)\"?\) \{\s*area : ([\d.]+)", text)}


def is_logic(cell_type):
    return cell_type.startswith("sg13g2_") and not re.match(r"sg13g2_(buf_|tiehi|tielo)", cell_type)


def main():
    parser = argparse.ArgumentParser(description="Cell count by unit")
    parser.add_argument("statistics", help="stat -json of the hierarchical netlist")
    parser.add_argument("liberty", help="cell library for the areas")
    parser.add_argument("--units", metavar="SPECIFICATION", help="print the cells of each unit in its table")
    parser.add_argument("--modules", metavar="LISTING", help="write the logic area of each module")
    arguments = parser.parse_args()
    if not arguments.units and not arguments.modules:
        parser.error("give --units, --modules or both")
    statistics = json.load(open(arguments.statistics))
    units = read_units(arguments.units) if arguments.units else []
    cell_area = read_areas(arguments.liberty)
    modules = {name.lstrip("\\"): data for name, data in statistics["modules"].items()}
    unit_of = {module: unit for unit, names, budget in units for module in names}
    top_unit = "Top level and clusters"

    cells = {unit: 0 for unit, names, budget in units}
    cells[top_unit] = 0
    area = dict.fromkeys(cells, 0.0)
    module_area = {}
    totals = {"cells": 0, "logic": 0, "flops": 0, "gates": 0, "area": 0.0}

    # walk the hierarchy, charging each module to itself or its nearest listed ancestor
    def walk(name, count, unit):
        data = modules[name]
        unit = unit_of.get(name.split("$")[0], unit)
        for cell_type, number in data["num_cells_by_type"].items():
            if cell_type in modules:
                walk(cell_type, count * number, unit)
                continue
            totals["cells"] += count * number
            if is_logic(cell_type):
                cells[unit] += count * number
                area[unit] += count * number * cell_area[cell_type]
                module = name.split("$")[0]
                module_area[module] = module_area.get(module, 0.0) + count * number * cell_area[cell_type]
                totals["logic"] += count * number
            if cell_type.startswith("sg13g2_dfrbpq"):
                totals["flops"] += count * number
            if cell_type.startswith("sg13g2_slgcp"):
                totals["gates"] += count * number

    top = statistics["invocation"].split("-top")[-1].split()[0]
    walk(top, 1, top_unit)
    totals["area"] = sum(area.values())

    if arguments.units:
        print(f"{'Unit':<40} {'Budget':>8} {'Cells':>8} {'Area um2':>11}")
        for unit, names, budget in units:
            print(f"{unit:<40} {budget:>8,} {cells[unit]:>8,} {area[unit]:>11,.0f}")
        print(f"{top_unit:<40} {'':>8} {cells[top_unit]:>8,} {area[top_unit]:>11,.0f}")
        print(f"{'Total, buffers and ties aside':<40} {sum(b for u, n, b in units):>8,} {totals['logic']:>8,} {totals['area']:>11,.0f}")
        print(f"all cells {totals['cells']}, flops {totals['flops']}, clock gates {totals['gates']}")

    # list the area of each module for the floorplan
    if arguments.modules:
        with open(arguments.modules, "w") as listing:
            for module, value in sorted(module_area.items(), key=lambda item: -item[1]):
                listing.write(f"{module} {value:.1f}\n")


if __name__ == "__main__":
    main()
