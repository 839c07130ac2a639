#!/usr/bin/env python3

import argparse
import filecmp
import os
import re
import sys

MODULE_START = re.compile(r"^module\s+(\S+)\s*\(")
SOURCE = re.compile(r'^\(\*\s*src\s*=\s*"([^":|]+)')


def read_modules(path):
    """Module name to (source file, header, text), in file order, and the text around them."""
    modules = {}
    order = []
    pending = []
    current = None
    with open(path) as netlist:
        for line in netlist:
            if current is None:
                pending.append(line)
                match = MODULE_START.match(line)
                if match:
                    source = None
                    for attribute in pending:
                        found = SOURCE.match(attribute)
                        if found:
                            source = found.group(1)
                    current = {"name": match.group(1), "source": source, "lines": pending}
                    pending = []
                continue
            current["lines"].append(line)
            if line.startswith("endmodule"):
                text = "".join(current["lines"])
                header = text[text.index("module "):text.index(";", text.index("module ")) + 1]
                modules[current["name"]] = {"source": current["source"], "header": header, "text": text}
                order.append(current["name"])
                current = None
    if current is not None:
        sys.exit(f"splice: {path} ends inside module {current['name']}")
    return modules, order, "".join(pending)


def instantiated(text, names):
    """Modules of the netlist that a module's text instantiates."""
    found = set()
    for line in text.splitlines():
        token = line.strip().split(" ", 1)[0]
        if token in names:
            found.add(token)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="synthesized base netlist")
    parser.add_argument("--netlist", required=True, help="synthesized integrity netlist, rewritten in place")
    parser.add_argument("--base-rtl", required=True, help="base RTL folder")
    parser.add_argument("--rtl", required=True, help="integrity RTL folder")
    parser.add_argument("--report", required=True)
    parser.add_argument("--keep-parents", action="store_true",
                        help="a module whose own RTL is unchanged keeps its gates when every changed module below it "
                             "keeps its port list")
    options = parser.parse_args()

    base, _, _ = read_modules(options.base)
    modules, order, tail = read_modules(options.netlist)

    # PACKAGES
    # A changed package may change any module, so none is spliced.
    packages_equal = True
    for name in sorted(os.listdir(options.base_rtl)):
        if name.endswith("_pkg.sv"):
            other = os.path.join(options.rtl, name)
            if not os.path.exists(other) or not filecmp.cmp(os.path.join(options.base_rtl, name), other, shallow=False):
                packages_equal = False

    # UNCHANGED MODULES
    # A module is unchanged when its source file and those of every module below it are equal in
    # both RTL trees, and the base netlist has a module of its name with the same port list.
    names = set(modules)
    children = {name: instantiated(modules[name]["text"], names) for name in order}
    verdict = {}

    def unchanged(name):
        if name in verdict:
            return verdict[name]
        verdict[name] = False
        module = modules[name]
        source = module["source"]
        if not packages_equal or source is None or name not in base:
            return False
        file_name = os.path.basename(source)
        base_file = os.path.join(options.base_rtl, file_name)
        if not os.path.exists(base_file) or not filecmp.cmp(base_file, os.path.join(options.rtl, file_name), shallow=False):
            return False
        if base[name]["header"] != module["header"]:
            return False
        for child in children[name]:
            if unchanged(child):
                continue
            if not options.keep_parents or child not in base or base[child]["header"] != modules[child]["header"]:
                return False
        if instantiated(base[name]["text"], set(base)) - names:
            return False
        verdict[name] = True
        return True

    spliced = [name for name in order if unchanged(name)]
    kept = [name for name in order if name not in spliced]

    # The base text of a spliced module instantiates only spliced modules, whose base text is used
    # too, so the netlist stays whole.
    with open(options.netlist + ".splice", "w") as out:
        for name in order:
            out.write(base[name]["text"] if name in spliced else modules[name]["text"])
        out.write(tail)
    os.replace(options.netlist + ".splice", options.netlist)

    def gates(text):
        return sum(1 for line in text.splitlines() if re.match(r"\s+\S+_ASAP7_75t_\S+\s+\S+\s*\(", line))

    with open(options.report, "w") as report:
        report.write("Netlist splice\n\n")
        report.write(f"modules                  {len(order)}\n")
        report.write(f"base gates kept          {len(spliced)} modules, {sum(gates(base[n]['text']) for n in spliced)} cells\n")
        report.write(f"synthesized again        {len(kept)} modules, {sum(gates(modules[n]['text']) for n in kept)} cells\n\n")
        for name in kept:
            report.write(f"synthesized  {name}\n")
    print(f"splice: {len(spliced)} of {len(order)} modules take the base's gates")


if __name__ == "__main__":
    main()
