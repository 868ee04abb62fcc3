# ============================================================================
# liberty_compare.py : tile timing views against the routed tile
# ============================================================================

import argparse
import re
import sys

PERIOD = 941.0

GROUPS = [
    ("feedthrough", r"^ft_(in|out)\["),
    ("partial sums", r"^ps[lx]_(in|out)\["),
    ("error and configuration", r"^(err_\w+|cfg_valid|cfg_write|cfg_addr|cfg_wdata|tile_id|rst_n)(\[|$)"),
    ("read-back", r"^cfg_r(valid|data)(\[|$)"),
    ("scan", r"^scan_(in|out)\["),
]

# Figure of each check, from a slack with every port delay at 0 and no
# uncertainty, and the sign of a difference that flatters the view
FIGURES = {
    ("in", "setup"): ("setup", lambda slack: PERIOD - slack, -1),
    ("in", "hold"): ("hold", lambda slack: -slack, -1),
    ("out", "setup"): ("clock to output, max", lambda slack: PERIOD - slack, -1),
    ("out", "hold"): ("clock to output, min", lambda slack: slack, +1),
}


def read_rows(path, outputs):
    rows = {}
    with open(path) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise ValueError(f"{path}: unread row: {line.strip()}")
            port, kind, check, slack = fields
            rows[(port, check)] = None if slack == "unconstrained" else float(slack)
            if kind == "out":
                outputs.add(port)
    if not rows:
        raise ValueError(f"{path}: no row")
    return rows


def group_of(port):
    for name, pattern in GROUPS:
        if re.match(pattern, port):
            return name
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True, help="port slacks of the routed tile")
    parser.add_argument("--view", required=True, help="port slacks of the timing view")
    parser.add_argument("--name", required=True)
    parser.add_argument("--setup-margin", type=float, required=True, help="ps")
    parser.add_argument("--hold-margin", type=float, required=True, help="ps")
    args = parser.parse_args()

    try:
        outputs = set()
        tile = read_rows(args.tile, outputs)
        view = read_rows(args.view, outputs)
    except (OSError, ValueError) as error:
        print(f"FAIL {args.name}: {error}")
        return 1

    faults = []
    results = {}
    for key in sorted(set(tile) | set(view)):
        port, check = key
        group = group_of(port)
        if group is None:
            faults.append(f"{port} belongs to no group")
            continue
        if tile.get(key) is None or view.get(key) is None:
            if tile.get(key) is not None or view.get(key) is not None:
                faults.append(f"{check} of {port} is timed on one side only")
            continue
        figure, convert, flatters = FIGURES[("out" if port in outputs else "in", check)]
        tile_value, view_value = convert(tile[key]), convert(view[key])
        difference = view_value - tile_value
        entry = results.setdefault((group, figure), {"count": 0, "largest": 0.0, "port": "", "optimism": 0.0,
                                                     "tile": [], "view": []})
        entry["count"] += 1
        entry["tile"].append(tile_value)
        entry["view"].append(view_value)
        if abs(difference) > abs(entry["largest"]):
            entry["largest"], entry["port"] = difference, port
        entry["optimism"] = max(entry["optimism"], flatters * difference)

    print(f"{'group':<24} {'figure':<21} {'ports':>5} {'tile':>17} {'view':>17} {'largest diff':>12}  "
          f"{'at':<16} {'flatters':>8}")
    for (group, figure), entry in sorted(results.items(), key=lambda item: [name for name, _ in GROUPS].index(item[0][0])):
        tile_range = f"{min(entry['tile']):.1f}..{max(entry['tile']):.1f}"
        view_range = f"{min(entry['view']):.1f}..{max(entry['view']):.1f}"
        print(f"{group:<24} {figure:<21} {entry['count']:>5} {tile_range:>17} {view_range:>17} "
              f"{entry['largest']:>+12.2f}  {entry['port']:<16} {entry['optimism']:>8.2f}")
        margin = args.setup_margin if figure in ("setup", "clock to output, max") else args.hold_margin
        if entry["optimism"] > margin:
            faults.append(f"{group}, {figure}: the view flatters the tile by {entry['optimism']:.2f} ps, "
                          f"beyond the flat margin of {margin} ps")

    for fault in faults[:20]:
        print(f"fault: {fault}")
    if faults:
        print(f"FAIL {args.name}: {len(faults)} faults")
        return 1
    print(f"PASS {args.name}: every group within the flat margins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
