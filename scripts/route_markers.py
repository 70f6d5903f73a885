#!/usr/bin/env python3
"""Read a detailed router's marker report (detailed_route -output_drc) and count its markers by type, by layer, by
whether a supply net is one of their sources, and by where they lie on a grid of the core. Nets of the markers may
be listed against a file of net names, one a line (for instance the nets that an ECO changed), to count how many
markers touch them. A reading, with no limit: it fails only on a line it cannot parse or an empty report."""

import argparse
import collections
import re
import sys

MARKER = re.compile(r"^violation type: (.+)$")
SOURCES = re.compile(r"^\s*srcs:(.*)$")
BOX = re.compile(r"^\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$")
SKIPPED = re.compile(r"^\s*(congestion information|comment|cell|net|layer):?")


def read(path):
    markers = []
    current = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            found = MARKER.match(line)
            if found:
                current = {"type": found.group(1).strip(), "sources": [], "layer": None, "box": None}
                markers.append(current)
                continue
            if current is None:
                sys.exit(f"{path}:{number}: a line before the first marker: {line}")
            found = SOURCES.match(line)
            if found:
                current["sources"] = [word.split(":", 1)[-1] for word in found.group(1).split()]
                continue
            found = BOX.match(line)
            if found:
                current["box"] = tuple(float(found.group(index)) for index in range(1, 5))
                current["layer"] = found.group(5)
                continue
            if SKIPPED.match(line):
                continue
            sys.exit(f"{path}:{number}: cannot read: {line}")
    return markers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--grid", type=float, default=50.0, help="grid step in um for the spread (default 50)")
    parser.add_argument("--nets", help="file of net names to count the markers that touch them")
    parser.add_argument("--top", type=int, default=10, help="nets listed by marker count (default 10)")
    args = parser.parse_args()

    markers = read(args.report)
    if not markers:
        sys.exit(f"{args.report}: no markers")
    supplies = {"VDD", "VSS"}
    print(f"{len(markers)} markers in {args.report}")
    print("By type: " + ", ".join(f"{kind} {count}" for kind, count in
                                  collections.Counter(m["type"] for m in markers).most_common()))
    print("By layer: " + ", ".join(f"{layer} {count}" for layer, count in
                                   collections.Counter(m["layer"] for m in markers).most_common()))
    with_supply = collections.Counter(next((net for net in m["sources"] if net in supplies), "none")
                                      for m in markers)
    print("With a supply net among the sources: " + ", ".join(f"{net} {count}" for net, count in
                                                               with_supply.most_common()))
    by_type_supply = collections.Counter((m["type"], any(net in supplies for net in m["sources"]))
                                         for m in markers)
    print("By type and supply: " + ", ".join(f"{kind}{' with a supply' if supply else ''} {count}"
                                             for (kind, supply), count in by_type_supply.most_common()))
    nets = collections.Counter(net for m in markers for net in set(m["sources"]) if net not in supplies)
    print(f"{len(nets)} signal and clock nets among the sources; most markers:")
    for net, count in nets.most_common(args.top):
        print(f"  {net} {count}")
    cells = collections.Counter((int(m["box"][0] // args.grid), int(m["box"][1] // args.grid)) for m in markers)
    print(f"Spread over {args.grid:g} um squares: {len(cells)} squares hold markers, the most "
          + ", ".join(f"({x * args.grid:g}, {y * args.grid:g}) {count}" for (x, y), count in cells.most_common(5)))
    if args.nets:
        with open(args.nets) as listing:
            listed = {line.strip() for line in listing if line.strip()}
        touching = [m for m in markers if any(net in listed for net in m["sources"])]
        print(f"{len(touching)} of {len(markers)} markers touch one of the {len(listed)} listed nets")


if __name__ == "__main__":
    main()
