#!/usr/bin/env python3

import argparse
import json
import math
import os
import re
import sys

# KIT AND MACRO
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
MACRO_WIDTH = 8.36
MACRO_HEIGHT = 33.6
DIE_MARGIN = 2.16  # 8 rows, room for the pins outside the core

# TRACKS (offset, pitch), from the platform's make_tracks.tcl
TRACKS = {"M4": (0.012, 0.048), "M5": (0.012, 0.048), "M6": (0.016, 0.064), "M7": (0.016, 0.064)}
LAYER_WIDTH = {"M4": 0.024, "M5": 0.024, "M6": 0.032, "M7": 0.032}
LAYER_SPACING = {"M4": 0.024, "M5": 0.024, "M6": 0.032, "M7": 0.032}
PIN_LENGTH = 0.4

# POWER STRAPS (width, spacing, pitch, offset from the core origin); pdn.tcl builds these
STRAPS = {
    "M5": (0.12, 0.072, 5.4, 1.35),
    "M6": (0.288, 0.096, 5.4, 2.7),
    "M7": (0.288, 0.096, 10.8, 4.05),
    "M8": (1.6, 0.8, 21.6, 5.4),
    "M9": (1.6, 0.8, 21.6, 10.8),
}

# FIELD AND BANDS
END_CHANNEL = 6.0
PAIR_CHANNEL = 10.0
STRIP = 2.97  # 11 rows for the pass-through stages
BAND_OVERHEAD = 77.0  # two strips, two macro rows and their row halos
BAND_MIN = 20.0
SIDE_MIN = 20.0
INTEGRITY_AREA = 1250.0

# Units by region. Cells of other modules (synchronizers, top-level glue) follow their nets.
WEST_UNITS = ("dl_tx_framer", "dl_rx_deframer", "dl_rx_front", "dl_ack_credit")
EAST_UNITS = ("dl_tx_intake", "dl_rx_deliver", "dl_regs", "dl_stats")
BAND_UNITS = ("dl_tx_replay", "dl_rx_buffer")
STRIP_UNITS = ("dl_pass_through",)
KNOWN_UNITS = WEST_UNITS + EAST_UNITS + BAND_UNITS + STRIP_UNITS + ("dl_reset_sync", "dl_sync")


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def read_measure(path):
    measure = {"cells": {}, "macros": [], "ports": []}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "cell":
                measure["cells"][fields[1]] = float(fields[2])
            elif fields[0] == "macro":
                measure["macros"].append(fields[1])
            elif fields[0] == "port":
                measure["ports"].append(fields[1])
    return measure


def instance_units(netlist_path, top):
    """Map each instance of the top module to its unit by the module it instantiates."""
    text = open(netlist_path).read()
    match = re.search(r"^module\s+\\?%s\s*\(.*?^endmodule" % re.escape(top), text, re.S | re.M)
    if not match:
        sys.exit("floorplan: module %s not found in %s" % (top, netlist_path))
    units = {}
    for module, instance in re.findall(r"^\s*(\S+)\s+(\S+)\s*\(\s*$", match.group(0), re.M):
        for unit in sorted(KNOWN_UNITS, key=len, reverse=True):
            if unit in module:
                units[instance.replace("\\", "")] = unit
                break
    return units


def region_areas(measure, units):
    areas = {"west": 0.0, "east": 0.0, "band": 0.0, "strip": 0.0, "other": 0.0}
    for prefix, area in measure["cells"].items():
        unit = units.get(prefix.replace("\\", ""), "")
        if unit in WEST_UNITS:
            areas["west"] += area
        elif unit in EAST_UNITS:
            areas["east"] += area
        elif unit in BAND_UNITS:
            areas["band"] += area
        elif unit in STRIP_UNITS:
            areas["strip"] += area
        else:
            areas["other"] += area
    return areas


