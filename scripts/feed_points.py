#!/usr/bin/env python3
# Feed points for static IR drop
#
# The bumps lie as the plan's Feed points section states. Each bump feeds its
# rail's M7 straps whose centre lies within 8 um of the bump's x, at the bump's
# y. The output is the [power] sources table for the sign-off configuration.

import re
import sys

CORE_X = 1.08
CORE_Y = 1.08
CORE_WIDTH = 572.40
CORE_HEIGHT = 162.00
BUMP_PITCH = 50.0
BUMP_REACH = 8.0


def bump_positions(offset):
    centre = CORE_WIDTH / 2 + offset
    k_low = -int(centre // BUMP_PITCH)
    k_high = int((CORE_WIDTH - centre) // BUMP_PITCH)
    xs = [centre + BUMP_PITCH * k for k in range(k_low, k_high + 1)]
    xs = [x for x in xs if 0.0 <= x <= CORE_WIDTH]
    ys = [CORE_HEIGHT / 2 - BUMP_PITCH, CORE_HEIGHT / 2, CORE_HEIGHT / 2 + BUMP_PITCH]
    return [(CORE_X + x, CORE_Y + y) for x in xs for y in ys]


def read_straps(def_path):
    straps = {"VDD": [], "VSS": []}
    units = None
    net = None
    with open(def_path) as def_file:
        in_special = False
        for line in def_file:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if line.startswith("SPECIALNETS"):
                in_special = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not in_special:
                continue
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                net = match.group(1)
            match = re.search(r"\bM7 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and net in straps:
                x1, y1, x2, y2 = (int(match.group(i)) for i in range(2, 6))
                if x1 != x2:
                    continue
                straps[net].append((x1 / units, min(y1, y2) / units, max(y1, y2) / units))
    if units is None:
        sys.exit(f"FAIL: no UNITS line in {def_path}")
    return straps


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: feed_points.py FINAL.def")
    straps = read_straps(sys.argv[1])
    print(f"Reading M7 straps: VDD {len(straps['VDD'])}, VSS {len(straps['VSS'])}", file=sys.stderr)

    # Match each bump to its straps
    lines = []
    for net, offset in (("VDD", 0.0), ("VSS", 25.0)):
        points = []
        for bump_x, bump_y in bump_positions(offset):
            fed = [x for x, low, high in straps[net] if abs(x - bump_x) <= BUMP_REACH and low <= bump_y <= high]
            if not fed:
                sys.exit(f"FAIL: no {net} strap on M7 within {BUMP_REACH} um of the bump at ({bump_x:.2f}, {bump_y:.2f})")
            points.extend((x, bump_y) for x in sorted(fed))
        print(f"{net}: {len(points)} feed points", file=sys.stderr)
        body = ",\n    ".join(f'["M7", {x:.3f}, {y:.2f}]' for x, y in points)
        lines.append(f"sources.{net} = [\n    {body},\n]")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
