"""The global route's guides over 20 x 20 um windows of the top, by layer.

Each guide of route.guide is counted once in every gcell that it covers, and a window's figure is
the mean count per gcell over the tracks that a gcell has on that layer after the flow's capacity
adjustments (flow/tss_top/route.tcl). It is a proxy for the global router's usage, which the
router does not write out: a guide that turns or changes layer in a gcell counts there too, so a
figure above 1 is not an overflow. A reading for the run records; no flow step calls it.

    python3 scripts/guide_usage.py GUIDES GCELL_DBU x1 y1 x2 y2 [x1 y1 x2 y2 ...]   (um, 1000 DBU/um)
"""
import sys

import numpy

# track pitch in DBU and share held back by the flow, M2 to M7
PITCH = {"M2": 36, "M3": 36, "M4": 48, "M5": 48, "M6": 64, "M7": 64}
HELD = {"M2": 0.2, "M3": 0.25, "M4": 0.1, "M5": 0.05, "M6": 0.05, "M7": 0.05}
DBU = 1000


def main(path, gcell, boxes):
    guides = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) == 5 and fields[4] in PITCH:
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
    use = {layer: numpy.zeros((height, width), numpy.int32) for layer in PITCH}
    for layer, x1, y1, x2, y2 in guides:
        use[layer][y1 // gcell:(y2 - 1) // gcell + 1, x1 // gcell:(x2 - 1) // gcell + 1] += 1
    for x1, y1, x2, y2 in boxes:
        rows = slice(int(y1 * DBU) // gcell, int(y2 * DBU) // gcell)
        columns = slice(int(x1 * DBU) // gcell, int(x2 * DBU) // gcell)
        figures = []
        for layer in PITCH:
            tracks = gcell / PITCH[layer] * (1 - HELD[layer])
            figures.append(f"{layer} {use[layer][rows, columns].mean() / tracks:.2f}")
        print(f"x {x1:g}-{x2:g} y {y1:g}-{y2:g} um: " + ", ".join(figures))


if __name__ == "__main__":
    if len(sys.argv) < 7 or (len(sys.argv) - 3) % 4:
        sys.exit(__doc__)
    values = [float(v) for v in sys.argv[3:]]
    main(sys.argv[1], int(sys.argv[2]), [values[i:i + 4] for i in range(0, len(values), 4)])
