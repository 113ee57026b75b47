#!/usr/bin/env python3
"""Fit the flow's wire estimates to sign-off's extraction of a routed layout.

Usage: fit_wire_rc.py ROUTED.def NOMINAL.spef RULES LEF > flow/balvi_vtx/wire_rc.tcl

The resistance of each routing layer is taken from the extraction rules (their one width, as the
open extractor applies it to every wire) and that of each cut from the LEF. The capacitance per
micron of each layer is a least-squares fit of every net's extracted capacitance to its routed
length on each layer, for signal nets and for nets on the trunk rule apart.
"""

import os
import re
import sys

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]


def fail(message):
    print(f"fit_wire_rc: ERROR: {message}", file=sys.stderr)
    sys.exit(1)


def def_nets(path):
    """Yield (name, text) for each net of the NETS section."""
    inside = False
    name = None
    parts = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                return
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                parts = [text]
            elif name is not None:
                parts.append(text)
            if name is not None and text.endswith(";"):
                yield name, " ".join(parts)
                name = None
    fail(f"{path} has no complete NETS section")


def routed_lengths(text):
    """Routed length in microns on each layer, from the wire statements of one net."""
    lengths = dict.fromkeys(LAYERS, 0.0)
    for statement in re.split(r"\+ ROUTED|\+ FIXED|\bNEW\b", text)[1:]:
        statement = statement.split("+ USE")[0].rstrip(" ;")
        match = re.match(r"\s*(\S+)\s+(.*)", statement)
        if not match or "RECT" in match.group(2):
            continue
        layer, rest = match.group(1), re.sub(r"TAPER(RULE \S+)?", "", match.group(2))
        points = []
        for coords in re.findall(r"\(([^)]*)\)", rest):
            fields = coords.split()
            if points:
                x = points[-1][0] if fields[0] == "*" else int(fields[0])
                y = points[-1][1] if fields[1] == "*" else int(fields[1])
            else:
                x, y = int(fields[0]), int(fields[1])
            points.append((x, y))
        if layer in lengths:
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                lengths[layer] += (abs(x1 - x0) + abs(y1 - y0)) / 1000.0
    return lengths


def spef_capacitance(path):
    """Total capacitance of each net in fF, with the file's capacitance unit applied."""
    names = {}
    totals = {}
    unit = None
    in_map = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"PF": 1e3, "FF": 1.0}[scale.upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*D_NET"):
                fields = line.split(None, 1)
                if len(fields) == 2:
                    names[fields[0]] = fields[1].strip()
                else:
                    in_map = False
            elif line.startswith("*D_NET"):
                in_map = False
                fields = line.split()
                if unit is None:
                    fail(f"{path} has no *C_UNIT line before its nets")
                totals[names.get(fields[1], fields[1]).replace("\\", "")] = float(fields[2]) * unit
    if not totals:
        fail(f"{path} has no *D_NET entries")
    return totals


def solve(matrix, vector):
    """Solve a small dense system by Gaussian elimination with partial pivoting."""
    size = len(vector)
    rows = [list(matrix[i]) + [vector[i]] for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows[row][column]))
        if abs(rows[pivot][column]) < 1e-12:
            fail("the fit is singular")
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for row in range(size):
            if row != column:
                factor = rows[row][column] / rows[column][column]
                rows[row] = [a - factor * b for a, b in zip(rows[row], rows[column])]
    return [rows[i][size] / rows[i][i] for i in range(size)]


def fit(samples, layers):
    """Least-squares capacitance per micron of each layer, in fF/um."""
    matrix = [[sum(s[0][a] * s[0][b] for s in samples) for b in layers] for a in layers]
    vector = [sum(s[0][a] * s[1] for s in samples) for a in layers]
    return dict(zip(layers, solve(matrix, vector)))


def rules_resistance(path):
    """Resistance in ohm/um of metals 1 to 5 from the first entry of each RESOVER table."""
    values = {}
    with open(path) as handle:
        lines = handle.readlines()
    for index, line in enumerate(lines):
        match = re.match(r"Metal (\d+) RESOVER 0\s*$", line)
        if match and int(match.group(1)) <= len(LAYERS):
            fields = lines[index + 2].split()
            values[LAYERS[int(match.group(1)) - 1]] = float(fields[3]) * 1e3
    missing = [layer for layer in LAYERS if layer not in values]
    if missing:
        fail(f"{path} has no resistance table for {', '.join(missing)}")
    return values


