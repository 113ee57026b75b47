# The kit's own DRC decks on the filled GDS, where sign-off's drc check does not run them
#
#   fill_drc.py cuts GDS PLACES DENSITY_REPORT OUT [--plant]
#     cuts a window round each place of PLACES (a JSON file) and round each place where the fill
#     stage's report says it cut a narrow piece back, and runs the kit's runner with its main and
#     maximal decks on the cuts, every layer included; markers inside a window fail the check, and
#     so do markers in the margin round it farther than 1 um from the cut's edge
#   fill_drc.py fill GDS OUT [--plant]
#     runs the kit's maximal deck, which holds the fill's width and spacing rules, on the block's
#     fill alone: every fill shape of the GDS, and no other layer
#
# --plant adds a Metal2 fill box 0.5 um wide and two Metal3 fill boxes that meet at a corner to the
# input, in the middle of the notch where the block draws nothing (a window of its own for cuts),
# and then requires the check to find both, on M2Fil.a1 and M3Fil.a1.
import json
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ET

import klayout.db as db

KIT_DRC = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/drc")
THREADS = int(os.environ.get("DRC_THREADS", "4"))
FILL_DATATYPE = 22
CUT_TOP = "FILL_DRC_CUTS"
FILL_TOP = "FILL_DRC_FILL"
PLANTED = {"M2Fil.a1", "M3Fil.a1"}
EDGE = 1.0


def microns(value):
    return int(round(value * 1000))


