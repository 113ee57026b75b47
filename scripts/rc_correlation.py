#!/usr/bin/env python3
"""Extraction correlation of chosen nets"""

import argparse
import csv
import heapq
import os
import re
import sys
import time
from concurrent.futures import ProcessPoolExecutor

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
LEF_BLOCKS = {"LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"}
LEF_NAMED_ENDS = {"UNITS", "PROPERTYDEFINITIONS", "SPACING", "NOISETABLE", "CORRECTIONTABLE"}
WIRE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
C_UNITS_FF = {"FF": 1.0, "PF": 1e3, "NF": 1e6, "UF": 1e9}
R_UNITS_OHM = {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}

# Pure via resistors match a sum of per-via values within this many ohms
VIA_MATCH = 0.01


class InputError(Exception):
    pass


def log(message):
    print(f"[rc] {message}", file=sys.stderr, flush=True)


def plain(name):
    return name.replace("\\", "")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number") from None


# Technology LEF

class Layer:
    def __init__(self, name, index):
        self.name = name
        self.index = index
        self.kind = None
        self.width = None
        self.sheet = None
        self.cut_resistance = None
        self.area_cap = None
        self.edge_cap = None


class Via:
    def __init__(self, name):
        self.name = name
        self.layers = []
        self.cuts = 0
        self.cut_layer = None
        self.bottom = None
        self.top = None


def lef_lines(path):
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0]
            tokens = re.findall(r'"[^"]*"|;|[^\s;]+', line)
            if tokens:
                yield line_number, tokens


def finish_via(via, layers, where):
    if via.cut_layer is None:
        cut_layers = sorted({name for name in via.layers if name in layers and layers[name].kind == "CUT"})
        if len(cut_layers) != 1:
            raise InputError(f"{where}: via {via.name} has {len(cut_layers)} cut layers")
        via.cut_layer = cut_layers[0]
    routing = sorted((layers[name] for name in set(via.layers) if name in layers and layers[name].kind == "ROUTING"),
                     key=lambda layer: layer.index)
    if via.bottom is None and len(routing) == 2:
        via.bottom, via.top = routing[0].name, routing[1].name
    if via.cuts <= 0:
        raise InputError(f"{where}: via {via.name} has no cut")


def read_lef(path):
    layers = {}
    vias = {}
    block = None
    statement = []
    start = 0
    for line_number, tokens in lef_lines(path):
        where = f"{path}:{line_number}"

        # Block headers and ends stand on lines of their own
        if not statement:
            head = tokens[0].upper()
            if head == "END":
                name = tokens[1] if len(tokens) > 1 else ""
                if block and name == block[1]:
                    if block[0] == "VIA":
                        finish_via(block[2], layers, where)
                        vias[block[2].name] = block[2]
                    block = None
                continue
            if block is None and head in LEF_BLOCKS and len(tokens) > 1:
                name = tokens[1]
                if head == "LAYER":
                    layer = Layer(name, len(layers))
                    layers[name] = layer
                    block = ("LAYER", name, layer)
                elif head == "VIA":
                    block = ("VIA", name, Via(name))
                else:
                    block = (head, name, None)
                continue
            if block is None and head in LEF_NAMED_ENDS and ";" not in tokens:
                block = (head, head, None)
                continue

        # Statements end at a semicolon
        if not statement:
            start = line_number
        statement.extend(tokens)
        while ";" in statement:
            cut = statement.index(";")
            words, statement = statement[:cut], statement[cut + 1:]
            if words and block:
                lef_statement(block, words, layers, f"{path}:{start}")
            start = line_number
    if block:
        raise InputError(f"{path}: ends inside {block[0]} {block[1]}")
    return layers, vias


