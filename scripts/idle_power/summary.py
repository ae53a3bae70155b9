#!/usr/bin/env python3
"""Idle against virus standard-cell power by level, from the power runs' logs."""
import argparse
import json
import re
import sys

LIMIT = 0.15
MIN_ANNOTATED = 95.0
CORNERS = ("slow", "fast")
TESTS = ("workload", "idle")


class Unread(Exception):
    pass


def read_log(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unread(str(error))
    levels = {}
    for match in re.finditer(r"^POWER (\S+) (\d+) (\S+) (\S+) (\S+) (\S+)$", text, re.M):
        name, count, *values = match.groups()
        levels[name] = {"cells": int(count), "watts": [float(value) for value in values]}
    # A log with one partition's line removed fails here.
    if "top" not in levels or len(levels) != 5:
        raise Unread(f"{path}: expected the top and four partitions, found {sorted(levels)}")

    match = re.search(r"^GROUPS BEGIN$(.*?)^GROUPS END$", text, re.M | re.S)
    if not match:
        raise Unread(f"{path}: no power groups")
    groups = json.loads(match.group(1))
    cells = sum(groups[group]["total"] for group in ("Sequential", "Combinational", "Clock"))
    summed = sum(level["watts"][3] for level in levels.values())
    if abs(summed - cells) > 0.01 * cells:
        raise Unread(f"{path}: kit cells sum to {summed:.4g} W, the report's groups to {cells:.4g} W")

    # report_activity_annotation gives one row for each source of activity.
    rows = re.findall(r"^(vcd|unannotated|constant|clock|input|user|propagated|default)\s+(\d+)\s*$", text, re.M | re.I)
    if not rows:
        raise Unread(f"{path}: no activity annotation table")
    counts = {}
    for source, count in rows:
        counts[source.lower()] = counts.get(source.lower(), 0) + int(count)
    total = sum(counts.values())
    annotated = 100.0 * (total - counts.get("unannotated", 0) - counts.get("default", 0)) / total
    return levels, groups, annotated


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--window", nargs=3, action="append", default=[], metavar=("TEST", "FROM_NS", "TO_NS"))
    options = parser.parse_args()
    windows = {test: (float(start), float(end)) for test, start, end in options.window}

    status = 0
    lines = []
    for test in TESTS:
        if test in windows:
            start, end = windows[test]
            lines.append(f"{test} window: {start:g} to {end:g} ns ({end - start:g} cycles at 1.0 GHz)")
    lines.append("")
    lines.append(f"{'corner':<7}{'level':<12}{'cells':>7}{'idle mW':>10}{'virus mW':>10}{'ratio':>8}  result")
    for corner in CORNERS:
        found = {}
        try:
            for test in TESTS:
                found[test] = read_log(f"{options.out}/power_{test}_{corner}.log")
        except Unread as error:
            lines.append(f"{corner:<7}FAIL: {error}")
            status = 1
            continue
        for test in TESTS:
            annotated = found[test][2]
            if annotated < MIN_ANNOTATED:
                lines.append(f"{corner:<7}FAIL: {test} annotates {annotated:.1f}% of pins, below {MIN_ANNOTATED:g}%")
                status = 1

        idle_levels, virus_levels = found["idle"][0], found["workload"][0]
        parts = sorted(name for name in idle_levels if name != "top")
        rows = [(name, [name]) for name in ["top"] + parts]
        rows += [("partitions", parts), ("total", ["top"] + parts)]
        for label, names in rows:
            cells = sum(virus_levels[name]["cells"] for name in names)
            idle = 1e3 * sum(idle_levels[name]["watts"][3] for name in names)
            virus = 1e3 * sum(virus_levels[name]["watts"][3] for name in names)
            ratio = idle / virus if virus > 0 else float("inf")
            result = ""
            if label == "total":
                result = "PASS" if ratio < LIMIT else "FAIL"
                status |= result != "PASS"
            lines.append(f"{corner:<7}{label:<12}{cells:>7}{idle:>10.3f}{virus:>10.3f}{100 * ratio:>7.1f}%  {result}")
        leakage = 1e3 * sum(level["watts"][2] for level in idle_levels.values())
        lines.append(f"{corner:<7}{'leakage':<12}{'':>7}{leakage:>10.3f}{'':>10}{'':>8}  "
                     f"annotated {found['idle'][2]:.1f}% idle, {found['workload'][2]:.1f}% virus")

    lines.append(f"IDLE POWER {'PASS' if status == 0 else 'FAIL'} (limit {100 * LIMIT:g}% of virus power at each corner)")
    text = "\n".join(lines)
    print(text)
    with open(f"{options.out}/summary.txt", "w") as stream:
        stream.write(text + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
