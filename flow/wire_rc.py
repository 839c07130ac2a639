#!/usr/bin/env python3
"""Sets the platform's layer table against the routed extraction: the table's capacitance on each
net's routed lengths, summed by kind of net (signal, clock with the default rule, clock with the
tree's non-default rule), against the extracted total, and a least-squares capacitance per layer.

usage: wire_rc.py SPEF LENGTHS SETRC
LENGTHS comes from flow/wire_rc.tcl, SETRC is the platform's setRC.tcl. Exits 1 on a line it
cannot read, or when a routed net has no extracted total."""
import re
import sys

import numpy


def read_spef(path):
    names, caps = {}, {}
    in_map = False
    with open(path) as source:
        for line in source:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                words = line.split()
                if len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit():
                    names[words[0]] = words[1].replace("\\", "")
                    continue
                if not words:
                    continue
                in_map = False
            if line.startswith("*C_UNIT") and line.split()[2] != "PF":
                sys.exit(f"{path}: capacitance unit {line.split()[2]}, expected PF")
            if line.startswith("*D_NET"):
                words = line.split()
                caps[names.get(words[1], words[1]).replace("\\", "")] = float(words[2]) * 1000.0
    if not caps:
        sys.exit(f"{path}: no D_NET")
    return caps


def read_table(path):
    table = {}
    for line in open(path):
        match = re.match(r"set_layer_rc -layer (M\d) -resistance \S+ -capacitance (\S+)", line)
        if match:
            table[match.group(1)] = float(match.group(2))
    if not table:
        sys.exit(f"{path}: no set_layer_rc line")
    return table


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    caps = read_spef(sys.argv[1])
    table = read_table(sys.argv[3])
    rows = []
    for number, line in enumerate(open(sys.argv[2]), 1):
        words = line.split()
        if len(words) < 3 or words[1] not in ("SIGNAL", "CLOCK") or words[2] not in ("default", "ndr") \
                or len(words) % 2 == 0:
            sys.exit(f"{sys.argv[2]}:{number}: unread line: {line.rstrip()}")
        name = words[0].replace("\\", "")
        if name not in caps:
            sys.exit(f"{sys.argv[2]}:{number}: net {name} has no extracted total")
        lengths = {k: float(v) for k, v in zip(words[3::2], words[4::2]) if k.startswith("M")}
        kind = "signal" if words[1] == "SIGNAL" else f"clock, {words[2]}"
        rows.append((kind, lengths, caps[name]))
    print("nets                  count  extracted C, fF  table on routed lengths, fF  ratio")
    for kind in ("signal", "clock, default", "clock, ndr"):
        chosen = [r for r in rows if r[0] == kind]
        if not chosen:
            sys.exit(f"no net of kind {kind}")
        layers = sorted({l for r in chosen for l in r[1] if l in table})
        lengths = numpy.array([[r[1].get(l, 0.0) for l in layers] for r in chosen])
        extracted = numpy.array([r[2] for r in chosen])
        estimate = lengths @ numpy.array([table[l] for l in layers])
        print(f"{kind:20s} {len(chosen):6d}  {extracted.sum():15.0f}  {estimate.sum():27.0f}  "
              f"{estimate.sum() / extracted.sum():5.2f}")
        used = [i for i, l in enumerate(layers) if lengths[:, i].sum() > 100.0]
        fit, *_ = numpy.linalg.lstsq(lengths[:, used], extracted, rcond=None)
        print("    least-squares fF/um (table): " + ", ".join(
            f"{layers[i]} {value:.3f} ({table[layers[i]]:.3f})" for i, value in zip(used, fit)))


if __name__ == "__main__":
    main()