def lef_statement(block, words, layers, where):
    head = words[0].upper()
    if block[0] == "LAYER":
        layer = block[2]
        if head == "TYPE" and len(words) > 1:
            layer.kind = words[1].upper()
        elif head == "WIDTH" and len(words) == 2:
            layer.width = number(words[1], where)
        elif head == "RESISTANCE" and len(words) == 3 and words[1].upper() == "RPERSQ":
            layer.sheet = number(words[2], where)
        elif head == "RESISTANCE" and len(words) == 2:
            layer.cut_resistance = number(words[1], where)
        elif head == "CAPACITANCE" and len(words) == 3 and words[1].upper() == "CPERSQDIST":
            layer.area_cap = number(words[2], where)
        elif head == "EDGECAPACITANCE" and len(words) == 2:
            layer.edge_cap = number(words[1], where)
    elif block[0] == "VIA":
        via = block[2]
        if head == "LAYER" and len(words) > 1:
            via.layers.append(words[1])
        elif head in ("RECT", "POLYGON") and via.layers:
            layer = layers.get(via.layers[-1])
            if layer is not None and layer.kind == "CUT":
                via.cuts += 1
        elif head == "LAYERS" and len(words) == 4:
            via.layers = words[1:4]
            via.bottom, via.cut_layer, via.top = words[1:4]
            via.cuts = max(via.cuts, 1)
        elif head == "ROWCOL" and len(words) == 3:
            via.cuts = int(number(words[1], where)) * int(number(words[2], where))


# Routed DEF

class Net:
    def __init__(self, name):
        self.name = name
        self.pins = []
        self.rule = None
        self.segments = []
        self.vias = []
        self.patches = 0
        self.box = None

    def extend_box(self, x, y):
        if self.box is None:
            self.box = [x, y, x, y]
        else:
            self.box = [min(self.box[0], x), min(self.box[1], y), max(self.box[2], x), max(self.box[3], y)]


def def_tokens(text):
    return re.findall(r"\(|\)|;|[^\s();]+", text)


def def_statements(handle, section_end):
    """Each '- name ... ;' statement of a section, as text"""
    lines = []
    for line in handle:
        stripped = line.strip()
        if not lines and stripped.startswith(section_end):
            return
        if not stripped:
            continue
        lines.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(lines)
            lines = []
    raise InputError(f"DEF ends before '{section_end}'")


def read_def_via(tokens, layers, where):
    via = Via(tokens[1])
    index = 2
    rows = columns = 1
    while index < len(tokens):
        word = tokens[index].upper()
        if word == "LAYERS":
            via.bottom, via.cut_layer, via.top = tokens[index + 1:index + 4]
            via.layers = tokens[index + 1:index + 4]
            index += 4
        elif word == "ROWCOL":
            rows, columns = int(tokens[index + 1]), int(tokens[index + 2])
            index += 3
        elif word in ("RECT", "POLYGON"):
            name = tokens[index + 1]
            if name not in via.layers:
                via.layers.append(name)
            if name in layers and layers[name].kind == "CUT":
                via.cuts += 1
            index += 2
        else:
            index += 1
    if via.cut_layer is not None and via.cuts == 0:
        via.cuts = rows * columns
    finish_via(via, layers, where)
    return via


def read_def_rule(tokens):
    widths = {}
    for index, word in enumerate(tokens):
        if word == "LAYER" and index + 3 < len(tokens) and tokens[index + 2] == "WIDTH":
            widths[tokens[index + 1]] = int(tokens[index + 3])
    return tokens[1], widths


def read_net(text, vias, where):
    tokens = def_tokens(text)
    net = Net(plain(tokens[1]))
    index = 2

    # Connections
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        parts = tokens[index + 1:close]
        if len(parts) < 2:
            raise InputError(f"{where}: net {net.name} has a bad connection")
        net.pins.append((plain(parts[0]), plain(parts[1])))
        index = close + 1

    # Attributes and wiring
    while index < len(tokens) and tokens[index] != ";":
        if tokens[index] != "+":
            raise InputError(f"{where}: net {net.name}: '{tokens[index]}' where '+' was expected")
        word = tokens[index + 1].upper()
        index += 2
        if word in WIRE_KEYWORDS:
            index = read_wiring(tokens, index, net, vias, where)
        elif word == "NONDEFAULTRULE":
            net.rule = tokens[index]
            index += 1
        elif word == "SUBNET":
            raise InputError(f"{where}: net {net.name} has a SUBNET, which this script does not read")
        else:
            while index < len(tokens) and tokens[index] not in ("+", ";"):
                index += 1
    return net


