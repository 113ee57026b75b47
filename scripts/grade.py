#!/usr/bin/env python3
"""Kit grade for Balvi-VTX"""

import argparse
import os
import re
import sys
from pathlib import Path

MAX_TRANSITION_NS = 0.8
TRUNK_LAYERS = ("Metal4", "Metal5")
TRUNK_RULE = "clock_trunk"
CELL_CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
MACROS = ("RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist")
MACRO_CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m55C")

LIMIT = re.compile(r'(?P<head>\b(?P<key>(?:default_)?max_transition)\s*:\s*)(?P<quote>"?)(?P<value>[0-9.eE+-]+)(?P=quote)')


def fail(message):
    print(f"grade: error: {message}", file=sys.stderr)
    sys.exit(1)


def kit_paths():
    """Liberty files as sign-off reads them.

    Sign-off reads the standard cells from the flow platform, which holds revision 0.1.3 of the
    library, where the PDK holds 0.1.4 with slower tables. The SRAMs come from the PDK: the
    platform's copy of one of them differs only in a capacitance limit given in the wrong unit.
    """
    pdk_root = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
    libraries = [flow_home / "lib" / f"sg13g2_stdcell_{corner}.lib" for corner in CELL_CORNERS]
    libraries += [pdk_root / "sg13g2_sram" / "lib" / f"{macro}_{corner}.lib" for macro in MACROS for corner in MACRO_CORNERS]
    tech_lefs = [flow_home / "lef" / "sg13g2_tech.lef", pdk_root / "sg13g2_stdcell" / "lef" / "sg13g2_tech.lef"]
    return libraries, tech_lefs


def lower_transition(text):
    """Clamp every maximum transition above the grade; returns the text and (lowered, kept) counts by key."""
    counts = {"default_max_transition": [0, 0], "max_transition": [0, 0]}

    def clamp(match):
        value = float(match["value"])
        if value <= MAX_TRANSITION_NS:
            counts[match["key"]][1] += 1
            return match[0]
        counts[match["key"]][0] += 1
        return f'{match["head"]}{match["quote"]}{MAX_TRANSITION_NS:g}{match["quote"]}'

    return LIMIT.sub(clamp, text), counts


def grade_liberty(source, folder):
    text, counts = lower_transition(source.read_text())
    default_lowered, default_kept = counts["default_max_transition"]
    if default_lowered + default_kept != 1:
        fail(f"{source} holds {default_lowered + default_kept} default_max_transition entries, expected one")
    target = folder / source.name
    target.write_text(text)
    lowered, kept = counts["max_transition"]
    default = "lowered" if default_lowered else "kept"
    print(f"grade: {source}: default {default}, {lowered} pin limits lowered to {MAX_TRANSITION_NS:g} ns, {kept} kept")
    return lowered + default_lowered


def layer_minima(lef, layer):
    """Minimum width and spacing of a routing layer, in microns."""
    block = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}\s*$", lef, re.M | re.S)
    if not block:
        fail(f"the technology LEF has no layer {layer}")
    body = block[1]
    width = re.search(r"^\s*WIDTH\s+([0-9.]+)\s*;", body, re.M)
    spacings = [float(value) for value in re.findall(r"^\s*SPACING\s+([0-9.]+)\s*;", body, re.M)]
    table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH[^W]*WIDTH\s+[0-9.]+\s+([0-9.]+)", body)
    if table:
        spacings.append(float(table[1]))
    if not width or not spacings:
        fail(f"{layer} has no minimum width or spacing in the technology LEF")
    return float(width[1]), min(spacings)


def write_trunk_rule(lef_path, folder):
    lef = lef_path.read_text()
    layers = re.findall(r"^LAYER (\S+)\s*$\s*TYPE\s+ROUTING\s*;", lef, re.M)
    missing = [layer for layer in TRUNK_LAYERS if layer not in layers]
    if missing:
        fail(f"{lef_path} has no routing layer {', '.join(missing)}")

    # Double the trunk layers, and keep the others at their minimum so that the rule names every layer
    widths, spacings = [], []
    for layer in layers:
        width, spacing = layer_minima(lef, layer)
        scale = 2 if layer in TRUNK_LAYERS else 1
        if scale > 1:
            print(f"grade: {layer}: minimum width {width:g} um and spacing {spacing:g} um, trunk {scale * width:g} and {scale * spacing:g}")
        widths += [layer, f"{scale * width:g}"]
        spacings += [layer, f"{scale * spacing:g}"]

    target = folder / "clock_trunk_ndr.tcl"
    target.write_text(
        "# Clock trunk routing rule\n\n"
        f"# Double width and spacing on {' and '.join(TRUNK_LAYERS)}, from {lef_path}\n"
        f"create_ndr -name {TRUNK_RULE} -width {{{' '.join(widths)}}} -spacing {{{' '.join(spacings)}}}\n")
    print(f"grade: wrote {target}")


def main():
    parser = argparse.ArgumentParser(description="Write the graded copies of the kit's views.")
    parser.add_argument("output", type=Path, help="folder for the graded views (build/kit)")
    arguments = parser.parse_args()

    libraries, tech_lefs = kit_paths()
    missing = [str(path) for path in libraries if not path.is_file()]
    if missing:
        fail("missing Liberty files:\n  " + "\n  ".join(missing))
    tech_lef = next((path for path in tech_lefs if path.is_file()), None)
    if tech_lef is None:
        fail("no technology LEF among:\n  " + "\n  ".join(map(str, tech_lefs)))

    # Lower the transition limits
    arguments.output.mkdir(parents=True, exist_ok=True)
    lowered = sum(grade_liberty(path, arguments.output) for path in libraries)
    print(f"grade: {len(libraries)} Liberty files in {arguments.output}, {lowered} limits lowered in all")

    # Define the clock trunk rule
    write_trunk_rule(tech_lef, arguments.output)


if __name__ == "__main__":
    main()
