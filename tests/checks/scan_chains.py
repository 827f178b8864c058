#!/usr/bin/env python3
# ============================================================================
# scan_chains.py
# Scan chains traced through a stitched netlist
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

# The imports below must leave no bytecode in the source tree
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist as netlist_reader  # noqa: E402

SCAN_FLOP = re.compile(r"SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
BUFFER    = re.compile(r"(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER  = re.compile(r"INV\w*_ASAP7_75t_(R|L|SL)$")
FLOP      = re.compile(r"(DFF|DHL|DLL|SDF)\w*_ASAP7_75t_(R|L|SL)$")

# Buffers and inverters in a row on one scan connection, at most
MAX_BUFFER_DEPTH = 16

SHIFT_CLOCK = "clk"


class ChainError(Exception):
    pass


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.inverting_links = 0

    @property
    def inverts(self):
        # Every scan flop inverts from SI to QN
        return (len(self.flops) + self.inverting_links) % 2 == 1


def single_bit(item, pin):
    bits = item.pins.get(pin)
    if not bits or len(bits) != 1:
        raise ChainError(f"{item.name}: pin {pin} is not one connected bit")
    return bits[0]


def load_map(design):
    """For each net, the scan inputs, buffers and port copies that it feeds."""
    loads = {}
    for item in design.instances.values():
        if SCAN_FLOP.match(item.cell):
            loads.setdefault(single_bit(item, "SI"), []).append(("flop", item, 0))
        elif BUFFER.match(item.cell) or INVERTER.match(item.cell):
            if "A" in item.pins and item.pins.get("Y"):
                inverting = 1 if INVERTER.match(item.cell) else 0
                loads.setdefault(single_bit(item, "A"), []).append(("buffer", item, inverting))
    for target, source in design.assigns:
        loads.setdefault(source, []).append(("assign", target, 0))
    return loads


def next_stage(loads, net, outputs):
    """Where a net leads on the scan path: one flop or one scan output."""
    found = []
    frontier = [(net, 0, 0)]
    seen = {net}
    while frontier:
        current, parity, depth = frontier.pop()
        if current in outputs:
            found.append(("port", current, parity))
        for kind, target, inverting in loads.get(current, []):
            if kind == "flop":
                found.append(("flop", target, parity))
                continue
            if depth >= MAX_BUFFER_DEPTH:
                continue
            following = single_bit(target, "Y") if kind == "buffer" else target
            if following not in seen:
                seen.add(following)
                frontier.append((following, parity ^ inverting, depth + 1))
    return found


def trace(design):
    if "scan_in" not in design.widths or "scan_out" not in design.widths:
        raise ChainError("the netlist has no scan_in or scan_out bus")
    count = design.widths["scan_in"][0] - design.widths["scan_in"][1] + 1
    if count != design.widths["scan_out"][0] - design.widths["scan_out"][1] + 1:
        raise ChainError("scan_in and scan_out differ in width")

    loads = load_map(design)
    outputs = {f"scan_out[{index}]" for index in range(count)}
    chains = []
    on_chain = set()
    for index in range(count):
        chain = Chain(index)
        net = f"scan_in[{index}]"
        while True:
            found = next_stage(loads, net, outputs)
            if not found:
                last = chain.flops[-1].name if chain.flops else f"scan_in[{index}]"
                raise ChainError(f"chain {index}: open after {len(chain.flops)} flops, at {last}")
            if len(found) > 1:
                names = ", ".join(target if kind == "port" else target.name for kind, target, _ in found)
                raise ChainError(f"chain {index}: forks after {len(chain.flops)} flops, into {names}")
            kind, target, parity = found[0]
            chain.inverting_links += parity
            if kind == "port":
                if target != f"scan_out[{index}]":
                    raise ChainError(f"chain {index}: ends at {target}")
                break
            if target.name in on_chain:
                raise ChainError(f"chain {index}: {target.name} is reached twice")
            on_chain.add(target.name)
            chain.flops.append(target)
            net = single_bit(target, "QN")
        chains.append(chain)

    scan_flops = [item for item in design.instances.values() if SCAN_FLOP.match(item.cell)]
    loose = [item.name for item in scan_flops if item.name not in on_chain]
    plain = [item for item in design.instances.values()
             if FLOP.match(item.cell) and not SCAN_FLOP.match(item.cell)]
    return chains, loose, len(plain)


def read_report(path):
    """Rows of the stitching report: input, output, clock, flops."""
    lines = [line.split() for line in Path(path).read_text().splitlines() if line.strip()]
    if not lines or lines[0] != ["input", "output", "clock", "flops"]:
        raise ChainError(f"{path}: unknown header")
    rows = []
    for number, fields in enumerate(lines[1:], start=2):
        if len(fields) != 4 or not fields[3].isdigit():
            raise ChainError(f"{path}: cannot read line {number}: {' '.join(fields)}")
        rows.append((fields[0], fields[1], fields[2], int(fields[3])))
    if not rows:
        raise ChainError(f"{path}: no chains")
    return rows


def compare(chains, rows):
    if len(rows) != len(chains):
        raise ChainError(f"the report lists {len(rows)} chains, the netlist has {len(chains)}")
    for chain, (scan_in, scan_out, clock, flops) in zip(chains, rows):
        if scan_in != f"scan_in[{chain.index}]" or scan_out != f"scan_out[{chain.index}]":
            raise ChainError(f"the report's row {chain.index} is {scan_in} to {scan_out}")
        if clock != SHIFT_CLOCK:
            raise ChainError(f"chain {chain.index} is clocked by {clock}, the shift drives {SHIFT_CLOCK} alone")
        if flops != len(chain.flops):
            raise ChainError(f"chain {chain.index}: {len(chain.flops)} flops in the netlist, "
                             f"{flops} in the report")


def write_package(path, chains):
    lengths  = ", ".join(str(len(chain.flops)) for chain in chains)
    inverts  = ", ".join("1'b1" if chain.inverts else "1'b0" for chain in chains)
    rule = "// " + "=" * 76
    Path(path).write_text(f"""{rule}
// scan_chains_pkg.sv
// Scan chains of the stitched tile netlist
{rule}

package scan_chains_pkg;

  localparam int CHAINS = {len(chains)};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERTS [CHAINS] = '{{{inverts}}};
  localparam int MAX_LENGTH = {max(len(chain.flops) for chain in chains)};

endpackage
""")


def write_table(path, chains, plain):
    lines = [f"{'chain':<6} {'flops':>6} {'inverting links':>15} {'inverts':>7}  first / last flop"]
    for chain in chains:
        lines.append(f"{chain.index:<6} {len(chain.flops):>6} {chain.inverting_links:>15} "
                     f"{'yes' if chain.inverts else 'no':>7}  "
                     f"{chain.flops[0].name} / {chain.flops[-1].name}")
    lines.append(f"flops outside the chains: {plain}")
    Path(path).write_text("\n".join(lines) + "\n")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a stitched netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--package", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    try:
        design = netlist_reader.read(args.netlist)
        chains, loose, plain = trace(design)
        if not chains:
            raise ChainError("the netlist has no chains")
        if any(not chain.flops for chain in chains):
            raise ChainError("a chain holds no flop")
        compare(chains, read_report(args.report))
        if loose:
            raise ChainError(f"scan flops on no chain: {len(loose)}, among them {loose[0]}")
    except (netlist_reader.NetlistError, ChainError, OSError) as error:
        print(f"scan_chains: {error}", file=sys.stderr)
        return 1

    write_package(args.package, chains)
    for line in write_table(args.table, chains, plain):
        print(f"scan_chains: {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
