#!/usr/bin/env python3
"""Nets that read less resistance than their wire"""

import argparse
import csv
import heapq
import re
import sys
import time
from pathlib import Path

# Sign-off's rules give one resistance per micron at any width, and the LEF 20 ohm a cut
WIRE_OHM_PER_UM = {"Metal1": 0.6875, "Metal2": 0.44, "Metal3": 0.44, "Metal4": 0.44, "Metal5": 0.44}
VIA_OHM = 20.0
VIA_LAYERS = {"Via1": ("Metal1", "Metal2"), "Via2": ("Metal2", "Metal3"), "Via3": ("Metal3", "Metal4"),
              "Via4": ("Metal4", "Metal5")}

# A net is listed when its extraction reads this much less than its wire and vias. Default-width
# nets otherwise lie within 2.5 ohm of the figure.
SHORTFALL_OHM = 7.5

# A resistor is short when it reads this much less than the wire between its nodes
RESISTOR_SHORT_OHM = 0.5

TOKEN = re.compile(r"\(|\)|[^\s()]+")
WIRING = re.compile(r"^(?:\+ ROUTED|NEW)\s+(\S+)\s+(.*?)\s*;?\s*$")
R_UNITS = {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


class InputError(Exception):
    pass


def log(message):
    print(f"[lowr] {message}", flush=True)


def plain(name):
    return name.replace("\\", "")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number") from None


# Routed DEF

class Net:
    def __init__(self, name, order):
        self.name = name
        self.order = order
        self.rule = None
        self.pins = []
        self.wires = []
        self.vias = []
        self.patches = []
        self.zero_length = 0

    def wire_length(self):
        lengths = {}
        for layer, x1, y1, x2, y2 in self.wires:
            lengths[layer] = lengths.get(layer, 0) + abs(x2 - x1) + abs(y2 - y1)
        return lengths

    def expected(self, dbu):
        wire = sum(WIRE_OHM_PER_UM[layer] * length / dbu for layer, length in self.wire_length().items())
        return wire + VIA_OHM * len(self.vias)


def read_wiring(net, text, where):
    match = WIRING.match(text)
    if not match:
        raise InputError(f"{where}: net {net.name}: can't read the wiring '{text}'")
    layer, rest = match.groups()
    if layer not in WIRE_OHM_PER_UM:
        raise InputError(f"{where}: net {net.name}: wire on {layer}, which has no resistance figure")
    tokens = TOKEN.findall(rest)
    index = 0
    last = None
    while index < len(tokens):
        word = tokens[index]
        if word == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) not in (2, 3) or last is None and "*" in values[:2]:
                raise InputError(f"{where}: net {net.name}: bad point ( {' '.join(values)} )")
            point = (last[0] if values[0] == "*" else int(values[0]), last[1] if values[1] == "*" else int(values[1]))
            if last is not None:
                net.wires.append((layer, last[0], last[1], point[0], point[1]))
                if point == last:
                    net.zero_length += 1
            last = point
            index = close + 1
        elif word == "RECT":
            close = tokens.index(")", index)
            offsets = [int(value) for value in tokens[index + 2:close]]
            net.patches.append((layer, last[0] + offsets[0], last[1] + offsets[1], last[0] + offsets[2], last[1] + offsets[3]))
            index = close + 1
        elif word in ("TAPER",):
            index += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif word.split("_")[0] in VIA_LAYERS and last is not None:
            cut = word.split("_")[0]
            net.vias.append((cut, last[0], last[1]))
            index += 1
        else:
            raise InputError(f"{where}: net {net.name}: '{word}' is neither a point, a patch nor a single-cut via")


