#!/usr/bin/env python3
import argparse
import os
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


def repair_name(name, master):
    """the prefix that repair gave a cell's name, or its master where the cell took another instance's name"""
    if "." in name or "[" in name:
        return master.split("_")[0] + " (instance name)"
    return re.sub(r"_?\d+$", "", name)


def stage_name(def_path):
    return os.path.splitext(os.path.basename(def_path))[0]


def stage_cells(def_path, layout_synthesized):
    try:
        names = {name for name, _ in placed_cells(def_path)}
    except (OSError, UnicodeDecodeError) as error:
        sys.exit(f"FAIL cannot read stage DEF {def_path}: {error}")
    if not names:
        sys.exit(f"FAIL stage DEF {def_path} holds no components")
    # Repair takes out synthesized cells but adds none, so an earlier stage holds nearly all of the layout's.
    if len(names & layout_synthesized) < len(layout_synthesized) / 2:
        sys.exit(f"FAIL stage DEF {def_path} holds under half of the layout's synthesized cells: not a stage of it")
    return names


def repair_split(repair, stage_defs, def_path, layout_synthesized):
    """repair cells by name prefix and by the first stage DEF that holds them; the layout's own DEF comes last"""
    first = {}
    for stage_def in stage_defs:
        for name in stage_cells(stage_def, layout_synthesized) & repair.keys():
            first.setdefault(name, stage_name(stage_def))
    counts = {}
    for name, master in repair.items():
        key = (repair_name(name, master), first.get(name, stage_name(def_path)))
        counts[key] = counts.get(key, 0) + 1
    totals = {}
    for (prefix, _), count in counts.items():
        totals[prefix] = totals.get(prefix, 0) + count
    order = [stage_name(stage_def) for stage_def in stage_defs] + [stage_name(def_path)]
    return [(prefix, stage, counts[prefix, stage])
            for prefix, stage in sorted(counts, key=lambda key: (-totals[key[0]], key[0], order.index(key[1])))]


def main():
    parser = argparse.ArgumentParser(description="placed standard cells of a layout by where they came from")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--macros", default="", help="comma-separated macro masters to leave out")
    parser.add_argument("--stages", nargs="+", default=[], metavar="DEF",
                        help="DEFs of earlier stages, earliest first, to split repair by name and first stage")
    args = parser.parse_args()

    synthesized = synthesized_names(args.synth)
    macros = set(filter(None, args.macros.split(",")))
    counts = dict.fromkeys(CLASSES, 0)
    repair = {}
    layout_synthesized = set()
    for name, master in placed_cells(args.def_path):
        if master in macros:
            continue
        kind = classify(name, master, synthesized)
        if kind:
            counts[kind] += 1
        if kind == "repair":
            repair[name] = master
        if kind == "synthesis":
            layout_synthesized.add(name)
    if counts["synthesis"] == 0:
        sys.exit(f"FAIL no cell of {args.synth} is placed in {args.def_path}")
    if args.stages:
        split = repair_split(repair, args.stages, args.def_path, layout_synthesized)
    for kind in CLASSES:
        print(f"{kind:14s} {counts[kind]:8d}")
    print(f"{'total':14s} {sum(counts.values()):8d}")
    print(f"{'without taps':14s} {sum(counts.values()) - counts['taps']:8d}")
    if args.stages:
        print("repair by name and first stage")
        for prefix, stage, count in split:
            print(f"  {prefix:24s} {stage:18s} {count:8d}")


if __name__ == "__main__":
    main()
