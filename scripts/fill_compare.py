# Fill of a changed layout against the released fill
import argparse
import json
import sys

import klayout.db as db


def fill_shapes(path, number, datatype):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    index = layout.find_layer(number, datatype)
    shapes = db.Region(top.shapes(index)) if index is not None else db.Region()
    return shapes, layout.dbu


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    settings = json.load(open(args.settings))
    datatype = settings["fill_datatype"]

    # Base layers first: a metal-only change must leave their fill as it was
    layers = [("Activ", 1, True), ("GatPoly", 5, True)]
    layers += [(name, rule["gds"][0], False) for name, rule in settings["metal"].items()]
    lines = [f"{'layer':10s} {'released':>9s} {'kept':>9s} {'removed':>8s} {'added':>6s}  changed area (um)"]
    faults = []
    for name, number, base in layers:
        released, dbu = fill_shapes(args.release, number, datatype)
        changed, _ = fill_shapes(args.changed, number, datatype)
        if released.is_empty():
            faults.append(f"{name}: the released layout has no fill")
        removed = released - changed
        added = changed - released
        kept = released.count() - released.interacting(removed).count()
        moved = (removed + added).bbox()
        where = "-" if moved.empty() else f"({moved.left * dbu:.1f}, {moved.bottom * dbu:.1f}) to ({moved.right * dbu:.1f}, {moved.top * dbu:.1f})"
        lines.append(f"{name:10s} {released.count():9d} {kept:9d} {released.interacting(removed).count():8d} "
                     f"{changed.interacting(added).count():6d}  {where}")
        if base and not (removed.is_empty() and added.is_empty()):
            faults.append(f"{name}: the fill of a base layer changed")
        print(lines[-1], flush=True)
    with open(args.report, "w") as report:
        report.write("\n".join(lines + [f"FAIL  {fault}" for fault in faults] + ["result: " + ("FAIL" if faults else "pass")]) + "\n")
    for fault in faults:
        print(f"[fill] FAIL: {fault}")
    print(f"[fill] fill against the release: {'FAIL' if faults else 'pass'}, report {args.report}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
