#!/usr/bin/env python3
import argparse
import math
import re
import sys

FIGURES = [
    ("mode", r"mode (\S+)", str),
    ("corner", r"corner (\S+)", str),
    ("endpoints", r"endpoints (\d+)", int),
    ("unannotated", r"unannotated loaded drivers (\d+)", int),
    ("partial", r"partly annotated drivers (\d+)", int),
    ("setup_wns", r"worst slack max (\S+)", float),
    ("setup_tns", r"tns max (\S+)", float),
    ("hold_wns", r"worst slack min (\S+)", float),
    ("hold_tns", r"tns min (\S+)", float),
]
SLACKS = [("setup_wns", "setup WNS"), ("setup_tns", "setup TNS"), ("hold_wns", "hold WNS"), ("hold_tns", "hold TNS")]


def read_run(path):
    try:
        with open(path) as report:
            lines = [line.strip() for line in report]
    except OSError as error:
        return None, [f"no report {path} ({error.strerror})"]
    run = {}
    problems = []
    for key, pattern, kind in FIGURES:
        found = [re.fullmatch(pattern, line) for line in lines]
        found = [match.group(1) for match in found if match]
        if len(found) != 1:
            problems.append(f"cannot read {key} in {path}")
            continue
        try:
            run[key] = kind(found[0])
        except ValueError:
            problems.append(f"cannot read {key} in {path}: {found[0]}")
            continue
        if kind is float and not math.isfinite(run[key]):
            problems.append(f"{key} in {path} is {found[0]}, so nothing was timed")
    return run, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="figures.rpt of each mode and corner")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    rows = []
    failures = []
    for path in args.reports:
        run, problems = read_run(path)
        failures += problems
        if run is None or problems:
            continue
        name = f"{run['mode']} {run['corner']}"
        for key, label in SLACKS:
            # -0.000 is a slack that rounds to zero from below, and is a miss too
            if run[key] < 0 or str(run[key]).startswith("-"):
                failures.append(f"{name} {label} {run[key]:.3f} ps")
        if run["endpoints"] == 0:
            failures.append(f"{name} times no endpoint")
        if run["unannotated"] or run["partial"]:
            failures.append(f"{name} has {run['unannotated']} loaded drivers without parasitics "
                            f"and {run['partial']} partly annotated")
        rows.append(run)

    header = ["mode", "corner", "setup WNS", "setup TNS", "hold WNS", "hold TNS", "endpoints", "unannotated"]
    table = [header] + [[run["mode"], run["corner"]] + [f"{run[key]:.3f}" for key, _ in SLACKS]
                        + [str(run["endpoints"]), str(run["unannotated"] + run["partial"])] for run in rows]
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    lines = ["  ".join(cell.ljust(width) if column < 2 else cell.rjust(width)
                       for column, (cell, width) in enumerate(zip(row, widths))) for row in table]
    lines.append("")
    lines.append("Slack and TNS in ps, on propagated clocks with every level's extracted parasitics.")
    lines += [f"FAIL {failure}" for failure in failures]
    if not failures:
        lines.append(f"PASS {len(rows)} runs")
    with open(args.output, "w") as summary:
        summary.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
