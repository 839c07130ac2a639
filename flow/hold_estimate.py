#!/usr/bin/env python3
"""Compares hold at the fast corner as the global route stage estimated it with the routed
extraction, endpoint by endpoint and clock by clock (files from flow/hold_estimate.tcl).

usage: hold_estimate.py GRT_FILE ROUTE_FILE [--under PS]
Exits 1 when a file is missing, holds a line it cannot read, or the two share no endpoint."""
import argparse
import statistics
import sys


def read(path):
    slacks, clocks, wires = {}, {}, {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if len(words) == 3 and words[0] == "slack":
                slacks[words[1]] = float(words[2])
            elif len(words) == 6 and words[0] == "clock":
                clocks[words[1]] = (int(words[2]), *map(float, words[3:]))
            elif len(words) == 4 and words[0] == "wire" and words[2] in ("ndr", "default"):
                wires[words[1]] = (words[2], float(words[3]))
            else:
                sys.exit(f"{path}:{number}: unread line: {line.rstrip()}")
    if not wires:
        sys.exit(f"{path}: no clock net wire line")
    return slacks, clocks, wires


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("grt")
    parser.add_argument("route")
    parser.add_argument("--under", type=float, default=8.0)
    args = parser.parse_args()
    grt, grt_clocks, grt_wires = read(args.grt)
    route, route_clocks, route_wires = read(args.route)
    common = sorted((route[k], grt[k], k) for k in route if k in grt)
    if not common:
        sys.exit("no endpoint in both files")
    shift = [r - g for r, g, _ in common]
    print(f"endpoints within 30 ps at FF: {len(grt)} estimated at global route, "
          f"{len(route)} routed, {len(common)} in both")
    print(f"routed minus estimated hold slack: mean {statistics.mean(shift):+.1f} ps, "
          f"median {statistics.median(shift):+.1f} ps, from {min(shift):+.1f} to {max(shift):+.1f} ps")
    low = [c for c in common if c[0] < args.under]
    print(f"routed under {args.under:g} ps: {len(low)}; estimated under {args.under:g} ps: "
          f"{sum(1 for v in grt.values() if v < args.under)}")
    if low:
        print(f"  their estimate at global route: {min(c[1] for c in low):+.1f} to "
              f"{max(c[1] for c in low):+.1f} ps")
    print("clock       sinks  early arrival at FF, mean (min, max): estimated  routed  shift")
    for clock in sorted(grt_clocks):
        if clock not in route_clocks:
            sys.exit(f"clock {clock} missing in {args.route}")
        n, mean_g, low_g, high_g = grt_clocks[clock]
        _, mean_r, low_r, high_r = route_clocks[clock]
        print(f"{clock:10s} {n:6d}  {mean_g:6.1f} ({low_g:.1f}, {high_g:.1f})  "
              f"{mean_r:6.1f} ({low_r:.1f}, {high_r:.1f})  {mean_r - mean_g:+.1f}")
    print("clock net wire capacitance at FF, fF: rule  nets  estimated  routed  estimated/routed"
          "  (per net: median, range)")
    for rule in ("ndr", "default"):
        names = [n for n, (r, _) in grt_wires.items() if r == rule and n in route_wires]
        if not names:
            sys.exit(f"no clock net with the {rule} rule in both files")
        est = sum(grt_wires[n][1] for n in names)
        rou = sum(route_wires[n][1] for n in names)
        ratios = sorted(grt_wires[n][1] / route_wires[n][1] for n in names if route_wires[n][1] > 0.5)
        print(f"  {rule:8s} {len(names):5d}  {est:9.1f}  {rou:7.1f}  {est / rou:5.2f}"
              f"  ({statistics.median(ratios):.2f}, {ratios[0]:.2f} to {ratios[-1]:.2f})")
    print("worst routed endpoints: routed, estimated, endpoint")
    for r, g, name in common[:15]:
        print(f"  {r:+7.1f} {g:+7.1f}  {name}")


if __name__ == "__main__":
    main()
