#!/usr/bin/env python3
"""DEF splice and comparison for metal ECOs"""

import argparse
import hashlib
import re
import sys
from collections import Counter, defaultdict


def log(message):
    print(f"[metal] {message}", flush=True)


def fail(message):
    print(f"[metal] ERROR: {message}", flush=True)
    sys.exit(1)


def read_names(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def net_entries(path, section="NETS"):
    """Yield (name, lines) for each entry of a DEF section."""
    inside = False
    entry = []
    found = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith(section + " "):
                    inside = True
                    found = True
                continue
            if line.startswith("END " + section):
                if entry:
                    fail(f"{path}: unfinished entry at the end of {section}")
                return
            if not entry and not line.lstrip().startswith("- "):
                fail(f"{path}: unparsed line in {section}: {line.strip()[:80]}")
            entry.append(line)
            if line.rstrip().endswith(";"):
                yield entry[0].split()[1], entry
                entry = []
    fail(f"{path}: no {section} section" if not found else f"{path}: {section} section has no end")


def via_layers(lef_file, def_file):
    """Map each via name to its (bottom, cut, top) layers from the technology LEF and the DEF."""
    vias = {}
    cut_layers = set()
    with open(lef_file) as handle:
        text = handle.read()
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1", text, re.M | re.S):
        if re.search(r"^\s*TYPE\s+CUT\s*;", body, re.M):
            cut_layers.add(name)
    for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1", text, re.M | re.S | re.I):
        layers = re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M)
        cuts = [layer for layer in layers if layer in cut_layers]
        metals = [layer for layer in layers if layer not in cut_layers]
        if len(cuts) == 1 and len(metals) == 2:
            vias[name] = (metals[0], cuts[0], metals[1])
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("VIAS "):
                break
        for line in handle:
            if line.startswith("END VIAS"):
                break
            match = re.search(r"^\s*-\s+(\S+).*\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", line)
            if match:
                vias[match.group(1)] = (match.group(2), match.group(3), match.group(4))
    if not vias:
        fail(f"no via definitions in {lef_file}")
    return vias


class Net:
    """Pins, properties and wiring of one regular net, with its shapes in a canonical order."""

    def __init__(self, name, lines, vias):
        self.name = name
        self.pins = []
        self.properties = []
        self.elements = []
        self.length = defaultdict(int)
        self.via_count = Counter()
        tokens = " ".join(lines).replace(";", " ").split()
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            end = tokens.index(")", index)
            self.pins.append(" ".join(tokens[index + 1:end]))
            index = end + 1
        routing = []
        while index < len(tokens):
            if tokens[index] != "+":
                fail(f"net {name}: unparsed token {tokens[index]}")
            keyword = tokens[index + 1]
            end = index + 2
            while end < len(tokens) and tokens[end] != "+":
                end += 1
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                routing.append((keyword, tokens[index + 2:end]))
            else:
                self.properties.append(" ".join(tokens[index + 1:end]))
            index = end
        for keyword, words in routing:
            path = []
            for word in words:
                if word == "NEW":
                    self.add_path(keyword, path, vias)
                    path = []
                else:
                    path.append(word)
            self.add_path(keyword, path, vias)
        self.pins.sort()
        self.elements.sort()
        digest = hashlib.sha1(repr((self.pins, self.properties, self.elements)).encode())
        self.digest = digest.hexdigest()

    def add_path(self, keyword, words, vias):
        if not words:
            return
        layer = words[0]
        index = 1
        point = None
        mask = ""
        while index < len(words):
            word = words[index]
            if word == "TAPER":
                self.elements.append((keyword, "taper", layer))
                index += 1
            elif word in ("TAPERRULE", "STYLE"):
                self.elements.append((keyword, word.lower(), layer, words[index + 1]))
                index += 2
            elif word == "MASK":
                mask = words[index + 1]
                index += 2
            elif word == "(":
                end = words.index(")", index)
                values = words[index + 1:end]
                x = point[0] if values[0] == "*" and point else int(values[0])
                y = point[1] if values[1] == "*" and point else int(values[1])
                extension = values[2] if len(values) > 2 else ""
                new_point = (x, y, extension)
                if point is not None:
                    ends = sorted([point, new_point])
                    self.elements.append((keyword, "wire", layer, mask, *ends[0], *ends[1]))
                    self.length[layer] += abs(x - point[0]) + abs(y - point[1])
                point = new_point
                mask = ""
                index = end + 1
            elif word == "RECT":
                end = words.index(")", index)
                self.elements.append((keyword, "rect", layer, mask, point[:2], tuple(words[index + 2:end])))
                mask = ""
                index = end + 1
            elif word == "VIRTUAL":
                end = words.index(")", index)
                self.elements.append((keyword, "virtual", layer, point[:2], tuple(words[index + 2:end])))
                point = (int(words[index + 2]), int(words[index + 3]), "")
                index = end + 1
            elif word in vias:
                orient = ""
                if index + 1 < len(words) and words[index + 1] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    orient = words[index + 1]
                self.elements.append((keyword, "via", word, orient, mask, point[:2]))
                bottom, cut, top = vias[word]
                self.via_count[cut] += 1
                layer = top if layer == bottom else bottom
                mask = ""
                index += 2 if orient else 1
            else:
                fail(f"net {self.name}: unparsed wiring word {word}")

    def layer_summary(self):
        layers = sorted(set(self.length) | set(self.via_count))
        return ", ".join(f"{layer} {self.length[layer] / 1000:.2f} um" if layer in self.length
                         else f"{layer} {self.via_count[layer]} vias" for layer in layers)


