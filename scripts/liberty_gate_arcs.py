#!/usr/bin/env python3
# ============================================================================
# liberty_gate_arcs.py : sequential library with unconditioned clock-gate arcs
# ============================================================================
"""Write a copy of one of the kit's sequential libraries in which the clock
arc of every integrated clock gate (from CLK to its gated output) carries no
'when' condition.

The kit conditions that arc on '(ENA) + (!ENA * SE)'. With scan enable held
at 1 by case analysis, as in shift, the open timer then passes no clock edge
through the gate, and every register behind it goes untimed in that mode
without a message. Sign-off's timer reads the arc without the condition and
times those registers, so the project's own timing checks read this copy.
The copy is written under build/ at run time and is never committed.

Usage: liberty_gate_arcs.py SOURCE_LIB OUTPUT_LIB
"""

import re
import sys

CELL = re.compile(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{")
PIN = re.compile(r"^\s*pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{")
GATE_OUT = re.compile(r"^\s*clock_gate_out_pin\s*:\s*true\s*;")
TIMING = re.compile(r"^\s*timing\s*\(\s*\)\s*\{")
RELATED = re.compile(r"^\s*related_pin\s*:\s*\"CLK\"\s*;")
TYPE = re.compile(r"^\s*timing_type\s*:\s*combinational_(rise|fall)\s*;")

# The condition under which the gate passes the clock: enabled, or enabled
# for test.
ENABLED = re.compile(r"^\s*when\s*:\s*\"\(ENA\) \+ \(!ENA \* SE\)\"\s*;")


def braces(line):
    # Liberty strings in these files hold no braces, so a plain count serves.
    return line.count("{") - line.count("}")


def mend(lines):
    """Return the mended lines, the cells whose gated-output arc lost its
    condition with the number removed in each, and all clock gate cells."""
    out = []
    mended = {}
    gate_cells = set()
    depth = 0
    cell = None
    cell_depth = None
    pin_depth = None
    gated_pin = False
    timing_depth = None
    group = []

    for line in lines:
        if timing_depth is not None:
            group.append(line)
            depth += braces(line)
            if depth == timing_depth:
                # A whole timing group of a gated output: the clock arc that
                # the enabled gate passes loses its condition.
                if (any(RELATED.match(text) for text in group) and any(TYPE.match(text) for text in group)
                        and any(ENABLED.match(text) for text in group)):
                    kept = [text for text in group if not ENABLED.match(text)]
                    mended[cell] = mended.get(cell, 0) + len(group) - len(kept)
                    group = kept
                out.extend(group)
                timing_depth = None
            continue

        match = CELL.match(line)
        if match and cell is None:
            cell, cell_depth = match.group(1), depth
        if PIN.match(line) and cell is not None and pin_depth is None:
            pin_depth, gated_pin = depth, False
        if GATE_OUT.match(line) and pin_depth is not None:
            gated_pin = True
            gate_cells.add(cell)
        if gated_pin and TIMING.match(line):
            timing_depth = depth
            group = [line]
            depth += braces(line)
            continue

        out.append(line)
        depth += braces(line)
        if pin_depth is not None and depth == pin_depth:
            pin_depth, gated_pin = None, False
        if cell is not None and depth == cell_depth:
            cell = None

    if depth != 0 or timing_depth is not None:
        raise ValueError("unbalanced braces")
    return out, mended, gate_cells


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip().splitlines()[-1])
    source, output = sys.argv[1], sys.argv[2]
    try:
        with open(source) as handle:
            lines = handle.readlines()
        out, mended, gate_cells = mend(lines)
    except (OSError, ValueError) as error:
        sys.exit(f"liberty_gate_arcs: {source}: {error}")

    # Every clock gate of the library must have had its arc mended.
    if not gate_cells:
        sys.exit(f"liberty_gate_arcs: {source}: no clock gate cell")
    unmended = sorted(gate_cells - set(mended))
    if unmended:
        sys.exit(f"liberty_gate_arcs: {source}: no conditioned clock arc in {', '.join(unmended)}")
    doubled = sorted(cell for cell, count in mended.items() if count != 1)
    if doubled:
        sys.exit(f"liberty_gate_arcs: {source}: more than one conditioned clock arc in {', '.join(doubled)}")

    with open(output, "w") as handle:
        handle.writelines(out)
    removed = sum(mended.values())
    print(f"liberty_gate_arcs: {len(mended)} clock gates, {removed} conditions removed, "
          f"{len(lines) - len(out)} lines fewer: {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
