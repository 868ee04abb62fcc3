#!/usr/bin/env python3
# ============================================================================
# tile_feed_points.py : tile supply sources where the top's M8 crosses M5
# ============================================================================
"""Rewrite the [power] sources of the tile's sign-off configuration.

Usage: tile_feed_points.py TILE_DEF TOP_DEF INSTANCE CONFIG
"""

import re
import sys

NETS = ("VDD", "VSS")


def special_wires(path, layer):
    """Straps of each supply net on one layer, as (net, x0, y0, x1, y1, width) in DEF units."""
    wires = []
    units = None
    net = None
    inside = False
    pattern = re.compile(r"(?:ROUTED|NEW) %s (\d+) .*?\( (\S+) (\S+) \) \( (\S+) (\S+) \)" % layer)
    with open(path) as handle:
        for line in handle:
            if units is None:
                found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = int(found.group(1))
            if line.startswith("SPECIALNETS"):
                inside = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not inside:
                continue
            found = re.match(r"\s*- (\S+)", line)
            if found:
                net = found.group(1)
            found = pattern.search(line)
            if found and net in NETS:
                width, x0, y0, x1, y1 = found.groups()
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                wires.append((net, int(x0), int(y0), int(x1), int(y1), int(width)))
    if units is None or not wires:
        sys.exit(f"tile_feed_points: no {layer} straps or units in {path}")
    return units, wires


def instance_origin(path, instance):
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*- %s \S+ .*\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)" % re.escape(instance), line)
            if found:
                if found.group(3) != "N":
                    sys.exit(f"tile_feed_points: {instance} is not in orientation N")
                return int(found.group(1)), int(found.group(2))
    sys.exit(f"tile_feed_points: no instance {instance} in {path}")


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    tile_def, top_def, instance, config = sys.argv[1:]
    tile_units, straps = special_wires(tile_def, "M5")
    top_units, mesh = special_wires(top_def, "M8")
    if tile_units != top_units:
        sys.exit("tile_feed_points: the two DEFs use different units")
    origin_x, origin_y = instance_origin(top_def, instance)

    # Upright M5 straps of the tile and flat M8 straps of the top, in tile units
    columns = {net: sorted({x0 for n, x0, y0, x1, y1, w in straps if n == net and x0 == x1}) for net in NETS}
    bottom = min(min(y0, y1) for n, x0, y0, x1, y1, w in straps if x0 == x1)
    top = max(max(y0, y1) for n, x0, y0, x1, y1, w in straps if x0 == x1)
    rows = {}
    for net in NETS:
        found = set()
        for n, x0, y0, x1, y1, width in mesh:
            y = y0 - origin_y
            if n == net and y0 == y1 and width > 1000 and bottom <= y <= top \
                    and min(x0, x1) <= origin_x and max(x0, x1) >= origin_x:
                found.add(y)
        rows[net] = sorted(found)
    for net in NETS:
        if not columns[net] or not rows[net]:
            sys.exit(f"tile_feed_points: no crossings for {net}")

    lines = []
    for net in NETS:
        lines.append(f"sources.{net} = [")
        for y in rows[net]:
            points = ", ".join(f'["M5", {x / tile_units:.3f}, {y / tile_units:.3f}]' for x in columns[net])
            lines.append(f"    {points},")
        lines.append("]")
        print(f"{net}: {len(columns[net])} straps x {len(rows[net])} rows at "
              + ", ".join(f"{y / tile_units:.2f}" for y in rows[net]) + " um")

    with open(config) as handle:
        text = handle.read()
    block = re.compile(r"sources\.VDD = \[.*?\n\]\nsources\.VSS = \[.*?\n\]", re.S)
    if not block.search(text):
        sys.exit(f"tile_feed_points: no sources block in {config}")
    text = block.sub(lambda match: "\n".join(lines), text, count=1)
    with open(config, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
