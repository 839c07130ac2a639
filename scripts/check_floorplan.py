#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

try:
    import odb
except ImportError:
    # The database reader comes with OpenROAD, so the check runs again inside it.
    os.execvp("openroad", ["openroad", "-no_init", "-no_splash", "-python", "-exit", os.path.abspath(__file__)]
              + sys.argv[1:])

# TARGETS
UTILIZATION_TARGET = 44.0
UTILIZATION_TOLERANCE = 0.5
INTEGRITY_AREA = 1250.0
KEEPOUT_FILL_MAX = 0.05
INTEGRITY_UTILIZATION_MAX = 52.0
CHAIN_RANGES = {"dl_clk": range(0, 20), "cfg_clk": range(20, 22), "fab_clk": range(22, 24)}
CHAIN_LENGTH_MAX = 600
RESET_PORTS = ("dl_rst_n", "cfg_rst_n", "fab_rst_n")
SIGNAL_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
PIN_SIDES = [
    (r"pa_", "west"), (r"nl_", "east"), (r"pt_in_", "north"), (r"(axi|irq)_", "north"),
    (r"(dl|cfg|fab)_(clk|rst_n)$", "north"), (r"pt_out_", "south"), (r"scan_", "south"),
]
SIDE_LAYERS = {"west": ("M4", "M6"), "east": ("M4", "M6"), "north": ("M5", "M7"), "south": ("M5", "M7")}
PASS_THROUGH_MASTERS = re.compile(r"^(SDF|BUF|HB|INV|TIE|TAPCELL)")

failures = []


def check(condition, message):
    print("%s  %s" % ("ok  " if condition else "FAIL", message))
    if not condition:
        failures.append(message)


def config_settings(path):
    settings = {}
    for line in open(path):
        found = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
    return settings


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def inside(point, box):
    return box[0] <= point[0] < box[2] and box[1] <= point[1] < box[3]


def centre(block, inst):
    x0, y0, x1, y1 = box_um(block, inst.getBBox())
    return ((x0 + x1) / 2, (y0 + y1) / 2)


def area(block, inst):
    master = inst.getMaster()
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def is_buffer(inst):
    return re.match(r"^(BUF|HB|INV)", inst.getMaster().getName()) is not None


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_port(iterm):
    net = iterm.getNet()
    for _ in range(16):
        if net is None:
            return ""
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        source = driver(net)
        if source is None:
            return ""
        inst = source.getInst()
        pin = "CLK" if inst.getMaster().getName().startswith("ICG") else "A"
        if inst.findITerm(pin) is None:
            return ""
        net = inst.findITerm(pin).getNet()
    return ""


def data_source(iterm):
    """The port or instance behind a pin, through buffers and inverters."""
    net = iterm.getNet()
    for _ in range(8):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0]
        source = driver(net)
        if source is None:
            return None
        if not is_buffer(source.getInst()):
            return source.getInst()
        net = source.getInst().findITerm("A").getNet()
    return None


def next_in_chain(net, end):
    """The next scan flop or the chain's output port, through repair buffers on the way."""
    nets = [net]
    for _ in range(8):
        following = []
        for net in nets:
            if end in net.getBTerms():
                return end
            for iterm in net.getITerms():
                inst = iterm.getInst()
                if iterm.getMTerm().getName() == "SI" and inst.getMaster().getName().startswith("SDF"):
                    return inst
                if iterm.getMTerm().getName() == "A" and is_buffer(inst) and inst.findITerm("Y").getNet():
                    following.append(inst.findITerm("Y").getNet())
        nets = following
    return None


def trace_chain(block, index):
    """Flops from scan_in[index] to scan_out[index], following SI pins through buffers."""
    flops = []
    net = block.findBTerm("scan_in[%d]" % index).getNet()
    end = block.findBTerm("scan_out[%d]" % index)
    while net is not None and len(flops) <= 4 * CHAIN_LENGTH_MAX:
        found = next_in_chain(net, end)
        if found is end:
            return flops, True
        if found is None:
            break
        flops.append(found)
        net = found.findITerm("QN").getNet()
    return flops, False


