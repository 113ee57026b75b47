#!/usr/bin/env python3
"""Endpoint slacks against sign-off"""

import argparse
import math
import os
import re
import sys

# Setup is compared at the slow corner and hold at the fast one
SIDES = [
    {"check": "setup", "delay": "max", "signoff_corner": "slow_1p08V_125C", "corner": "slow"},
    {"check": "hold", "delay": "min", "signoff_corner": "fast_1p32V_m40C", "corner": "fast"},
]
RECORD = re.compile(r"^[a-z_]+$")
NO_SLACK = {"not found", "no slack"}


class InputError(Exception):
    pass


def log(message):
    print(f"[slack] {message}", flush=True)


def timing_file(signoff_out, mode, side):
    return os.path.join(signoff_out, "timing", mode, side["signoff_corner"], "sta.tsv")


def read_signoff(path, side):
    """Worst slack of each endpoint of one check type, from sign-off's timing table."""
    if not os.path.isfile(path):
        raise InputError(f"no sign-off timing table {path}")
    slacks = {}
    ended = False
    with open(path) as table:
        for number, line in enumerate(table, 1):
            line = line.rstrip("\n")
            where = f"{path}:{number}"
            if ended:
                raise InputError(f"{where}: line after the end record")
            fields = line.split("\t")
            if not RECORD.match(fields[0]):
                raise InputError(f"{where}: no record name in '{line[:80]}'")
            if fields[0] == "end":
                ended = True
                continue
            if fields[0] != "slack":
                continue

            # slack, delay, check type, flag, slack in ns, endpoint, startpoint
            if len(fields) != 7:
                raise InputError(f"{where}: slack line has {len(fields)} fields, not 7")
            _, delay, check, flag, value, endpoint, _ = fields
            if delay not in ("max", "min") or flag not in ("0", "1") or not endpoint:
                raise InputError(f"{where}: unreadable slack line '{line[:120]}'")
            try:
                slack = float(value)
            except ValueError:
                raise InputError(f"{where}: slack '{value}' is not a number") from None
            if not math.isfinite(slack):
                raise InputError(f"{where}: slack '{value}' is not finite")
            if check in ("setup", "hold") and delay != {"setup": "max", "hold": "min"}[check]:
                raise InputError(f"{where}: {check} slack on the {delay} side")
            if check == side["check"]:
                slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    if not ended:
        raise InputError(f"{path} has no end record, and may be cut short")
    if not slacks:
        raise InputError(f"{path} has no {side['check']} slack")
    return slacks


def worst_endpoints(slacks, count):
    return sorted(slacks.items(), key=lambda item: (item[1], item[0]))[:count]


def read_flow(path):
    """Slack or missing reason of each endpoint, from the flow's slack list."""
    if not os.path.isfile(path):
        raise InputError(f"no flow slack list {path}")
    slacks = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            line = line.rstrip("\n")
            fields = line.split("\t")
            if len(fields) != 2 or not fields[0]:
                raise InputError(f"{path}:{number}: '{line[:120]}' is not an endpoint and a slack")
            endpoint, value = fields
            if endpoint in slacks:
                raise InputError(f"{path}:{number}: {endpoint} listed twice")
            if value in NO_SLACK:
                slacks[endpoint] = value
                continue
            try:
                slacks[endpoint] = float(value)
            except ValueError:
                raise InputError(f"{path}:{number}: slack '{value}' is not a number") from None
            if not math.isfinite(slacks[endpoint]):
                raise InputError(f"{path}:{number}: slack '{value}' is not finite")
    return slacks