def lef_cut_resistance(path):
    values = {}
    layer = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["LAYER"] and len(fields) == 2:
                layer = fields[1]
            elif fields[:1] == ["RESISTANCE"] and layer in VIAS and len(fields) >= 2:
                values[layer] = float(fields[1].rstrip(";"))
    missing = [via for via in VIAS if via not in values]
    if missing:
        fail(f"{path} has no resistance for {', '.join(missing)}")
    return values


def main():
    if len(sys.argv) != 5:
        fail("usage: fit_wire_rc.py ROUTED.def NOMINAL.spef RULES LEF")
    def_path, spef_path, rules_path, lef_path = sys.argv[1:]
    resistance = rules_resistance(rules_path)
    cuts = lef_cut_resistance(lef_path)
    capacitance = spef_capacitance(spef_path)

    print("reading the routed nets", file=sys.stderr)
    signal, trunk = [], []
    for name, text in def_nets(def_path):
        if "USE POWER" in text or "USE GROUND" in text:
            continue
        lengths = routed_lengths(text)
        if sum(lengths.values()) <= 0.0:
            continue
        key = name.replace("\\", "")
        if key not in capacitance:
            fail(f"net {key} of the DEF is not in the SPEF")
        if "NONDEFAULTRULE" in text:
            trunk.append((lengths, capacitance[key]))
        elif "USE CLOCK" not in text:
            signal.append((lengths, capacitance[key]))
    print(f"{len(signal)} signal nets and {len(trunk)} trunk nets", file=sys.stderr)
    signal_fit = fit(signal, LAYERS)
    trunk_fit = fit(trunk, ["Metal4", "Metal5"])
    total_length = sum(sum(s[0].values()) for s in signal)
    signal_mean = sum(s[1] for s in signal) / total_length

    print("# Wire estimates as sign-off extracts")
    print()
    print("# Generated by scripts/fit_wire_rc.py from a routed layout and sign-off's nominal extraction of it;")
    print("# run it again rather than editing these numbers. Resistance is the extraction rules' at their one")
    print("# width, as sign-off reads every wire, the wide trunk included, and the LEF's for each cut.")
    print("# Capacitance per layer is fitted to the extraction, signal and trunk nets apart, and scaled as")
    print("# sign-off scales it for each corner. Units are kohm and pF per micron.")
    print(f"# Inputs: {os.path.basename(def_path)} and {os.path.basename(spef_path)}, {len(signal)} signal and {len(trunk)} trunk nets.")
    print("set wire_resistance {" + " ".join(f"{layer} {resistance[layer] / 1e3:.4g}" for layer in LAYERS) + "}")
    print("set wire_capacitance {" + " ".join(f"{layer} {signal_fit[layer] / 1e3:.4g}" for layer in LAYERS) + "}")
    print("set trunk_capacitance {" + " ".join(f"{layer} {trunk_fit[layer] / 1e3:.4g}" for layer in trunk_fit) + "}")
    print(f"set signal_capacitance {signal_mean / 1e3:.4g}")
    print("set via_resistance {" + " ".join(f"{via} {cuts[via] / 1e3:.4g}" for via in VIAS) + "}")
    print("set corner_capacitance {slow 1.12 typ 1.00 fast 0.88}")
    print('''
foreach corner $corners {
  set scale [dict get $corner_capacitance $corner]
  dict for {layer resistance} $wire_resistance {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance \\
      -capacitance [expr {[dict get $wire_capacitance $layer] * $scale}]
  }
  dict for {via resistance} $via_resistance {
    set_layer_rc -corner $corner -via $via -resistance $resistance
  }
  set_wire_rc -corner $corner -signal -resistance [dict get $wire_resistance Metal3] \\
    -capacitance [expr {$signal_capacitance * $scale}]
  set trunk_mean [expr {0.5 * ([dict get $trunk_capacitance Metal4] + [dict get $trunk_capacitance Metal5])}]
  set_wire_rc -corner $corner -clock -resistance [dict get $wire_resistance Metal4] -capacitance [expr {$trunk_mean * $scale}]
}''')


if __name__ == "__main__":
    main()
