#!/usr/bin/env python3
# ============================================================================
# splice.py : routed nets of the scratch route into a DEF
# ============================================================================
"""Replaces the NETS entries of a DEF by the routed entries of the same nets
from the scratch route, where every other net was held as special wiring.
Only nets that the DEF has without wires, or that the scratch route took
up again, are replaced; their pins must match exactly."""

import re
import sys


def net_entries(lines):
    """{name: (first, last)} line ranges of the NETS entries, and the section's range."""
    start = next(i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    entries = {}
    index = start + 1
    while index < end:
        match = re.match(r"^\s*- (\S+)", lines[index])
        if not match:
            raise SystemExit(f"splice: cannot read line {index + 1}: {lines[index][:60]}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        entries[match.group(1)] = (first, index)
        index += 1
    return entries, start, end


def pins(text):
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0]))


def main():
    if len(sys.argv) != 5:
        raise SystemExit("usage: splice.py STAGE.def SCRATCH.def OUT.def NETS.txt")
    with open(sys.argv[1]) as source:
        stage = source.read().split("\n")
    with open(sys.argv[2]) as source:
        scratch = source.read().split("\n")

    stage_entries, _, _ = net_entries(stage)
    scratch_entries, _, _ = net_entries(scratch)

    routed = {}
    for name, (first, last) in scratch_entries.items():
        text = "\n".join(scratch[first:last + 1])
        if "+ ROUTED" in text:
            routed[name] = text

    replaced = 0
    kept_open = []
    for name, (first, last) in stage_entries.items():
        text = "\n".join(stage[first:last + 1])
        if name in routed:
            if pins(text) != pins(routed[name]):
                raise SystemExit(f"splice: pins of {name} differ between the DEF and the scratch route")
            replaced += 1
        elif "+ ROUTED" not in text and len(pins(text)) > 1:
            kept_open.append(name)
    if kept_open:
        raise SystemExit(f"splice: {len(kept_open)} nets stay without wires, first {kept_open[0]}")
    missing = sorted(set(routed) - set(stage_entries))
    if missing:
        raise SystemExit(f"splice: {len(missing)} scratch nets are not in the DEF, first {missing[0]}")

    output = []
    index = 0
    starts = {first: (name, last) for name, (first, last) in stage_entries.items()}
    while index < len(stage):
        if index in starts:
            name, last = starts[index]
            if name in routed:
                output.append(routed[name])
            else:
                output.extend(stage[index:last + 1])
            index = last + 1
        else:
            output.append(stage[index])
            index += 1

    with open(sys.argv[3], "w") as sink:
        sink.write("\n".join(output))
    with open(sys.argv[4], "w") as sink:
        sink.write("".join(f"{name}\n" for name in sorted(routed)))
    print(f"splice: {replaced} nets take the scratch route's wires, {len(stage_entries) - replaced} keep theirs")


if __name__ == "__main__":
    main()
