#!/usr/bin/env python3
import argparse
import os
import re
import sys


def strip_ports(source, target, ports):
    # A copy of the netlist whose named output ports become inner wires, for ports that the reference lacks.
    text = open(source).read()
    for port in ports:
        text = re.sub(r"(module\s+\w+\s*\()([^;]*?)\);", lambda m: m.group(1) + ",".join(
            word for word in m.group(2).split(",") if word.strip() != port) + ");", text, count=1, flags=re.S)
        text = re.sub(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", r"\1wire\2" + port + ";",
                      text, flags=re.M)
    open(target, "w").write(text)


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--libs", default="")
    parser.add_argument("--constants", default="", help="NAME=VALUE words")
    parser.add_argument("--remove-ports", default="")
    parser.add_argument("--hints", default="")
    parser.add_argument("--clocks", default="clk")
    parser.add_argument("--budget", type=int, default=3600)
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "8")))
    parser.add_argument("-o", dest="job", required=True)
    args = parser.parse_args()

    folder = os.path.dirname(os.path.abspath(args.job))
    netlist = args.netlist
    if args.remove_ports.split():
        netlist = os.path.splitext(args.netlist)[0] + ".compared.v"
        strip_ports(os.path.join(folder, args.netlist), os.path.join(folder, netlist), args.remove_ports.split())

    # An x in the reference passes any value only where the reference itself leaves values open.
    found = os.path.join(folder, args.reference + ".found")
    open_values = {"x", "undriven", "full_case", "parallel_case"}
    kinds = set()
    if os.path.exists(found):
        kinds = {line.split()[0] for line in open(found) if line.strip() and not line.startswith("#")}
    golden_x = "dont_care" if kinds & open_values else "free"

    constants = dict(word.split("=") for word in args.constants.split())
    lines = [
        "input_paths:",
        f"  - {quoted([args.reference, args.reference + '.boxes'])}",
        f"  - {quoted([netlist, args.reference + '.boxes'])}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.libs.split())}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(args.clocks.split())}",
    ]
    if constants:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}")
    if args.hints.split():
        lines.append(f"hints: {quoted(args.hints.split())}")
    lines += [f"threads: {args.threads}", f"budget_wall_s: {args.budget}", "report_json: report.json",
              "log_file: eqcheck.log"]
    with open(args.job, "w") as job:
        job.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
