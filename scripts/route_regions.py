#!/usr/bin/env python3
# usage: scripts/route_regions.py REPORT [--partition UM] [--channel UM] [--west UM] [--east UM]
#                                        [--north UM] [--south UM] [--bin UM]
# Counts the entries of a global router's congestion report (congestion.rpt) or a detailed router's
# violation report (5_route_drc.rpt) of the top by floorplan region: the four strips, the row channels,
# the spine and the area over the partitions, and by height in the west strip. For a congestion report
# it sums the overflow and splits horizontal from vertical and gcells with no capacity from the rest.
# The defaults are the first layout pass's floorplan (155.52 um partitions). A report with no entry
# stops the script.
import argparse
import re
import sys
from collections import Counter
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", type=Path)
    parser.add_argument("--partition", type=float, default=155.52)
    parser.add_argument("--channel", type=float, default=11.904)
    parser.add_argument("--west", type=float, default=12.096)
    parser.add_argument("--east", type=float, default=12.096)
    parser.add_argument("--north", type=float, default=24.192)
    parser.add_argument("--south", type=float, default=12.096)
    parser.add_argument("--bin", type=float, default=50.0)
    args = parser.parse_args()

    part, chan = args.partition, args.channel
    width = args.west + 2 * part + chan + args.east
    height = args.south + 4 * part + 3 * chan + args.north

    def region(x, y):
        if x < args.west:
            return "west strip"
        if x > width - args.east:
            return "east strip"
        if y < args.south:
            return "south strip"
        if y > height - args.north:
            return "north strip"
        offset = (y - args.south) % (part + chan)
        if offset >= part:
            return "row channel"
        if args.west + part <= x < args.west + part + chan:
            return "spine"
        return "over a partition"

    text = args.report.read_text()
    entries = []
    for block in text.split("violation type: ")[1:]:
        kind = block.split("\n", 1)[0].strip()
        box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\)", block)
        if not box:
            raise SystemExit(f"route_regions: an entry without a box in {args.report}: {block[:80]}")
        load = re.search(r"capacity:(\d+) usage:(\d+) overflow:(\d+)", block)
        entries.append((kind, float(box.group(1)), float(box.group(2)), load))
    if not entries:
        raise SystemExit(f"route_regions: no entry in {args.report}")

    congestion = all(load for _, _, _, load in entries)
    counts = Counter()
    overflow = Counter()
    west = Counter()
    for kind, x, y, load in entries:
        name = region(x, y)
        if congestion:
            key = (kind.replace(" congestion", ""), name, "no capacity" if load.group(1) == "0" else "capacity")
            overflow[key] += int(load.group(3))
        else:
            key = name
        counts[key] += 1
        if name == "west strip":
            west[int(y // args.bin * args.bin)] += int(load.group(3)) if congestion else 1
    what = "overflow" if congestion else "violations"
    print(f"route_regions: {len(entries)} entries in {args.report}")
    for key, count in sorted(counts.items(), key=lambda item: -item[1]):
        label = ", ".join(key) if isinstance(key, tuple) else key
        print(f"  {label}: {count} entries" + (f", overflow {overflow[key]}" if congestion else ""))
    print(f"  west strip {what} by height ({args.bin:g} um bins): "
          + ", ".join(f"{int(low)}: {count}" for low, count in sorted(west.items())))


if __name__ == "__main__":
    sys.exit(main())