def outline(cell_area, macro_area, utilization):
    frozen_width = os.environ.get("CORE_WIDTH_FROZEN", "").strip()
    frozen_height = os.environ.get("CORE_HEIGHT_FROZEN", "").strip()
    if frozen_width and frozen_height:
        return float(frozen_width), float(frozen_height), "frozen"

    core_area = (cell_area + macro_area) / (utilization / 100.0)
    height = math.sqrt(core_area / 2.0)
    source = "sized"
    if height - BAND_OVERHEAD < BAND_MIN:
        height = BAND_OVERHEAD + BAND_MIN
        source = "sized, held at the smallest band"
    height = math.ceil(height / (2 * ROW_HEIGHT)) * 2 * ROW_HEIGHT
    width = snap(2.0 * height, SITE_WIDTH)
    return width, round(height, 4), source


def macro_slots(macros, field_x, north_y, south_y):
    """Replay macros along the north row, receive macros along the south row, TC1 to the west."""
    groups = {}
    for name in macros:
        # u_tx_replay_tc1/... or g_tx_replay[1].u_tx_replay/...
        found = re.search(r"(tx_replay|rx_buffer)(?:_tc|\\?\[)(\d)", name)
        if not found:
            sys.exit("floorplan: macro %s belongs to no replay or receive buffer" % name)
        kind = "replay" if found.group(1) == "tx_replay" else "receive"
        groups.setdefault((kind, int(found.group(2))), []).append(name)

    slots = []
    for (kind, traffic_class), names in sorted(groups.items()):
        if len(names) != 4:
            sys.exit("floorplan: %s TC%d has %d macros, expected 4" % (kind, traffic_class, len(names)))
        y = north_y if kind == "replay" else south_y
        first_pair = 0 if traffic_class == 1 else 2
        names = sorted(names)
        for index, name in enumerate(names):
            pair = first_pair + index // 2
            pair_x = field_x + END_CHANNEL + pair * (2 * MACRO_WIDTH + PAIR_CHANNEL)
            if index % 2 == 0:
                slots.append({"name": name, "x": round(pair_x, 4), "y": y, "orient": "R0",
                              "column": 2 * pair, "pins": "west"})
            else:
                slots.append({"name": name, "x": round(pair_x + MACRO_WIDTH, 4), "y": y, "orient": "MY",
                              "column": 2 * pair + 1, "pins": "east"})
    return slots


def strap_blocks(layer, core_origin, core_size, clearance):
    width, spacing, pitch, offset = STRAPS[layer]
    blocks = []
    position = core_origin + offset
    while position < core_origin + core_size:
        blocks.append((position - clearance, position + 2 * width + spacing + clearance))
        position += pitch
    return blocks


def free_tracks(layer, low, high, blocks):
    offset, pitch = TRACKS[layer]
    first = math.ceil((low - offset) / pitch)
    last = math.floor((high - offset) / pitch)
    tracks = []
    for index in range(first, last + 1):
        position = round(offset + index * pitch, 4)
        if not any(start <= position <= end for start, end in blocks):
            tracks.append(position)
    return tracks


def spread(names, low, high, layers, blocks):
    """Evenly spaced positions in order, each snapped to a free track of its alternating layer."""
    placed = []
    taken = {layer: set() for layer in layers}
    step = (high - low) / max(len(names), 1)
    tracks = {layer: free_tracks(layer, min(low, high), max(low, high), blocks[layer]) for layer in layers}
    for index, name in enumerate(names):
        layer = layers[index % len(layers)]
        ideal = low + (index + 0.5) * step
        candidates = [t for t in tracks[layer] if t not in taken[layer]]
        if not candidates:
            sys.exit("floorplan: no free %s track for %s between %.2f and %.2f" % (layer, name, low, high))
        best = min(candidates, key=lambda track: abs(track - ideal))
        for neighbour in (best - TRACKS[layer][1], best, best + TRACKS[layer][1]):
            taken[layer].add(round(neighbour, 4))
        placed.append((name, layer, best))
    return placed


def bus(ports, stem):
    bits = [p for p in ports if re.fullmatch(r"%s\[(\d+)\]" % re.escape(stem), p)]
    if stem in ports:
        return [stem]
    return sorted(bits, key=lambda p: int(re.search(r"\[(\d+)\]", p).group(1)))


