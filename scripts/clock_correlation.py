#!/usr/bin/env python3
# ============================================================================
# clock_correlation.py
# Flow against sign-off parasitics, clock and slack
# ============================================================================

import argparse
import json
import sys


def read_table(path):
    head = {}
    arrivals = {}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("# end "):
                ended = int(line.split()[2])
                continue
            if line.startswith("# "):
                key, _, value = line[2:].partition(" ")
                head[key] = value
                continue
            fields = line.split("\t")
            try:
                arrivals[(fields[0], fields[1])] = float(fields[2])
            except (IndexError, ValueError):
                sys.exit(f"correlation: {path}:{number}: cannot read '{line}'")
    if ended is False or ended != len(arrivals):
        sys.exit(f"correlation: {path} is incomplete")
    for key in ("setup", "hold"):
        if key not in head:
            sys.exit(f"correlation: {path} has no {key} line")
    return head, arrivals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--label", required=True)
    parser.add_argument("--limit", type=float, required=True, help="largest difference allowed, ps")
    parser.add_argument("--report", help="sign-off's report.json, whose slacks then stand as the reference")
    parser.add_argument("--corner", help="sign-off's corner name, SS or FF, with --report")
    parser.add_argument("reference")
    parser.add_argument("flow")
    args = parser.parse_args()

    ref_head, ref = read_table(args.reference)
    flow_head, flow = read_table(args.flow)
    common = sorted(set(ref) & set(flow))
    missing = len(set(ref) ^ set(flow))
    if not common:
        sys.exit(f"correlation: {args.label}: no register in both tables")

    if args.report:
        with open(args.report) as handle:
            figures = json.load(handle)["figures"]
        for key in ("setup", "hold"):
            name = f"{key}_slack_func_{args.corner}_ns"
            if name not in figures:
                sys.exit(f"correlation: {args.report} has no {name}")
            ref_head[key] = f"{1000.0 * figures[name]:.2f}"

    differences = [(flow[key] - ref[key], key) for key in common]
    low = min(differences)
    high = max(differences)
    setup = float(flow_head["setup"]) - float(ref_head["setup"])
    hold = float(flow_head["hold"]) - float(ref_head["hold"])
    print(f"{args.label}: {len(common)} clock pins, flow minus reference "
          f"{low[0]:+.1f} ({low[1][1]}) to {high[0]:+.1f} ({high[1][1]}) ps; "
          f"setup {flow_head['setup']} against {ref_head['setup']} ({setup:+.2f}), "
          f"hold {flow_head['hold']} against {ref_head['hold']} ({hold:+.2f})")

    worst = max(abs(low[0]), abs(high[0]), abs(setup), abs(hold))
    if missing:
        print(f"{args.label}: FAIL, {missing} clock pins in one table only")
        return 1
    if worst > args.limit:
        print(f"{args.label}: FAIL, {worst:.1f} ps apart, over {args.limit:.1f} ps")
        return 1
    print(f"{args.label}: PASS, within {args.limit:.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
