# Cell units by name and by neighbours

from collections import Counter, defaultdict

# Units by register name prefix, the more specific first
UNITS = [
    ("u_front.", "u_front: ingest, history, interpolator", "#2563d9"),
    ("u_core.u_transform.", "u_core.u_transform: transform engine", "#f28500"),
    ("u_core.", "u_core: sequencer, corner turn, power, map", "#d9c000"),
    ("u_echo.", "u_echo: echo tracker and output", "#1f9e3a"),
    ("u_host.", "u_host: host interface", "#b03fc8"),
]
NO_UNIT = ("", "no unit: clock tree", "#b4b4b4")
SPARES = ("spare_", "spare cells", "#e8002a")


# Read a dump of scripts/picture_dump.tcl, its records by their first word
def read_dump(path):
    records = defaultdict(list)
    with open(path) as dump:
        for line in dump:
            fields = line.split()
            if fields:
                records[fields[0]].append(fields[1:])
    return records


def unit_by_name(name):
    for index, (prefix, _, _) in enumerate(UNITS):
        if name.startswith(prefix):
            return index
    return None


# Give every named cell its unit, then each other cell the unit most of its labelled neighbours have, one net
# away at a time. A net record is its name and then the cells on it.
def spread_units(cells, nets):
    unit_of = {}
    for name in cells:
        index = unit_by_name(name)
        if index is not None:
            unit_of[name] = index
    named = len(unit_of)
    neighbours = defaultdict(list)
    for _, *members in nets:
        for member in members:
            neighbours[member].append(members)
    frontier = set(cells) - set(unit_of)
    rounds = 0
    while True:
        votes = {}
        for name in frontier:
            count = Counter(unit_of[other] for members in neighbours[name] for other in members
                            if other in unit_of)
            if count:
                votes[name] = count.most_common(1)[0][0]
        if not votes:
            break
        unit_of.update(votes)
        frontier -= set(votes)
        rounds += 1
    return unit_of, named, rounds, frontier