def read_def(path):
    """Signal nets with their wires, and the units"""
    started = time.time()
    dbu = None
    nets = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("NETS "):
                break
        else:
            raise InputError(f"{path}: no NETS section")
        net = None
        for line_number, line in enumerate(handle, 1):
            text = line.strip()
            if text.startswith("END NETS"):
                break
            if text.startswith("- "):
                words = text.split()
                net = Net(plain(words[1]), len(nets))
                nets[net.name] = net
                net.pins = re.findall(r"\( (\S+) (\S+) \)", text)
                if "NONDEFAULTRULE" in words:
                    net.rule = words[words.index("NONDEFAULTRULE") + 1]
                continue
            if net is None:
                continue
            if text.startswith("+ NONDEFAULTRULE"):
                net.rule = text.split()[2]
            elif text.startswith("+ ROUTED") or text.startswith("NEW"):
                read_wiring(net, text, f"{path} NETS line {line_number}")
        else:
            raise InputError(f"{path}: ends inside the NETS section")
    if dbu is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS line")
    log(f"read {len(nets)} nets from {Path(path).name} in {time.time() - started:.0f} s")
    return dbu, nets


# SPEF

def read_spef(path, wanted=None, coordinates=False):
    """Total resistance of every net, and the resistors (and node points) of the wanted ones"""
    started = time.time()
    names = {}
    totals = {}
    resistors = {}
    points = {}
    r_scale = None
    section = None
    net = None
    ended = True
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            where = f"{path}:{line_number}"
            if line[0] != "*":
                if section == "RES":
                    words = line.split()
                    if not words:
                        continue
                    if len(words) != 4:
                        raise InputError(f"{where}: can't read the resistor '{line.strip()}'")
                    ohms = number(words[3], where) * r_scale
                    totals[net] += ohms
                    if net in resistors:
                        resistors[net].append((words[1], words[2], ohms))
                elif section == "NAME_MAP" and line.strip():
                    raise InputError(f"{where}: can't read the name map line '{line.strip()}'")
                continue
            words = line.split()
            keyword = words[0]
            if section == "NAME_MAP" and keyword[1:].isdigit():
                names[keyword] = plain(words[1])
                continue
            if keyword == "*R_UNIT":
                if len(words) != 3 or words[2].upper() not in R_UNITS:
                    raise InputError(f"{where}: can't read the unit line '{line.strip()}'")
                r_scale = number(words[1], where) * R_UNITS[words[2].upper()]
            elif keyword == "*NAME_MAP":
                section = "NAME_MAP"
            elif keyword == "*PORTS":
                section = "PORTS"
            elif keyword == "*D_NET":
                if not ended:
                    raise InputError(f"{where}: net {net} has no *END")
                if r_scale is None:
                    raise InputError(f"{path}: no *R_UNIT line before the nets")
                net = names.get(words[1], plain(words[1]))
                totals[net] = 0.0
                if wanted is None or net in wanted:
                    resistors[net] = []
                    points[net] = {}
                section = "D_NET"
                ended = False
            elif keyword in ("*CONN", "*CAP"):
                section = keyword[1:]
            elif keyword == "*RES":
                section = "RES"
            elif keyword == "*END":
                section = None
                ended = True
            elif keyword in ("*I", "*N", "*P") and section == "CONN" and coordinates and net in points:
                if "*C" not in words:
                    raise InputError(f"{where}: node without coordinates '{line.strip()}'")
                at = words.index("*C")
                points[net][words[1]] = (number(words[at + 1], where), number(words[at + 2], where))
    if not ended:
        raise InputError(f"{path}: ends inside net {net}")
    log(f"read {len(totals)} nets from {Path(path).name} in {time.time() - started:.0f} s")
    return names, totals, resistors, points


# Neighbour rule
# In the minimal layouts a wire loses the resistance of every span where its nearest same-layer
# neighbour on the low side (left of a vertical wire, below a horizontal one) within four tracks lies
# four tracks off, and its nearest neighbour on the high side within ten tracks also lies four or more
# tracks off, both more than the rules' last resistance distance (1.68 um) away at their edges. On the
# whole layout the rule finds far more such wire than is lost, so it shows where to look and no more.
PITCH = {"Metal1": 420, "Metal2": 480, "Metal3": 420, "Metal4": 480, "Metal5": 420}
VERTICAL = {"Metal1": False, "Metal2": True, "Metal3": False, "Metal4": True, "Metal5": False}
LOW_TRACKS = 4
HIGH_TRACKS = 10
RULE_DISTANCE = 1680
EXTENSION = 100


