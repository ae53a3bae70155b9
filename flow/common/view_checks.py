#!/usr/bin/env python3
"""Merges the checks of flow/common/characterize.tcl into a timing view.

write_timing_model writes each input pin's setup and hold checks as one
scalar, without the level's derates, at an input slew of 0 ps. This script
replaces each such check by a table over the pin's input slew
(constrained_pin_transition) with the values that characterize.tcl measured
with the derates, and gives each of those input pins the table's largest
slew as its max_transition. A check that the table lacks, a table row that
no check takes, or an unparsed line stops the script with an error.

Usage: view_checks.py MODEL_LIB CHECKS_TXT OUT_LIB
"""
import os
import re
import sys

TEMPLATE = "rdv_check_slew"


def read_checks(path):
    checks = {}
    slews = []
    with open(path) as f:
        for line in f:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 6:
                sys.exit(f"view_checks: unparsed line in {path}: {line.rstrip()}")
            pin = fields[0].strip("{}")
            slew = float(fields[1])
            if slew not in slews:
                slews.append(slew)
            values = {}
            for key, text in zip(("setup_rise", "setup_fall", "hold_rise", "hold_fall"), fields[2:]):
                values[key] = None if text == "-" else float(text)
            checks.setdefault(pin, {})[slew] = values
    if len(slews) != 2:
        sys.exit(f"view_checks: {path} holds {len(slews)} slews, not 2")
    return checks, sorted(slews)


def main():
    model_path, checks_path, out_path = sys.argv[1:4]
    checks, slews = read_checks(checks_path)
    text = open(model_path).read()
    index = ", ".join(f"{s:g}" for s in slews)

    # The template goes after the library's units.
    anchor = re.search(r"\n(\s*)capacitive_load_unit[^\n]*\n", text)
    if not anchor:
        sys.exit("view_checks: no capacitive_load_unit in the model")
    indent = anchor.group(1)
    template = (f"{indent}lu_table_template({TEMPLATE}) {{\n"
                f"{indent}  variable_1 : constrained_pin_transition;\n"
                f"{indent}  index_1 (\"{index}\");\n"
                f"{indent}}}\n")
    text = text[:anchor.end()] + template + text[anchor.end():]

    used = set()
    replaced = 0

    def pin_block(match):
        nonlocal replaced
        name = match.group(2).strip('"').replace("\\", "")
        body = match.group(3)
        if "direction : input;" not in body or name not in checks:
            return match.group(0)
        row = checks[name]

        def arc(m):
            nonlocal replaced
            kind = {"setup_rising": "setup", "hold_rising": "hold"}.get(m.group(2))
            if kind is None:
                return m.group(0)

            def constraint(c):
                nonlocal replaced
                edge = c.group(2)
                key = f"{kind}_{edge}"
                values = [row.get(s, {}).get(key) for s in slews]
                if any(v is None for v in values):
                    sys.exit(f"view_checks: {name} has a {key} check in the model but none was measured")
                used.add((name, key))
                replaced += 1
                cells = ", ".join(f"{v:.3f}" for v in values)
                return (f"{c.group(1)}{edge}_constraint({TEMPLATE}) {{\n"
                        f"{c.group(1)}  values(\"{cells}\");\n{c.group(1)}}}")

            new, count = re.subn(r"([ \t]*)(rise|fall)_constraint\(scalar\)\s*\{\s*values\(\"[-\d.eE+]+\"\);\s*\}",
                                 constraint, m.group(0))
            if count != 2:
                sys.exit(f"view_checks: {name} {m.group(2)} has {count} scalar constraints, not 2")
            return new

        body = re.sub(r"(timing\(\)\s*\{[^{}]*?timing_type\s*:\s*(\w+);.*?\n\s*\}\n\s*\})", arc, body, flags=re.S)
        body = body.replace("direction : input;", f"direction : input;\n      max_transition : {slews[-1]:g};", 1)
        return match.group(1) + body + match.group(4)

    text = re.sub(r"(pin\s*\(\s*(\"?[^)\s]+\"?)\s*\)\s*\{)(.*?)(\n    \})", pin_block, text, flags=re.S)

    measured = {(p, k) for p, row in checks.items() for k in ("setup_rise", "setup_fall", "hold_rise", "hold_fall")
                if all(row.get(s, {}).get(k) is not None for s in slews)}
    unused = sorted(measured - used)
    if unused:
        sys.exit(f"view_checks: {len(unused)} measured checks have no arc in the model, first {unused[:5]}")
    header = f"/* Checks merged by flow/common/view_checks.py from {os.path.basename(checks_path)}: {replaced} tables. */\n"
    with open(out_path, "w") as f:
        f.write(header + text)
    print(f"view_checks: {replaced} checks tabled at input slews {index} ps")


if __name__ == "__main__":
    main()
