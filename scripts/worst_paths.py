#!/usr/bin/env python3
"""Tabulates the worst paths that scripts/worst_paths.tcl wrote as JSON."""

import argparse
import json
import re
import sys

PS = 1e12


def distance(points):
    placed = [point for point in points if "x" in point and "y" in point]
    if len(placed) < 2:
        return 0.0
    first, last = placed[0], placed[-1]
    return (abs(last["x"] - first["x"]) + abs(last["y"] - first["y"])) * 1e6


def summarize(check):
    # A port has no clock path on its side of the path.
    source_clock = check.get("source_clock_path", [])
    target_clock = check.get("target_clock_path", [])
    data = check["source_path"]
    if not data:
        raise ValueError(f"path to {check['endpoint']} has no data points")
    launch = source_clock[-1]["arrival"] * PS if source_clock else 0.0
    capture = target_clock[-1]["arrival"] * PS if target_clock else 0.0
    cells = {point["instance"] for point in data if point.get("instance")}
    return {
        "slack": check["slack"] * PS,
        "start": check["startpoint"],
        "end": check["endpoint"],
        "launch": launch,
        "capture": capture,
        "crpr": check.get("crpr", 0.0) * PS,
        # what the clocks give the path, pessimism removal included
        "clock": capture - launch + check.get("crpr", 0.0) * PS,
        "data": check["data_arrival_time"] * PS - launch,
        "cells": len(cells),
        "span": distance(data),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("json_file")
    parser.add_argument("--count", type=int, default=10)
    args = parser.parse_args()

    with open(args.json_file) as source:
        text = source.read()
    start = text.find('{"checks"')
    if start < 0:
        print(f"FAIL {args.json_file}: no checks in the report")
        return 1
    checks = json.loads(text[start:])["checks"]
    if len(checks) < args.count:
        print(f"FAIL {args.json_file}: {len(checks)} paths, {args.count} asked for")
        return 1

    print(f"{'rank':>4} {'slack':>7} {'launch':>7} {'capture':>7} {'crpr':>5} {'clock':>6} {'data':>7} {'cells':>5} {'span':>6}  start -> end")
    for rank, check in enumerate(checks[: args.count], 1):
        row = summarize(check)
        name = lambda pin: re.sub(r"\$_[A-Z0-9_]+_", "", pin)
        print(f"{rank:>4} {row['slack']:7.1f} {row['launch']:7.1f} {row['capture']:7.1f} {row['crpr']:5.1f} {row['clock']:6.1f} "
              f"{row['data']:7.1f} {row['cells']:5d} {row['span']:6.1f}  {name(row['start'])} -> {name(row['end'])}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