def notch_centre(cell):
    """The middle of the die's northeast quarter, which is the notch."""
    box = cell.bbox()
    return db.Point(box.left + 3 * box.width() // 4, box.bottom + 3 * box.height() // 4)


def plant(layout, cell, x, y):
    """A Metal2 fill box 0.5 um wide, and two 1.2 um Metal3 fill boxes that overlap at a corner by 0.2 um."""
    cell.shapes(layout.layer(10, FILL_DATATYPE)).insert(db.Box(x, y, x + 500, y + 3000))
    metal3 = cell.shapes(layout.layer(30, FILL_DATATYPE))
    metal3.insert(db.Box(x + 3000, y, x + 4200, y + 1200))
    metal3.insert(db.Box(x + 4000, y + 1000, x + 5200, y + 2200))


def markers(report):
    """Each marker of a KLayout report database as (rule, bounding box in um)."""
    root = ET.parse(report).getroot()
    found = []
    for item in root.find("items"):
        rule = item.find("category").text.strip("'")
        box = db.DBox()
        for value in item.find("values"):
            text = value.text.split(":", 1)[1]
            coordinates = [float(number) for number in re.findall(r"-?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?", text)]
            if len(coordinates) < 2 or len(coordinates) % 2:
                raise SystemExit(f"fill_drc: ERROR: a marker of {rule} that this script can't read: {value.text}")
            for index in range(0, len(coordinates), 2):
                box += db.DPoint(coordinates[index], coordinates[index + 1])
        if box.empty():
            raise SystemExit(f"fill_drc: ERROR: a marker of {rule} with no place in {report}")
        found.append((rule, box))
    return found


def finished(log, what):
    """A deck's log must end in its own closing line, or the deck did not run to its end."""
    if not os.path.exists(log):
        raise SystemExit(f"fill_drc: ERROR: no log of {what} at {log}")
    lines = open(log).read().splitlines()
    if not lines or "completed in" not in lines[-1]:
        raise SystemExit(f"fill_drc: ERROR: {what} did not run to its end (see {log})")


def cuts(gds, places_file, density_report, out, planted):
    settings = json.load(open(places_file))
    places = [(place["rule"], place["at"]) for place in settings["places"]]
    for line in open(density_report):
        words = line.split()
        if words[:1] == ["narrow"]:
            places.append((f"{words[1]} piece cut back", [float(words[2]), float(words[3])]))
    half = microns(settings["window"]) / 2
    margin = microns(settings["margin"])

    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    if planted:
        centre = notch_centre(top)
        places.append(("planted faults", [centre.x * layout.dbu, centre.y * layout.dbu]))
    windows = [db.Box(microns(x) - half, microns(y) - half, microns(x) + half, microns(y) + half) for _, (x, y) in places]
    clipped = layout.multi_clip(top.cell_index(), [window.enlarged(margin, margin) for window in windows])
    cut_top = layout.create_cell(CUT_TOP)
    for index in clipped:
        cut_top.insert(db.CellInstArray(index, db.Trans()))
    if planted:
        plant(layout, cut_top, windows[-1].left + 2000, windows[-1].bottom + 2000)
    cut_gds = os.path.join(out, "cuts.gds")
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.select_cell(cut_top.cell_index())
    layout.write(cut_gds, options)
    print(f"fill_drc: {len(windows)} windows of {settings['window']} um, cut with {settings['margin']} um round each, "
          f"into {cut_gds}", flush=True)

    # The kit's runner: its main deck and, since no switch turns them off, its maximal deck, flat
    run_dir = os.path.join(out, "drc")
    command = [sys.executable, os.path.join(KIT_DRC, "run_drc.py"), f"--path={cut_gds}", f"--topcell={CUT_TOP}",
               f"--run_dir={run_dir}", "--run_mode=flat", "--no_density", "--mp=1", f"--density_thr={THREADS}"]
    print("fill_drc: " + " ".join(command), flush=True)
    started = time.time()
    with open(os.path.join(out, "run_drc.log"), "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=out).returncode
    print(f"fill_drc: the kit's runner ended with {status} after {time.time() - started:.0f} s", flush=True)
    if status not in (0, 1):
        raise SystemExit(f"fill_drc: ERROR: the kit's runner failed (see {out}/run_drc.log)")
    for deck in ("main", "sg13g2_maximal"):
        finished(os.path.join(run_dir, f"cuts_{CUT_TOP}_{deck}.log"), f"the {deck} deck")
    report = os.path.join(run_dir, f"cuts_{CUT_TOP}_full.lyrdb")
    if not os.path.exists(report):
        raise SystemExit(f"fill_drc: ERROR: the kit's runner wrote no merged report at {report}")
    found = markers(report)
    if status == 0 and found:
        raise SystemExit(f"fill_drc: ERROR: the runner passed, but its report holds {len(found)} markers")

    # Count the markers that lie in a window; those in the margins only are where the cut ends
    lines = [f"{'window':>6s}  {'x um':>9s} {'y um':>9s}  {'chosen for':24s}  markers inside"]
    inside, counted = {}, set()
    for number, ((reason, (x, y)), window) in enumerate(zip(places, windows)):
        here = {}
        for index, (rule, box) in enumerate(found):
            if box.touches(window.to_dtype(layout.dbu).enlarged(layout.dbu / 2, layout.dbu / 2)):
                here[rule] = here.get(rule, 0) + 1
                inside[rule] = inside.get(rule, 0) + 1
                counted.add(index)
        text = ", ".join(f"{rule} {count}" for rule, count in sorted(here.items())) or "none"
        lines.append(f"{number:6d}  {x:9.3f} {y:9.3f}  {reason:24s}  {text}")
    # A marker in a margin must lie within EDGE of the cut's edge, where the cut made it
    margins, away = 0, {}
    # (half a database unit more, since the report's coordinates are decimal text)
    cut_boxes = [window.enlarged(margin, margin).to_dtype(layout.dbu).enlarged(layout.dbu / 2, layout.dbu / 2)
                 for window in windows]
    for index, (rule, box) in enumerate(found):
        if index in counted:
            continue
        reach = [min(box.left - cut.left, cut.right - box.right, box.bottom - cut.bottom, cut.top - box.top)
                 for cut in cut_boxes if box.touches(cut)]
        if reach and min(reach) <= EDGE:
            margins += 1
        else:
            away[rule] = away.get(rule, 0) + 1
    lines.append("")
    lines.append(f"markers inside the windows: {sum(inside.values())}; in the margins within {EDGE} um of a cut's edge "
                 f"(not counted): {margins}; in the margins farther from it: {sum(away.values())}")
    for rule, count in sorted(inside.items()):
        lines.append(f"FAIL  {rule}: {count} markers inside the windows")
    for rule, count in sorted(away.items()):
        lines.append(f"FAIL  {rule}: {count} markers in the margins, farther than {EDGE} um from a cut's edge")
        inside[rule] = inside.get(rule, 0) + count
    return lines, inside


def fill_only(gds, out, planted):
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    fill = db.Layout()
    fill.dbu = layout.dbu
    fill_top = fill.create_cell(FILL_TOP)
    shapes = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != FILL_DATATYPE:
            continue
        target = fill.layer(info.layer, info.datatype)
        fill_top.shapes(target).insert(top.shapes(index))
        shapes += top.shapes(index).size()
    if shapes == 0:
        raise SystemExit(f"fill_drc: ERROR: {gds} holds no fill on datatype {FILL_DATATYPE}")
    if planted:
        centre = notch_centre(top)
        plant(fill, fill_top, centre.x, centre.y)
    fill_gds = os.path.join(out, "fill.gds")
    fill.write(fill_gds)
    print(f"fill_drc: {shapes} fill shapes of {gds} alone in {fill_gds}", flush=True)

    report = os.path.join(out, "maximal.lyrdb")
    log = os.path.join(out, "maximal.log")
    command = ["klayout", "-b", "-r", os.path.join(KIT_DRC, "rule_decks", "sg13g2_maximal.drc"),
               "-rd", f"input={fill_gds}", "-rd", f"topcell={FILL_TOP}", "-rd", f"report={report}",
               "-rd", f"log={log}", "-rd", "run_mode=deep", "-rd", f"threads={THREADS}"]
    print("fill_drc: " + " ".join(command), flush=True)
    started = time.time()
    with open(os.path.join(out, "klayout.log"), "w") as stream:
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=out).returncode
    print(f"fill_drc: the maximal deck ended with {status} after {time.time() - started:.0f} s", flush=True)
    if status != 0:
        raise SystemExit(f"fill_drc: ERROR: the maximal deck failed (see {out}/klayout.log)")
    finished(log, "the maximal deck")
    if not os.path.exists(report):
        raise SystemExit(f"fill_drc: ERROR: the maximal deck wrote no report at {report}")
    inside = {}
    for rule, _ in markers(report):
        inside[rule] = inside.get(rule, 0) + 1
    lines = [f"fill shapes checked: {shapes}", f"markers: {sum(inside.values())}"]
    for rule, count in sorted(inside.items()):
        lines.append(f"FAIL  {rule}: {count} markers")
    return lines, inside


def main():
    arguments = [word for word in sys.argv[1:] if word != "--plant"]
    planted = "--plant" in sys.argv[1:]
    mode, out = arguments[0], os.path.abspath(arguments[-1])
    os.makedirs(out, exist_ok=True)
    if mode == "cuts" and len(arguments) == 5:
        lines, inside = cuts(arguments[1], arguments[2], arguments[3], out, planted)
    elif mode == "fill" and len(arguments) == 3:
        lines, inside = fill_only(arguments[1], out, planted)
    else:
        raise SystemExit("usage: fill_drc.py cuts GDS PLACES DENSITY_REPORT OUT [--plant] | fill GDS OUT [--plant]")
    if planted:
        missed = PLANTED - set(inside)
        lines.append(f"planted faults: {', '.join(sorted(PLANTED))}; missed: {', '.join(sorted(missed)) or 'none'}")
        result = "FAIL, the check missed a planted fault" if missed else "pass, the check found the planted faults"
    else:
        result = "FAIL" if inside else "pass"
    lines.append(f"result: {result}")
    with open(os.path.join(out, "report.txt"), "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)
    sys.exit(1 if result.startswith("FAIL") else 0)


if __name__ == "__main__":
    main()
