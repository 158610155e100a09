#!/usr/bin/env python3
"""Share of core_clk flops whose clock passes through a clock gate; fails below the floor."""

import argparse
import re

import netlist

parser = argparse.ArgumentParser()
parser.add_argument("design", help="gate-level .v or .odb")
parser.add_argument("--clock", default="core_clk")
parser.add_argument("--floor", type=float, default=90.0, help="smallest gated share in percent")
arguments = parser.parse_args()

design = netlist.read(arguments.design)
FLOP = re.compile(r"(DFF|SDF)\w*_ASAP7_75t_")
GATE = re.compile(r"ICG\w*_ASAP7_75t_")
BUFFER = re.compile(r"(BUF|INV|HB|CKINV)\w*_ASAP7_75t_")


def trace(net):
    """The port at the root of a clock net, and whether a clock gate lies on the way."""
    gated, seen = False, set()
    while True:
        net = design.source(net)
        if net in seen:
            return None, gated
        seen.add(net)
        driver = design.driver(net)
        if driver is None:
            port = re.sub(r"\[\d+\]$", "", net)
            return (net if port in design.ports else None), gated
        cell, pins = design.instances[driver[0]]
        if GATE.match(cell):
            gated = True
            net = pins["CLK"][0]
        elif BUFFER.match(cell):
            net = pins["A"][0]
        else:
            return None, gated


flops = gated = 0
ungated = []
for name, (cell, pins) in sorted(design.instances.items()):
    if not FLOP.match(cell) or "CLK" not in pins:
        continue
    root, behind_gate = trace(pins["CLK"][0])
    if root != arguments.clock:
        continue
    flops += 1
    if behind_gate:
        gated += 1
    else:
        ungated.append(name)

if not flops:
    raise SystemExit(f"{arguments.design}: no flop is clocked from {arguments.clock}")
share = 100.0 * gated / flops
print(f"ungated {arguments.clock} flops ({len(ungated)}): {' '.join(ungated[:20])}{' ...' if len(ungated) > 20 else ''}")
verdict = "PASS" if share >= arguments.floor else "FAIL"
print(f"{verdict}: {gated} of {flops} {arguments.clock} flops are gated, {share:.1f}% (floor {arguments.floor:g}%)")
raise SystemExit(verdict != "PASS")
