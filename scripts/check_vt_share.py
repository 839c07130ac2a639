#!/usr/bin/env python3
import argparse
import re
import sys

LIMIT_PCT = 28.0
CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(R|L|SL|SRAM))\s+\\?[^\s(]+\s*\(")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)", re.IGNORECASE)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    args = parser.parse_args()

    try:
        lines = open(args.netlist).read().splitlines()
    except OSError as error:
        print(f"VT SHARE FAIL: cannot read {args.netlist}: {error}")
        return 1

    counts = {"R": 0, "L": 0, "SL": 0, "SRAM": 0}
    for line in lines:
        match = CELL.match(line)
        if not match or PHYSICAL.match(match.group(1)):
            continue
        counts[match.group(2)] += 1

    total = sum(counts.values())
    if total == 0:
        print(f"VT SHARE FAIL: no ASAP7 cell found in {args.netlist}")
        return 1

    share = 100.0 * counts["SL"] / total
    print(f"cells {total}  LVT {counts['L']}  RVT {counts['R']}  SLVT {counts['SL']}  SRAM-VT {counts['SRAM']}")
    print(f"FIGURE slvt_share_pct {share:.2f}")
    if share > args.limit:
        print(f"VT SHARE FAIL: SLVT is {share:.2f}% of cells, limit {args.limit}%")
        return 1
    print(f"VT SHARE PASS: SLVT is {share:.2f}% of cells, limit {args.limit}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
