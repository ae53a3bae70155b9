#!/usr/bin/env python3
"""Static IR drop of both levels at 1.25 times the power-virus load, from sign-off reports."""
import argparse
import json
import re
import sys

SCALE = 1.25
LIMIT_PCT = 3.0
RAILS = ("VDD", "VSS")
LEVELS = (("partition", "rdv_part"), ("top", "rdv_top"))


class Missing(Exception):
    pass


def rail_drops(path, design):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise Missing(f"{path}: {error}")
    if report.get("name") != design:
        raise Missing(f"{path}: report of {report.get('name')!r}, expected {design}")
    # The report of a bench-only run has no ir check, and fails here.
    check = report.get("checks", {}).get("ir")
    if not check:
        reason = "was not run" if "ir" in report.get("not_run", []) else "is not in the report"
        raise Missing(f"{path}: the ir check {reason}")
    figure = check.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if figure is None:
        raise Missing(f"{path}: no ir_drop_pct figure (ir check {check.get('status')})")

    # Each rail is an item 'drop/NET' whose text starts with the drop in percent.
    drops = {}
    for item in check.get("items", []):
        match = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"\s*([-+0-9.eE]+)\s*%", item.get("text", ""))
        if not value:
            raise Missing(f"{path}: {item['name']} has no drop: {item.get('text')!r}")
        drops[match.group(1)] = float(value.group(1))
    absent = [rail for rail in RAILS if rail not in drops]
    if absent:
        raise Missing(f"{path}: no drop for {', '.join(absent)}")
    if abs(max(drops.values()) - figure) > 1e-3 * max(figure, 1e-9) + 1e-6:
        raise Missing(f"{path}: ir_drop_pct {figure} is not the worst rail {max(drops.values())}")
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", nargs=3, action="append", required=True, metavar=("NAME", "PART_REPORT", "TOP_REPORT"),
                        help="a corner's name and the sign-off report.json of the partition and of the top")
    parser.add_argument("--out", help="summary file")
    options = parser.parse_args()

    lines = [f"{'case':<8} {'rail':<5} {'partition':>10} {'top':>8} {'sum':>8} {'x1.25':>8} {'limit':>6}  result"]
    status = 0
    for name, *paths in options.case:
        try:
            drops = {level: rail_drops(path, design) for (level, design), path in zip(LEVELS, paths)}
        except Missing as error:
            lines.append(f"{name:<8} FAIL: {error}")
            status = 1
            continue
        for rail in RAILS:
            part, top = drops["partition"][rail], drops["top"][rail]
            scaled = SCALE * (part + top)
            verdict = "PASS" if scaled <= LIMIT_PCT else "FAIL"
            status |= verdict != "PASS"
            lines.append(f"{name:<8} {rail:<5} {part:>9.3f}% {top:>7.3f}% {part + top:>7.3f}% {scaled:>7.3f}% "
                         f"{LIMIT_PCT:>5.1f}%  {verdict}")

    lines.append(f"IR SCALE {'PASS' if status == 0 else 'FAIL'}")
    text = "\n".join(lines)
    print(text)
    if options.out:
        with open(options.out, "w") as stream:
            stream.write(text + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