def section_digests(path):
    """Digest of each part of a DEF but the regular nets, named by its section."""
    digests = defaultdict(hashlib.sha1)
    section = "header"
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^([A-Z]+)\s+\d+\s*;", line)
            if section == "header" and match and match.group(1) not in ("ROW", "TRACKS", "GCELLGRID"):
                section = match.group(1)
            if section != "NETS":
                digests[section].update(line.encode())
            if line.startswith("END ") and line.split()[1] == section:
                section = "header"
    return {name: digest.hexdigest() for name, digest in digests.items()}


def special_digest(lines):
    """Whitespace-free text of each statement of a special net, in a canonical order."""
    text = " ".join(" ".join(lines).split())
    return hashlib.sha1(repr(sorted(text.split(" NEW "))).encode()).hexdigest()


def splice(args):
    changed = read_names(args.changed)
    if not changed:
        fail(f"{args.changed} names no net")
    routed = {}
    wanted = set(changed)
    for name, lines in net_entries(args.routed):
        if name in wanted:
            routed[name] = lines
    missing = sorted(wanted - set(routed))
    if missing:
        fail(f"the routed DEF has no regular net {', '.join(missing[:10])}")

    start_names = {name for name, _ in net_entries(args.start)}
    new_names = [name for name in changed if name not in start_names]
    written = set()
    count_line = re.compile(r"^NETS\s+(\d+)\s*;")
    with open(args.start) as source, open(args.output, "w") as out:
        section = None
        for line in source:
            if section is None:
                match = count_line.match(line)
                if match:
                    section = "nets"
                    entry = []
                    out.write(f"NETS {int(match.group(1)) + len(new_names)} ;\n")
                    continue
                out.write(line)
                continue
            if section == "nets":
                if line.startswith("END NETS"):
                    for name in new_names:
                        out.writelines(routed[name])
                        written.add(name)
                    out.write(line)
                    section = "done"
                    continue
                entry.append(line)
                if line.rstrip().endswith(";"):
                    name = entry[0].split()[1]
                    if name in wanted:
                        out.writelines(routed[name])
                        written.add(name)
                    else:
                        out.writelines(entry)
                    entry = []
                continue
            out.write(line)
    if section != "done":
        fail(f"{args.start}: no complete NETS section")
    if written != wanted:
        fail(f"spliced {len(written)} of {len(wanted)} nets")
    log(f"spliced {len(written)} nets into {args.output}, {len(new_names)} of them new")


def text_digest(lines):
    return hashlib.sha1(" ".join(" ".join(lines).split()).encode()).digest()


def load_nets(path, vias, names):
    nets = {}
    for name, lines in net_entries(path):
        if name in names:
            nets[name] = Net(name, lines, vias)
    return nets


