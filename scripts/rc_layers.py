# ============================================================================
# rc_layers.py
# Wire length and RC per layer, estimate against extraction
# ============================================================================
# Prints each layer's wire length on the global route's guides, in the
# estimate and on the routed layout, beside the capacitance and resistance
# per um that fit the extraction of the routed layout. Nets with macro pins
# stay out of the fits, since their extraction holds couplings to the pins.

import argparse
import re
import sys

import numpy


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number") from None


def open_input(path):
    try:
        return open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}") from None


# ============================================================================
# Global route table
# ============================================================================

def read_groute(path):
    nets = {}
    with open_input(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        layers = [column[len("route_"):] for column in header if column.startswith("route_")]
        expected = (["net", "type", "macro_pins"] + [f"route_{layer}" for layer in layers]
                    + [f"estimate_{layer}" for layer in layers] + ["pins"])
        if not layers or header != expected:
            raise InputError(f"{path}: not a table of rc_layers.tcl")
        for count, line in enumerate(handle, 2):
            words = line.rstrip("\n").split("\t")
            where = f"{path}:{count}"
            if len(words) != len(header) or words[1] not in ("SIGNAL", "CLOCK"):
                raise InputError(f"{where}: cannot read '{line.strip()[:80]}'")
            values = [number(word, where) for word in words[3:-1]]
            nets[plain(words[0])] = {
                "clock": words[1] == "CLOCK",
                "macro": int(number(words[2], where)) > 0,
                "length": dict(zip(layers, values[:len(layers)])),
                "estimate": dict(zip(layers, values[len(layers):])),
                "pins": frozenset(plain(pin) for pin in words[-1].split(",") if pin),
            }
    if not nets:
        raise InputError(f"{path}: no net")
    return nets


# ============================================================================
# Via cut layers from the technology LEF
# ============================================================================

def read_lef_vias(path):
    cuts = {}
    via = None
    layer = None
    with open_input(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                via = words[1]
            elif via and words[:2] == ["END", via]:
                via = None
            elif via and len(words) >= 2 and words[0] == "LAYER":
                layer = words[1] if re.fullmatch(r"V\d+", words[1]) else None
            elif via and layer and words[:1] == ["RECT"]:
                cuts[via] = (layer, cuts.get(via, (layer, 0))[1] + 1)
    if not cuts:
        raise InputError(f"{path}: no via with a cut layer")
    return cuts


# ============================================================================
# Routed DEF
# ============================================================================
# Paths are taken along their centre lines. Patches (RECT) and the wire
# extensions past each end are left out.

def def_statements(handle, path, section):
    text = []
    inside = False
    for line in handle:
        words = line.split()
        if not inside:
            if words[:1] == [section]:
                inside = True
            continue
        if words[:2] == ["END", section]:
            return
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    if not inside:
        raise InputError(f"{path}: no {section} section")
    raise InputError(f"{path}: {section} section not closed")


def read_def_vias(handle, path):
    cuts = {}
    for statement in def_statements(handle, path, "VIAS"):
        words = statement.replace("(", " ").replace(")", " ").split()
        layers = [word for word in words if re.fullmatch(r"V\d+", word)]
        if words[0] != "-" or not layers:
            raise InputError(f"{path}: cannot read via '{statement.strip()[:80]}'")
        rows = re.search(r"\+ ROWCOL (\d+) (\d+)", statement)
        count = int(rows.group(1)) * int(rows.group(2)) if rows else sum(
            1 for index, word in enumerate(words) if word == "RECT" and re.fullmatch(r"V\d+", words[index + 1]))
        cuts[words[1]] = (layers[0], max(count, 1))
    return cuts


def read_def(path, lef_cuts):
    nets = {}
    with open_input(path) as handle:
        units = None
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = number(words[3], path)
                break
        if not units:
            raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
        cuts = dict(lef_cuts)
        cuts.update(read_def_vias(handle, path))
        for statement in def_statements(handle, path, "NETS"):
            name, net = read_def_net(statement, units, cuts, path)
            nets[name] = net
    if not nets:
        raise InputError(f"{path}: no net")
    return nets


def read_def_net(statement, units, cuts, path):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    if tokens[0] != "-" or len(tokens) < 3:
        raise InputError(f"{path}: cannot read net '{statement.strip()[:80]}'")
    name = plain(tokens[1])
    pins = set()
    length = {}
    vias = {}
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        if tokens[index + 3] != ")":
            raise InputError(f"{path}: net {name}: cannot read its connections")
        pins.add(plain(f"{tokens[index + 1]}/{tokens[index + 2]}"))
        index += 4

    layer = None
    point = None
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer = tokens[index + 1]
            point = None
            index += 2
        elif token == "(" and layer:
            close = tokens.index(")", index)
            coordinates = tokens[index + 1:close]
            if len(coordinates) not in (2, 3):
                raise InputError(f"{path}: net {name}: cannot read point {' '.join(coordinates)}")
            x = point[0] if coordinates[0] == "*" else number(coordinates[0], f"{path}: net {name}")
            y = point[1] if coordinates[1] == "*" else number(coordinates[1], f"{path}: net {name}")
            if point:
                length[layer] = length.get(layer, 0.0) + (abs(x - point[0]) + abs(y - point[1])) / units
            point = (x, y)
            index = close + 1
        elif token == "RECT" and layer:
            index = tokens.index(")", index) + 1
        elif token == "VIRTUAL":
            point = None
            index = tokens.index(")", index) + 1
        elif token in ("MASK", "STYLE", "TAPERRULE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "PATTERN", "USE"):
            index += 2
        elif token in ("+", ";", "TAPER", "SHIELD", "SPECIAL"):
            index += 1
        elif layer and token in cuts:
            cut, count = cuts[token]
            vias[cut] = vias.get(cut, 0) + 1.0 / count
            index += 1
        else:
            raise InputError(f"{path}: net {name}: cannot read '{token}'")
    return name, {"pins": frozenset(pins), "length": length, "vias": vias}


# ============================================================================
# SPEF
# ============================================================================
# Total capacitance of each net (its D_NET line, coupling included) and
# the sum of its resistors.

def read_spef(path):
    names = {}
    nets = {}
    net = None
    section = None
    with open_input(path) as handle:
        for count, line in enumerate(handle, 1):
            words = line.split()
            where = f"{path}:{count}"
            if not words:
                continue
            head = words[0]
            if head == "*NAME_MAP":
                section = "names"
            elif head == "*D_NET":
                if len(words) != 3:
                    raise InputError(f"{where}: cannot read '{line.strip()}'")
                net = {"cap": number(words[2], where) * 1e3, "res": 0.0}
                nets[plain(names.get(words[1], words[1]))] = net
                section = "net"
            elif head == "*RES":
                section = "res"
            elif head in ("*CONN", "*CAP"):
                section = head
            elif head == "*END":
                net = None
                section = None
            elif section == "names":
                if len(words) != 2 or not re.fullmatch(r"\*\d+", head):
                    if head.startswith("*") and not head[1:].isdigit():
                        section = None
                        continue
                    raise InputError(f"{where}: cannot read name '{line.strip()}'")
                names[head] = words[1]
            elif section == "res":
                if len(words) != 4:
                    raise InputError(f"{where}: cannot read resistor '{line.strip()}'")
                net["res"] += number(words[3], where)
    if not nets:
        raise InputError(f"{path}: no net")
    return nets


# ============================================================================
# The flow's figures per layer
# ============================================================================
# set_layer_rc takes kilohms and fF per um, as the libraries' units.

def read_rc(path):
    wires = {}
    vias = {}
    with open_input(path) as handle:
        for count, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#") or words[0] == "set_wire_rc":
                continue
            options = dict(zip(words[1::2], words[2::2]))
            where = f"{path}:{count}"
            if words[0] != "set_layer_rc" or len(words) % 2 != 1:
                raise InputError(f"{where}: cannot read '{line.strip()}'")
            if "-layer" in options:
                wires[options["-layer"]] = (number(options["-resistance"], where) * 1e3,
                                            number(options["-capacitance"], where))
            elif "-via" in options:
                vias[options["-via"]] = number(options["-resistance"], where) * 1e3
            else:
                raise InputError(f"{where}: names no layer")
    if not wires:
        raise InputError(f"{path}: no set_layer_rc -layer")
    return wires, vias


# ============================================================================
# Fits
# ============================================================================
# Each net weighs by the inverse of its length, since the spread of its
# capacitance about the fit grows with length.

def fit(rows, values, weights):
    scale = numpy.sqrt(weights)
    solution, *_ = numpy.linalg.lstsq(rows * scale[:, None], values * scale, rcond=None)
    return solution


def layer_range(text):
    match = re.fullmatch(r"M(\d+)-M(\d+)", text)
    if not match:
        return text.split(",")
    return [f"M{index}" for index in range(int(match.group(1)), int(match.group(2)) + 1)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("groute", help="table of rc_layers.tcl on the global route's database")
    parser.add_argument("routed_def")
    parser.add_argument("spef", help="extraction of the routed layout")
    parser.add_argument("--rc", required=True, help="the flow's set_layer_rc script")
    parser.add_argument("--lef", required=True, help="technology LEF, for the vias' cut layers")
    parser.add_argument("--estimate", help="the global route's estimate as SPEF")
    parser.add_argument("--layers", type=layer_range, help="M2-M6 or M2,M3; default every layer with wire")
    parser.add_argument("--min-nets", type=int, default=30, help="fewest nets on a layer for its fit")
    parser.add_argument("--rc-out", help="writes set_layer_rc lines of the figures fitted on the estimate's length")
    args = parser.parse_args()

    try:
        report(args)
    except InputError as error:
        sys.exit(f"rc_layers: {error}")


def report(args):
    groute = read_groute(args.groute)
    routed = read_def(args.routed_def, read_lef_vias(args.lef))
    signoff = read_spef(args.spef)
    flow_wires, flow_vias = read_rc(args.rc)
    estimate = read_spef(args.estimate) if args.estimate else None

    # Nets on both routes
    common = [name for name in groute if name in routed and name in signoff]
    same = [name for name in common if groute[name]["pins"] == routed[name]["pins"]]
    if not same:
        raise InputError("no net has the same pins on both routes and an extraction")
    print(f"nets: {len(groute)} on the global route, {len(routed)} routed, {len(signoff)} extracted; "
          f"{len(same)} in all three with the same pins ({len(common) - len(same)} changed)")

    wired = set()
    for name in same:
        for source in (routed[name]["length"], groute[name]["length"]):
            wired.update(layer for layer, value in source.items() if value > 0)
    wired = sorted(wired, key=lambda layer: int(re.sub(r"\D", "", layer) or 0))
    layers = args.layers or wired
    for layer in layers:
        if layer not in wired:
            raise InputError(f"layer {layer} has no wire on either route")
        if layer not in flow_wires:
            raise InputError(f"layer {layer} has no set_layer_rc figure in {args.rc}")
    outside = set(wired) - set(layers)
    if outside:
        raise InputError(f"wire on {', '.join(sorted(outside))}, outside the layers {', '.join(layers)}")

    def lengths(name, source, key="length"):
        return numpy.array([source[name][key].get(layer, 0.0) for layer in layers])

    # The estimate reaches a port's pin from the layer above it, which no
    # route uses. Such stubs are left out while they stay small.
    stray = {}
    for name in same:
        for layer, value in groute[name]["estimate"].items():
            if layer not in layers and value > 0:
                stray[layer] = stray.get(layer, 0.0) + value
    estimated = sum(sum(groute[name]["estimate"].values()) for name in same)
    if sum(stray.values()) > 0.01 * estimated:
        raise InputError(f"the estimate has {sum(stray.values()):.0f} um outside the routed layers")
    for layer, value in sorted(stray.items()):
        print(f"left out: {value:.1f} um of the estimate's wire on {layer}, which no route uses")

    # Extraction per um, on the routed length and on the estimate's own
    fitted = [name for name in same if not groute[name]["macro"] and signoff[name]["cap"] > 0
              and lengths(name, routed).sum() > 0 and lengths(name, groute, "estimate").sum() > 0]
    route = numpy.array([lengths(name, routed) for name in fitted])
    own = numpy.array([lengths(name, groute, "estimate") for name in fitted])
    for index, layer in enumerate(layers):
        for label, table in (("routed", route), ("estimated", own)):
            carrying = int((table[:, index] > 0).sum())
            if carrying < args.min_nets:
                raise InputError(f"layer {layer}: {carrying} {label} nets to fit, fewer than {args.min_nets}")
    capacitance = numpy.array([signoff[name]["cap"] for name in fitted])
    cap_fit = fit(route, capacitance, 1.0 / route.sum(axis=1))
    cap_own = fit(own, capacitance, 1.0 / own.sum(axis=1))

    cuts = sorted({cut for name in fitted for cut in routed[name]["vias"]})
    for cut in cuts:
        if cut not in flow_vias:
            raise InputError(f"via layer {cut} has no set_layer_rc -via figure in {args.rc}")
    via_ohms = numpy.array([sum(count * flow_vias[cut] for cut, count in routed[name]["vias"].items())
                            for name in fitted])
    resistance = numpy.array([signoff[name]["res"] for name in fitted])
    res_fit = fit(route, resistance - via_ohms, 1.0 / route.sum(axis=1))

    if estimate:
        missing = [name for name in fitted if name not in estimate]
        if missing:
            raise InputError(f"{args.estimate}: no net {missing[0]} ({len(missing)} missing)")
        cap_est = fit(own, numpy.array([estimate[name]["cap"] for name in fitted]), 1.0 / own.sum(axis=1))

    # ========================================================================
    # Table by layer
    # ========================================================================

    guide_total = numpy.array([lengths(name, groute) for name in same]).sum(axis=0)
    own_total = numpy.array([lengths(name, groute, "estimate") for name in same]).sum(axis=0)
    routed_total = numpy.array([lengths(name, routed) for name in same]).sum(axis=0)
    print(f"fits over {len(fitted)} nets without macro pins; vias at the flow's figures take "
          f"{via_ohms.sum() / resistance.sum() * 100:.1f} % of their resistance")
    print()

    def ratio(top, bottom):
        return top / bottom if bottom > 1e-6 else float("nan")

    columns = [("layer", "", 5), ("guides", "um", 9), ("estimate", "um", 9), ("routed", "um", 9),
               ("g/r", "", 5), ("e/r", "", 5), ("nets", "", 6), ("C fit", "fF/um", 6), ("C own", "fF/um", 6),
               ("C flow", "fF/um", 6)]
    if estimate:
        columns.append(("C est", "fF/um", 6))
    columns += [("R fit", "ohm/um", 6), ("R flow", "ohm/um", 6)]
    print(" ".join(f"{title:>{width}}" if index else f"{title:{width}}"
                   for index, (title, unit, width) in enumerate(columns)))
    print(" ".join(f"{unit:>{width}}" for title, unit, width in columns))
    for index, layer in enumerate(layers):
        flow_res, flow_cap = flow_wires[layer]
        cells = [f"{layer:5}", f"{guide_total[index]:9.0f}", f"{own_total[index]:9.0f}",
                 f"{routed_total[index]:9.0f}", f"{ratio(guide_total[index], routed_total[index]):5.2f}",
                 f"{ratio(own_total[index], routed_total[index]):5.2f}", f"{int((route[:, index] > 0).sum()):6d}",
                 f"{cap_fit[index]:6.4f}", f"{cap_own[index]:6.4f}", f"{flow_cap:6.4f}"]
        if estimate:
            cells.append(f"{cap_est[index]:6.4f}")
        cells += [f"{res_fit[index]:6.2f}", f"{flow_res:6.2f}"]
        print(" ".join(cells))
    print(f"{'total':5} {guide_total.sum():9.0f} {own_total.sum():9.0f} {routed_total.sum():9.0f} "
          f"{ratio(guide_total.sum(), routed_total.sum()):5.2f} {ratio(own_total.sum(), routed_total.sum()):5.2f}")
    print()

    if args.rc_out:
        with open(args.rc_out, "w") as handle:
            for index, layer in enumerate(layers):
                handle.write(f"set_layer_rc -layer {layer} -resistance {res_fit[index] / 1e3:.5e} "
                             f"-capacitance {cap_own[index]:.5e}\n")
        print(f"figures fitted on the estimate's length written to {args.rc_out}")

    for label, table, figures in (("routed length", route, cap_fit), ("estimate's length", own, cap_own)):
        predicted = table @ figures
        print(f"C fit on the {label}: {predicted.sum() / capacitance.sum():.3f} of the extraction in total, "
              f"median net off by {numpy.median(numpy.abs(predicted / capacitance - 1.0)) * 100:.1f} %")

    if estimate:
        print()
        split_groups(same, groute, routed, signoff, estimate, cap_fit, lengths)


# ============================================================================
# Estimate against extraction by group
# ============================================================================
# Lengths are weighed by the extraction's fitted figures per layer, so that
# their ratio is the one that capacitance would follow. The per-um part is
# what remains of the capacitance ratio beside the estimate's own length.

def split_groups(same, groute, routed, signoff, estimate, cap_fit, lengths):
    nets = [name for name in same if name in estimate]

    def total(name):
        return lengths(name, routed).sum()

    groups = [
        ("all", lambda name: True),
        ("signal", lambda name: not groute[name]["clock"]),
        ("clock", lambda name: groute[name]["clock"]),
        ("macro pins", lambda name: groute[name]["macro"]),
        ("under 10 um", lambda name: total(name) < 10),
        ("10 to 50 um", lambda name: 10 <= total(name) < 50),
        ("50 um and over", lambda name: total(name) >= 50),
    ]
    print(f"{'group':15} {'nets':>6} {'estimate':>9} {'extracted':>9} {'C ratio':>7} "
          f"{'guides':>7} {'own':>7} {'per um':>7}")
    print(f"{'':15} {'':>6} {'pF':>9} {'pF':>9} {'':>7} {'/routed':>7} {'/routed':>7} {'':>7}")
    for label, member in groups:
        chosen = [name for name in nets if member(name)]
        if not chosen:
            raise InputError(f"group {label} has no net")
        est = sum(estimate[name]["cap"] for name in chosen)
        ext = sum(signoff[name]["cap"] for name in chosen)
        on_routed = sum(lengths(name, routed) @ cap_fit for name in chosen)
        on_guides = sum(lengths(name, groute) @ cap_fit for name in chosen) / on_routed
        on_own = sum(lengths(name, groute, "estimate") @ cap_fit for name in chosen) / on_routed
        print(f"{label:15} {len(chosen):6d} {est / 1e3:9.3f} {ext / 1e3:9.3f} {est / ext:7.3f} "
              f"{on_guides:7.3f} {on_own:7.3f} {est / ext / on_own:7.3f}")


if __name__ == "__main__":
    main()