def wire_width(net, layer):
    if net.rule is not None and layer in ("Metal4", "Metal5"):
        return 400
    return 160 if layer == "Metal1" else 200


def runs(net):
    """Each wire in its layer's direction as (layer, track, start, end) with its end extensions"""
    for layer, x1, y1, x2, y2 in net.wires:
        if VERTICAL[layer] and x1 == x2 and y1 != y2:
            yield layer, x1, min(y1, y2) - EXTENSION, max(y1, y2) + EXTENSION
        elif not VERTICAL[layer] and y1 == y2 and x1 != x2:
            yield layer, y1, min(x1, x2) - EXTENSION, max(x1, x2) + EXTENSION


def track_index(nets):
    tracks = {layer: {} for layer in PITCH}
    for net in nets.values():
        for layer, track, start, end in runs(net):
            tracks[layer].setdefault(track, []).append((start, end, wire_width(net, layer)))
    for layer in tracks.values():
        for pieces in layer.values():
            pieces.sort()
    return tracks


def neighbours(tracks, layer, track, start, end, sign, count, width):
    found = []
    for step in range(1, count + 1):
        for low, high, other in tracks[layer].get(track + sign * step * PITCH[layer], ()):
            if high <= start:
                continue
            if low >= end:
                break
            found.append((max(start, low), min(end, high), step, step * PITCH[layer] - (width + other) / 2))
    return found


def rule_spans(tracks, net):
    """Spans of a net's wire that the neighbour rule takes the resistance from"""
    spans = []
    for layer, track, start, end in runs(net):
        width = wire_width(net, layer)
        below = neighbours(tracks, layer, track, start, end, -1, LOW_TRACKS, width)
        if not below:
            continue
        above = neighbours(tracks, layer, track, start, end, 1, HIGH_TRACKS, width)
        if not above:
            continue
        cuts = sorted({start, end} | {point for span in below + above for point in span[:2]})
        for low, high in zip(cuts, cuts[1:]):
            middle = (low + high) / 2
            near_below = min((span for span in below if span[0] <= middle <= span[1]), key=lambda span: span[2], default=None)
            near_above = min((span for span in above if span[0] <= middle <= span[1]), key=lambda span: span[2], default=None)
            if near_below and near_above and near_below[3] >= RULE_DISTANCE and near_above[3] >= RULE_DISTANCE:
                if spans and spans[-1][:2] == (layer, track) and spans[-1][3] == low and spans[-1][4:] == (near_below[2], near_above[2]):
                    spans[-1] = (layer, track, spans[-1][2], high, near_below[2], near_above[2])
                else:
                    spans.append((layer, track, low, high, near_below[2], near_above[2]))
    return spans


def rule_ohms(spans, dbu):
    return sum(WIRE_OHM_PER_UM[layer] * (high - low) / dbu for layer, _, low, high, _, _ in spans)


# Listing

def shortfalls(dbu, nets, totals):
    """Default-width nets whose extraction reads well below their wire"""
    listed = []
    for net in nets.values():
        if net.rule is not None or net.name not in totals or not net.wires and not net.vias:
            continue
        expected = net.expected(dbu)
        if expected - totals[net.name] > SHORTFALL_OHM:
            listed.append((net, expected, totals[net.name]))
    return sorted(listed, key=lambda item: item[1] - item[2], reverse=True)


