#!/usr/bin/env python3
"""SLVT share of each level"""

import argparse
import re
import sys
from pathlib import Path

LIMIT_PCT = 25.0
CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}


def netlist_masters(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", path.read_text(), flags=re.S)
    masters = []
    for statement in text.split(";"):
        words = statement.split(None, 2)
        if len(words) >= 2 and words[0] not in KEYWORDS and re.match(r"[A-Za-z_]", words[0]):
            masters.append(words[0])
    return masters


def def_masters(path):
    masters = []
    inside = False
    for line in path.read_text().splitlines():
        line = line.strip()
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.startswith("-"):
            masters.append(line.split()[2])
    if not inside:
        raise ValueError("no COMPONENTS section")
    return masters


def find_input(level, stage, overrides):
    if level in overrides:
        return Path(overrides[level])
    for suffix in (".v", ".def"):
        path = Path("build") / level / f"{stage}{suffix}"
        if path.exists():
            return path
    raise FileNotFoundError(f"no build/{level}/{stage}.v or .def")


def count(path):
    masters = def_masters(path) if path.suffix == ".def" else netlist_masters(path)
    flavours = {"L": 0, "R": 0, "SL": 0}
    physical = 0
    other = 0
    for master in masters:
        match = CELL.match(master)
        if not match:
            other += 1
        elif master.startswith(PHYSICAL):
            physical += 1
        else:
            flavours[match.group(2)] += 1
    return flavours, physical, other


def main():
    parser = argparse.ArgumentParser(description="SLVT share of each level's standard cells")
    parser.add_argument("levels", nargs="+")
    parser.add_argument("--stage", default="6_final")
    parser.add_argument("--file", action="append", default=[], metavar="LEVEL=PATH")
    arguments = parser.parse_args()
    overrides = dict(item.split("=", 1) for item in arguments.file)

    print(f"slvt: standard cells without tap, fill and decap; macros and partitions left out; limit {LIMIT_PCT:.0f}%")
    failed = False
    for level in arguments.levels:
        try:
            path = find_input(level, arguments.stage, overrides)
            flavours, physical, other = count(path)
        except (OSError, ValueError, IndexError) as error:
            print(f"slvt: {level}: cannot count: {error}")
            failed = True
            continue

        total = sum(flavours.values())
        if total == 0:
            print(f"slvt: {level}: no standard cells in {path}")
            failed = True
            continue
        share = 100.0 * flavours["SL"] / total
        verdict = "ok" if share <= LIMIT_PCT else "over the limit"
        print(f"slvt: {level}: {path}")
        print(f"slvt: {level}: {total} cells, LVT {flavours['L']}, RVT {flavours['R']}, SLVT {flavours['SL']}"
              f" ({physical} physical and {other} other instances left out)")
        print(f"slvt: {level}: SLVT share {share:.1f}% {verdict}")
        failed |= share > LIMIT_PCT

    print("slvt: FAIL" if failed else "slvt: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
