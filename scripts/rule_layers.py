"""Routed length by layer of every net with a non-default rule in a DEF: the upper fabric_clk tree on its double
rule (specification, Clock tree plan). make signoff runs it on each revision's final DEF as a report.

It reads the NETS section's ROUTED and NEW wire segments; vias and patches are not counted.
"""
import re
import sys

# A wire of a non-default width gives each point an extension as a third value
SEGMENT = re.compile(r"(?:ROUTED|NEW) (\w+)(?: TAPER)? \( (\d+) (\d+)(?: \d+)? \) \( (\S+) (\S+)(?: \d+)? \)")


def rule_layers(path):
    lengths = {}
    in_nets = False
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS"):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            start = re.match(r"\s*- (\S+) ", line)
            if start:
                current = start.group(1) if "NONDEFAULTRULE" in line else None
                if current:
                    lengths[current] = {}
                continue
            if current is None:
                continue
            segment = SEGMENT.search(line)
            if segment:
                layer, x1, y1, x2, y2 = segment.groups()
                x1, y1 = int(x1), int(y1)
                x2 = x1 if x2 == "*" else int(x2)
                y2 = y1 if y2 == "*" else int(y2)
                lengths[current][layer] = lengths[current].get(layer, 0) + (abs(x2 - x1) + abs(y2 - y1)) / 1000
    if not in_nets:
        sys.exit(f"rule_layers: FAIL no NETS section in {path}")
    return lengths


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: rule_layers.py DEF")
    lengths = rule_layers(sys.argv[1])
    if not lengths:
        sys.exit("rule_layers: FAIL no net with a non-default rule")
    total = {}
    for net, layers in sorted(lengths.items()):
        print(net, " ".join(f"{layer} {length:.0f}" for layer, length in sorted(layers.items())))
        for layer, length in layers.items():
            total[layer] = total.get(layer, 0) + length
    print("total", " ".join(f"{layer} {length:.0f}" for layer, length in sorted(total.items())))


if __name__ == "__main__":
    main()
