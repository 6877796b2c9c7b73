#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
PASS_THROUGH = re.compile(r"^(BUF|INV|CKINV|HB)")


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    name = words[1]
                    masters[name] = {"class": words[0], "size": (0.0, 0.0), "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = ""
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


def statements(path, section):
    # the ';'-ended statements of one DEF section, each as a list of words
    inside = False
    current = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == section:
                    inside = True
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                return
            current.extend(words)
            if current[-1] == ";":
                yield current
                current = []


def read_def(path):
    design = {"units": 1000.0, "die": None, "rows": [], "components": {}, "pins": {}, "nets": {}, "special": []}
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                xs = numbers[0::2]
                ys = numbers[1::2]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "ROW":
                design["rows"].append((words[2], float(words[3]), float(words[4]), int(words[7]) * float(words[11])))
            elif words[0] == "COMPONENTS":
                break
    for words in statements(path, "COMPONENTS"):
        name, master = words[1], words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                place = (float(words[index + 2]), float(words[index + 3]), words[index + 5])
        design["components"][name] = {"master": master, "place": place}
    for words in statements(path, "PINS"):
        pin = {"layers": set(), "place": None, "direction": ""}
        for index, word in enumerate(words):
            if word == "LAYER":
                pin["layers"].add(words[index + 1])
            elif word in ("PLACED", "FIXED", "COVER"):
                pin["place"] = (float(words[index + 2]), float(words[index + 3]))
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
        design["pins"][words[1]] = pin
    for words in statements(path, "NETS"):
        net = {"terms": [], "layers": set(), "wires": []}
        index = 2
        while index < len(words) and words[index] == "(":
            net["terms"].append((words[index + 1], words[index + 2]))
            index += 4
        layer = None
        points = []
        for word_index, word in enumerate(words):
            if word in ("ROUTED", "FIXED", "COVER", "NEW") and word_index + 1 < len(words):
                if layer and points:
                    net["wires"].append((layer, points))
                layer = words[word_index + 1]
                points = []
                net["layers"].add(layer)
            elif layer and word == "(" and word_index + 2 < len(words):
                point = words[word_index + 1: word_index + 3]
                if all(re.fullmatch(r"-?\d+|\*", value) for value in point):
                    points.append(point)
        if layer and points:
            net["wires"].append((layer, points))
        design["nets"][words[1]] = net
    for words in statements(path, "SPECIALNETS"):
        for index, word in enumerate(words):
            if word in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD"):
                design["special"].append(words[index + 1])
    return design


def level_of(layer):
    return LAYERS.index(layer) if layer in LAYERS else -1


def box_of(component, masters, units):
    x, y, orientation = component["place"]
    width, height = masters[component["master"]]["size"]
    if orientation in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x / units, y / units, x / units + width, y / units + height)


def check_utilization(design, masters, args, report):
    units = design["units"]
    rows = [(x, y, x + length, y + masters[site]["size"][1] * units) for site, x, y, length in design["rows"]]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units / units
    used = 0.0
    for component in design["components"].values():
        master = masters[component["master"]]
        if master["class"].endswith("SPACER"):
            continue
        used += master["size"][0] * master["size"][1]
    percent = 100.0 * used / core_area
    if args.stage == "routed":
        low, high = args.utilization - args.tolerance, args.utilization + args.tolerance
    else:
        low, high = args.utilization - args.placed_allowance, args.utilization + args.tolerance
    report("utilization", low <= percent <= high,
           f"{percent:.1f}% of a {core_area:.0f} um2 core, {args.stage} bound {low:g} to {high:g}%")


def standard_cells(design, masters):
    # placed cells of the rows, without macros, taps and fill
    cells = []
    taps = fill = 0
    for component in design["components"].values():
        kind = masters[component["master"]]["class"]
        if component["place"] is None or not kind.startswith("CORE"):
            continue
        if kind.endswith("WELLTAP"):
            taps += 1
        elif kind.endswith("SPACER"):
            fill += 1
        else:
            cells.append(component["master"])
    return cells, taps, fill


def check_cells(design, masters, args, report):
    cells, taps, fill = standard_cells(design, masters)
    print(f"FIGURE standard cells: {len(cells)} placed, besides {taps} taps and {fill} fill cells")
    area = {master: masters[master]["size"][0] * masters[master]["size"][1] for master in set(cells)}
    total = sum(area[master] for master in cells)
    # the limit counts cells; the area share is printed beside it
    slvt = [master for master in cells if fnmatch.fnmatchcase(master, args.slvt_cells)]
    percent = 100.0 * len(slvt) / len(cells) if cells else 0.0
    area_percent = 100.0 * sum(area[master] for master in slvt) / total if total else 0.0
    detail = (f"{len(slvt)} of {len(cells)} cells ({percent:.1f}%), "
              f"{area_percent:.1f}% of {total:.1f} um2 of standard cells")
    if args.slvt_limit is None:
        print(f"FIGURE SLVT share: {detail}")
    else:
        report("SLVT share", bool(cells) and percent <= args.slvt_limit, f"{detail}, limit {args.slvt_limit:g}%")