def read_point(tokens, index, last, where):
    close = tokens.index(")", index)
    values = tokens[index + 1:close]
    if len(values) not in (2, 3):
        raise InputError(f"{where}: bad point ( {' '.join(values)} )")
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    return (x, y), close + 1


def read_wiring(tokens, index, net, vias, where):
    layer = tokens[index]
    taper = None
    last = None
    index += 1
    while index < len(tokens) and tokens[index] not in ("+", ";"):
        word = tokens[index]
        if word == "NEW":
            layer, taper, last = tokens[index + 1], None, None
            index += 2
        elif word == "TAPER":
            taper = ""
            index += 1
        elif word == "TAPERRULE":
            taper = tokens[index + 1]
            index += 2
        elif word in ("STYLE", "MASK"):
            index += 2
        elif word == "(":
            point, index = read_point(tokens, index, last or (0, 0), where)
            if last is not None:
                length = abs(point[0] - last[0]) + abs(point[1] - last[1])
                net.segments.append((layer, taper, length))
            last = point
            net.extend_box(*point)
        elif word == "RECT":
            close = tokens.index(")", index)
            net.patches += 1
            index = close + 1
        elif word == "VIRTUAL":
            last, index = read_point(tokens, index + 1, last or (0, 0), where)
        elif word in vias:
            via = vias[word]
            if last is None:
                raise InputError(f"{where}: net {net.name}: via {word} without a point")
            net.vias.append(word)
            if layer == via.bottom:
                layer = via.top
            elif layer == via.top:
                layer = via.bottom
            index += 1
            if index < len(tokens) and tokens[index] in ORIENTATIONS:
                index += 1
        else:
            raise InputError(f"{where}: net {net.name}: '{word}' is neither a keyword nor a known via")
    return index


def guarded(where, reader, *arguments):
    try:
        return reader(*arguments)
    except (ValueError, IndexError) as error:
        raise InputError(f"{where}: can't read the statement ({error})") from None


def read_def(path, wanted, layers, lef_vias):
    log(f"reading the DEF {os.path.basename(path)}")
    dbu = None
    vias = dict(lef_vias)
    rules = {}
    nets = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                dbu = int(words[3])
            elif words[0] == "VIAS":
                for text in def_statements(handle, "END VIAS"):
                    via = guarded(f"{path} VIAS", read_def_via, def_tokens(text), layers, f"{path} VIAS")
                    vias[via.name] = via
            elif words[0] == "NONDEFAULTRULES":
                for text in def_statements(handle, "END NONDEFAULTRULES"):
                    name, widths = guarded(f"{path} NONDEFAULTRULES", read_def_rule, def_tokens(text))
                    rules[name] = widths
            elif words[0] == "NETS":
                read_def_nets(handle, path, wanted, vias, nets)
                break
    if dbu is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS line")
    return dbu, vias, rules, nets


def read_def_nets(handle, path, wanted, vias, nets):
    lines = None
    for line in handle:
        stripped = line.strip()
        if lines is None:
            if stripped.startswith("- "):
                name = plain(stripped.split()[1])
                if name in wanted:
                    lines = [stripped]
                    if stripped.endswith(";"):
                        nets[name] = guarded(f"{path} net {name}", read_net, stripped, vias, f"{path} net {name}")
                        lines = None
            elif stripped.startswith("END NETS"):
                return
            continue
        lines.append(stripped)
        if stripped.endswith(";"):
            text = " ".join(lines)
            net = guarded(f"{path} net {name}", read_net, text, vias, f"{path} net {name}")
            nets[net.name] = net
            lines = None
    raise InputError(f"{path}: ends inside the NETS section")


# Hand figures from the LEF

