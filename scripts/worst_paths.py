#!/usr/bin/env python3
"""Worst paths of a timing report, with what limits each."""

import re
import sys


def read_paths(text):
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        check = re.search(r"\((\w+) check against", block)
        path_type = re.search(r"Path Type: (\w+)", block).group(1)
        slack = re.search(r"(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block)
        if not slack:
            raise ValueError(f"no slack in the path from {start}")
        arrival_part, required_part = block.split("data arrival time", 1)
        lines = [line for line in arrival_part.splitlines() if re.search(r"\d\s+[\^v] ", line)]
        times = [float(re.search(r"(-?\d+\.\d+)\s+[\^v] ", line).group(1)) for line in lines]
        clock_lines = [i for i, line in enumerate(lines) if re.search(r"/\w*CLK\w* \(", line)]
        launch = times[clock_lines[0]] if clock_lines else 0.0
        data_cells = len(lines) - (clock_lines[0] + 1 if clock_lines else 0) - 1
        capture = None
        for line in required_part.splitlines():
            match = re.search(r"(-?\d+\.\d+)\s+[\^v] \S+/\w*CLK\w* \(", line)
            if match:
                capture = float(match.group(1))
        period = re.search(r"(\d+\.\d+)\s+\d+\.\d+\s+clock \S+ \((?:rise|fall) edge\)", required_part)
        period = float(period.group(1)) if period else 0.0
        capture_latency = (capture - period) if capture is not None else None
        paths.append({
            "start": start, "end": end, "check": check.group(1) if check else ("setup" if path_type == "max" else "hold"),
            "slack": float(slack.group(1)), "cells": data_cells, "launch": launch,
            "capture": capture_latency,
            "sram": start.startswith(("g_lane", "u_evbuf")) and "u_macro" in start,
        })
    return paths


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: worst_paths.py REPORT COUNT")
    paths = read_paths(open(sys.argv[1]).read())
    if not paths:
        sys.exit(f"worst_paths: no path in {sys.argv[1]}")
    paths.sort(key=lambda path: path["slack"])
    print("slack_ns  check     cells  launch_ns  capture_ns  start -> end")
    for path in paths[: int(sys.argv[2])]:
        capture = f"{path['capture']:.3f}" if path["capture"] is not None else "-"
        print(f"{path['slack']:8.3f}  {path['check']:8}  {path['cells']:5d}  {path['launch']:9.3f}  {capture:>10}  "
              f"{path['start']} -> {path['end']}{'  (SRAM read)' if path['sram'] else ''}")


if __name__ == "__main__":
    main()
