#!/usr/bin/env python3

import argparse
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from splice import read_modules  # noqa: E402

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;")
CELL = re.compile(r"^\s*(\S+_ASAP7_75t_\S+)\s+(\S+)\s*\($")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\),?$")


def plain(name):
    """A Verilog identifier without its escape."""
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def instance_path(module_name):
    """Hierarchical path from a module name that synthesis made unique, such as
    \\dl_rx_decide$winkle_dl.u_rx_deframer.u_decide."""
    name = plain(module_name)
    if "$" not in name:
        return ""
    path = name.split("$", 1)[1].split(".")[1:]
    if any("[" in level for level in path):
        return None
    return "/".join(path)


def ports(text):
    """Port bits in declaration order, each with its direction."""
    bits = []
    for line in text.splitlines():
        match = DECLARATION.match(line)
        if not match:
            continue
        direction, msb, lsb, name = match.groups()
        name = plain(name)
        if msb is None:
            bits.append((name, direction, name))
        else:
            step = 1 if int(lsb) <= int(msb) else -1
            for index in range(int(msb), int(lsb) - step, -step):
                bits.append((f"{name}[{index}]", direction, name))
    return bits


def cells(text):
    found = []
    current = None
    for line in text.splitlines():
        if current is None:
            match = CELL.match(line)
            if match:
                current = (plain(match.group(2)), match.group(1), [])
            continue
        if line.strip() == ");":
            found.append(current)
            current = None
            continue
        match = PIN.match(line)
        if not match:
            sys.exit(f"eco_netlist: cannot read '{line.strip()}' in cell {current[0]}")
        current[2].append((match.group(1), match.group(2).strip()))
    return found


