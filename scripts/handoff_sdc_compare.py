# ============================================================================
# handoff_sdc_compare.py : hand-off port slacks against sign-off's
# ============================================================================

import argparse
import re
import sys

CHECKS = {"max": "setup", "min": "hold"}


def port_group(port):
    return re.sub(r"\[\d+\]$", "", port)


def port_slacks(rows, ports):
    """Worst slack of each port over the endpoints whose worst path starts
    at that input or ends at that output, by check."""
    worst = {}
    for side, end, start, slack in rows:
        port = end if end in ports else start if start in ports else None
        if port is None:
            continue
        key = (side, port)
        worst[key] = min(slack, worst.get(key, slack))
    return worst


def read_signoff(path):
    rows = []
    with open(path) as report:
        for line in report:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                raise ValueError(f"{path}: unread slack row: {line.strip()}")
            side, _, _, slack, end, start = fields[1:]
            rows.append((side, end, start, float(slack) * 1000.0))
    return rows


def read_rows(path):
    rows = []
    with open(path) as report:
        for line in report:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise ValueError(f"{path}: unread row: {line.strip()}")
            side, end, start, slack = fields
            rows.append((side, end, start, float(slack)))
    return rows


def read_ports(path):
    ports = set()
    with open(path) as report:
        for line in report:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port":
                ports.add(fields[1])
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off timing table of the mode and corner")
    parser.add_argument("--rows", required=True, help="endpoint rows of the stand-alone session")
    parser.add_argument("--name", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    args = parser.parse_args()

    try:
        ports = read_ports(args.signoff)
        signoff_rows = read_signoff(args.signoff)
        handoff_rows = read_rows(args.rows)
    except (OSError, ValueError) as error:
        print(f"FAIL {args.name}: {error}")
        return 1

    # Endpoints timed on one side only
    faults = []
    signoff_ends = {(side, end) for side, end, _, _ in signoff_rows}
    handoff_ends = {(side, end) for side, end, _, _ in handoff_rows}
    for side, end in sorted(handoff_ends - signoff_ends):
        faults.append(f"{CHECKS[side]} endpoint {end} missing in sign-off")
    for side, end in sorted(signoff_ends - handoff_ends):
        faults.append(f"{CHECKS[side]} endpoint {end} not timed in the stand-alone session")

    signoff = port_slacks(signoff_rows, ports)
    handoff = port_slacks(handoff_rows, ports)
    if not ports or not signoff:
        print(f"FAIL {args.name}: no port slack in {args.signoff}")
        return 1

    # Ports by group
    groups = {}
    for key in sorted(set(signoff) | set(handoff)):
        side, port = key
        group = groups.setdefault((CHECKS[side], port_group(port)), [None, None, 0.0, 0])
        if key not in signoff or key not in handoff:
            where = "sign-off" if key not in signoff else "the stand-alone session"
            faults.append(f"{CHECKS[side]} of {port} missing in {where}")
            continue
        difference = abs(signoff[key] - handoff[key])
        group[0] = signoff[key] if group[0] is None else min(group[0], signoff[key])
        group[1] = handoff[key] if group[1] is None else min(group[1], handoff[key])
        group[2] = max(group[2], difference)
        group[3] += 1
        if difference > args.tolerance:
            faults.append(f"{CHECKS[side]} of {port}: {handoff[key]:.3f} ps against {signoff[key]:.3f} ps")

    print(f"{'check':<6} {'ports':<14} {'count':>5} {'sign-off':>11} {'stand-alone':>11} {'difference':>10}")
    for (check, group), (first, second, difference, count) in sorted(groups.items()):
        if count == 0:
            continue
        print(f"{check:<6} {group:<14} {count:>5} {first:>11.3f} {second:>11.3f} {difference:>10.4f}")

    for fault in faults[:20]:
        print(f"fault: {fault}")
    if faults:
        print(f"FAIL {args.name}: {len(faults)} port slacks or endpoints differ by more than {args.tolerance} ps "
              f"or are missing")
        return 1
    print(f"PASS {args.name}: {len(signoff)} port slacks within {args.tolerance} ps of sign-off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