def find(arguments):
    dbu, nets = read_def(arguments.def_file)
    _, totals, _, _ = read_spef(arguments.spef)
    default = [net for net in nets.values() if net.rule is None and net.name in totals and (net.wires or net.vias)]
    close = sum(1 for net in default if abs(net.expected(dbu) - totals[net.name]) <= 2.5)
    listed = shortfalls(dbu, nets, totals)
    if not listed:
        raise InputError("no net reads less than its wire, so there is nothing to time")
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # Describe each listed net and the spans that the neighbour rule finds on it
    tracks = track_index(nets)
    explained = 0
    with open(out / "nets.csv", "w", newline="") as handle:
        table = csv.writer(handle)
        table.writerow(["net", "order", "length_um", "layers_um", "vias", "patches", "zero_length", "expected_ohm", "read_ohm",
                        "shortfall_ohm", "rule_ohm", "rule_spans", "x_um", "y_um"])
        for net, expected, read in listed:
            spans = rule_spans(tracks, net)
            predicted = rule_ohms(spans, dbu)
            if abs(predicted - (expected - read)) <= max(2.5, 0.1 * (expected - read)):
                explained += 1
            lengths = net.wire_length()
            xs = [x for wire in net.wires for x in (wire[1], wire[3])]
            ys = [y for wire in net.wires for y in (wire[2], wire[4])]
            table.writerow([net.name, net.order, f"{sum(lengths.values()) / dbu:.2f}",
                            " ".join(f"{layer}:{lengths[layer] / dbu:.1f}" for layer in sorted(lengths)),
                            len(net.vias), len(net.patches), net.zero_length, f"{expected:.2f}", f"{read:.2f}",
                            f"{expected - read:.2f}", f"{predicted:.2f}",
                            " ".join(f"{layer}@{track / dbu:.2f}:{low / dbu:.2f}-{high / dbu:.2f}/{below}/{above}"
                                     for layer, track, low, high, below, above in spans),
                            f"{min(xs) / dbu:.1f}-{max(xs) / dbu:.1f}", f"{min(ys) / dbu:.1f}-{max(ys) / dbu:.1f}"])
    (out / "nets.txt").write_text("".join(f"{net.name}\n" for net, _, _ in listed))
    log(f"the neighbour rule gives the shortfall within 2.5 ohm or 10% on {explained} of {len(listed)} nets")

    # Try the rule on every default-width net, which takes some minutes
    if arguments.survey:
        flagged = {net.name for net, _, _ in listed}
        predicted = {net.name: rule_ohms(rule_spans(tracks, net), dbu) for net in default}
        ruled = {name for name, ohms in predicted.items() if ohms > SHORTFALL_OHM}
        log(f"survey: the rule takes more than {SHORTFALL_OHM} ohm from {len(ruled)} nets, {len(ruled & flagged)} of them listed; "
            f"{len(flagged - ruled)} listed nets are not among them")

    # Extract the stage again with the node points of every net
    script = Path(__file__).resolve().parent / "extract_rc.tcl"
    (out / "extract_coordinates.tcl").write_text(
        "# Sign-off's extraction with node points\n\n"
        f"source {script}\n"
        "write_spef -coordinates $::env(RC_COORDINATES)\n"
        "flow_log \"wrote $::env(RC_COORDINATES) with node points\"\n")
    log(f"{len(default)} default-width nets with wire, {close} within 2.5 ohm of {WIRE_OHM_PER_UM['Metal2']} ohm/um "
        f"and {VIA_OHM:g} ohm a via, {len(listed)} more than {SHORTFALL_OHM} ohm below it")
    worst, expected, read = listed[0]
    log(f"worst {worst.name}: {expected:.1f} ohm of wire and vias, {read:.1f} ohm read")
    log(f"wrote {out / 'nets.txt'}")


# Small layout around one net

