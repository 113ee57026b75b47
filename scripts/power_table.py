#!/usr/bin/env python3
"""Power table from sign-off runs"""

import argparse
import json
import re
import sys
from pathlib import Path

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
SPLIT = (
    ("Flip-flops", "sequential_power_mw"),
    ("Clock tree", "clock_power_mw"),
    ("Logic", "combinational_power_mw"),
    ("SRAMs", "macro_power_mw"),
)
UNITS = (
    ("Preselection", "u_presel"),
    ("Event buffer", "u_evbuf"),
    ("Scheduler", "u_sched"),
    ("Broadcast", "u_bcast"),
    ("Lane 0", "g_lane[0]"),
    ("Lane 1", "g_lane[1]"),
    ("Lane 2", "g_lane[2]"),
    ("Lane 3", "g_lane[3]"),
    ("Merge", "u_merge"),
    ("AHB and CDC", "u_ahb"),
)
CLOCK_TREE = "Clock tree"
OTHER = "Other"

# Flow-added clock buffers carry the name of the clock net they drive, not of a unit
CLOCK_BUFFER = re.compile(r"(clkbuf_|clk_root_|clone_\d+_clk_root_)")

# Top-level instances that belong to no unit of the table
UNLISTED = {"u_reset_sync"}

# Sum of the instances against sign-off's total, which should agree to rounding
TOTAL_TOLERANCE = 0.005


class RunError(Exception):
    pass


def log(message):
    print(f"[power] {message}", flush=True)


def unit_of(instance):
    top = instance.split(".", 1)[0]
    if top == instance:
        return CLOCK_TREE if CLOCK_BUFFER.match(instance) else OTHER
    for name, prefix in UNITS:
        if top == prefix:
            return name
    if top in UNLISTED:
        return OTHER
    raise RunError(f"instance {instance} lies in {top}, which is no known unit")


def read_instances(path):
    """Power in mW of each unit; every line must hold an instance and its four powers."""
    if not path.is_file():
        raise RunError(f"{path} is missing")
    powers = {name: 0.0 for name, _ in UNITS}
    powers[CLOCK_TREE] = 0.0
    powers[OTHER] = 0.0
    count = 0
    with path.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise RunError(f"{path}: no column {', '.join(missing)}")
        where = {column: header.index(column) for column in COLUMNS}
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header) or not fields[where["instance"]]:
                raise RunError(f"{path}:{number}: can't read '{line.rstrip()}'")
            try:
                total = float(fields[where["total_w"]])
                parts = [float(fields[where[column]]) for column in ("internal_w", "switching_w", "leakage_w")]
            except ValueError:
                raise RunError(f"{path}:{number}: a power is not a number in '{line.rstrip()}'") from None
            if abs(sum(parts) - total) > 1e-6 * abs(total) + 1e-15:
                raise RunError(f"{path}:{number}: the parts don't add up to the total in '{line.rstrip()}'")
            try:
                powers[unit_of(fields[where["instance"]])] += total * 1000
            except RunError as error:
                raise RunError(f"{path}:{number}: {error}") from None
            count += 1
    if count == 0:
        raise RunError(f"{path}: no instance")
    return powers, count


def read_run(label, folder):
    report_path = folder / "report.json"
    if not report_path.is_file():
        raise RunError(f"{report_path} is missing")
    try:
        report = json.loads(report_path.read_text())
    except json.JSONDecodeError as error:
        raise RunError(f"{report_path}: {error}") from None
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise RunError(f"{report_path}: no figures")
    run = {"label": label or report.get("name", folder.name), "folder": folder, "figures": {}}
    for key in ("power_mw", "workload_ns") + tuple(key for _, key in SPLIT):
        value = figures.get(key)
        if not isinstance(value, (int, float)):
            raise RunError(f"{report_path}: no figure {key}")
        run["figures"][key] = float(value)
    run["window"] = window_of(report, report_path, run["figures"]["workload_ns"])
    run["layout"] = next((path for path in report.get("inputs", {}) if path.endswith(".def")), "unknown")
    run["units"], run["instances"] = read_instances(folder / "power" / "instances.tsv")
    total = sum(run["units"].values())
    if abs(total - run["figures"]["power_mw"]) > TOTAL_TOLERANCE * run["figures"]["power_mw"]:
        raise RunError(f"{folder}: the instances add up to {total:.1f} mW, sign-off gives {run['figures']['power_mw']:.1f} mW")
    return run


