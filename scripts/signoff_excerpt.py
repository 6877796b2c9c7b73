#!/usr/bin/env python3
"""Short excerpt of a sign-off run: the verdict, each check's result and the items behind the main figures."""
import argparse
import json
import sys

ITEMS = ("slack", "clocks", "electrical", "power", "ir", "drc", "lvs", "routing", "coverage", "mutants",
         "placement", "levels", "crossings", "equiv", "rtl", "gatesim", "structure", "size")
FIGURES = ("die_width_um", "die_height_um", "utilisation_pct", "placed_cells", "synth_cells", "all_levels_cells",
           "power_mw", "ir_drop_pct", "router_violations", "drc_violations", "setup_slack_ns", "hold_slack_ns",
           "clock_latency_ns", "clock_skew_ns", "port_skew_ns", "clock_slew_ps", "lines_percent",
           "branches_percent", "mutants_percent", "control_mutants_percent", "bench_slice_gbps",
           "bench_slice_latency_cycles")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report.json of a sign-off run")
    parser.add_argument("--run", required=True, help="the name of the run in the run table")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    try:
        with open(args.report) as source:
            report = json.load(source)
    except (OSError, ValueError) as error:
        print(f"cannot read {args.report}: {error}")
        return 1
    checks = report.get("checks")
    if not isinstance(checks, dict) or "verdict" not in report:
        print(f"{args.report} has no checks or no verdict")
        return 1

    lines = [f"Excerpt of the sign-off run {args.run} of {report['name']}, written by scripts/signoff_excerpt.py "
             f"from its report.json.", "", f"verdict: {report['verdict']}", ""]
    for name, check in sorted(checks.items()):
        lines.append(f"{check['status'].upper():6s} {name}")
    lines.append("")
    for name in ITEMS:
        for item in checks.get(name, {}).get("items", []):
            text = item["text"].split("; see ")[0]
            lines.append(f"{name} {item['name']}: {item['status']}, {text}")
    lines.append("")
    figures = report.get("figures", {})
    for name in FIGURES:
        if name in figures:
            lines.append(f"{name} = {figures[name]:.6g}" if isinstance(figures[name], float) else f"{name} = {figures[name]}")
    for name in sorted(figures):
        if name.startswith(("setup_slack_", "hold_slack_")) and name not in ("setup_slack_ns", "hold_slack_ns"):
            lines.append(f"{name} = {figures[name]:.6g}")
    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