def hand_figures(net, dbu, layers, vias, rules):
    widths = rules.get(net.rule, {}) if net.rule else {}
    if net.rule and net.rule not in rules:
        raise InputError(f"net {net.name} names rule {net.rule}, which the DEF does not define")
    wires = {}
    for layer_name, taper, length in net.segments:
        layer = layers.get(layer_name)
        if layer is None or layer.width is None:
            raise InputError(f"net {net.name}: layer {layer_name} has no width in the LEF")
        if taper is None and layer_name in widths:
            width = widths[layer_name] / dbu
        elif taper:
            width = rules.get(taper, {}).get(layer_name, layer.width * dbu) / dbu
        else:
            width = layer.width
        key = (layer.index, layer_name, round(width, 4))
        wires[key] = wires.get(key, 0.0) + length / dbu

    wire_rows = []
    for (index, layer_name, width), length in sorted(wires.items()):
        layer = layers[layer_name]
        if layer.sheet is None or layer.area_cap is None or layer.edge_cap is None:
            raise InputError(f"layer {layer_name} lacks RPERSQ, CPERSQDIST or EDGECAPACITANCE in the LEF")
        resistance = layer.sheet * length / width
        ground = (layer.area_cap * length * width + layer.edge_cap * 2.0 * length) * 1e3
        wire_rows.append({"layer": layer_name, "length": length, "width": width,
                          "resistance": resistance, "ground": ground})

    counts = {}
    for name in net.vias:
        via = vias[name]
        key = (layers[via.cut_layer].index, via.cut_layer, via.cuts)
        counts[key] = counts.get(key, 0) + 1
    via_rows = []
    for (index, cut_layer, cuts), count in sorted(counts.items()):
        ohms = layers[cut_layer].cut_resistance
        if ohms is None:
            raise InputError(f"cut layer {cut_layer} has no RESISTANCE in the LEF")
        via_rows.append({"layer": cut_layer, "cuts": cuts, "count": count, "each": ohms / cuts,
                         "resistance": count * ohms / cuts})

    return {
        "wires": wire_rows,
        "vias": via_rows,
        "wire_resistance": sum(row["resistance"] for row in wire_rows),
        "via_resistance": sum(row["resistance"] for row in via_rows),
        "ground": sum(row["ground"] for row in wire_rows),
    }


# SPEF

class Parasitics:
    def __init__(self, name, total):
        self.name = name
        self.total = total
        self.conn = []
        self.ground = 0.0
        self.coupling = 0.0
        self.resistors = []
        self.pin_names = {}


def spef_units(words, table, where):
    if len(words) != 3 or words[2].upper() not in table:
        raise InputError(f"{where}: can't read the unit line '{' '.join(words)}'")
    return number(words[1], where) * table[words[2].upper()]