def check_pins(design, args, report):
    low_x, low_y, high_x, high_y = design["die"]
    wrong = []
    unplaced = []
    for name, pin in design["pins"].items():
        rule = [side for side, patterns in args.sides.items() if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        if not rule or pin["direction"] == "INOUT":
            continue
        if pin["place"] is None:
            unplaced.append(name)
            continue
        x, y = pin["place"]
        distances = {"west": x - low_x, "east": high_x - x, "south": y - low_y, "north": high_y - y}
        side = min(distances, key=distances.get)
        if side != rule[0]:
            wrong.append(f"{name} on the {side} edge, not {rule[0]}")
    report("pin sides", not wrong and not unplaced,
           "; ".join(wrong[:5] + [f"{name} unplaced" for name in unplaced[:5]]) or f"{len(design['pins'])} pins")


def check_macros(design, masters, report):
    wrong = []
    count = 0
    for name, component in design["components"].items():
        if not masters[component["master"]]["class"].startswith("BLOCK"):
            continue
        count += 1
        orientation = component["place"][2] if component["place"] else None
        if orientation not in ("N", "FN"):
            wrong.append(f"{name} at {ORIENTATIONS.get(orientation, 'no place')}")
    report("macro orientation", not wrong, "; ".join(wrong) or f"{count} macros at R0 or MY")


def check_layers(design, args, report):
    top = level_of(args.max_layer)
    above = set()
    for name, net in design["nets"].items():
        above |= {layer for layer in net["layers"] if level_of(layer) > top}
    for pin in design["pins"].values():
        above |= {layer for layer in pin["layers"] if level_of(layer) > top}
    above |= {layer for layer in design["special"] if level_of(layer) > top}
    report("routing layers", not above, f"above {args.max_layer}: {sorted(above)}" if above else f"M1 to {args.max_layer}")


def check_keepout(design, masters, args, report):
    units = design["units"]
    low_x, low_y, high_x, high_y = [value / units for value in design["die"]]
    width, height = args.keepout
    region = (low_x, low_y, low_x + width * (high_x - low_x), low_y + height * (high_y - low_y))
    inside = []
    for name, component in design["components"].items():
        if component["place"] is None:
            continue
        box = box_of(component, masters, units)
        if box[0] < region[2] and box[2] > region[0] and box[1] < region[3] and box[3] > region[1]:
            inside.append(name)
    routed = []
    for name, net in design["nets"].items():
        for layer, points in net["wires"]:
            if level_of(layer) >= level_of("M6"):
                continue
            for x, y in points:
                if x != "*" and y != "*" and region[0] < int(x) / units < region[2] and region[1] < int(y) / units < region[3]:
                    routed.append(name)
                    break
    report("keep-out", not inside and not routed,
           f"{len(inside)} cells ({', '.join(inside[:3])}) and {len(set(routed))} nets below M6 in it"
           if inside or routed else f"{region[2] - region[0]:.1f} x {region[3] - region[1]:.1f} um clear")


def check_channels(design, masters, args, report):
    # the gaps between a stack of hardened blocks, each next to the one below it
    units = design["units"]
    boxes = sorted(box_of(component, masters, units) for component in design["components"].values()
                   if component["master"] == args.channel_master and component["place"] is not None)
    problems = []
    if len(boxes) != args.channel_count:
        problems.append(f"{len(boxes)} placed {args.channel_master}, not {args.channel_count}")
    boxes.sort(key=lambda box: box[1])
    gaps = [upper[1] - lower[3] for lower, upper in zip(boxes, boxes[1:])]
    problems += [f"channel of {gap:.2f} um" for gap in gaps if gap < 0 or gap > args.channel_limit]
    report("channels", not problems,
           "; ".join(problems) or f"{len(gaps)} channels of {min(gaps):.2f} to {max(gaps):.2f} um, limit {args.channel_limit}")


def check_chains(design, masters, args, report):
    loads = {}
    for name, net in design["nets"].items():
        for component, pin in net["terms"]:
            loads.setdefault(name, []).append((component, pin))
    net_of = {}
    for name, net in design["nets"].items():
        for component, pin in net["terms"]:
            net_of[(component, pin)] = name

    def output_of(component):
        master = masters[design["components"][component]["master"]]
        outputs = [pin for pin, direction in master["pins"].items() if direction == "OUTPUT"]
        return net_of.get((component, outputs[0])) if len(outputs) == 1 else None

    scan_flops = {name for name, component in design["components"].items()
                  if {"SI", "SE"} <= set(masters[component["master"]]["pins"])}
    problems = []
    seen = set()
    longest = 0
    chains = sorted((name for name in design["pins"] if re.fullmatch(r"scan_in\[\d+\]", name)),
                    key=lambda name: int(name[8:-1]))
    def next_flop(net, end):
        # the scan input that this net reaches, through buffers and inverters that repair put in
        queue = [net]
        passed = set()
        while queue:
            current = queue.pop(0)
            passed.add(current)
            for component, pin in loads.get(current, []):
                if component == "PIN":
                    if pin == end:
                        return "end", None
                    continue
                master = design["components"][component]["master"]
                if masters[master]["class"].startswith("BLOCK"):
                    # a hardened block's own chain, entered at its scan input; other block pins are loads
                    if re.fullmatch(r"scan_in\[\d+\]", pin):
                        return "block", (component, pin)
                elif component in scan_flops and pin == "SI":
                    return "flop", component
                elif PASS_THROUGH.match(master):
                    following = output_of(component)
                    if following and following not in passed:
                        queue.append(following)
        return None, None

    for port in chains:
        index = port[8:-1]
        end = f"scan_out[{index}]"
        net = port
        count = 0
        blocks = []
        reached = False
        while net is not None:
            kind, flop = next_flop(net, end)
            if kind == "end":
                reached = True
                break
            if kind is None:
                break
            if kind == "block":
                component, pin = flop
                blocks.append(component)
                net = net_of.get((component, pin.replace("scan_in", "scan_out")))
                continue
            if flop in seen:
                problems.append(f"{flop} is on two chains")
                break
            seen.add(flop)
            count += 1
            net = output_of(flop)
        longest = max(longest, count)
        if blocks and (count or len(blocks) > 1):
            problems.append(f"chain {index} leaves the level: {count} flops of its own and the chains of {', '.join(blocks)}")
        if not reached:
            problems.append(f"chain {index} does not reach {end}")
        if count > args.chain_limit:
            problems.append(f"chain {index} holds {count} flops")
    left = scan_flops - seen
    if left:
        problems.append(f"{len(left)} scan flops on no chain, such as {sorted(left)[0]}")
    report("scan chains", bool(chains) and not problems,
           "; ".join(problems[:6]) or f"{len(chains)} chains, {len(seen)} flops, longest {longest} of {args.chain_limit}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--stage", choices=["placed", "routed"], default="placed")
    parser.add_argument("--utilization", type=float)
    parser.add_argument("--tolerance", type=float, default=2.0)
    parser.add_argument("--placed-allowance", type=float, default=5.0,
                        help="points below the target that a placed layout may stand, for buffers still to come")
    parser.add_argument("--chain-limit", type=int, default=400)
    parser.add_argument("--max-layer", default="M6")
    parser.add_argument("--side", action="append", default=[], metavar="EDGE:PATTERN,...")
    parser.add_argument("--keepout", type=float, nargs=2, metavar=("WIDTH_SHARE", "HEIGHT_SHARE"))
    parser.add_argument("--slvt-limit", type=float, metavar="PERCENT",
                        help="most of the standard cells, taps and fill left out, that may be SLVT")
    parser.add_argument("--slvt-cells", default="*_ASAP7_75t_SL", metavar="PATTERN")
    parser.add_argument("--channel-master", metavar="MACRO", help="hardened block stacked with channels between")
    parser.add_argument("--channel-count", type=int, default=4)
    parser.add_argument("--channel-limit", type=float, default=12.0, metavar="UM")
    args = parser.parse_args()
    args.sides = {}
    for rule in args.side:
        edge, patterns = rule.split(":", 1)
        args.sides[edge] = patterns.split(",")

    masters = read_lef(args.lef)
    design = read_def(args.def_file)
    missing = {component["master"] for component in design["components"].values()} - set(masters)
    if missing:
        print(f"FAIL views: no LEF for {sorted(missing)[:5]}")
        return 1
    failures = 0

    def report(name, passed, detail):
        nonlocal failures
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")

    if args.utilization is not None:
        check_utilization(design, masters, args, report)
    check_cells(design, masters, args, report)
    check_pins(design, args, report)
    check_macros(design, masters, report)
    check_layers(design, args, report)
    if args.keepout:
        check_keepout(design, masters, args, report)
    if args.channel_master:
        check_channels(design, masters, args, report)
    check_chains(design, masters, args, report)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