def pin_plan(ports, die, core, field_x, field_width, east_x, west_width, slots):
    die_width, die_height = die
    core_x, core_y, core_width, core_height = core
    mid_y = core_y + core_height / 2

    clearance = {layer: LAYER_WIDTH[layer] / 2 + LAYER_SPACING[layer] + 0.02 for layer in TRACKS}
    vertical_blocks = {layer: strap_blocks(layer, core_x, core_width, clearance[layer]) for layer in ("M5", "M7")}
    horizontal_blocks = {"M4": [], "M6": strap_blocks("M6", core_y, core_height, clearance["M6"])}

    def names(*stems):
        found = []
        for stem in stems:
            found += bus(ports, stem)
        return found

    def group(prefix):
        """Ports of one interface, narrow ones first, each bus in bit order."""
        stems = {re.sub(r"\[\d+\]$", "", p) for p in ports if p.startswith(prefix)}
        return names(*sorted(stems, key=lambda stem: (len(bus(ports, stem)), stem)))

    pins = []

    def edge(side, placed):
        for name, layer, position in placed:
            width = LAYER_WIDTH[layer]
            if side == "west":
                pins.append((name, layer, PIN_LENGTH / 2, position, PIN_LENGTH, width))
            elif side == "east":
                pins.append((name, layer, die_width - PIN_LENGTH / 2, position, PIN_LENGTH, width))
            elif side == "north":
                pins.append((name, layer, position, die_height - PIN_LENGTH / 2, width, PIN_LENGTH))
            else:
                pins.append((name, layer, position, PIN_LENGTH / 2, width, PIN_LENGTH))

    # West: PHY adapter, transmit above receive, in lane order from the north end
    horizontal = ("M4", "M6")
    edge("west", spread(group("pa_tx_"), core_y + core_height, mid_y, horizontal, horizontal_blocks))
    edge("west", spread(group("pa_rx_"), mid_y, core_y, horizontal, horizontal_blocks))

    # East: network layer, transmit above receive
    edge("east", spread(group("nl_tx_"), core_y + core_height, mid_y, horizontal, horizontal_blocks))
    edge("east", spread(group("nl_rx_"), mid_y, core_y, horizontal, horizontal_blocks))

    # North and south: pass-through bits over the macro columns, output directly below its input
    vertical = ("M5", "M7")
    inputs = group("pt_in_")
    outputs = [name.replace("pt_in_", "pt_out_", 1) for name in inputs]
    columns = sorted({(s["column"], s["x"]) for s in slots})
    per_column = [len(inputs) // len(columns) + (1 if c < len(inputs) % len(columns) else 0)
                  for c in range(len(columns))]
    start = 0
    for (column, column_x), count in zip(columns, per_column):
        placed = spread(inputs[start:start + count], column_x + 0.3, column_x + MACRO_WIDTH - 0.3, vertical,
                        vertical_blocks)
        edge("north", placed)
        edge("south", [(outputs[start + i], layer, x) for i, (_, layer, x) in enumerate(placed)])
        start += count

    # North: clocks and resets over the east row-end channel, configuration over the east region
    clocks = names("dl_clk", "cfg_clk", "fab_clk", "dl_rst_n", "cfg_rst_n", "fab_rst_n")
    edge("north", spread(clocks, field_x + field_width - END_CHANNEL, field_x + field_width, vertical,
                         vertical_blocks))
    stems = sorted({re.sub(r"\[\d+\]$", "", p) for p in ports if p.startswith(("axi_", "irq_"))})
    channel_order = ("axi_aw", "axi_w", "axi_b", "axi_ar", "axi_r", "irq_")
    stems.sort(key=lambda stem: [stem.startswith(c) for c in channel_order].index(True))
    configuration = names(*stems)
    edge("north", spread(configuration, east_x + 1.0, core_x + core_width - 1.0, vertical, vertical_blocks))

    # South: scan under the west region
    scan = group("scan_")
    edge("south", spread(scan, core_x + 5.0, core_x + west_width - 5.0, vertical, vertical_blocks))

    placed_names = [p[0] for p in pins]
    missing = sorted(set(ports) - set(placed_names))
    doubled = sorted({n for n in placed_names if placed_names.count(n) > 1})
    if missing or doubled:
        sys.exit("floorplan: pins without a place %s, pins placed twice %s" % (missing, doubled))
    return pins


