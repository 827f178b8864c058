# ============================================================================
# spef_compare.py
# Net capacitance and resistance of two SPEF files
# ============================================================================
# Prints the totals over the nets that both files hold, the spread of the
# capacitance ratio over nets above --min-cap, and any nets named with
# --net. Stops when a file holds no net or the two share none.

import argparse
import statistics
import sys


def read_spef(path):
    names = {}
    capacitance = {}
    resistance = {}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "*NAME_MAP":
                section = "names"
                continue
            if section == "names":
                if len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit():
                    names[words[0]] = words[1].replace("\\", "")
                    continue
                section = None
            if words[0] == "*D_NET":
                net = names.get(words[1], words[1].replace("\\", ""))
                capacitance[net] = float(words[2])
                resistance[net] = 0.0
                section = None
            elif words[0] == "*RES":
                section = "res"
            elif words[0] in ("*CAP", "*CONN", "*END"):
                section = None
            elif section == "res" and len(words) >= 4:
                resistance[net] += float(words[3])
    if not capacitance:
        sys.exit(f"spef_compare: no net in {path}")
    return capacitance, resistance


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--min-cap", type=float, default=2.0, help="fF")
    parser.add_argument("--net", action="append", default=[])
    args = parser.parse_args()

    first_cap, first_res = read_spef(args.first)
    second_cap, second_res = read_spef(args.second)
    common = [net for net in first_cap if net in second_cap and second_cap[net] > 0]
    if not common:
        sys.exit("spef_compare: the files share no net with capacitance")

    first_total = sum(first_cap[net] for net in common)
    second_total = sum(second_cap[net] for net in common)
    print(f"nets: {len(first_cap)} and {len(second_cap)}, {len(common)} in both")
    print(f"capacitance: {first_total * 1e3:.1f} fF and {second_total * 1e3:.1f} fF, ratio {first_total / second_total:.3f}")
    first_total = sum(first_res[net] for net in common)
    second_total = sum(second_res[net] for net in common)
    if second_total > 0:
        print(f"resistance: {first_total:.0f} and {second_total:.0f} ohm, ratio {first_total / second_total:.3f}")

    large = sorted(first_cap[net] / second_cap[net] for net in common if second_cap[net] * 1e3 >= args.min_cap)
    if large:
        tenth = len(large) // 10
        print(f"capacitance ratio over {len(large)} nets of {args.min_cap} fF or more: median "
              f"{statistics.median(large):.3f}, tenth {large[tenth]:.3f}, ninth tenth {large[-1 - tenth]:.3f}")
    for net in args.net:
        if net not in first_cap or net not in second_cap:
            sys.exit(f"spef_compare: net {net} is not in both files")
        print(f"{net}: {first_cap[net] * 1e3:.2f} fF and {second_cap[net] * 1e3:.2f} fF, "
              f"ratio {first_cap[net] / second_cap[net]:.3f}")


if __name__ == "__main__":
    main()