def cut(arguments):
    """A DEF with the whole header and cells, the chosen nets, and supply shapes near them"""
    dbu, nets = read_def(arguments.def_file)
    missing = [name for name in arguments.net if name not in nets]
    if missing:
        raise InputError(f"not in the DEF: {', '.join(missing)}")
    chosen = set(arguments.net)
    margin = arguments.window * dbu
    boxes = []
    for name in arguments.net:
        xs = [x for wire in nets[name].wires for x in (wire[1], wire[3])] + [via[1] for via in nets[name].vias]
        ys = [y for wire in nets[name].wires for y in (wire[2], wire[4])] + [via[2] for via in nets[name].vias]
        boxes.append((min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin))

    def near(points):
        return any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for x, y in points for box in boxes)

    if arguments.neighbours:
        for net in nets.values():
            ends = [(wire[1], wire[2]) for wire in net.wires] + [(wire[3], wire[4]) for wire in net.wires]
            if net.rule is None and near(ends):
                chosen.add(net.name)
    kept_shapes = 0
    with open(arguments.def_file) as handle, open(arguments.out, "w") as out:
        section = None
        special = []
        statement = []
        for line in handle:
            text = line.strip()
            if section is None:
                if text.startswith("SPECIALNETS"):
                    section = "SPECIALNETS"
                    out.write(line)
                    continue
                if text.startswith("NETS "):
                    section = "NETS"
                    out.write(f"NETS {len(chosen)} ;\n")
                    continue
                out.write(line)
                continue
            if section == "SPECIALNETS":
                if text.startswith("END SPECIALNETS"):
                    out.write(line)
                    section = None
                elif text.startswith("- "):
                    out.write(line)
                elif text.startswith("+ ROUTED") or text.startswith("NEW"):
                    shape = re.sub(r"^(\+ ROUTED|NEW)\s+", "", text).rstrip(" ;")
                    points = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+)", shape)]
                    if arguments.special and near(points):
                        special.append(shape)
                        kept_shapes += 1
                    if text.endswith(";"):
                        for index, shape in enumerate(special):
                            out.write(f"      {'+ ROUTED' if index == 0 else 'NEW'} {shape}{' ;' if index == len(special) - 1 else ''}\n")
                        if not special:
                            out.write("      ;\n")
                        special = []
                else:
                    out.write(line)
                continue
            if section == "NETS":
                if text.startswith("END NETS"):
                    out.write(line)
                    section = None
                    continue
                if text.startswith("- "):
                    statement = [line] if plain(text.split()[1]) in chosen else None
                elif statement is not None:
                    statement.append(line)
                if statement is not None and text.endswith(";"):
                    out.writelines(statement)
                    statement = None
    log(f"wrote {arguments.out} with {len(chosen)} nets and {kept_shapes} supply shapes within {arguments.window:g} um")


# Resistance put back

def wire_graph(net, dbu):
    """Nodes (layer, x, y) of a net's wire with the resistance of each piece and via between them"""
    points = {}
    for layer, x1, y1, x2, y2 in net.wires:
        points.setdefault(layer, set()).update({(x1, y1), (x2, y2)})
    for cut_layer, x, y in net.vias:
        for layer in VIA_LAYERS[cut_layer]:
            points.setdefault(layer, set()).add((x, y))
    edges = {}

    def connect(first, second, ohms):
        edges.setdefault(first, []).append((second, ohms))
        edges.setdefault(second, []).append((first, ohms))

    for layer, x1, y1, x2, y2 in net.wires:
        if (x1, y1) == (x2, y2):
            continue
        low, high = sorted([(x1, y1), (x2, y2)])
        inner = sorted(point for point in points[layer] if low <= point <= high
                       and (x1 == x2 == point[0] or y1 == y2 == point[1]))
        for first, second in zip(inner, inner[1:]):
            length = abs(second[0] - first[0]) + abs(second[1] - first[1])
            connect((layer,) + first, (layer,) + second, WIRE_OHM_PER_UM[layer] * length / dbu)
    for cut_layer, x, y in net.vias:
        bottom, top = VIA_LAYERS[cut_layer]
        connect((bottom, x, y), (top, x, y), VIA_OHM)
    return edges