def simple_table(header, rows, right):
    widths = [max(len(text) for text in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.rjust(width) if align else cell.ljust(width)
                         for cell, width, align in zip(cells, widths, right)).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def compare(args):
    sections = []
    summary_rows = []
    failures = []
    for side, flow_path in zip(SIDES, (args.setup_flow, args.hold_flow)):
        signoff_path = timing_file(args.signoff_out, args.mode, side)
        worst = worst_endpoints(read_signoff(signoff_path, side), args.count)
        flow = read_flow(flow_path)

        # Pair the slacks
        rows = []
        differences = []
        for index, (endpoint, signoff_slack) in enumerate(worst, 1):
            flow_slack = flow.get(endpoint, "not listed")
            if isinstance(flow_slack, str):
                failures.append(f"{side['check']}: {endpoint}: {flow_slack}")
                rows.append([str(index), f"``{endpoint}``", f"{signoff_slack:.4f}", flow_slack, "none"])
                continue
            difference = flow_slack - signoff_slack
            differences.append((difference, endpoint))
            rows.append([str(index), f"``{endpoint}``", f"{signoff_slack:.4f}", f"{flow_slack:.4f}", f"{difference:+.4f}"])

        # Sum up the differences
        if differences:
            largest = max(differences, key=lambda item: abs(item[0]))
            mean_absolute = sum(abs(item[0]) for item in differences) / len(differences)
            mean_signed = sum(item[0] for item in differences) / len(differences)
            summary_rows.append([side["check"], side["signoff_corner"], str(len(worst)), str(len(differences)),
                                 f"{abs(largest[0]):.4f}", f"{mean_absolute:.4f}", f"{mean_signed:+.4f}"])
            log(f"{side['check']} at {side['corner']}: {len(differences)} of {len(worst)} endpoints, largest "
                f"difference {largest[0]:+.4f} ns at {largest[1]}, mean absolute {mean_absolute:.4f} ns, "
                f"mean signed {mean_signed:+.4f} ns")
        else:
            summary_rows.append([side["check"], side["signoff_corner"], str(len(worst)), "0", "none", "none", "none"])
            log(f"{side['check']} at {side['corner']}: no endpoint with a flow slack")

        title = f"Worst {len(worst)} {side['check']} endpoints at {side['signoff_corner']}"
        sections += ["", title, "-" * len(title), "",
                     f"Sign-off slacks are taken from ``{signoff_path}``, flow slacks from ``{flow_path}``.", ""]
        sections += simple_table(["rank", "endpoint", "sign-off (ns)", "flow (ns)", "difference (ns)"], rows,
                                 [True, False, True, True, True])

    title = f"Endpoint slacks of {args.stage}, flow against sign-off"
    lines = [title, "=" * len(title), "",
             f"The flow timed {args.stage} in the {args.mode} mode on the SPEF that sign-off extracted at each corner. Every "
             f"endpoint below is one of sign-off's worst {args.count} of its check type, and its flow slack is the "
             "pin's worst. A difference is the flow's slack minus sign-off's.", ""]
    lines += simple_table(["check", "sign-off corner", "endpoints", "compared", "largest abs (ns)",
                           "mean abs (ns)", "mean signed (ns)"], summary_rows,
                          [False, False, True, True, True, True, True])
    lines += sections
    lines += ["", "Result", "------", ""]
    if failures:
        lines += [f"FAIL, {len(failures)} endpoints without a flow slack:", ""]
        lines += [f"- ``{failure}``" for failure in failures]
    else:
        lines.append("PASS, every endpoint has a flow slack.")

    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    log(f"wrote {args.report}")
    for failure in failures[:10]:
        log(f"FAIL: {failure}")
    if failures:
        log(f"FAIL: {len(failures)} endpoints without a flow slack")
        return 1
    log("PASS")
    return 0


def write_pins(args):
    for side, pin_path in zip(SIDES, (args.setup_pins, args.hold_pins)):
        signoff_path = timing_file(args.signoff_out, args.mode, side)
        slacks = read_signoff(signoff_path, side)
        worst = worst_endpoints(slacks, args.count)
        os.makedirs(os.path.dirname(os.path.abspath(pin_path)), exist_ok=True)
        with open(pin_path, "w") as pins:
            pins.writelines(f"{endpoint}\n" for endpoint, _ in worst)
        log(f"{side['check']}: {len(slacks)} endpoints in {signoff_path}, worst {len(worst)} "
            f"from {worst[0][1]:.4f} to {worst[-1][1]:.4f} ns written to {pin_path}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mode", default="func")
    parser.add_argument("--count", type=int, default=100)
    commands = parser.add_subparsers(dest="command", required=True)
    pins = commands.add_parser("pins", help="list sign-off's worst setup and hold endpoints")
    pins.add_argument("signoff_out")
    pins.add_argument("setup_pins")
    pins.add_argument("hold_pins")
    table = commands.add_parser("table", help="compare the flow's slacks with sign-off's")
    table.add_argument("signoff_out")
    table.add_argument("setup_flow")
    table.add_argument("hold_flow")
    table.add_argument("report")
    table.add_argument("--stage", default="the layout")
    args = parser.parse_args()
    if args.count < 1:
        parser.error("--count must be at least 1")

    try:
        return write_pins(args) if args.command == "pins" else compare(args)
    except InputError as error:
        log(f"ERROR: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
