#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys


def read_components(path, fill):
    # instance -> (master, placement status, x, y, orientation), fill cells left out
    components = {}
    inside = False
    current = []
    ended = False
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "COMPONENTS":
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                ended = True
                break
            current.extend(words)
            if current[-1] != ";":
                continue
            statement, current = current, []
            if statement[0] != "-" or len(statement) < 3:
                raise ValueError(f"{path}: unreadable component {' '.join(statement)}")
            name, master = statement[1], statement[2]
            if any(fnmatch.fnmatchcase(master, pattern) for pattern in fill):
                continue
            place = None
            for index, word in enumerate(statement):
                if word in ("PLACED", "FIXED", "COVER"):
                    place = (statement[index + 2], statement[index + 3], statement[index + 5])
                    break
            components[name] = (master, place)
    if not ended:
        raise ValueError(f"{path}: no complete COMPONENTS section")
    if not components:
        raise ValueError(f"{path}: no instances besides fill")
    return components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base_def")
    parser.add_argument("eco_def")
    parser.add_argument("--limit", type=float, required=True, metavar="PERCENT",
                        help="most instances changed, as a share of the base's")
    parser.add_argument("--fill", nargs="+", default=["FILLER*", "DECAP*"], metavar="PATTERN")
    parser.add_argument("--flavour", default=r"_ASAP7_75t_[A-Z]+$", metavar="REGEX",
                        help="the part of a master's name that names its threshold flavour")
    parser.add_argument("--slvt-cells", default="*_ASAP7_75t_SL", metavar="PATTERN")
    args = parser.parse_args()

    try:
        base = read_components(args.base_def, args.fill)
        eco = read_components(args.eco_def, args.fill)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL cannot read the layouts: {error}")
        return 1

    added = [name for name in eco if name not in base]
    removed = [name for name in base if name not in eco]
    swapped = []
    resized = []
    moved = []
    for name, (master, place) in eco.items():
        if name not in base:
            continue
        base_master, base_place = base[name]
        if place != base_place:
            moved.append(name)
        elif master != base_master:
            if re.sub(args.flavour, "", master) == re.sub(args.flavour, "", base_master):
                swapped.append(name)
            else:
                resized.append(name)
    to_slvt = [name for name in swapped + resized + moved + added
               if fnmatch.fnmatchcase(eco[name][0], args.slvt_cells)]

    changed = len(added) + len(removed) + len(swapped) + len(resized) + len(moved)
    percent = 100.0 * changed / len(base)
    print(f"FIGURE base instances: {len(base)}, revision instances: {len(eco)} (fill left out)")
    print(f"FIGURE threshold swaps: {len(swapped)}")
    print(f"FIGURE resized in place: {len(resized)}")
    print(f"FIGURE moved, resized or not: {len(moved)}")
    print(f"FIGURE added: {len(added)}")
    print(f"FIGURE removed: {len(removed)}")
    print(f"FIGURE changed cells now SLVT: {len(to_slvt)}")
    verdict = "PASS" if percent <= args.limit else "FAIL"
    print(f"{verdict} instances changed: {changed} of {len(base)} ({percent:.2f}%), limit {args.limit:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