def read_spef(label, path, wanted, every_net):
    started = time.time()
    log(f"reading {label} ({os.path.basename(path)})")
    c_scale = r_scale = None
    names = {}
    found = {}
    totals = {}
    current = None
    keep = False
    section = None
    net_name = None
    net_resistance = 0.0
    net_total = 0.0
    count = 0
    delimiter = ":"
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            head = line[:1]

            # Element lines of a net
            if head != "*":
                if section == "RES" and (keep or every_net):
                    words = line.split()
                    if not words:
                        continue
                    if len(words) != 4:
                        raise InputError(f"{path}:{line_number}: can't read the resistor '{line.strip()}'")
                    ohms = number(words[3], f"{path}:{line_number}") * r_scale
                    net_resistance += ohms
                    if keep:
                        current.resistors.append((words[1], words[2], ohms))
                elif section == "CAP" and keep:
                    words = line.split()
                    where = f"{path}:{line_number}"
                    if not words:
                        continue
                    if len(words) == 3:
                        current.ground += number(words[2], where) * c_scale
                    elif len(words) == 4:
                        current.coupling += number(words[3], where) * c_scale
                    else:
                        raise InputError(f"{where}: can't read the capacitor '{line.strip()}'")
                elif section == "NAME_MAP" and line.strip():
                    raise InputError(f"{path}:{line_number}: can't read the name map line '{line.strip()}'")
                continue

            words = line.split()
            keyword = words[0]
            where = f"{path}:{line_number}"
            if section == "NAME_MAP" and keyword[1:2].isdigit():
                if len(words) != 2:
                    raise InputError(f"{where}: can't read the name map line '{line.strip()}'")
                names[keyword] = plain(words[1])
                continue
            if keyword == "*D_NET":
                if net_name is not None:
                    raise InputError(f"{where}: net {net_name} has no *END")
                if c_scale is None or r_scale is None:
                    raise InputError(f"{path}: no *C_UNIT or *R_UNIT before the first net")
                if len(words) != 3:
                    raise InputError(f"{where}: can't read '{line.strip()}'")
                net_name = names.get(words[1], plain(words[1]))
                net_total = number(words[2], where) * c_scale
                net_resistance = 0.0
                count += 1
                keep = net_name in wanted
                if keep:
                    current = Parasitics(net_name, net_total)
                section = "NET"
            elif keyword == "*END":
                if net_name is None:
                    raise InputError(f"{where}: *END outside a net")
                if keep:
                    found[net_name] = current
                if every_net:
                    totals[net_name] = (net_total, net_resistance)
                net_name, keep, section = None, False, None
            elif keyword in ("*CONN", "*CAP", "*RES", "*INDUC"):
                section = keyword[1:]
            elif section == "CONN":
                if keep and keyword in ("*I", "*P"):
                    if len(words) < 3:
                        raise InputError(f"{where}: can't read the connection '{line.strip()}'")
                    current.conn.append((keyword, words[1], words[2].upper()))
            elif keyword == "*C_UNIT":
                c_scale = spef_units(words, C_UNITS_FF, where)
            elif keyword == "*R_UNIT":
                r_scale = spef_units(words, R_UNITS_OHM, where)
            elif keyword == "*NAME_MAP":
                section = "NAME_MAP"
            elif keyword == "*DELIMITER" and len(words) == 2:
                delimiter = words[1]
            elif net_name is None:
                section = None
            else:
                raise InputError(f"{where}: can't read '{line.strip()}' inside net {net_name}")
    if net_name is not None:
        raise InputError(f"{path}: ends inside net {net_name}")
    if count == 0:
        raise InputError(f"{path}: no *D_NET")

    # Readable pin names for the report
    for net in found.values():
        for _, pin, _ in net.conn:
            instance, mark, port = pin.rpartition(delimiter)
            net.pin_names[pin] = names.get(instance, instance) + mark + port if mark else names.get(pin, pin)
    log(f"{label}: {count:,} nets, {len(found)} of {len(wanted)} chosen found, {time.time() - started:.0f} s")
    return label, found, totals, count


def path_resistance(net, load_names):
    """Largest driver-to-load resistance and that load"""
    drivers = [pin for kind, pin, direction in net.conn
               if (kind == "*I" and direction == "O") or (kind == "*P" and direction == "I")]
    if not drivers:
        drivers = [pin for kind, pin, direction in net.conn if direction == "B"]
    if not drivers:
        raise InputError(f"net {net.name} has no driver in its *CONN section")
    driver = drivers[0]
    loads = [pin for kind, pin, direction in net.conn if pin != driver]
    graph = {}
    for first, second, ohms in net.resistors:
        graph.setdefault(first, []).append((second, ohms))
        graph.setdefault(second, []).append((first, ohms))

    # Shortest resistance to every node, because a mesh can close loops
    distance = {driver: 0.0}
    queue = [(0.0, driver)]
    while queue:
        ohms, node = heapq.heappop(queue)
        if ohms > distance[node]:
            continue
        for neighbour, step in graph.get(node, []):
            reach = ohms + step
            if reach < distance.get(neighbour, float("inf")):
                distance[neighbour] = reach
                heapq.heappush(queue, (reach, neighbour))
    missing = [pin for pin in loads if pin not in distance]
    if missing:
        raise InputError(f"net {net.name}: load {load_names(missing[0])} has no resistor path from the driver")
    if not loads:
        raise InputError(f"net {net.name} has no load")
    farthest = max(loads, key=lambda pin: distance[pin])
    return distance[farthest], driver, farthest


