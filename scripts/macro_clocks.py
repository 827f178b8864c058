#!/usr/bin/env python3
# ============================================================================
# macro_clocks.py
# Macro clock pin toggle rates from a power run
# ============================================================================

import argparse
import re
import sys

# Macro clock pin, its gate, and the macro's own access pin. The IRF read
# clock has no access pin: its gate follows the tile's run state.
MACRO_CLOCKS = [(f"u_bank_{bank}.u_ram.clk", f"u_bank_{bank}.u_cg_ram.u_icg", f"u_bank_{bank}.u_ram.ce_in")
                for bank in range(4)]
MACRO_CLOCKS += [(f"u_irf.u_ram_{half}.wclk", f"u_irf.u_cg_write_{half}.u_icg", f"u_irf.u_ram_{half}.wen_in")
                 for half in ("lo", "hi")]
MACRO_CLOCKS += [(f"u_irf.u_ram_{half}.rclk", f"u_irf.u_cg_read_{half}.u_icg", None)
                 for half in ("lo", "hi")]

LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            # The file ends with the loop that applies the table
            if line.startswith("foreach {objects setter}"):
                break
            match = LINE.match(line)
            if not match:
                sys.exit(f"macro-clocks: {path}:{number}: cannot read '{line[:80]}'")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            activity[name] = (float(match.group(2)), float(match.group(3)))
        else:
            sys.exit(f"macro-clocks: {path} ends before its closing loop")
    return activity


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--activity", required=True, help="activity.tcl of a whole power run")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--reset", default="rst_n_q$_DFF_P_.QN",
                        help="pin that is high while the tile is in reset, when every gate is forced open")
    parser.add_argument("--tolerance", type=float, default=0.002,
                        help="edges a cycle that a pin may pass beyond its enable's share")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    activity = read_activity(args.activity)
    wanted = [args.clock, args.reset]
    for pin, gate, access in MACRO_CLOCKS:
        wanted += [pin, gate + ".CLK", gate + ".ENA", gate + ".GCLK"] + ([access] if access else [])
    missing = [name for name in wanted if name not in activity]
    if missing:
        sys.exit(f"macro-clocks: {args.activity} has no activity for {', '.join(missing[:6])}")
    clock_toggles = activity[args.clock][0]
    if clock_toggles <= 0:
        sys.exit(f"macro-clocks: {args.clock} does not toggle")

    reset_share = activity[args.reset][1]
    rows = []
    faults = []
    for pin, gate, access in MACRO_CLOCKS:
        edges = activity[pin][0] / clock_toggles
        enable = activity[gate + ".ENA"][1]
        access_share = activity[access][1] if access else None
        if abs(activity[gate + ".GCLK"][0] - activity[pin][0]) > args.tolerance * clock_toggles:
            faults.append(f"{pin} toggles {edges:.4f} a cycle, but its gate's output does not")
        if edges > enable + args.tolerance:
            faults.append(f"{pin} passes {edges:.4f} edges a cycle, its gate's enable is high in {enable:.4f}")
        if access and edges > access_share + reset_share + args.tolerance:
            faults.append(f"{pin} passes {edges:.4f} edges a cycle, {access} is high in {access_share:.4f}"
                          f" and the reset in {reset_share:.4f}")
        rows.append((pin, activity[pin][0], edges, enable, access_share))

    table = [f"# activity {args.activity}",
             f"# reset high in {reset_share:.4f} of the time, every gate open",
             f"{'pin':<24} {'toggles/s':>12} {'edges/cycle':>12} {'enable':>8} {'access':>8}"]
    for pin, toggles, edges, enable, access_share in rows:
        shown = f"{access_share:8.4f}" if access_share is not None else f"{'run':>8}"
        table.append(f"{pin:<24} {toggles:12.4g} {edges:12.4f} {enable:8.4f} {shown}")
    text = "\n".join(table) + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    if faults:
        for fault in faults:
            print(f"macro-clocks: {fault}")
        sys.exit(1)
    print(f"macro-clocks: {len(rows)} macro clock pins pass no edge beyond their enables")


if __name__ == "__main__":
    main()
