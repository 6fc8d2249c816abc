#!/usr/bin/env python3
import argparse
import csv
import sys

ENDPOINTS = 1000
WINDOW_PS = 20.0
SHARE_PERCENT = 90.0


def read_slack(path):
    try:
        with open(path, newline="") as file:
            rows = list(csv.DictReader(file, delimiter="\t"))
        return {row["endpoint"]: float(row["slack_ps"]) for row in rows}
    except (OSError, KeyError, TypeError, ValueError) as error:
        sys.exit(f"correlation: cannot read {path}: {error}")


parser = argparse.ArgumentParser(description="Setup slack after global route against extracted slack, "
                                 "on the worst endpoints of the extracted side.")
parser.add_argument("extracted", help="endpoint slack table of the routed design with extracted parasitics")
parser.add_argument("global_route", help="endpoint slack table after global route")
parser.add_argument("--name", default="", help="label of the printed lines")
parser.add_argument("--out", help="table of the compared endpoints")
args = parser.parse_args()

extracted = read_slack(args.extracted)
routed = read_slack(args.global_route)
if len(extracted) < ENDPOINTS:
    sys.exit(f"correlation: {args.extracted} has {len(extracted)} endpoints, fewer than {ENDPOINTS}")

worst = sorted(extracted, key=lambda endpoint: (extracted[endpoint], endpoint))[:ENDPOINTS]
missing = [endpoint for endpoint in worst if endpoint not in routed]
differences = {endpoint: routed[endpoint] - extracted[endpoint] for endpoint in worst if endpoint in routed}
inside = sum(abs(difference) <= WINDOW_PS for difference in differences.values())
share = 100.0 * inside / ENDPOINTS
good = share >= SHARE_PERCENT

if args.out:
    with open(args.out, "w") as file:
        file.write("endpoint\textracted_ps\tglobal_route_ps\tdifference_ps\n")
        for endpoint in worst:
            if endpoint in differences:
                file.write(f"{endpoint}\t{extracted[endpoint]:.2f}\t{routed[endpoint]:.2f}\t{differences[endpoint]:.2f}\n")
            else:
                file.write(f"{endpoint}\t{extracted[endpoint]:.2f}\tmissing\t\n")

label = f"correlation {args.name} " if args.name else "correlation "
if differences:
    values = sorted(differences.values())
    mean = sum(values) / len(values)
    print(f"{label}global route minus extracted slack: mean {mean:+.1f} ps, from {values[0]:+.1f} to {values[-1]:+.1f} ps")
print(f"{label}worst extracted slack {extracted[worst[0]]:.1f} ps, the {ENDPOINTS}th {extracted[worst[-1]]:.1f} ps")
if missing:
    print(f"{label}{len(missing)} endpoints are missing after global route and count outside, first {missing[0]}")
print(f"{label}{inside} of {ENDPOINTS} endpoints within {WINDOW_PS:g} ps, {share:.1f}%, "
      f"at least {SHARE_PERCENT:g}%: {'PASS' if good else 'FAIL'}")
sys.exit(0 if good else 1)
