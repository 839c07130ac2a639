#!/usr/bin/env python3
import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description="Write the design files of the integrity revision's patched copy.")
    parser.add_argument("--design", required=True, help="the base revision's design file")
    parser.add_argument("--files", required=True, help="RTL files of the integrity revision, in compile order")
    parser.add_argument("--bench", required=True, help="bench section of the integrity revision")
    parser.add_argument("--root", required=True, help="folder of the patched copy, from the project's root")
    parser.add_argument("--out", required=True, help="folder to write into")
    args = parser.parse_args()

    design = json.load(open(args.design))
    files = [line.strip() for line in open(args.files) if line.strip()]
    bench = json.load(open(args.bench))
    prefix = args.root.rstrip("/") + "/"
    for path in files + bench["files"]:
        local = path[len(prefix):] if path.startswith(prefix) else path
        if not os.path.exists(os.path.join(args.out, local)) and not os.path.exists(path):
            sys.exit("integrity_design: %s is missing from the patched copy" % path)

    # FROM THE PROJECT'S ROOT
    # The sign-off configuration of the integrity revision reads this one.
    design["files"] = [prefix + path for path in files]
    design["bench"] = bench
    design["model"] = "model/winkle_dl_model.py --integrity"
    with open(os.path.join(args.out, "winkle_dl_integrity.json"), "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")

    # FROM THE COPY'S ROOT
    # The four-state reset check takes a checkout or a copy as its root.
    local = dict(design)
    local["files"] = files
    local["bench"] = dict(bench, files=[path[len(prefix):] if path.startswith(prefix) else path
                                        for path in bench["files"]])
    with open(os.path.join(args.out, "design.json"), "w") as handle:
        json.dump(local, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
