#!/usr/bin/env python3
# ============================================================================
# liberty_margin.py : raise a timing view's checks to the routed tile's
# ============================================================================
"""Raise the setup and hold tables of each input pin of a timing view by the
amount by which the view's slack exceeds the routed tile's at that pin.

Usage: liberty_margin.py VIEW_LIB TILE_ROWS VIEW_ROWS OUT_LIB
"""

import re
import sys

# Differences below this are the writer's rounding and are left alone (ps)
FLOOR = 0.5


def read_rows(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 4 or fields[1] not in ("in", "out"):
                sys.exit(f"liberty_margin: {path}:{number}: cannot read '{line.strip()}'")
            if fields[2] in ("setup", "hold"):
                slacks[(fields[0], fields[2])] = float(fields[3])
    if not slacks:
        sys.exit(f"liberty_margin: no setup or hold rows in {path}")
    return slacks


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    view_lib, tile_rows, view_rows, out_lib = sys.argv[1:]
    tile = read_rows(tile_rows)
    view = read_rows(view_rows)
    if set(tile) != set(view):
        sys.exit("liberty_margin: the two sides time different pins: "
                 + ", ".join(sorted(f"{pin} {kind}" for pin, kind in set(tile) ^ set(view))[:5]))
    raise_by = {key: view[key] - tile[key] for key in tile if view[key] - tile[key] > FLOOR}

    pin = None
    kind = None
    in_table = False
    raised = {}
    number_list = re.compile(r'"([-0-9.e,\s]+)"')
    lines = []
    with open(view_lib) as handle:
        for line in handle:
            found = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
            if found:
                pin = found.group(1)
                kind = None
            if re.match(r"\s*timing\(\)\s*\{", line):
                kind = None
            found = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
            if found:
                kind = {"setup_rising": "setup", "hold_rising": "hold"}.get(found.group(1))
            if re.match(r"\s*(rise|fall)_constraint\(", line):
                in_table = True
            if in_table and kind and (pin, kind) in raise_by and "values" in line or \
                    in_table and kind and (pin, kind) in raise_by and line.lstrip().startswith('"'):
                amount = raise_by[(pin, kind)]
                line = number_list.sub(
                    lambda match: '"' + ",".join(f"{float(value) + amount:.4g}" for value in match.group(1).split(",")) + '"',
                    line)
                raised[(pin, kind)] = amount
            if in_table and ");" in line:
                in_table = False
            lines.append(line)

    missing = set(raise_by) - set(raised)
    if missing:
        sys.exit("liberty_margin: no table found for " + ", ".join(sorted(f"{p} {k}" for p, k in missing)[:5]))
    with open(out_lib, "w") as handle:
        handle.writelines(lines)
    for check in ("setup", "hold"):
        amounts = [amount for (pin, kind), amount in raised.items() if kind == check]
        largest = max(amounts, default=0.0)
        print(f"liberty_margin: {len(amounts)} {check} checks raised, by up to {largest:.1f} ps")


if __name__ == "__main__":
    main()