def candidates(edges, point, dbu, reach):
    """Graph nodes at a SPEF node's point, or the nearest ones within reach (a pin's point lies inside its shape)"""
    x, y = round(point[0] * dbu), round(point[1] * dbu)
    exact = [node for node in edges if node[1:] == (x, y)]
    if exact:
        return exact
    distance = {node: abs(node[1] - x) + abs(node[2] - y) for node in edges}
    nearest = min(distance.values(), default=None)
    if nearest is None or nearest > reach * dbu:
        return []
    return [node for node, gap in distance.items() if gap == nearest]


def path_ohms(edges, sources, targets):
    """Least resistance from any source node to any target node, in ohm"""
    goal = set(targets)
    queue = [(0.0, node) for node in sources]
    best = {node: 0.0 for node in sources}
    while queue:
        ohms, node = heapq.heappop(queue)
        if node in goal:
            return ohms
        if ohms > best.get(node, float("inf")):
            continue
        for other, step in edges.get(node, ()):
            total = ohms + step
            if total < best.get(other, float("inf")):
                best[other] = total
                heapq.heappush(queue, (total, other))
    return None


def patch(arguments):
    out = Path(arguments.out)
    wanted = set((out / "nets.txt").read_text().split())
    if not wanted:
        raise InputError(f"{out / 'nets.txt'} names no net")
    dbu, nets = read_def(arguments.def_file)

    # Check that the new extraction is sign-off's, but for the date
    signoff_typ = Path(arguments.spef[0]).with_name(Path(arguments.spef[0]).name.rsplit("_", 1)[0] + "_typ.spef")
    with open(arguments.rerun) as rerun, open(signoff_typ) as original:
        for line_number, (new, old) in enumerate(zip(rerun, original), 1):
            if new != old and not (new.startswith("*DATE") and old.startswith("*DATE")):
                raise InputError(f"{arguments.rerun}:{line_number} differs from {signoff_typ}, so the extraction was not repeated")
        if rerun.readline() or original.readline():
            raise InputError(f"{arguments.rerun} and {signoff_typ} differ in length")
    log(f"{Path(arguments.rerun).name} equals {signoff_typ.name} but for the date")

    _, _, resistors, points = read_spef(arguments.coordinates, wanted, coordinates=True)
    missing = sorted(wanted - set(resistors))
    if missing:
        raise InputError(f"{len(missing)} nets are not in {arguments.coordinates}, first {missing[0]}")

    # Give each resistor the wire between its nodes where it reads less
    fixes = {}
    rows = []
    unplaced = 0
    for name in sorted(wanted):
        edges = wire_graph(nets[name], dbu)
        for index, (first, second, ohms) in enumerate(resistors[name], 1):
            sources = candidates(edges, points[name][first], dbu, 2.0)
            targets = candidates(edges, points[name][second], dbu, 2.0)
            expected = path_ohms(edges, sources, targets) if sources and targets else None
            if expected is None:
                unplaced += 1
                continue
            if expected - ohms > RESISTOR_SHORT_OHM:
                fixes.setdefault(name, {})[index] = expected
                layers = sorted({node[0] for node in sources + targets})
                rows.append([name, index, first, second, f"{ohms:.4f}", f"{expected:.4f}", f"{expected - ohms:.4f}",
                             "%.3f,%.3f" % points[name][first], "%.3f,%.3f" % points[name][second], "/".join(layers)])
    if unplaced:
        raise InputError(f"{unplaced} resistors have a node that lies on no wire of its net")
    with open(out / "resistors.csv", "w", newline="") as handle:
        table = csv.writer(handle)
        table.writerow(["net", "resistor", "from", "to", "read_ohm", "wire_ohm", "shortfall_ohm", "from_um", "to_um", "layers"])
        table.writerows(rows)
    restored = sum(float(row[6]) for row in rows)
    log(f"{len(rows)} resistors on {len(fixes)} of {len(wanted)} nets read less than the wire between their nodes, "
        f"{restored:.1f} ohm in all")

    # Write each corner's copy with those resistors restored
    folder = out / "patched"
    folder.mkdir(parents=True, exist_ok=True)
    for source in arguments.spef:
        target = folder / Path(source).name
        names = {}
        changed = 0
        net = None
        section = None
        with open(source) as reading, open(target, "w") as writing:
            for line in reading:
                if line[0] == "*":
                    words = line.split()
                    if section == "NAME_MAP" and words[0][1:].isdigit():
                        names[words[0]] = plain(words[1])
                    elif words[0] in ("*NAME_MAP", "*PORTS"):
                        section = words[0][1:]
                    elif words[0] == "*D_NET":
                        net = names.get(words[1], plain(words[1]))
                        section = None
                    elif words[0] == "*RES":
                        section = "RES"
                    elif words[0] in ("*END", "*CONN", "*CAP"):
                        section = None
                elif section == "RES" and net in fixes:
                    words = line.split()
                    if words and int(words[0]) in fixes[net]:
                        line = f"{words[0]} {words[1]} {words[2]} {fixes[net][int(words[0])]:.4f} \n"
                        changed += 1
                writing.write(line)
        if changed != len(rows):
            raise InputError(f"{source}: changed {changed} resistors where {len(rows)} were due")
        log(f"wrote {target} with {changed} resistors restored")


