# Kit layer map

import os
from pathlib import Path


def read_layer_map():
    """Return the kit's stream map path and its (name, (layer, datatype)) entries in file order."""
    if "PDK_ROOT" not in os.environ:
        raise ValueError("PDK_ROOT is not set")
    path = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map"
    if not path.is_file():
        raise ValueError(f"missing the kit's layer map {path}")
    entries = []
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 4 or line.startswith("#"):
            continue

        # NAME rows carry the layer as NAME/PURPOSE in their second field
        name = fields[1].split("/")[0] if fields[0] == "NAME" else fields[0]
        entries.append((name, (int(fields[2]), int(fields[3]))))
    return path, entries
