#!/usr/bin/env python3
import argparse
import json
import re
import sys

SCAN_FLOP = re.compile(r"^SDF")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
SCAN_IN = re.compile(r"^scan_in\[(\d+)\]$")


class ChainError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"name": None, "masters": {}, "ports": [], "loads": {}, "nets": {}}
    section = None
    net = None
    routing = False
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                if words[0] == "DESIGN":
                    design["name"] = words[1]
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue

            if section == "COMPONENTS" and words[0] == "-":
                design["masters"][plain(words[1])] = words[2]
            elif section == "PINS" and words[0] == "-":
                design["ports"].append(plain(words[1]))
            elif section == "NETS":
                if words[0] == "-" and not routing:
                    net = plain(words[1])
                    words = words[2:]
                if not routing:
                    # connections come first, then the routing, which is skipped
                    index = 0
                    while index + 3 < len(words) and words[index] == "(" and words[index + 3] == ")":
                        term = (plain(words[index + 1]), plain(words[index + 2]))
                        design["loads"].setdefault(net, []).append(term)
                        design["nets"][term] = net
                        index += 4
                    routing = index < len(words) and words[index] != ";"
                if words[-1] == ";":
                    routing = False
    if design["name"] is None:
        raise ChainError(f"{path}: no DESIGN line")
    return design


def output_pin(master):
    return "QN" if SCAN_FLOP.match(master) else "Y"


def next_stage(design, net, chain):
    # the next scan element on a net, found through the buffers and inverters that repair put in
    found = []
    queue = [(net, 0)]
    passed = set()
    while queue:
        current, inversions = queue.pop(0)
        passed.add(current)
        for instance, pin in design["loads"].get(current, []):
            if instance == "PIN":
                match = re.fullmatch(r"scan_out\[(\d+)\]", pin)
                if match:
                    found.append(("end", int(match.group(1)), inversions))
                continue
            master = design["masters"].get(instance)
            if master is None:
                raise ChainError(f"chain {chain}: {instance} on net {current} is not a component")
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", instance, inversions))
            elif master in design["blocks"] and SCAN_IN.match(pin):
                found.append(("block", (instance, int(SCAN_IN.match(pin).group(1))), inversions))
            elif PASS_THROUGH.match(master) and pin == "A":
                following = design["nets"].get((instance, "Y"))
                if following is not None and following not in passed:
                    queue.append((following, inversions + bool(INVERTING.match(master))))
    if not found:
        raise ChainError(f"chain {chain} ends at net {net}")
    if len(found) > 1:
        names = ", ".join(str(item[1]) for item in found[:4])
        raise ChainError(f"chain {chain} forks at net {net} into {names}")
    return found[0]


def trace(design, blocks):
    design["blocks"] = blocks
    chains = sorted(int(SCAN_IN.match(port).group(1)) for port in design["ports"] if SCAN_IN.match(port))
    if not chains or chains != list(range(len(chains))):
        raise ChainError(f"{design['name']}: scan inputs {chains[:4]}... are not numbered from 0")
    owner = {}
    traced = []
    for chain in chains:
        net = design["nets"].get(("PIN", f"scan_in[{chain}]"))
        if net is None:
            raise ChainError(f"chain {chain}: scan_in[{chain}] has no net")
        flops = []
        inner = []
        length = 0
        inversions = 0
        while True:
            kind, item, passed = next_stage(design, net, chain)
            inversions += passed
            if kind == "end":
                if item != chain:
                    raise ChainError(f"chain {chain} comes out at scan_out[{item}]")
                break
            if kind == "block":
                instance, index = item
                if item in owner:
                    raise ChainError(f"chain {chain} runs into {instance} chain {index}, already on chain {owner[item]}")
                owner[item] = chain
                block = blocks[design["masters"][instance]][index]
                length += block["length"]
                inversions += block["inversions"]
                inner.append(f"{instance} chain {index}")
                net = design["nets"].get((instance, f"scan_out[{index}]"))
                if net is None:
                    raise ChainError(f"chain {chain}: {instance} scan_out[{index}] has no net")
                continue
            if item in owner:
                raise ChainError(f"chain {chain} runs into {item}, already on chain {owner[item]}")
            owner[item] = chain
            flops.append(item)
            length += 1
            inversions += 1
            net = design["nets"].get((item, output_pin(design["masters"][item])))
            if net is None:
                raise ChainError(f"chain {chain}: {item} drives nothing")
        if length == 0:
            raise ChainError(f"chain {chain} holds no flops")
        traced.append({"chain": chain, "length": length, "inversions": inversions,
                       "flops": flops, "blocks": inner})
    stray = sorted(name for name, master in design["masters"].items() if SCAN_FLOP.match(master) and name not in owner)
    if stray:
        raise ChainError(f"{len(stray)} scan flops on no chain, such as {stray[0]}")
    for name, master in sorted(design["masters"].items()):
        for index in range(len(blocks.get(master, []))):
            if (name, index) not in owner:
                raise ChainError(f"{name} chain {index} is on no chain of {design['name']}")
    return traced


def write_package(path, chains):
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverts = ", ".join(str(chain["inversions"] % 2) for chain in chains)
    with open(path, "w") as package:
        package.write("package scan_chains_pkg;\n\n")
        package.write(f"  localparam int CHAINS = {len(chains)};\n")
        package.write(f"  localparam int LONGEST = {max(chain['length'] for chain in chains)};\n")
        package.write(f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        package.write(f"  localparam bit INVERT [CHAINS] = '{{{inverts}}};\n\n")
        package.write("endpackage\n")


def main():
    parser = argparse.ArgumentParser(description="trace every scan chain of a layout from scan_in to scan_out")
    parser.add_argument("def_file")
    parser.add_argument("--block", action="append", default=[], metavar="DEF",
                        help="layout of a hardened block placed in the design, traced first")
    parser.add_argument("--json", required=True)
    parser.add_argument("--package", required=True)
    args = parser.parse_args()

    try:
        blocks = {}
        summary = {}
        for path in args.block:
            block = read_def(path)
            block_chains = trace(block, {})
            blocks[block["name"]] = block_chains
            summary[block["name"]] = block_chains
            print(f"{block['name']}: {len(block_chains)} chains, {sum(c['length'] for c in block_chains)} flops")
        design = read_def(args.def_file)
        chains = trace(design, blocks)
    except (ChainError, OSError) as error:
        print(f"FAIL {error}")
        return 1

    own = sum(len(chain["flops"]) for chain in chains)
    print(f"{design['name']}: {len(chains)} chains, {own} own flops, "
          f"{sum(chain['length'] for chain in chains)} stages, longest {max(c['length'] for c in chains)}")
    for chain in chains:
        through = f" ({', '.join(chain['blocks'])})" if chain["blocks"] else ""
        polarity = "inverting" if chain["inversions"] % 2 else "true"
        print(f"chain {chain['chain']}: {chain['length']} flops{through}, {chain['inversions']} inversions, {polarity}")
    with open(args.json, "w") as json_file:
        json.dump({"design": design["name"], "chains": chains, "blocks": summary}, json_file, indent=1)
    write_package(args.package, chains)
    return 0


if __name__ == "__main__":
    sys.exit(main())