# Table

def read_slacks(path):
    slacks = {}
    result = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["net"]:
            if len(words) != 5:
                raise InputError(f"{path}: can't read '{line}'")
            slacks[words[1]] = tuple(None if value in ("none", "-") else float(value) for value in words[3:5])
        elif words[:1] == ["result:"]:
            result = words[1]
    if result != "done":
        raise InputError(f"{path}: the session did not end with 'result: done'")
    return slacks


def table(arguments):
    out = Path(arguments.out)
    with open(out / "nets.csv") as handle:
        nets = {row["net"]: row for row in csv.DictReader(handle)}
    restored = {}
    with open(out / "resistors.csv") as handle:
        for row in csv.DictReader(handle):
            restored[row["net"]] = restored.get(row["net"], 0.0) + float(row["shortfall_ohm"])
    sessions = {}
    for path in arguments.reports:
        kind, corner, mode = Path(path).stem.split("_")
        sessions[(kind, corner, mode)] = read_slacks(path)
    for key in [(kind, corner, mode) for kind in ("signoff", "patched") for corner in ("slow", "fast") for mode in ("func", "shift")]:
        if key not in sessions:
            raise InputError(f"no {key[0]} session at {key[1]} in mode {key[2]}")
        lacking = [name for name in nets if name not in sessions[key]]
        if lacking:
            raise InputError(f"the {key[0]} session at {key[1]} in mode {key[2]} has no line for {len(lacking)} nets, first {lacking[0]}")

    # Take the functional slack, or the shift slack of a net that only the chains use
    def slack(kind, corner, side, name):
        value = sessions[(kind, corner, "func")][name][side]
        if value is not None:
            return value, "func"
        return sessions[(kind, corner, "shift")][name][side], "shift"

    columns = [(corner, side) for corner in ("slow", "fast") for side in (0, 1)]
    rows = []
    csv_rows = []
    worst = {}
    shift_only = set()
    untimed = set()
    for name, row in sorted(nets.items(), key=lambda item: -float(item[1]["shortfall_ohm"])):
        cells = []
        shifts = []
        figures = []
        for corner, side in columns:
            before, mode = slack("signoff", corner, side, name)
            after, _ = slack("patched", corner, side, name)
            figures += [before, after]
            check = ("setup", "hold")[side]
            if before is None:
                untimed.add(name)
                cells.append("-")
                continue
            if mode == "shift":
                shift_only.add(name)
            cells.append(f"{before:+.3f}" + (" s" if mode == "shift" else ""))
            for kind, value in (("signoff", before), ("patched", after)):
                if value is not None and value < worst.get((kind, corner, check, mode), (1e9, ""))[0]:
                    worst[(kind, corner, check, mode)] = (value, name)
            if after is not None:
                shifts.append(after - before)
        largest = min(shifts, default=0.0)
        rows.append([f"``{name}``", row["length_um"], row["expected_ohm"], row["read_ohm"], f"{restored.get(name, 0.0):.1f}"]
                    + cells + [f"{largest * 1000:+.1f}"])
        csv_rows.append([name, row["length_um"], row["layers_um"], row["expected_ohm"], row["read_ohm"], row["shortfall_ohm"],
                         row["rule_ohm"], f"{restored.get(name, 0.0):.2f}"]
                        + ["-" if value is None else f"{value:+.4f}" for value in figures])

    with open(out / "low_r_nets.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["net", "length_um", "layers_um", "expected_ohm", "read_ohm", "shortfall_ohm", "rule_ohm", "restored_ohm"]
                        + [f"{kind}_{('setup', 'hold')[side]}_{corner}" for corner, side in columns for kind in ("signoff", "patched")])
        writer.writerows(csv_rows)

    header = ["Net", "Length (um)", "R expected (ohm)", "R read (ohm)", "R restored (ohm)", "Setup slow (ns)", "Hold slow (ns)",
              "Setup fast (ns)", "Hold fast (ns)", "Change (ps)"]
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = ["Nets with too little resistance", "===============================", "",
             ".. This file is generated by scripts/net_resistance.py; edit the script, not the file.", "",
             f"{len(rows)} default-width nets read more than {SHORTFALL_OHM} ohm less in sign-off's extraction than "
             f"{WIRE_OHM_PER_UM['Metal2']} ohm/um of wire and {VIA_OHM:g} ohm a via give. The slacks are the worst through "
             "each net's driver on sign-off's extraction, in mode func, or in mode shift (marked s) for a net that only "
             "the scan chains use. A net timed in neither mode shows no slack. The change is the most negative of the "
             "slack changes when each resistor that reads less than the wire between its nodes is given that wire.", "",
             rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, ""]
    (out / "low_r_nets.rst").write_text("\n".join(lines))

    for (kind, corner, check, mode), (value, name) in sorted(worst.items()):
        log(f"{kind} {corner} {mode}: worst {check} slack through the listed nets {value:+.3f} ns on {name}")
    largest = min(rows, key=lambda row: float(row[-1]))
    log(f"{len(rows) - len(shift_only) - len(untimed)} nets timed in mode func, {len(shift_only)} in mode shift only, "
        f"{len(untimed)} in neither")
    log(f"most negative slack change {largest[-1]} ps on {largest[0].strip('`')}")
    log(f"wrote {out / 'low_r_nets.rst'} and {out / 'low_r_nets.csv'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("find", help="list the nets and write the extraction script")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--spef", required=True, help="sign-off's nominal SPEF")
    command.add_argument("--out", required=True)
    command.add_argument("--survey", action="store_true", help="try the neighbour rule on every net")

    command = commands.add_parser("cut", help="write a small DEF around chosen nets")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--net", action="append", required=True)
    command.add_argument("--window", type=float, default=10.0, help="margin round the nets (um)")
    command.add_argument("--special", action="store_true", help="keep the supply shapes in the window")
    command.add_argument("--neighbours", action="store_true", help="keep the signal nets with a wire end in the window")
    command.add_argument("--out", required=True)

    command = commands.add_parser("patch", help="restore the resistors in copies of sign-off's SPEF")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--coordinates", required=True, help="the extraction again, with node points")
    command.add_argument("--rerun", required=True, help="the nominal SPEF of that extraction")
    command.add_argument("--spef", action="append", required=True, help="sign-off's SPEF of a corner to copy")
    command.add_argument("--out", required=True)

    command = commands.add_parser("table", help="tabulate the nets with their slacks")
    command.add_argument("--out", required=True)
    command.add_argument("reports", nargs="+")

    arguments = parser.parse_args()
    try:
        {"find": find, "cut": cut, "patch": patch, "table": table}[arguments.command](arguments)
    except (InputError, OSError) as error:
        log(f"FAIL: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
