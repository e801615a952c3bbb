#!/usr/bin/env python3
"""Where a detailed route's violations lie: counts by type and layer, and by place on the top's die.

Reads the router's report (detailed_route -output_drc) or global routing's congestion report, one record
per violation or congested cell (the latter with a comment line and the layer "-"):

    violation type: Short
        srcs: net:a net:b
        bbox = (x1, y1) - (x2, y2) on Layer M2

Places are the spine (the band between the partition rows), split into west, middle and east thirds,
the channels between partition columns, and the partition footprints (given by --partitions as
x0,y0,x1,y1 boxes in um). Supply nets (VDD, VSS) among the sources are counted apart.

A record that does not parse, or a report with no record, is an error: the script never reports zero
for a file it could not read.
"""
import argparse
import collections
import re
import sys

RECORD = re.compile(
    r"violation type: (?P<type>[^\n]+?)\s*\n\s*srcs:(?P<srcs>[^\n]*)\n(?:\s*comment:[^\n]*\n)?\s*bbox = \(\s*(?P<x1>[-\d.]+),\s*(?P<y1>[-\d.]+)\s*\)"
    r"\s*-\s*\(\s*(?P<x2>[-\d.]+),\s*(?P<y2>[-\d.]+)\s*\)\s*on Layer (?P<layer>\S+)"
)


def place(x, y, partitions, die_width):
    for name, (x0, y0, x1, y1) in partitions.items():
        if x0 <= x <= x1 and y0 <= y <= y1:
            return name
    rows = sorted(partitions.values(), key=lambda b: b[1])
    spine_bottom = max(b[3] for b in rows if b[1] < min(r[1] for r in rows) + 1.0)
    spine_top = min(b[1] for b in rows if b[1] > spine_bottom)
    if spine_bottom <= y <= spine_top:
        third = min(2, int(3 * x / die_width))
        return "spine " + ("west", "middle", "east")[third]
    return "channel or edge"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--partitions", nargs="+", required=True, help="name=x0,y0,x1,y1 in um")
    parser.add_argument("--die-width", type=float, required=True)
    parser.add_argument("--top", type=int, default=12, help="rows of the type-and-layer table")
    args = parser.parse_args()

    partitions = {}
    for item in args.partitions:
        name, box = item.split("=")
        partitions[name] = tuple(float(v) for v in box.split(","))

    text = open(args.report).read()
    starts = text.count("violation type:")
    records = list(RECORD.finditer(text))
    if not records:
        sys.exit(f"error: no violation record in {args.report}")
    if len(records) != starts:
        sys.exit(f"error: {starts} records begin in {args.report} but {len(records)} parse")

    by_kind = collections.Counter()
    by_place = collections.Counter()
    supply = 0
    for record in records:
        x = (float(record["x1"]) + float(record["x2"])) / 2
        y = (float(record["y1"]) + float(record["y2"])) / 2
        by_kind[(record["type"], record["layer"])] += 1
        by_place[place(x, y, partitions, args.die_width)] += 1
        if re.search(r"net:(VDD|VSS)\b", record["srcs"]):
            supply += 1

    print(f"{len(records)} violations in {args.report}, {supply} with a supply net among the sources")
    print()
    print(f"{'type':32} {'layer':6} {'count':>7}")
    for (kind, layer), count in by_kind.most_common(args.top):
        print(f"{kind:32} {layer:6} {count:7d}")
    print()
    print(f"{'place':20} {'count':>7}")
    for name, count in by_place.most_common():
        print(f"{name:20} {count:7d}")


if __name__ == "__main__":
    main()
