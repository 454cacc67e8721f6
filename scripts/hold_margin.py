#!/usr/bin/env python3
# Hold slack per endpoint on two extractions of the same layout

import argparse
import csv
import statistics
import sys


def read_slacks(path):
    with open(path) as handle:
        return {row["endpoint"]: row for row in csv.DictReader(handle, delimiter="\t")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True, help="endpoints timed on the layout's own extraction")
    parser.add_argument("--signoff", required=True, help="endpoints timed on the sign-off's extraction")
    parser.add_argument("--largest", type=int, default=10)
    parser.add_argument("--near", type=float, default=25.0, help="flow slack in ps under which an endpoint counts as near the margin")
    parser.add_argument("--limits", default="15,10,8", help="slack limits in ps to count endpoints under")
    args = parser.parse_args()

    flow = read_slacks(args.flow)
    signoff = read_slacks(args.signoff)
    if set(flow) != set(signoff):
        print(f"FAIL the endpoint lists differ: {len(set(flow) ^ set(signoff))} endpoints are in one only")
        return 1

    # Split each difference into its data and clock parts
    rows = []
    for endpoint, ours in flow.items():
        theirs = signoff[endpoint]
        difference = float(theirs["slack_ps"]) - float(ours["slack_ps"])
        data = float(theirs["data_arrival_ps"]) - float(ours["data_arrival_ps"])
        clock = (float(theirs["capture_clock_ps"]) - float(ours["capture_clock_ps"])
                 if theirs["capture_clock_ps"] and ours["capture_clock_ps"] else float("nan"))
        rows.append((difference, data, clock, endpoint, ours, theirs))
    differences = sorted(row[0] for row in rows)
    count = len(differences)

    def quantile(share):
        return differences[min(count - 1, int(share * count))]

    print(f"{count} endpoints, sign-off less flow slack in ps")
    print(f"  mean {statistics.fmean(differences):+.2f}, standard deviation {statistics.pstdev(differences):.2f}")
    print(f"  minimum {differences[0]:+.2f}, 1% {quantile(0.01):+.2f}, 10% {quantile(0.10):+.2f}, "
          f"median {quantile(0.5):+.2f}, 90% {quantile(0.90):+.2f}, 99% {quantile(0.99):+.2f}, maximum {differences[-1]:+.2f}")
    for low, high in ((-100, -2), (-2, -1), (-1, 0), (0, 1), (1, 2), (2, 100)):
        number = sum(1 for value in differences if low <= value < high)
        print(f"  {low:+4d} to {high:+4d} ps: {number}")

    # Repeat for the endpoints that the repair worked on
    near = sorted(row[0] for row in rows if float(row[4]["slack_ps"]) < args.near)
    if near:
        print(f"  {len(near)} endpoints under {args.near:g} ps on the flow's extraction: mean {statistics.fmean(near):+.2f}, "
              f"minimum {near[0]:+.2f}, 1% {near[int(0.01 * len(near))]:+.2f}, maximum {near[-1]:+.2f}")

    # Count the endpoints near the limits on each extraction
    for limit in (float(value) for value in args.limits.split(",")):
        ours = sum(1 for row in flow.values() if float(row["slack_ps"]) < limit)
        theirs = sum(1 for row in signoff.values() if float(row["slack_ps"]) < limit)
        print(f"  under {limit:g} ps: flow {ours}, sign-off {theirs}")
    print(f"  worst: flow {min(float(row['slack_ps']) for row in flow.values()):.2f}, "
          f"sign-off {min(float(row['slack_ps']) for row in signoff.values()):.2f}")

    # List the largest losses with the data and clock parts
    print(f"largest losses at sign-off: difference, data arrival change, capture clock change, flow slack, endpoint, startpoint")
    for difference, data, clock, endpoint, ours, _ in sorted(rows)[:args.largest]:
        print(f"  {difference:+7.2f} {data:+7.2f} {clock:+7.2f} {float(ours['slack_ps']):7.2f}  {endpoint}  from {ours['startpoint']}")
    print(f"largest losses among the endpoints under {args.near:g} ps")
    for difference, data, clock, endpoint, ours, _ in sorted(row for row in rows if float(row[4]["slack_ps"]) < args.near)[:args.largest]:
        print(f"  {difference:+7.2f} {data:+7.2f} {clock:+7.2f} {float(ours['slack_ps']):7.2f}  {endpoint}  from {ours['startpoint']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