def window_of(report, report_path, length):
    """The window as sign-off's power check states it, else the whole run"""
    notes = report.get("checks", {}).get("power", {}).get("notes", [])
    for note in notes:
        if "counted from" in note:
            found = re.search(r"counted from (\d+) to (\d+) ns", note)
            if not found:
                raise RunError(f"{report_path}: can't read the window in '{note}'")
            return f"{int(found.group(1)):,} to {int(found.group(2)):,}"
    return f"0 to {length:,.0f}"


def grid(header, rows):
    """A reStructuredText simple table"""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Tabulate the power of sign-off runs by kind of cell and by unit.")
    parser.add_argument("--title", required=True)
    parser.add_argument("--command", required=True, help="the command that regenerates the file, for its header")
    parser.add_argument("--output", required=True, type=Path)
    parser.add_argument("runs", nargs="+", help="sign-off output folder, or LABEL=FOLDER")
    arguments = parser.parse_args()

    # Read every run
    runs = []
    try:
        for text in arguments.runs:
            label, _, folder = text.partition("=")
            if not folder or "/" in label:
                label, folder = "", text
            runs.append(read_run(label, Path(folder)))
            log(f"{runs[-1]['label']}: {runs[-1]['figures']['power_mw']:.1f} mW over "
                f"{runs[-1]['figures']['workload_ns']:,.0f} ns, {runs[-1]['instances']} instances")
    except (RunError, OSError) as error:
        log(f"FAIL: {error}")
        sys.exit(1)

    # Power by kind of cell
    lines = [arguments.title, "=" * len(arguments.title), "",
             f".. This file is generated by scripts/power_table.py ({arguments.command}); edit the script, not the file.", "",
             "Each run is sign-off's power check on the final netlist at the typical corner, with the activity of "
             "the workload run (``+test=workload``) counted over the window that its configuration gives. The "
             "split by kind of cell is sign-off's own. The split by unit adds up the instances of "
             "``power/instances.tsv`` by the first part of their names.", ""]
    rows = []
    for run in runs:
        figures = run["figures"]
        rows.append([run["label"], run["window"], f"{figures['power_mw']:.1f}"]
                    + [f"{figures[key]:.1f}" for _, key in SPLIT])
    lines += ["By kind of cell", "---------------", ""]
    lines += grid(["Run", "Window (ns)", "Power (mW)"] + [f"{name} (mW)" for name, _ in SPLIT], rows)
    lines += ["", "The runs and the layouts that they read:", ""]
    lines += [f"* {run['label']}: ``{run['folder']}``, ``{run['layout']}``" for run in runs] + [""]

    # Power by unit
    names = [name for name, _ in UNITS] + [CLOCK_TREE, OTHER]
    rows = [[name] + [f"{run['units'][name]:.1f}" for run in runs] for name in names]
    rows.append(["Total"] + [f"{sum(run['units'].values()):.1f}" for run in runs])
    lines += ["By unit", "-------", ""]
    lines += grid(["Unit"] + [f"{run['label']} (mW)" for run in runs], rows)
    lines += ["",
              "A unit holds every instance under its name (``u_ahb`` holds the registers and the clock-domain "
              "crossing), its clock gates and SRAMs included. The clock tree holds the buffers of the clock trees "
              "(``clkbuf_*``, ``clk_root_*`` and their clones), which the flow names after a clock net and not "
              "after a unit. Other holds the rest of the top level: the reset synchroniser, the table read "
              "mux and its registers, the buffers and gates that timing and hold repair added, the spare cells "
              "and the fill.", ""]

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("\n".join(lines))
    log(f"wrote {arguments.output}")


if __name__ == "__main__":
    main()
