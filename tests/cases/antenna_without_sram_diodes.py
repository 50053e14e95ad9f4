#!/usr/bin/env python3
"""Write a copy of a final GDS without the antenna diodes that the flow put beside the SRAM inputs.

The diodes are found by name (sram_diode_N) and place in the layout's DEF; in the GDS each is the instance of
sg13g2_antennanp whose cell outline (1.44 x 3.78 um, as the LEF gives it), placed by the instance, starts at that
place. Every one must be found. On this copy the GDS antenna
check (scripts/antenna_gds.py) is expected to fail where a net reaches its SRAM pin from above the pin's metal.
Usage: antenna_without_sram_diodes.py FINAL_DEF FINAL_GDS OUT_GDS
"""

import re
import sys

import klayout.db as db


def main():
    def_path, gds_path, out_path = sys.argv[1:4]
    with open(def_path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        sys.exit("antenna_without_sram_diodes: no UNITS in " + def_path)
    scale = int(units.group(1))
    places = {}
    for name, x, y in re.findall(r"-\s+(sram_diode_\d+)\s+sg13g2_antennanp\s+\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                 text):
        places[(int(x) * 1000 // scale, int(y) * 1000 // scale)] = name
    if not places:
        sys.exit("antenna_without_sram_diodes: no sram_diode_N in " + def_path)
    layout = db.Layout()
    layout.read(gds_path)
    if layout.dbu != 0.001:
        sys.exit(f"antenna_without_sram_diodes: database unit {layout.dbu}, not 0.001")
    top = layout.top_cell()
    doomed = []
    for inst in top.each_inst():
        if inst.cell.name != "sg13g2_antennanp":
            continue
        box = inst.cplx_trans * db.Box(0, 0, 1440, 3780)
        if (box.left, box.bottom) in places:
            doomed.append(inst)
    if len(doomed) != len(places):
        sys.exit(f"antenna_without_sram_diodes: {len(doomed)} instances found for {len(places)} diodes")
    for inst in doomed:
        inst.delete()
    layout.write(out_path)
    print(f"antenna_without_sram_diodes: {len(doomed)} SRAM diodes removed, {out_path} written")


if __name__ == "__main__":
    main()
