"""The global route's guides over 20 x 20 um windows of the top, by layer.

Each guide of route.guide is counted once in every gcell that it covers, and a window's figure is
the mean count per gcell over the tracks that a gcell has on that layer after the flow's capacity
adjustments (flow/tss_top/route.tcl). It is a proxy for the global router's usage, which the
router does not write out: a guide that turns or changes layer in a gcell counts there too, so a
figure above 1 is not an overflow. A reading for the run records; no flow step calls it.

The track pitches are read from the kit's technology LEF, in each layer's preferred direction, and
the shares held back from the flow's own settings, so that neither is copied here.

    python3 scripts/guide_usage.py GUIDES GCELL_DBU x1 y1 x2 y2 [x1 y1 x2 y2 ...]   (um, 1000 DBU/um)
    (TECH_LEF defaults to $FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef)
"""
import os
import re
import sys

import numpy

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
DBU = 1000
ROUTE_TCL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "tss_top", "route.tcl")


def track_pitches(lef):
    """Track pitch in DBU of each layer in its preferred direction, from the technology LEF."""
    pitches = {}
    layer = direction = None
    for line in open(lef):
        fields = line.replace(";", " ").split()
        if fields[:1] == ["LAYER"] and len(fields) == 2:
            layer, direction = fields[1], None
        elif fields[:1] == ["END"]:
            layer = None
        elif layer in LAYERS and fields[:1] == ["DIRECTION"]:
            direction = fields[1]
        elif layer in LAYERS and layer not in pitches and fields[:1] == ["PITCH"]:
            # the layer's own statement, not a PITCH inside a property's rule text
            if not all(re.fullmatch(r"[\d.]+", v) for v in fields[1:]):
                continue
            values = [float(v) for v in fields[1:]]
            if len(values) == 2 and direction is None:
                sys.exit(f"guide_usage: {layer} has two pitches and no direction before them in {lef}")
            pitch = values[1] if len(values) == 2 and direction == "HORIZONTAL" else values[0]
            pitches[layer] = pitch * DBU
    missing = [layer for layer in LAYERS if layer not in pitches]
    if missing:
        sys.exit(f"guide_usage: no pitch for {', '.join(missing)} in {lef}")
    return pitches


def held_shares(route_tcl):
    """The share of each layer's tracks that the flow holds back at the global route."""
    held = {}
    for line in open(route_tcl):
        match = re.match(r"\s*set_global_routing_layer_adjustment\s+M(\d)(?:-M(\d))?\s+([\d.]+)", line)
        if match:
            first = int(match.group(1))
            last = int(match.group(2) or first)
            for number in range(first, last + 1):
                held[f"M{number}"] = float(match.group(3))
    missing = [layer for layer in LAYERS if layer not in held]
    if missing:
        sys.exit(f"guide_usage: no capacity adjustment for {', '.join(missing)} in {route_tcl}")
    return held


def main(path, gcell, boxes):
    lef = os.environ.get("TECH_LEF", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                  "platforms", "asap7", "lef", "asap7_tech_1x_201209.lef"))
    pitch = track_pitches(lef)
    held = held_shares(ROUTE_TCL)
    guides = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) == 5 and fields[4] in LAYERS:
                guides.append((fields[4], *map(int, fields[:4])))
            elif len(fields) == 5 and fields[4] in ("M1", "M8", "M9"):
                continue
            elif len(fields) == 1 or fields in (["("], [")"]):
                continue
            else:
                sys.exit(f"guide_usage: line {number} of {path} is not read: {line.strip()[:80]}")
    if not guides:
        sys.exit(f"guide_usage: no guide on M2 to M7 in {path}")
    width = max(g[3] for g in guides) // gcell + 1
    height = max(g[4] for g in guides) // gcell + 1
    use = {layer: numpy.zeros((height, width), numpy.int32) for layer in LAYERS}
    for layer, x1, y1, x2, y2 in guides:
        use[layer][y1 // gcell:(y2 - 1) // gcell + 1, x1 // gcell:(x2 - 1) // gcell + 1] += 1
    for x1, y1, x2, y2 in boxes:
        rows = slice(int(y1 * DBU) // gcell, int(y2 * DBU) // gcell)
        columns = slice(int(x1 * DBU) // gcell, int(x2 * DBU) // gcell)
        figures = []
        for layer in LAYERS:
            tracks = gcell / pitch[layer] * (1 - held[layer])
            figures.append(f"{layer} {use[layer][rows, columns].mean() / tracks:.2f}")
        print(f"x {x1:g}-{x2:g} y {y1:g}-{y2:g} um: " + ", ".join(figures))


if __name__ == "__main__":
    if len(sys.argv) < 7 or (len(sys.argv) - 3) % 4:
        sys.exit(__doc__)
    values = [float(v) for v in sys.argv[3:]]
    main(sys.argv[1], int(sys.argv[2]), [values[i:i + 4] for i in range(0, len(values), 4)])