def main():
    parser = argparse.ArgumentParser(description="Hold the placed design and the flow settings to the floorplan.")
    parser.add_argument("--work", default="build/flow/base", help="the flow's WORK_HOME")
    parser.add_argument("--odb", help="database to check; default: the placed one")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--variant", default="base", help="the flow variant: base or integrity")
    parser.add_argument("--write-macros", help="write the macros' names, places and orientations to this file")
    parser.add_argument("--base-macros", help="macros of the base revision, which the checked database must keep")
    args = parser.parse_args()

    results = os.path.join(args.work, "results", "asap7", "winkle_dl", args.variant)
    plan = json.load(open(os.path.join(args.work, "floorplan", "floorplan.json")))
    settings = config_settings(args.config)
    db = odb.dbDatabase.create()
    db = odb.read_db(db, args.odb or os.path.join(results, "3_place.odb"))
    block = db.getChip().getBlock()
    insts = list(block.getInsts())
    core = box_um(block, block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    die = box_um(block, block.getDieArea())

    # UTILIZATION
    synthesized = 100 * (plan["cell_area"] + plan["macro_area"]) / core_area
    if args.variant == "integrity":
        check(synthesized <= INTEGRITY_UTILIZATION_MAX,
              "synthesized integrity netlist fills %.1f%% of the frozen core (at most %.0f%%, expected near 48%%)"
              % (synthesized, INTEGRITY_UTILIZATION_MAX))
    elif plan["source"] == "sized":
        check(abs(synthesized - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE,
              "synthesized netlist fills %.1f%% of the core (target %.0f%%)" % (synthesized, UTILIZATION_TARGET))
    else:
        print("note  outline %s, synthesized netlist fills %.1f%% of the core" % (plan["source"], synthesized))
    placed = sum(area(block, i) for i in insts) / core_area * 100
    print("note  placed utilization %.1f%% (cells, taps and macros)" % placed)
    width, height = core[2] - core[0], core[3] - core[1]
    check(abs(width / height - 2.0) < 0.01, "core is %.2f x %.2f um, 2:1" % (width, height))
    check(height - 77.0 >= 20.0, "band between the macro rows is %.2f um, at least 20 um" % (height - 77.0))

    # MACROS
    macros = [i for i in insts if i.getMaster().isBlock()]
    check(len(macros) == 16, "%d register-file macros" % len(macros))
    check(all(m.getOrient() in ("R0", "MY") for m in macros), "macro orientations are R0 or MY only")
    check(all(m.isFixed() for m in macros), "macros are fixed")
    for macro in macros:
        box = box_um(block, macro.getBBox())
        if not (die[0] <= box[0] and box[2] <= die[2] and die[1] <= box[1] and box[3] <= die[3]):
            check(False, "%s lies inside the die" % macro.getName())
    boxes = sorted(box_um(block, m.getBBox()) for m in macros)
    overlaps = sum(1 for a, b in zip(boxes, boxes[1:]) if a[2] > b[0] + 1e-3 and a[1] < b[3] and b[1] < a[3])
    check(overlaps == 0, "macros do not overlap")
    places = sorted("%s\t%.3f\t%.3f\t%s" % ((m.getName(),) + tuple(microns(block, v) for v in m.getLocation())
                                           + (m.getOrient(),)) for m in macros)
    if args.write_macros:
        with open(args.write_macros, "w") as handle:
            handle.write("\n".join(places) + "\n")
        print("check_floorplan: wrote %d macros to %s" % (len(places), args.write_macros))
        sys.exit(0 if len(places) == 16 else 1)
    if args.base_macros:
        base = sorted(line.rstrip("\n") for line in open(args.base_macros) if line.strip())
        moved = sorted(set(base) ^ set(places))
        check(len(base) == 16 and not moved, "the 16 macros keep the base's names, places and orientations%s"
              % (" (differs: " + "; ".join(moved[:4]) + ")" if moved else ""))
    rows = {}
    for macro in macros:
        found = re.search(r"(tx_replay|rx_buffer)(?:_tc|\\?\[)(\d)", macro.getName())
        x0, y0, x1, y1 = box_um(block, macro.getBBox())
        rows.setdefault(found.group(1), []).append((x0, int(found.group(2)), y0))
    check(min(y for _, _, y in rows.get("tx_replay", [(0, 0, 0)])) > max(y for _, _, y in rows.get("rx_buffer", [(0, 0, 1)])),
          "replay macros along the north row, receive macros along the south row")
    for kind, entries in rows.items():
        tc1 = [x for x, c, _ in entries if c == 1]
        tc0 = [x for x, c, _ in entries if c == 0]
        check(tc1 and tc0 and max(tc1) < min(tc0), "%s: TC1 macros west of TC0 macros" % kind)

    # KEEP-OUTS
    blockages = [b for b in block.getBlockages()]
    keepout = tuple(plan["integrity_keepout"])
    keep_area = (keepout[2] - keepout[0]) * (keepout[3] - keepout[1])
    found = [b for b in blockages if b.isSoft() and all(abs(a - k) < 0.01 for a, k in zip(box_um(block, b.getBBox()), keepout))]
    check(found and keep_area >= INTEGRITY_AREA - 1, "integrity keep-out of %.0f um2 is a soft blockage" % keep_area)
    used = sum(area(block, i) for i in insts if not i.getMaster().isBlock() and inside(centre(block, i), keepout)
               and not i.getMaster().getName().startswith("TAPCELL"))
    if args.variant == "integrity":
        print("note  integrity keep-out holds %.1f um2 of cells (%.0f%% of it)" % (used, 100 * used / keep_area))
    else:
        check(used <= KEEPOUT_FILL_MAX * keep_area, "integrity keep-out holds %.1f um2 of cells (at most %.0f%%)"
              % (used, 100 * KEEPOUT_FILL_MAX))
    for channel in plan["channels"]:
        channel = tuple(channel)
        blocked = any(b.isSoft() and all(abs(a - c) < 0.01 for a, c in zip(box_um(block, b.getBBox()), channel))
                      for b in blockages)
        strangers = [i.getName() for i in insts if not i.getMaster().isBlock() and inside(centre(block, i), channel)
                     and not PASS_THROUGH_MASTERS.match(i.getMaster().getName())]
        if not blocked or strangers:
            check(False, "channel at x %.1f y %.1f is kept out and holds only read registers and buffers (%s)"
                  % (channel[0], channel[1], ", ".join(strangers[:3])))
    print("note  %d channels checked" % len(plan["channels"]))

    # PINS
    wrong = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        side = next((s for pattern, s in PIN_SIDES if re.match(pattern, name)), None)
        pin = bterm.getBPins()[0]
        x0, y0, x1, y1 = box_um(block, pin.getBBox())
        layer = pin.getBoxes()[0].getTechLayer().getName()
        at = {"west": x0 <= die[0] + 0.01, "east": x1 >= die[2] - 0.01,
              "north": y1 >= die[3] - 0.01, "south": y0 <= die[1] + 0.01}
        if side is None or not at[side] or layer not in SIDE_LAYERS[side]:
            wrong.append("%s (%s)" % (name, layer))
    check(not wrong, "every pin on its edge and layer%s" % (": " + ", ".join(wrong[:5]) if wrong else ""))
    mismatched = []
    for bterm in block.getBTerms():
        if bterm.getName().startswith("pt_in_"):
            partner = block.findBTerm(bterm.getName().replace("pt_in_", "pt_out_"))
            a = bterm.getBPins()[0].getBBox()
            b = partner.getBPins()[0].getBBox()
            if a.xMin() != b.xMin() or a.xMax() != b.xMax():
                mismatched.append(bterm.getName())
    check(not mismatched, "pt_out pins directly under their pt_in pins")

    # SUPPLIES AND LAYERS
    for supply in ("VDD", "VSS"):
        bterm = block.findBTerm(supply)
        layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()} if bterm else set()
        check(layers == {"M9"}, "%s block pins on M9 (%s)" % (supply, ", ".join(sorted(layers))))
    check(settings.get("MIN_ROUTING_LAYER") in SIGNAL_LAYERS and settings.get("MAX_ROUTING_LAYER") == "M7",
          "signal routing from %s to %s" % (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")))
    high = set()
    decoder = odb.dbWireDecoder()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder.begin(net.getWire())
        while decoder.next() != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and layer.getType() == "ROUTING" and layer.getName() not in SIGNAL_LAYERS:
                high.add(net.getName())
    check(not high, "signal wires only on M1 to M7 (%d nets routed higher)" % len(high))

    # SCAN CHAINS
    lengths = []
    for clock, indices in CHAIN_RANGES.items():
        for index in indices:
            flops, closed = trace_chain(block, index)
            clocks = {clock_port(f.findITerm("CLK")) for f in flops}
            lengths.append(len(flops))
            last = data_source(flops[-1].findITerm("D")) if flops else None
            ends_on_first_stage = last is not None and (
                (isinstance(last, odb.dbBTerm) and last.getName() in RESET_PORTS)
                or (isinstance(last, odb.dbInst) and last.getMaster().getName().startswith("SDF")
                    and clock_port(last.findITerm("CLK")) != clock))
            check(closed and clocks == {clock} and 0 < len(flops) <= CHAIN_LENGTH_MAX and not ends_on_first_stage,
                  "chain %d: %d flops on %s, %s%s"
                  % (index, len(flops), ", ".join(sorted(clocks)) or "no clock",
                     "from scan_in to scan_out" if closed else "broken after the last flop",
                     ", ends on a synchronizer's first stage" if ends_on_first_stage else ""))
    scan_flops = sum(1 for i in insts if i.getMaster().getName().startswith("SDF"))
    plain = sum(1 for i in insts if re.match(r"^(DFF|DHL|DLL)", i.getMaster().getName()))
    check(plain == 0 and sum(lengths) == scan_flops,
          "every flop is a scan flop in a chain (%d of %d, %d plain)" % (sum(lengths), scan_flops, plain))

    print("check_floorplan: %s" % ("PASS" if not failures else "FAIL, %d items" % len(failures)))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