def is_via_sum(ohms, units):
    """Whether a resistor equals a sum of whole vias of this net"""
    target = round(ohms * 1000)
    slack = round(VIA_MATCH * 1000)
    if target <= slack:
        return False

    def search(index, remaining):
        if abs(remaining) <= slack:
            return True
        if index == len(units) or remaining < -slack:
            return False
        unit, count = units[index]
        for used in range(min(count, (remaining + slack) // unit) + 1):
            if search(index + 1, remaining - used * unit):
                return True
        return False

    return search(0, target)


def spef_figures(net, hand, load_names):
    units = {}
    for row in hand["vias"]:
        key = round(row["each"] * 1000)
        units[key] = units.get(key, 0) + row["count"]
    units = sorted(units.items(), reverse=True)
    via = sum(ohms for _, _, ohms in net.resistors if is_via_sum(ohms, units))
    total = sum(ohms for _, _, ohms in net.resistors)
    farthest_ohms, driver, farthest = path_resistance(net, load_names)
    return {
        "resistance": total,
        "wire": total - via,
        "via": via,
        "farthest": farthest_ohms,
        "driver": load_names(driver),
        "farthest_load": load_names(farthest),
        "capacitance": net.total,
        "ground": net.ground,
        "coupling": net.coupling,
        "resistors": len(net.resistors),
    }


# Tables

def rst_table(headers, rows):
    """Simple RST table; a header cell may hold several lines"""
    columns = len(headers)
    header_lines = [cell.split("\n") for cell in headers]
    depth = max(len(lines) for lines in header_lines)
    widths = [max([len(line) for line in header_lines[index]] + [len(row[index]) for row in rows])
              for index in range(columns)]
    border = "  ".join("=" * width for width in widths)
    out = [border]
    for level in range(depth):
        cells = [lines[level] if level < len(lines) else "" for lines in header_lines]
        out.append("  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip())
    out.append(border)
    for row in rows:
        cells = [cell.ljust(width) if index == 0 else cell.rjust(width)
                 for index, (cell, width) in enumerate(zip(row, widths))]
        out.append("  ".join(cells).rstrip())
    out.append(border)
    return out


def fixed(value, digits=1):
    return f"{value:,.{digits}f}"


def net_report(name, net, hand, figures, dbu):
    out = [name, "-" * len(name), ""]
    box = [value / dbu for value in net.box] if net.box else [0, 0, 0, 0]
    out.append(f"Rule {net.rule or 'default'}, {len(net.pins)} pins, wires within ({box[0]:.1f}, {box[1]:.1f}) "
               f"to ({box[2]:.1f}, {box[3]:.1f}) um, {net.patches} patches not counted.")

    # Driver and farthest load as each SPEF sees them
    ends = {}
    for label, values in figures:
        ends.setdefault((values["driver"], values["farthest_load"]), []).append(label)
    for (driver, farthest), labels in ends.items():
        where = "every SPEF" if len(ends) == 1 else ", ".join(labels)
        out.append(f"Driver {driver}, farthest load {farthest} ({where}).")
    out.append("")
    rows = [[row["layer"], fixed(row["length"], 2), fixed(row["width"], 2), fixed(row["resistance"], 2),
             fixed(row["ground"], 2)] for row in hand["wires"]]
    rows += [[row["layer"], f"{row['count']} x {row['cuts']} cut", fixed(row["each"], 2),
              fixed(row["resistance"], 2), "-"] for row in hand["vias"]]
    rows.append(["Total", fixed(sum(row["length"] for row in hand["wires"]), 2), "-",
                 fixed(hand["wire_resistance"] + hand["via_resistance"], 2), fixed(hand["ground"], 2)])
    out += rst_table(["Layer", "Length (um)\nor vias", "Width (um)\nor ohm/via", "R (ohm)", "Cg (fF)"], rows)
    out.append("")
    rows = [["hand", fixed(hand["wire_resistance"] + hand["via_resistance"]), fixed(hand["wire_resistance"]),
             fixed(hand["via_resistance"]), "-", "-", fixed(hand["ground"], 2), fixed(hand["ground"], 2), "-"]]
    for label, values in figures:
        rows.append([label, fixed(values["resistance"]), fixed(values["wire"]), fixed(values["via"]),
                     str(values["resistors"]), fixed(values["farthest"]), fixed(values["capacitance"], 2),
                     fixed(values["ground"], 2), fixed(values["coupling"], 2)])
    out += rst_table(["Source", "R total\n(ohm)", "R wire\n(ohm)", "R via\n(ohm)", "Resistors",
                      "R to far\nload (ohm)", "C total\n(fF)", "C ground\n(fF)", "C coupling\n(fF)"], rows)
    out.append("")
    return out


def summary(names, labels, results, hands):
    out = ["Summary", "-------", ""]
    heads = ["Net"] + ["hand"] + labels
    for title, key, digits in (("Total resistance (ohm)", "resistance", 1),
                               ("Driver to farthest load (ohm)", "farthest", 1),
                               ("Total capacitance (fF)", "capacitance", 2)):
        out.append(title + ":")
        out.append("")
        rows = []
        for name in names:
            hand = hands[name]
            if key == "resistance":
                first = fixed(hand["wire_resistance"] + hand["via_resistance"], digits)
            elif key == "capacitance":
                first = fixed(hand["ground"], digits)
            else:
                first = "-"
            rows.append([name, first] + [fixed(results[label][name][key], digits) for label in labels])
        out += rst_table(heads, rows)
        out.append("")
    return out


def relative(first, second):
    scale = max(abs(first), abs(second))
    return abs(first - second) / scale if scale else 0.0


def compare_report(pairs, totals):
    out = ["Every net", "---------", ""]
    rows = []
    for first, second in pairs:
        one, two = totals[first], totals[second]
        common = one.keys() & two.keys()
        worst = {key: (0.0, "") for key in ("c_relative", "r_relative", "c_absolute", "r_absolute")}
        for name in common:
            (c_first, r_first), (c_second, r_second) = one[name], two[name]
            candidates = {
                "c_relative": relative(c_first, c_second) if min(c_first, c_second) >= 0.1 else 0.0,
                "r_relative": relative(r_first, r_second) if min(r_first, r_second) >= 1.0 else 0.0,
                "c_absolute": abs(c_first - c_second),
                "r_absolute": abs(r_first - r_second),
            }
            for key, value in candidates.items():
                if value > worst[key][0]:
                    worst[key] = (value, name)
        total_c = (sum(one[name][0] for name in common), sum(two[name][0] for name in common))
        total_r = (sum(one[name][1] for name in common), sum(two[name][1] for name in common))
        rows.append([f"{first} / {second}", f"{len(common):,}", f"{len(one.keys() - common)}",
                     f"{len(two.keys() - common)}",
                     f"{total_c[0] / 1e3:,.2f} / {total_c[1] / 1e3:,.2f}",
                     f"{total_r[0] / 1e6:,.3f} / {total_r[1] / 1e6:,.3f}",
                     f"{worst['c_relative'][0]:.1e}", f"{worst['c_absolute'][0]:.1e}",
                     f"{worst['r_relative'][0]:.1e}", f"{worst['r_absolute'][0]:.1e}"])
        log(f"{first} / {second}: largest C difference on {worst['c_relative'][1] or 'none'}, "
            f"largest R difference on {worst['r_relative'][1] or 'none'}")
    out += rst_table(["Pair", "Nets in\nboth", "Only\nfirst", "Only\nsecond", "C sum (pF)", "R sum (Mohm)",
                      "Largest C\nrelative", "Largest C\nabs (fF)", "Largest R\nrelative",
                      "Largest R\nabs (ohm)"], rows)
    out.append("")
    out.append("Relative differences count nets of 0.1 fF and 1 ohm or more.")
    out.append("")
    return out


def write_csv(path, names, labels, results, hands):
    fields = ["net", "source", "r_total_ohm", "r_wire_ohm", "r_via_ohm", "r_far_ohm", "driver", "far_load",
              "c_total_ff", "c_ground_ff", "c_coupling_ff"]
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(fields)
        for name in names:
            hand = hands[name]
            writer.writerow([name, "hand", f"{hand['wire_resistance'] + hand['via_resistance']:.3f}",
                             f"{hand['wire_resistance']:.3f}", f"{hand['via_resistance']:.3f}", "", "", "",
                             f"{hand['ground']:.4f}", f"{hand['ground']:.4f}", ""])
            for label in labels:
                values = results[label][name]
                writer.writerow([name, label, f"{values['resistance']:.3f}", f"{values['wire']:.3f}",
                                 f"{values['via']:.3f}", f"{values['farthest']:.3f}", values["driver"],
                                 values["farthest_load"],
                                 f"{values['capacitance']:.4f}", f"{values['ground']:.4f}",
                                 f"{values['coupling']:.4f}"])


# Main

def parse_arguments():
    parser = argparse.ArgumentParser(description="Extraction correlation of chosen nets")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--spef", action="append", default=[], metavar="LABEL=FILE", help="labelled SPEF")
    parser.add_argument("--net", action="append", default=[], help="net to tabulate, once each")
    parser.add_argument("--compare", action="append", default=[], metavar="LABEL:LABEL",
                        help="compare every net's total C and R between two labelled SPEFs")
    parser.add_argument("--csv", help="also write the figures as CSV")
    parser.add_argument("--output", help="write the tables here rather than to standard output")
    parser.add_argument("--jobs", type=int, default=1, help="processes reading files (default 1)")
    arguments = parser.parse_args()
    if not arguments.net:
        parser.error("give at least one --net")
    if not arguments.spef:
        parser.error("give at least one --spef")
    spefs = []
    for item in arguments.spef:
        label, _, path = item.partition("=")
        if not label or not path:
            parser.error(f"--spef '{item}' is not LABEL=FILE")
        if label in [known for known, _ in spefs]:
            parser.error(f"label {label} is given twice")
        spefs.append((label, path))
    pairs = []
    for item in arguments.compare:
        first, _, second = item.partition(":")
        if first not in dict(spefs) or second not in dict(spefs):
            parser.error(f"--compare '{item}' names a label that no --spef gives")
        pairs.append((first, second))
    if arguments.jobs < 1:
        parser.error("--jobs must be 1 or more")
    return arguments, spefs, pairs


def run(arguments, spefs, pairs):
    names = [plain(name) for name in arguments.net]
    wanted = set(names)
    for path in [arguments.def_file, arguments.lef] + [path for _, path in spefs]:
        if not os.path.isfile(path):
            raise InputError(f"{path}: no such file")

    # Technology first, because the DEF's vias need its layers
    layers, lef_vias = read_lef(arguments.lef)
    log(f"technology LEF: {len(layers)} layers, {len(lef_vias)} vias")

    # DEF and SPEFs side by side
    compared = {label for pair in pairs for label in pair}
    with ProcessPoolExecutor(max_workers=arguments.jobs) as pool:
        def_job = pool.submit(read_def, arguments.def_file, wanted, layers, lef_vias)
        spef_jobs = [pool.submit(read_spef, label, path, wanted, label in compared) for label, path in spefs]
        try:
            dbu, vias, rules, nets = def_job.result()
            log(f"DEF: {len(vias)} vias, {len(rules)} rules, {len(nets)} of {len(wanted)} chosen nets found")
            readings = [job.result() for job in spef_jobs]
        except InputError:
            pool.shutdown(cancel_futures=True)
            raise

    # Every chosen net must be in every input
    missing = [f"{name} is not in the DEF" for name in names if name not in nets]
    for label, found, _, _ in readings:
        missing += [f"{name} is not in {label}" for name in names if name not in found]
    if missing:
        raise InputError("; ".join(missing))

    hands = {name: hand_figures(nets[name], dbu, layers, vias, rules) for name in names}
    labels = [label for label, _ in spefs]
    results = {}
    for label, found, _, _ in readings:
        results[label] = {name: spef_figures(found[name], hands[name], found[name].pin_names.get)
                          for name in names}

    out = []
    for name in names:
        out += net_report(name, nets[name], hands[name], [(label, results[label][name]) for label in labels], dbu)
    out += summary(names, labels, results, hands)
    if pairs:
        totals = {label: net_totals for label, _, net_totals, _ in readings if label in compared}
        out += compare_report(pairs, totals)
    text = "\n".join(out) + "\n"
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text)
        log(f"wrote {arguments.output}")
    else:
        sys.stdout.write(text)
    if arguments.csv:
        write_csv(arguments.csv, names, labels, results, hands)
        log(f"wrote {arguments.csv}")


def main():
    arguments, spefs, pairs = parse_arguments()
    try:
        run(arguments, spefs, pairs)
    except InputError as error:
        log(f"FAIL: {error}")
        return 1
    log("done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
