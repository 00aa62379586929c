#!/usr/bin/env python3
"""Router violations in square bins of the die, from a detailed-route DRC report."""

import argparse
import collections
import re
import sys

BBOX = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")


def read_report(path):
    markers = []
    kind = None
    with open(path) as report:
        for line in report:
            text = line.strip()
            if text.startswith("violation type:"):
                kind = text.split(":", 1)[1].strip()
                continue
            match = BBOX.match(text)
            if match:
                if kind is None:
                    raise ValueError(f"{path}: bbox before any violation type: {text}")
                x = (float(match[1]) + float(match[3])) / 2
                y = (float(match[2]) + float(match[4])) / 2
                markers.append((kind, match[5], x, y))
                kind = None
            elif text.startswith("srcs:") or not text:
                continue
            else:
                raise ValueError(f"{path}: unparsed line: {text}")
    return markers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--bin", type=float, default=10.0)
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    args = parser.parse_args()

    markers = read_report(args.report)
    counts = collections.Counter()
    kinds = collections.Counter()
    for kind, layer, x, y in markers:
        counts[int(x // args.bin), int(y // args.bin)] += 1
        kinds[kind, layer] += 1

    columns = int(args.width // args.bin) + 1
    rows = int(args.height // args.bin) + 1
    print(f"violation_map: {args.report}, {len(markers)} markers in {args.bin:g} um bins, y in um at the left")
    for row in range(rows - 1, -1, -1):
        cells = "".join(f"{counts[column, row]:5d}" for column in range(columns))
        print(f"{row * args.bin:5.0f}{cells}")
    print("     " + "".join(f"{column * args.bin:5.0f}" for column in range(columns)))
    print("by kind and layer:")
    for (kind, layer), count in kinds.most_common():
        print(f"  {kind:28s} {layer:4s} {count}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
