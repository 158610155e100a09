#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a netlist or database; fails above the ceiling."""

import argparse
import collections
import re

import netlist

parser = argparse.ArgumentParser()
parser.add_argument("design", help="gate-level .v or .odb")
parser.add_argument("--ceiling", type=float, default=28.0, help="largest SLVT share in percent")
arguments = parser.parse_args()

design = netlist.read(arguments.design)
counts = collections.Counter()
for cell, _ in design.instances.values():
    flavour = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
    if flavour and not re.match(r"(TAPCELL|FILLER|DECAP)", cell):
        counts[flavour[1]] += 1

total = sum(counts.values())
if not total:
    raise SystemExit(f"{arguments.design}: no standard cells found")
for flavour in ("R", "L", "SL"):
    print(f"{flavour:3} {counts[flavour]:8d} {100.0 * counts[flavour] / total:6.1f}%")
share = 100.0 * counts["SL"] / total
verdict = "PASS" if share <= arguments.ceiling else "FAIL"
print(f"{verdict}: SLVT is {share:.1f}% of {total} cells (ceiling {arguments.ceiling:g}%)")
raise SystemExit(verdict != "PASS")
