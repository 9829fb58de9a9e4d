#!/usr/bin/env python3
# IR feed points from the M7 straps

import argparse
import re
import sys

MARKER = "# IR feed points"
PITCH = 20.0
FIRST_Y = {"VDD": 10.0, "VSS": 20.0}
EDGE_CLEARANCE = 1.0


def fail(text):
    print(f"power_sources: {text}")
    print("POWER SOURCES FAIL")
    sys.exit(1)


def read_straps(def_file):
    """Return the core box and the x centres and y spans of the M7 straps of each supply."""
    units = None
    core = None
    straps = {"VDD": [], "VSS": []}
    net = None
    in_special = False
    with open(def_file) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = float(match.group(1))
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
                continue
            if net not in straps:
                continue
            match = re.search(r"(?:ROUTED|NEW)\s+M7\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                              r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", line)
            if not match:
                continue
            x0, y0 = int(match.group(2)), int(match.group(3))
            x1 = x0 if match.group(4) == "*" else int(match.group(4))
            y1 = y0 if match.group(5) == "*" else int(match.group(5))
            if x0 != x1:
                continue
            straps[net].append((x0, min(y0, y1), max(y0, y1)))
    if units is None:
        fail(f"no UNITS line in {def_file}")
    for name, found in straps.items():
        if not found:
            fail(f"no vertical M7 straps of {name} in {def_file}")
    return {name: [(x / units, low / units, high / units) for x, low, high in found]
            for name, found in straps.items()}


def feed_points(straps, shift):
    """Place a point on every strap at each crossing of the package's M8 rows."""
    points = {}
    for name, found in straps.items():
        found = sorted(set(found))
        low = max(span[1] for span in found) + EDGE_CLEARANCE
        high = min(span[2] for span in found) - EDGE_CLEARANCE
        rows = []
        y = FIRST_Y[name] + shift
        while y - PITCH >= low:
            y -= PITCH
        while y <= high:
            if y >= low:
                rows.append(y)
            y += PITCH
        if not rows:
            fail(f"no M8 row crosses the {name} straps")
        points[name] = [(x, y) for y in rows for x, _, _ in found]
    return points


def section(points, def_file, shift):
    first = {name: min(y for _, y in found) for name, found in points.items()}
    lines = [
        f"{MARKER} where the ISP's M8 straps cross the block's M7 straps.",
        f"# The M8 straps of each net are taken {PITCH:g} um apart, VDD at y = "
        f"{first['VDD']:g} + {PITCH:g}k um and VSS at y = {first['VSS']:g} + {PITCH:g}k um.",
        f"# Written by scripts/power_sources.py from the M7 straps of {def_file}.",
        "[power]",
    ]
    for name in ("VDD", "VSS"):
        lines.append(f"sources.{name} = [")
        entries = [f'["M7", {x:.2f}, {y:.1f}]' for x, y in points[name]]
        for start in range(0, len(entries), 6):
            lines.append("    " + ", ".join(entries[start:start + 6]) + ",")
        lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--write", metavar="TOML", help="replace the section in this file")
    parser.add_argument("--shift", type=float, default=0.0,
                        help="move the M8 rows up by this many um, to try another alignment of the ISP's grid")
    args = parser.parse_args()

    print(f"reading the M7 straps of {args.def_file}")
    straps = read_straps(args.def_file)
    for name, found in straps.items():
        print(f"  {name}: {len(found)} straps")
    points = feed_points(straps, args.shift)
    for name, found in points.items():
        print(f"  {name}: {len(found)} feed points")
    text = section(points, args.def_file, args.shift)

    if not args.write:
        sys.stdout.write(text)
        return
    with open(args.write) as handle:
        config = handle.read()
    start = config.find(MARKER)
    if start < 0:
        fail(f"no '{MARKER}' section in {args.write}")
    with open(args.write, "w") as handle:
        handle.write(config[:start] + text)
    print(f"wrote the [power] section of {args.write}")


if __name__ == "__main__":
    main()
