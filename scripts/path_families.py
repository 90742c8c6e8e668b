#!/usr/bin/env python3
# ==============================================================================
# path_families.py
# Setup endpoints of a sign-off timing run by path family
# ==============================================================================

"""path_families.py TIMING_DIR [MARGIN_NS]

Reads the slack lines of sta.tsv for func and bist at the slow corner and
prints, for each family, the endpoints that fail, the worst slack, and the
endpoints under the margin (default 0.3 ns). Each endpoint counts once, in
the family of its worst path. A second table gives the worst setup and hold
slack into the SRAMs' pins and from their DOUT pins, at both corners.
"""

import pathlib
import sys

MODES = ("func", "bist")
CORNER = "slow_1p08V_125C"
CORNERS = ("slow_1p08V_125C", "fast_1p32V_m40C")


def family(start, end):
    if "/u_macro/" in start:
        return "sram_read"
    if "u_core/u_bank" in start and "u_core/u_bank" in end:
        return "compare_add"
    if "u_core/u_norm/" in start or "u_core/u_norm/" in end:
        return "divider"
    parts = end.split("/")
    return "other " + "/".join(parts[:2]) if len(parts) > 2 else "other top"


def endpoints(path):
    worst = {}
    lines = 0
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1:3] != ["max", "setup"]:
            continue
        if len(fields) < 7:
            raise ValueError(f"{path}: short slack line: {line}")
        slack = float(fields[4])
        end, start = fields[5], fields[6]
        lines += 1
        if end not in worst or slack < worst[end][0]:
            worst[end] = (slack, start)
    if lines == 0:
        raise ValueError(f"{path}: no setup slack lines")
    return worst


def slack_lines(path):
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and len(fields) >= 7 and fields[2] in ("setup", "hold"):
            yield fields[2], float(fields[4]), fields[5], fields[6]


def sram_table(folder):
    print()
    print(f"{'mode':5} {'corner':16} {'paths':12} {'setup_ns':>9} {'hold_ns':>9}")
    for mode in MODES:
        for corner in CORNERS:
            tsv = folder / mode / corner / "sta.tsv"
            if not tsv.is_file():
                sys.exit(f"path_families.py: {tsv} is missing")
            worst = {}
            for check, slack, end, start in slack_lines(tsv):
                if "/u_macro/" in end:
                    group = "sram_inputs"
                elif "/u_macro/" in start:
                    group = "sram_dout"
                else:
                    continue
                key = (group, check)
                worst[key] = min(worst.get(key, slack), slack)
            for group in ("sram_inputs", "sram_dout"):
                setup, hold = worst.get((group, "setup")), worst.get((group, "hold"))
                if setup is None or hold is None:
                    sys.exit(f"path_families.py: no setup or hold lines of {group} in {tsv}")
                print(f"{mode:5} {corner:16} {group:12} {setup:9.3f} {hold:9.3f}")


def main(arguments):
    if not arguments:
        sys.exit(__doc__)
    folder = pathlib.Path(arguments[0])
    margin = float(arguments[1]) if len(arguments) > 1 else 0.3
    print(f"{'mode':5} {'family':24} {'failing':>7} {'worst_ns':>9} {'under_' + str(margin):>9}  worst path")
    for mode in MODES:
        tsv = folder / mode / CORNER / "sta.tsv"
        if not tsv.is_file():
            sys.exit(f"path_families.py: {tsv} is missing")
        families = {}
        for end, (slack, start) in endpoints(tsv).items():
            name = family(start, end)
            entry = families.setdefault(name, [0, None, 0, ""])
            entry[0] += slack < 0
            entry[2] += slack < margin
            if entry[1] is None or slack < entry[1]:
                entry[1] = slack
                entry[3] = f"{start} -> {end}"
        for name, (failing, worst, under, path) in sorted(families.items(), key=lambda item: item[1][1]):
            if under == 0:
                continue
            print(f"{mode:5} {name:24} {failing:7d} {worst:9.3f} {under:9d}  {path}")
    sram_table(folder)


if __name__ == "__main__":
    main(sys.argv[1:])
