#!/usr/bin/env python3
# ============================================================================
# tile_feed_points.py : tile supply sources where the top's M8 crosses M5
# ============================================================================
"""Rewrite the [power] sources of the tile's sign-off configuration.

Usage: tile_feed_points.py TILE_DEF TOP_DEF INSTANCE CONFIG
       tile_feed_points.py TILE_DEF --planned CONFIG
"""

import os
import re
import sys

NETS = ("VDD", "VSS")

# The top's grid settings, which place the M8 pairs of a tile not yet laid
# out at the top
TOP_SETTINGS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "arvika_ec", "settings.tcl")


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


def die_height(path):
    with open(path) as handle:
        for line in handle:
            found = re.match(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", line)
            if found:
                return int(found.group(4)) - int(found.group(2))
    sys.exit(f"tile_feed_points: no DIEAREA in {path}")


def top_setting(name):
    with open(TOP_SETTINGS) as handle:
        found = re.search(r"^set %s\s+([0-9.]+)\s*$" % name, handle.read(), re.M)
    if not found:
        sys.exit(f"tile_feed_points: no {name} in {TOP_SETTINGS}")
    return float(found.group(1))


def mesh_rows(top_layout, units, bottom, top):
    """M8 rows of each net on the tile, from a top layout."""
    top_def, instance = top_layout
    top_units, mesh = special_wires(top_def, "M8")
    if units != top_units:
        sys.exit("tile_feed_points: the two DEFs use different units")
    origin_x, origin_y = instance_origin(top_def, instance)
    rows = {}
    for net in NETS:
        found = set()
        for n, x0, y0, x1, y1, width in mesh:
            y = y0 - origin_y
            if n == net and y0 == y1 and width > 1000 and bottom <= y <= top \
                    and min(x0, x1) <= origin_x and max(x0, x1) >= origin_x:
                found.add(y)
        rows[net] = sorted(found)
    return rows


def planned_rows(tile_def, units, bottom, top):
    """M8 rows of each net on the tile as the top's grid will draw them: one
    pair centred on the tile's middle height, VSS below VDD, and each net
    repeated at the mesh pitch."""
    half = (top_setting("mesh_width") + top_setting("mesh_spacing")) / 2 * units
    pitch = top_setting("mesh_pitch") * units
    middle = die_height(tile_def) / 2
    rows = {}
    for net, centre in (("VSS", middle - half), ("VDD", middle + half)):
        first = centre - pitch * ((centre - bottom) // pitch)
        count = int((top - first) // pitch) + 1
        rows[net] = [round(first + step * pitch) for step in range(count)]
    return rows


def main():
    if len(sys.argv) == 4 and sys.argv[2] == "--planned":
        tile_def, config = sys.argv[1], sys.argv[3]
        top_layout = None
    elif len(sys.argv) == 5:
        tile_def, top_def, instance, config = sys.argv[1:]
        top_layout = (top_def, instance)
    else:
        sys.exit(__doc__)
    tile_units, straps = special_wires(tile_def, "M5")

    # Upright M5 straps of the tile, and the M8 rows that cross them, in tile units
    columns = {net: sorted({x0 for n, x0, y0, x1, y1, w in straps if n == net and x0 == x1}) for net in NETS}
    bottom = min(min(y0, y1) for n, x0, y0, x1, y1, w in straps if x0 == x1)
    top = max(max(y0, y1) for n, x0, y0, x1, y1, w in straps if x0 == x1)
    if top_layout:
        rows = mesh_rows(top_layout, tile_units, bottom, top)
    else:
        rows = planned_rows(tile_def, tile_units, bottom, top)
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
