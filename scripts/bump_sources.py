#!/usr/bin/env python3
# ============================================================================
# bump_sources.py : top's supply bumps as sign-off's power sources
# ============================================================================

import argparse
import re
import sys

ROW_FRACTIONS = (1 / 6, 1 / 2, 5 / 6)
BUMP_PITCH = 50.0
BUMP_SIZE = 16.0
POINT_STEP = 6.0
BEGIN = "# Bump sources begin"
END = "# Bump sources end"


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    if "\nSPECIALNETS" not in text:
        sys.exit("bump sources: no supply nets in %s" % path)
    special = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    straps = {}
    for net in ("VDD", "VSS"):
        body = re.search(r"\n\s*- %s\b(.*?);" % net, special, re.S)
        if not body:
            sys.exit("bump sources: no special net %s" % net)
        centres = set()
        for x, y0, y1 in re.findall(
                r"M9 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (?:\*|-?\d+) (-?\d+) \)", body.group(1)):
            if abs(int(y1) - int(y0)) > (die[3] - die[1]) * units / 2:
                centres.add(int(x) / units)
        if len(centres) < 3:
            sys.exit("bump sources: %d M9 straps on %s" % (len(centres), net))
        straps[net] = sorted(centres)
    return die, straps


def bumps(die, straps):
    height = die[3] - die[1]
    rows = [round(die[1] + height * fraction, 2) for fraction in ROW_FRACTIONS]
    step = straps["VSS"][1] - straps["VSS"][0]
    per_pitch = round(BUMP_PITCH / step)
    result = []
    for row, y in enumerate(rows):
        for net in ("VDD", "VSS"):
            # Outer rows start VDD at the second strap and VSS half a pitch
            # later; the middle row swaps the two.
            shift = per_pitch // 2 if (net == "VSS") == (row != 1) else 0
            lines = straps[net]
            for index in range(1 + shift, len(lines) - 1, per_pitch):
                x = lines[index]
                if x - BUMP_SIZE / 2 < die[0] or x + BUMP_SIZE / 2 > die[2]:
                    continue
                result.append((net, x, y, lines[index - 1:index + 2]))
    return rows, result


def sources(bump_list, net):
    points = []
    for name, x, y, lines in bump_list:
        if name != net:
            continue
        for line in lines:
            points.append([line, y - POINT_STEP, y, y + POINT_STEP])
    text = "sources.%s = [\n" % net
    for line, *heights in points:
        text += "    " + ", ".join('["M9", %.2f, %.2f]' % (line, height) for height in heights) + ",\n"
    return text + "]\n"


def main():
    parser = argparse.ArgumentParser(description="top's supply bumps as sign-off's power sources")
    parser.add_argument("final_def", help="final DEF of the top")
    parser.add_argument("toml", help="configuration with the marked block to rewrite")
    parser.add_argument("--rule", default="top-bump-sources", help="make rule named in the block's note")
    args = parser.parse_args()
    die, straps = read_def(args.final_def)
    rows, bump_list = bumps(die, straps)
    block = "\n".join([
        BEGIN,
        "# Written by scripts/bump_sources.py from the final DEF (make %s); do not edit." % args.rule,
        "[power]",
        sources(bump_list, "VDD") + sources(bump_list, "VSS") + END,
    ])
    toml = open(args.toml).read()
    if BEGIN not in toml or END not in toml:
        sys.exit("bump sources: no marked block in %s" % args.toml)
    toml = toml[:toml.index(BEGIN)] + block + toml[toml.index(END) + len(END):]
    open(args.toml, "w").write(toml)
    for net in ("VDD", "VSS"):
        centres = [x for name, x, y, lines in bump_list if name == net]
        print("bump sources: %s %d bumps, straps %.2f + %.4f k um" %
              (net, len(centres), straps[net][0], straps[net][1] - straps[net][0]))
    for y in rows:
        row = sorted((name, x) for name, x, height, lines in bump_list if height == y)
        for net in ("VDD", "VSS"):
            xs = [x for name, x in row if name == net]
            print("bump sources: row %.2f um %s %.2f + %.0f k um, k = 0 to %d" %
                  (y, net, xs[0], BUMP_PITCH, len(xs) - 1))
    print("bump sources: die %.3f x %.3f um" % (die[2] - die[0], die[3] - die[1]))


if __name__ == "__main__":
    main()
