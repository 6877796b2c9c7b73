#!/usr/bin/env python3
import argparse
import json
import re
import sys


def statement_of(text, instance):
    # an instance of the written netlist: "MASTER \name  (.PIN(net), ...);" or with a plain name
    escaped = "\\" + instance + " "
    for name in (escaped, instance):
        match = re.search(r"^\s*\S+\s+" + re.escape(name) + r"\s*\(", text, re.MULTILINE)
        if match:
            end = text.index(");", match.end())
            return match.start(), end + 2
    raise SystemExit(f"{instance} is not in the netlist")


def scan_input(statement):
    match = re.search(r"\.SI\((.+?)\)(?=,|\))", statement)
    if match is None:
        raise SystemExit(f"no SI connection in: {statement[:80]}")
    return match


def main():
    parser = argparse.ArgumentParser(description="copy a netlist with the scan inputs of two flops on two chains swapped")
    parser.add_argument("netlist")
    parser.add_argument("--chains", required=True, help="the chains traced from the layout")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.chains) as chain_file:
        chains = json.load(chain_file)["chains"]
    own = [chain for chain in chains if len(chain["flops"]) >= 3]
    if len(own) < 2:
        raise SystemExit("fewer than two chains with flops of their own")

    # a third of the way down the first chain, two thirds down the second, so both lengths change
    picks = [(own[0], len(own[0]["flops"]) // 3), (own[1], 2 * len(own[1]["flops"]) // 3)]
    with open(args.netlist) as netlist:
        text = netlist.read()
    spans = [statement_of(text, chain["flops"][stage]) for chain, stage in picks]
    inputs = [scan_input(text[start:end]) for start, end in spans]

    # the later statement is rewritten first, so that the earlier span stays valid
    order = sorted(range(2), key=lambda index: spans[index][0], reverse=True)
    for index in order:
        start, end = spans[index]
        match = inputs[index]
        other = inputs[1 - index].group(1)
        statement = text[start:end]
        statement = statement[:match.start(1)] + other + statement[match.end(1):]
        text = text[:start] + statement + text[end:]
    with open(args.output, "w") as output:
        output.write(text)

    for (chain, stage), match in zip(picks, inputs):
        print(f"chain {chain['chain']} stage {stage + 1} of {chain['length']}: {chain['flops'][stage]}, "
              f"scan input {match.group(1).strip()}")
    first, second = picks
    print(f"scan_out[{second[0]['chain']}] should carry scan_in[{first[0]['chain']}] after "
          f"{first[1] + second[0]['length'] - second[1]} captures, "
          f"scan_out[{first[0]['chain']}] scan_in[{second[0]['chain']}] after "
          f"{second[1] + first[0]['length'] - first[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