def compare(args):
    changed = read_names(args.changed)
    vias = via_layers(args.lef, args.start)

    # Parse in full only the nets whose text differs, since most are written alike
    log(f"reading {args.start}")
    start_text = {name: text_digest(lines) for name, lines in net_entries(args.start)}
    log(f"reading {args.result}")
    suspects = set(changed)
    result_names = set()
    for name, lines in net_entries(args.result):
        result_names.add(name)
        if start_text.get(name) != text_digest(lines):
            suspects.add(name)
    suspects |= set(start_text) - result_names
    log(f"compared {len(start_text)} nets of the start with {len(result_names)} of the result, "
        f"{len(suspects)} written differently")
    before = load_nets(args.start, vias, suspects)
    after = load_nets(args.result, vias, suspects)

    sections_before = section_digests(args.start)
    sections_after = section_digests(args.result)
    sections = [name for name in sorted(set(sections_before) | set(sections_after))
                if sections_before.get(name) != sections_after.get(name)]
    special_before = {name: special_digest(lines) for name, lines in net_entries(args.start, "SPECIALNETS")}
    special_after = {name: special_digest(lines) for name, lines in net_entries(args.result, "SPECIALNETS")}
    moved = []
    for name in sorted(set(special_before) | set(special_after)):
        if special_before.get(name) != special_after.get(name):
            moved.append((name, "special net", "differs", ""))
    for name in sorted(suspects):
        if name in changed:
            continue
        old = before.get(name)
        new = after.get(name)
        if old is None or new is None:
            moved.append((name, "net", "missing" if new is None else "new", ""))
        elif old.digest != new.digest:
            what = "pins" if old.pins != new.pins else "wiring"
            moved.append((name, "net", what, f"{old.layer_summary()} -> {new.layer_summary()}"))

    missing = [name for name in changed if name not in after]
    with open(args.nets_report, "w") as out:
        out.write(f"Changed nets: {len(changed)}\n")
        for name in changed:
            net = after.get(name)
            if net is None:
                out.write(f"\n{name}\n  missing from the result\n")
                continue
            status = "new net" if name not in before else f"was {before[name].layer_summary() or 'unrouted'}"
            total = sum(net.length.values()) / 1000
            out.write(f"\n{name} ({status})\n")
            out.write(f"  pins: {', '.join(net.pins) or 'none'}\n")
            out.write(f"  routed length: {total:.2f} um\n")
            for layer in sorted(set(net.length) | set(net.via_count)):
                if layer in net.length:
                    out.write(f"  {layer:10} {net.length[layer] / 1000:10.2f} um\n")
                else:
                    out.write(f"  {layer:10} {net.via_count[layer]:10d} vias\n")
    with open(args.moved_report, "w") as out:
        out.write(f"DEF sections other than the nets that differ from the start: {', '.join(sections) or 'none'}\n")
        out.write(f"Other nets whose wiring or pins differ from the start: {len(moved)}\n")
        out.write(f"Compared {len(set(start_text) | result_names) - len(changed)} nets and "
                  f"{len(set(special_before) | set(special_after))} special nets\n")
        for name, kind, what, detail in moved:
            out.write(f"  {name} ({kind}) {what} {detail}\n".rstrip() + "\n")

    for name in changed:
        if name in after:
            net = after[name]
            log(f"{name}: {sum(net.length.values()) / 1000:.2f} um, {sum(net.via_count.values())} vias, "
                f"{len(net.pins)} pins")
    if missing:
        fail(f"changed nets missing from the result: {', '.join(missing)}")
    if sections:
        fail(f"DEF sections differ from the start: {', '.join(sections)}")
    if moved:
        fail(f"{len(moved)} other nets differ from the start, first {moved[0][0]}; see {args.moved_report}")
    log("no other net differs from the start")


def net_pins(lines):
    """(instance, pin) pairs of a DEF net entry, the block's own pins left out."""
    tokens = " ".join(lines).replace(";", " ").split()
    pins = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        end = tokens.index(")", index)
        if tokens[index + 1] != "PIN":
            pins.append((tokens[index + 1], tokens[index + 2]))
        index = end + 1
    return pins