def db_name(name):
    """A net name as the database keeps it, with the brackets of a bit in a flattened name escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


def split_concat(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [part.strip() for part in expression[1:-1].split(",")]
    return [expression]


def connection(module_text, child, instance):
    """Port name to the parent's expression, from the instantiation of the changed module."""
    lines = module_text.splitlines()
    for number, line in enumerate(lines):
        if line.strip().startswith(child) and line.strip().endswith(f"{instance} ("):
            wires = {}
            for other in lines[number + 1:]:
                if other.strip() == ");":
                    return wires
                match = PIN.match(other)
                if not match:
                    sys.exit(f"eco_netlist: cannot read '{other.strip()}' in instance {instance}")
                wires[match.group(1)] = match.group(2)
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="released synthesized netlist")
    parser.add_argument("--new", required=True, help="spliced netlist of the new release")
    parser.add_argument("--tcl", required=True, help="gate lists for flow/eco_function.tcl")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    old, _, _ = read_modules(options.old)
    new, order, _ = read_modules(options.new)
    if set(old) != set(new):
        sys.exit("eco_netlist: the two netlists have different modules: "
                 + " ".join(sorted(set(old) ^ set(new))))
    changed = [name for name in order if old[name]["text"] != new[name]["text"]]
    if not changed:
        sys.exit("eco_netlist: the two netlists are equal")

    tcl = []
    report = ["Functional ECO netlist", ""]
    for name in changed:
        if old[name]["header"] != new[name]["header"]:
            sys.exit(f"eco_netlist: {name} changed its port list, which an ECO of its gates cannot follow")
        path = instance_path(name)
        if path is None:
            sys.exit(f"eco_netlist: {name} sits below a generate block, which this script does not map")
        instance = path.rsplit("/", 1)[-1]
        parent_path = path.rsplit("/", 1)[0] if "/" in path else ""
        parents = [other for other in order if instance_path(other) == parent_path and other != name]
        if not parents:
            sys.exit(f"eco_netlist: no parent module found for {name}")
        wires = connection(new[parents[0]]["text"], name, instance)
        if wires is None:
            sys.exit(f"eco_netlist: {parents[0]} does not instantiate {name} as {instance}")

        # PORT BITS
        # Each bit of the changed module maps to the parent's net of the same bit, by name.
        prefix = parent_path + "/" if parent_path else ""
        bits = ports(new[name]["text"])
        widths = {}
        for bit, _, port in bits:
            widths[port] = widths.get(port, 0) + 1
        port_lines = []
        position = {}
        for bit, direction, port in bits:
            position.setdefault(port, 0)
            expression = wires.get(port)
            if expression is None or expression.strip() == "":
                sys.exit(f"eco_netlist: port {port} of {path} is left open in its parent")
            parts = split_concat(expression)
            if len(parts) == 1 and widths[port] > 1:
                parts = [f"{plain(parts[0])}[{index}]" for index in range(widths[port] - 1, -1, -1)]
            if len(parts) != widths[port]:
                sys.exit(f"eco_netlist: port {port} of {path} has {widths[port]} bits and {len(parts)} connections")
            part = parts[position[port]]
            position[port] += 1
            if re.match(r"^\d+'[bhd]", part):
                sys.exit(f"eco_netlist: port bit {bit} of {path} is tied to {part}")
            port_lines.append([bit, direction, db_name(prefix + plain(part))])
        port_names = {bit for bit, _, _ in bits}

        # GATES
        # The released gates on each port bit let the ECO find the bit's net where the parent's name
        # did not survive, such as a net named after the top level's wire.
        # Placement removes the buffers of synthesis, and the bit then lives on as the net of the
        # wire on the buffer's other side, under the released module's name.
        old_cells = cells(old[name]["text"])
        released_pins = {}
        buffer_sides = {}
        for cell_name, master, pins in old_cells:
            wires = dict((pin, plain(expression)) for pin, expression in pins)
            if master.startswith("BUF"):
                buffer_sides.setdefault(wires["A"], []).append(wires["Y"])
                buffer_sides.setdefault(wires["Y"], []).append(wires["A"])
            for pin, wire in wires.items():
                released_pins.setdefault(wire, []).append(f"{{{db_name(cell_name)}}} {pin}")
        lines = []
        for bit, direction, net in port_lines:
            aliases = []
            reach = [bit]
            while reach:
                wire = reach.pop()
                for other in buffer_sides.get(wire, []):
                    if other != bit and other not in aliases and other not in port_names:
                        aliases.append(other)
                        reach.append(other)
            names = " ".join(f"{{{name}}}" for name in [net] + [db_name(path + "/" + alias) for alias in aliases])
            pins = [pin for wire in [bit] + aliases for pin in released_pins.get(wire, [])]
            lines.append(f"{{{bit}}} {direction} {{{names}}} {{{' '.join(pins)}}}")
        port_lines = lines
        new_cells = cells(new[name]["text"])
        cell_lines = []
        for cell_name, master, pins in new_cells:
            entries = []
            for pin, expression in pins:
                wire = plain(expression)
                if re.match(r"^\d+'[bhd]", wire):
                    sys.exit(f"eco_netlist: {cell_name}.{pin} is tied to {wire}")
                if wire in port_names:
                    entries.append(f"{pin} port {{{wire}}}")
                else:
                    entries.append(f"{pin} net {{{db_name(wire)}}}")
            cell_lines.append(f"{{{db_name(cell_name)}}} {master} {{{' '.join(entries)}}}")

        def count(cell_list, pattern):
            return sum(1 for _, master, _ in cell_list if re.match(pattern, master))

        tcl.append(f"lappend eco_modules {{{path}}}")
        tcl.append(f"dict set eco_ports {{{path}}} {{\n  " + "\n  ".join(port_lines) + "\n}")
        tcl.append(f"dict set eco_cells {{{path}}} {{\n  " + "\n  ".join(cell_lines) + "\n}")
        report.append(f"module       {plain(name)}")
        report.append(f"instance     {path}")
        report.append(f"port bits    {len(bits)}")
        report.append(f"released     {len(old_cells)} cells, {count(old_cells, r'^DFF')} flops")
        report.append(f"new          {len(new_cells)} cells, {count(new_cells, r'^DFF')} flops")
        report.append("")

    with open(options.tcl, "w") as out:
        out.write("# Written by flow/eco_netlist.py.\n")
        out.write("set eco_modules {}\nset eco_ports [dict create]\nset eco_cells [dict create]\n")
        out.write("\n".join(tcl) + "\n")
    with open(options.report, "w") as out:
        out.write("\n".join(report))
    print(f"eco_netlist: {len(changed)} changed module(s): " + " ".join(instance_path(name) for name in changed))


if __name__ == "__main__":
    main()