def tcl_list(items):
    return " ".join("{%s}" % item for item in items)


def main():
    parser = argparse.ArgumentParser(description="Derive the floorplan from the synthesized netlist or a frozen outline.")
    parser.add_argument("--measure", required=True, help="cell areas, macros and ports from the synthesized database")
    parser.add_argument("--netlist", required=True, help="hierarchical netlist from synthesis")
    parser.add_argument("--top", default="winkle_dl")
    parser.add_argument("--out", required=True, help="folder for floorplan.tcl and floorplan.json")
    args = parser.parse_args()

    measure = read_measure(args.measure)
    units = instance_units(args.netlist, args.top)
    areas = region_areas(measure, units)
    cell_area = sum(measure["cells"].values())
    macro_area = len(measure["macros"]) * MACRO_WIDTH * MACRO_HEIGHT
    utilization = float(os.environ.get("CORE_UTILIZATION_TARGET", "44"))
    halo_x = float(os.environ.get("MACRO_ROWS_HALO_X", "2"))
    halo_y = float(os.environ.get("MACRO_ROWS_HALO_Y", "0.95"))

    # OUTLINE
    core_width, core_height, source = outline(cell_area, macro_area, utilization)
    die = (round(core_width + 2 * DIE_MARGIN, 4), round(core_height + 2 * DIE_MARGIN, 4))
    core_x = core_y = DIE_MARGIN
    band = core_height - BAND_OVERHEAD
    if band < BAND_MIN:
        sys.exit("floorplan: the band between the macro rows is %.2f um, under %.0f um" % (band, BAND_MIN))

    # REGIONS ACROSS
    field_width = 2 * END_CHANNEL + 8 * MACRO_WIDTH + 3 * PAIR_CHANNEL
    sides = core_width - field_width
    frozen_west = os.environ.get("WEST_WIDTH_FROZEN", "").strip()
    if frozen_west:
        west_width = float(frozen_west)
    elif areas["west"] + areas["east"] > 0:
        west_width = sides * areas["west"] / (areas["west"] + areas["east"])
    else:
        west_width = sides / 2
    west_width = snap(min(max(west_width, SIDE_MIN), sides - SIDE_MIN), SITE_WIDTH)
    field_x = core_x + west_width
    east_x = field_x + field_width

    # MACRO ROWS
    south_y = round(core_y + STRIP + halo_y, 4)
    north_y = round(core_y + core_height - STRIP - halo_y - MACRO_HEIGHT, 4)
    slots = macro_slots(measure["macros"], field_x, north_y, south_y)

    # CHANNELS, STRIPS AND KEEP-OUTS
    # Channel boxes end on row boundaries, so a cell in a row that the macro edge cuts is in.
    channels = []
    for y in (south_y, north_y):
        low = round(core_y + math.floor((y - core_y) / ROW_HEIGHT) * ROW_HEIGHT, 4)
        high = round(core_y + math.ceil((y + MACRO_HEIGHT - core_y) / ROW_HEIGHT) * ROW_HEIGHT, 4)
        for pair in range(4):
            pair_x = field_x + END_CHANNEL + pair * (2 * MACRO_WIDTH + PAIR_CHANNEL)
            left = field_x if pair == 0 else pair_x - PAIR_CHANNEL
            channels.append((round(left, 4), low, round(pair_x, 4), high))
        channels.append((round(east_x - END_CHANNEL, 4), low, round(east_x, 4), high))
    band_low = south_y + MACRO_HEIGHT + halo_y
    band_high = north_y - halo_y
    keep_width = field_width - 2 * END_CHANNEL
    keep_height = INTEGRITY_AREA / keep_width
    keep_x = field_x + END_CHANNEL
    keep_y = (band_low + band_high - keep_height) / 2
    integrity = (round(keep_x, 4), round(keep_y, 4), round(keep_x + keep_width, 4), round(keep_y + keep_height, 4))
    north_strip = (round(field_x, 4), round(core_y + core_height - STRIP, 4), round(east_x, 4),
                   round(core_y + core_height, 4))
    south_strip = (round(field_x, 4), core_y, round(east_x, 4), round(core_y + STRIP, 4))

    regions = {
        "west": (core_x, core_y, round(field_x, 4), round(core_y + core_height, 4)),
        "band": (round(field_x, 4), round(band_low, 4), round(east_x, 4), round(band_high, 4)),
        "east": (round(east_x, 4), core_y, round(core_x + core_width, 4), round(core_y + core_height, 4)),
        "north_strip": north_strip,
        "south_strip": south_strip,
    }

    # PINS
    pins = pin_plan(measure["ports"], die, (core_x, core_y, core_width, core_height), field_x, field_width,
                    east_x, west_width, slots)

    # OUTPUTS
    os.makedirs(args.out, exist_ok=True)
    plan = {
        "source": source,
        "utilization_target": utilization,
        "cell_area": round(cell_area, 2),
        "macro_area": round(macro_area, 2),
        "region_cell_area": {key: round(value, 2) for key, value in areas.items()},
        "units": units,
        "die": die,
        "core": (core_x, core_y, round(core_x + core_width, 4), round(core_y + core_height, 4)),
        "band_height": round(band, 4),
        "west_width": west_width,
        "field_width": field_width,
        "east_width": round(core_width - west_width - field_width, 4),
        "macros": slots,
        "channels": channels,
        "integrity_keepout": integrity,
        "regions": regions,
        "straps": STRAPS,
        "pins": [{"name": n, "layer": l, "x": round(x, 4), "y": round(y, 4)} for n, l, x, y, _, _ in pins],
    }
    with open(os.path.join(args.out, "floorplan.json"), "w") as handle:
        json.dump(plan, handle, indent=1)

    with open(os.path.join(args.out, "floorplan.tcl"), "w") as handle:
        handle.write("# Generated by flow/floorplan.py. Rerun the floorplan stage instead of editing.\n")
        handle.write("set ::env(DIE_AREA) {0 0 %s %s}\n" % die)
        handle.write("set ::env(CORE_AREA) {%s %s %s %s}\n" % plan["core"])
        handle.write("set ::floorplan(macros) {%s}\n" % tcl_list(
            "{%s} %s %s %s" % (s["name"], s["x"], s["y"], s["orient"]) for s in slots))
        handle.write("set ::floorplan(channels) {%s}\n" % tcl_list(" ".join(map(str, c)) for c in channels))
        handle.write("set ::floorplan(row_halo) {%s %s}\n" % (halo_x, halo_y))
        handle.write("set ::floorplan(integrity_keepout) {%s}\n" % " ".join(map(str, integrity)))
        handle.write("set ::floorplan(regions) {%s}\n" % tcl_list(
            "%s %s" % (name, " ".join(map(str, box))) for name, box in regions.items()))
        handle.write("set ::floorplan(north_strip) {%s}\n" % " ".join(map(str, north_strip)))
        handle.write("set ::floorplan(south_strip) {%s}\n" % " ".join(map(str, south_strip)))
        for layer, (width, spacing, pitch, offset) in STRAPS.items():
            handle.write("set ::floorplan(straps_%s) {%s %s %s %s}\n" % (layer, width, spacing, pitch, offset))
        handle.write("set ::floorplan(pins) {%s}\n" % tcl_list(
            "{%s} %s %s %s %s %s" % (n, l, round(x, 4), round(y, 4), round(w, 4), round(h, 4))
            for n, l, x, y, w, h in pins))

    print("floorplan: core %.3f x %.3f um (%s), die %.3f x %.3f um" % (core_width, core_height, source, *die))
    print("floorplan: cells %.1f um2, macros %.1f um2, utilization %.1f%%"
          % (cell_area, macro_area, 100 * (cell_area + macro_area) / (core_width * core_height)))
    print("floorplan: west %.2f um, macro field %.2f um, east %.2f um, band %.2f um"
          % (west_width, field_width, plan["east_width"], band))


if __name__ == "__main__":
    main()
