import re
import sys

LIMIT = 32.0                     # SLVT percent of standard cells, each level
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri",
            "parameter", "localparam"}


def count(path, macros):
    """Cells of each flavour in a flat netlist, with the macros and any cell of no known kind."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", "", open(path).read(), flags=re.S)
    flavours = dict.fromkeys(FLAVOURS.values(), 0)
    placed_macros, unknown = {}, {}
    for statement in text.split(";"):
        words = statement.split()
        # The first word of an instance is its cell. A module header may follow an endmodule.
        if len(words) < 2 or words[0] in KEYWORDS or "module" in words:
            continue
        cell = words[0]
        found = re.fullmatch(r"\S+_ASAP7_75t_(SL|L|R|SRAM)", cell)
        if found:
            # Taps, fillers and decaps hold no logic.
            if not re.match(r"(TAPCELL|FILLER|DECAP)", cell):
                flavours[FLAVOURS[found.group(1)]] += 1
        elif any(re.fullmatch(pattern, cell) for pattern in macros):
            placed_macros[cell] = placed_macros.get(cell, 0) + 1
        else:
            unknown[cell] = unknown.get(cell, 0) + 1
    return flavours, placed_macros, unknown


def main():
    if len(sys.argv) < 2:
        print("usage: vt_share.py LEVEL=NETLIST.v ...\nVT SHARE FAIL")
        return 1
    failures = []
    print(f"{'Level':<10} {'Cells':>7} " + " ".join(f"{name:>13}" for name in FLAVOURS.values()) + "  Macros")
    for argument in sys.argv[1:]:
        level, _, path = argument.partition("=")
        try:
            flavours, macros, unknown = count(path, [r"fakeram_\w+", r"rdv_part"])
        except OSError as error:
            failures.append(f"{level}: {error}")
            continue
        cells = sum(flavours.values())
        shares = {name: 100.0 * number / cells if cells else 0.0 for name, number in flavours.items()}
        print(f"{level:<10} {cells:>7} " + " ".join(f"{flavours[name]:>6} {shares[name]:5.1f}%" for name in FLAVOURS.values())
              + "  " + ", ".join(f"{number} {name}" for name, number in sorted(macros.items())))
        if not cells:
            failures.append(f"{level}: no standard cell found in {path}")
        if unknown:
            failures.append(f"{level}: cells of no known kind: " + ", ".join(f"{number} {name}" for name, number in sorted(unknown.items())))
        if shares["SLVT"] > LIMIT:
            failures.append(f"{level}: SLVT {shares['SLVT']:.1f}% of standard cells, above {LIMIT:.0f}%")
    print(f"Limit: SLVT at most {LIMIT:.0f}% of the standard cells at each level; taps, fillers and decaps are not counted.")
    for failure in failures:
        print(failure)
    print("VT SHARE FAIL" if failures else "VT SHARE PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
