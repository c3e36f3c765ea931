"""Where a detailed route's violations lie on the 2 to 1 top.

Reads the router's violation report (5_2_route_part.rpt or 5_route_drc.rpt) and prints the count by
region of the floorplan and a map of counts per 20 x 20 um window, the die's top row first, x from
0 um at the left. A reading for the run records; no flow step calls it.

    python3 scripts/route_faults.py REPORT
"""
import collections
import re
import sys

DIE_X, DIE_Y = 304.56, 152.28
# the 2 to 1 floorplan's regions, from the bank macros' edges as placed (u_bank0 to u_bank3 span x 76.85
# to 227.71 um, the lower row up to y 44.82 um, the upper row from y 107.46 um): the flanks west and
# east of the banks, the spine between the bank rows
WEST, EAST = 76.85, 227.7
SPINE_Y = (44.82, 107.46)


def region(x, y):
    if x < WEST:
        return "west flank"
    if x > EAST:
        return "east flank"
    if SPINE_Y[0] <= y <= SPINE_Y[1]:
        return "spine"
    return "over or between the banks"


def main(path):
    entries = open(path).read().split("violation type:")[1:]
    if not entries:
        sys.exit(f"route_faults: no violation in {path}")
    regions = collections.Counter()
    windows = collections.Counter()
    for entry in entries:
        box = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", entry)
        if not box:
            sys.exit(f"route_faults: an entry of {path} has no box: {entry.strip()[:120]}")
        x = (float(box.group(1)) + float(box.group(3))) / 2
        y = (float(box.group(2)) + float(box.group(4))) / 2
        if not (0 <= x <= DIE_X and 0 <= y <= DIE_Y):
            sys.exit(f"route_faults: a violation at {x:.2f}, {y:.2f} um lies outside the die")
        regions[region(x, y)] += 1
        windows[(int(x // 20), int(y // 20))] += 1
    print(f"violations: {len(entries)}")
    for name, count in regions.most_common():
        print(f"  {name}: {count}")
    print("counts per 20 x 20 um, the top row first:")
    for row in range(int(DIE_Y // 20), -1, -1):
        print(" ".join(f"{windows[(column, row)]:5d}" for column in range(int(DIE_X // 20) + 1)))


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    main(sys.argv[1])