def input_pins(lef_file):
    """Input pins of each cell in a LEF."""
    with open(lef_file) as handle:
        text = handle.read()
    inputs = {}
    for cell, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.M | re.S):
        inputs[cell] = set(re.findall(r"^\s*PIN\s+(\S+)\s*\n\s*DIRECTION\s+INPUT\s*;", body, re.M))
    if not inputs:
        fail(f"no cells in {lef_file}")
    return inputs


def components(path):
    """Master and location of each placed component of a DEF."""
    places = {}
    entry = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                break
        else:
            fail(f"{path}: no COMPONENTS section")
        for line in handle:
            if line.startswith("END COMPONENTS"):
                return places
            match = entry.match(line)
            if match:
                places[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
    fail(f"{path}: COMPONENTS section has no end")


def diode(args):
    spare_diode = re.compile(r"^spare_\d+_diode$")
    inputs = input_pins(args.cell_lef)
    places = components(args.start)
    diodes = {name for name, (master, _, _) in places.items()
              if spare_diode.match(name) and master == "sg13g2_antennanp"}
    if not diodes:
        fail(f"{args.start} has no spare diode")
    log(f"reading {args.start}")
    taken = set()
    for _, lines in net_entries(args.start):
        taken |= {instance for instance, _ in net_pins(lines) if instance in diodes}
    free = diodes - taken
    log(f"{len(diodes)} spare diodes in the start, {len(free)} of them free")

    log(f"reading {args.result}")
    pins = None
    for name, lines in net_entries(args.result):
        if name == args.net:
            pins = net_pins(lines)
            break
    if pins is None:
        fail(f"{args.result} has no net {args.net}")
    connected = sorted(instance for instance, _ in pins if instance in diodes)
    gates = []
    for instance, pin in pins:
        if instance in diodes:
            continue
        if instance not in places:
            fail(f"{args.net}: instance {instance} is not placed in the start")
        master = places[instance][0]
        if master not in inputs:
            fail(f"{args.net}: {instance} is a {master}, which {args.cell_lef} lacks")
        if pin in inputs[master]:
            gates.append(instance)
    log(f"{args.net}: {len(pins)} cell pins, gates {', '.join(gates) or 'none'}, "
        f"spare diodes {', '.join(connected) or 'none'}")
    if not gates:
        fail(f"{args.net} has no gate")
    if len(connected) != 1:
        fail(f"{args.net} has {len(connected)} spare diodes, not one")

    # Rank the free diodes by their distance to the nearest gate of the net
    def distance(name):
        _, x, y = places[name]
        return min(abs(x - places[gate][1]) + abs(y - places[gate][2]) for gate in gates)

    ranked = sorted(free, key=lambda name: (distance(name), name))
    taken_diode = connected[0]
    if taken_diode not in free:
        fail(f"{args.net} took {taken_diode}, which was not free in the start")
    nearest = ", ".join(f"{name} {distance(name) / 1000:.1f} um" for name in ranked[:2])
    log(f"{args.net} took {taken_diode} at {distance(taken_diode) / 1000:.1f} um from its gate, "
        f"and the nearest free diodes are {nearest}")
    if taken_diode != ranked[0]:
        fail(f"{args.net} took {taken_diode}, and the nearest free diode is {ranked[0]}")
    log(f"{args.net} ends with the nearest free spare diode")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("splice", help="put the routed changed nets into the start DEF")
    step.add_argument("--start", required=True)
    step.add_argument("--routed", required=True)
    step.add_argument("--changed", required=True)
    step.add_argument("--output", required=True)
    step = steps.add_parser("compare", help="report the changed nets and any other net that moved")
    step.add_argument("--start", required=True)
    step.add_argument("--result", required=True)
    step.add_argument("--changed", required=True)
    step.add_argument("--lef", required=True)
    step.add_argument("--nets-report", required=True)
    step.add_argument("--moved-report", required=True)
    step = steps.add_parser("diode", help="check that a net took the free spare diode nearest to its gates")
    step.add_argument("--start", required=True)
    step.add_argument("--result", required=True)
    step.add_argument("--net", required=True)
    step.add_argument("--cell-lef", required=True)
    args = parser.parse_args()
    {"splice": splice, "compare": compare, "diode": diode}[args.step](args)


if __name__ == "__main__":
    main()
