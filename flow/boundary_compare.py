#!/usr/bin/env python3
import argparse
import sys


def hierarchical_slacks(tsv, count):
    worst = {}
    for line in open(tsv):
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 7 or fields[0] != "slack" or fields[1] != "max":
            continue
        slack, endpoint, startpoint = float(fields[4]), fields[5], fields[6]
        # ports are left out, since flat timing judges only paths between registers and macros
        if "/" not in endpoint or "/" not in startpoint and not startpoint.startswith("u_slice"):
            continue
        if not (startpoint.startswith("u_slice") or endpoint.startswith("u_slice")):
            continue
        if endpoint not in worst or slack < worst[endpoint][0]:
            worst[endpoint] = (slack, startpoint)
    into = sorted((item for item in worst.items() if item[0].startswith("u_slice")), key=lambda item: item[1][0])
    out_of = sorted((item for item in worst.items() if not item[0].startswith("u_slice")), key=lambda item: item[1][0])
    if not into or not out_of:
        sys.exit(f"FAIL no path into or out of a slice in {tsv}")
    return sorted(into[:count] + out_of[:count], key=lambda item: item[1][0])


def main():
    parser = argparse.ArgumentParser(description="boundary paths of the top, hierarchical against flat")
    parser.add_argument("--tsv", required=True, help="slack table of the top's sign-off timing, one mode and corner")
    parser.add_argument("--count", type=int, default=20, help="paths of each direction")
    parser.add_argument("--list", help="write the endpoints for the flat session")
    parser.add_argument("--flat", help="endpoint slacks from the flat session")
    parser.add_argument("-o", "--output")
    args = parser.parse_args()

    paths = hierarchical_slacks(args.tsv, args.count)
    if args.list:
        with open(args.list, "w") as out:
            for endpoint, _ in paths:
                out.write(endpoint + "\n")
        return
    flat = {}
    for line in open(args.flat):
        endpoint, slack = line.split()
        flat[endpoint] = float(slack)
    missing = [endpoint for endpoint, _ in paths if endpoint not in flat]
    lines = [f"{'endpoint':60s} {'startpoint':40s} {'hier ps':>8s} {'flat ps':>8s} {'flat-hier':>9s}"]
    for endpoint, (slack, startpoint) in paths:
        if endpoint in flat:
            lines.append(f"{endpoint:60s} {startpoint[:40]:40s} {slack * 1000:8.1f} {flat[endpoint]:8.1f} "
                         f"{flat[endpoint] - slack * 1000:9.1f}")
    differences = [flat[endpoint] - slack * 1000 for endpoint, (slack, _) in paths if endpoint in flat]
    if differences:
        lines.append(f"paths {len(differences)}, flat minus hierarchical: mean {sum(differences) / len(differences):.1f} ps, "
                     f"least {min(differences):.1f} ps, most {max(differences):.1f} ps")
    for endpoint in missing:
        lines.append(f"FAIL {endpoint} has no slack in the flat session")
    text = "\n".join(lines) + "\n"
    if args.output:
        open(args.output, "w").write(text)
    sys.stdout.write(text)
    if missing:
        sys.exit(1)


if __name__ == "__main__":
    main()
