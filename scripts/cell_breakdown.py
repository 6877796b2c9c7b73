#!/usr/bin/env python3
import argparse
import re
import sys

CLASSES = ["synthesis", "clock tree", "port buffers", "hold", "repair", "taps"]


def synthesized_names(netlist):
    names = set()
    cell = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")
    for line in open(netlist):
        match = cell.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
            names.add(match.group(2).lstrip("\\"))
    return names


def placed_cells(def_path):
    inside = False
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
    for line in open(def_path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            return
        if inside:
            match = component.match(line)
            if match:
                yield match.group(1).replace("\\", ""), match.group(2)


def classify(name, master, synthesized):
    if master.startswith("FILLER") or master.startswith("DECAP"):
        return None
    if master.startswith("TAPCELL"):
        return "taps"
    if name in synthesized:
        return "synthesis"
    if name.startswith(("clkbuf_", "clkinv_", "clkload", "clock_buffer_")):
        return "clock tree"
    if name.startswith(("input", "output")):
        return "port buffers"
    if name.startswith("hold"):
        return "hold"
    return "repair"


def main():
    parser = argparse.ArgumentParser(description="placed standard cells of a layout by where they came from")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--macros", default="", help="comma-separated macro masters to leave out")
    args = parser.parse_args()

    synthesized = synthesized_names(args.synth)
    macros = set(filter(None, args.macros.split(",")))
    counts = dict.fromkeys(CLASSES, 0)
    for name, master in placed_cells(args.def_path):
        if master in macros:
            continue
        kind = classify(name, master, synthesized)
        if kind:
            counts[kind] += 1
    if counts["synthesis"] == 0:
        sys.exit(f"FAIL no cell of {args.synth} is placed in {args.def_path}")
    for kind in CLASSES:
        print(f"{kind:14s} {counts[kind]:8d}")
    print(f"{'total':14s} {sum(counts.values()):8d}")
    print(f"{'without taps':14s} {sum(counts.values()) - counts['taps']:8d}")


if __name__ == "__main__":
    main()
