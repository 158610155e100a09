#!/usr/bin/env python3
"""Reserved M6 and M7 tracks in a LEF abstract: open, with what is used on those layers obstructed."""

import argparse
import bisect
import json
import re

parser = argparse.ArgumentParser()
parser.add_argument("lef", help="abstract LEF of the block")
parser.add_argument("tracks", help="reserved tracks (JSON) written by flow/handoff.tcl")
parser.add_argument("--macro", default="ttr")
arguments = parser.parse_args()

with open(arguments.tracks) as stream:
    reserved = json.load(stream)
units = reserved["units"]
layers = reserved["layers"]
for name, layer in layers.items():
    if not layer["tracks"]:
        raise SystemExit(f"FAIL: no reserved {name} tracks in {arguments.tracks}")
    layer["tracks"].sort()

# Each statement of the macro is read. A line that is none of these stops
# the check, because a shape it cannot place could sit on a track.
number = r"(-?\d+(?:\.\d+)?)"
rect_line = re.compile(rf"RECT\s+(?:MASK\s+\d+\s+)?{number}\s+{number}\s+{number}\s+{number}\s*;")
other_line = re.compile(
    r"(FOREIGN|CLASS|ORIGIN|SIZE|SYMMETRY|SITE|DIRECTION|USE|SHAPE|ANTENNA\w*)\b.*;"
)

units_found = False
macro_found = False
section = None
layer_name = None
shapes = []
with open(arguments.lef) as stream:
    for line_number, line in enumerate(stream, 1):
        text = line.split("#", 1)[0].strip()
        if not macro_found:
            match = re.fullmatch(r"DATABASE MICRONS (\d+) ;", text)
            if match:
                if int(match[1]) != units:
                    raise SystemExit(f"FAIL: {arguments.lef} has {match[1]} units per micron, the tracks {units}")
                units_found = True
            if text == f"MACRO {arguments.macro}":
                if not units_found:
                    raise SystemExit(f"FAIL: {arguments.lef} gives no DATABASE MICRONS before the macro")
                macro_found = True
            continue
        if not text:
            continue
        if text == f"END {arguments.macro}":
            break
        if match := rect_line.fullmatch(text):
            if layer_name is None or section is None:
                raise SystemExit(f"FAIL: {arguments.lef}:{line_number}: RECT outside a layer")
            if layer_name in layers:
                box = [round(float(value) * units) for value in match.groups()]
                shapes.append((section, layer_name, box, line_number))
        elif text == "OBS":
            section, layer_name = "OBS", None
        elif text.startswith("PIN "):
            section, layer_name = "PIN", None
        elif text in ("PORT", "END") or text.startswith("END "):
            layer_name = None
        elif match := re.fullmatch(r"LAYER (\S+)(?: .*)? ;", text):
            layer_name = match[1]
        elif other_line.fullmatch(text):
            continue
        else:
            raise SystemExit(f"FAIL: {arguments.lef}:{line_number}: unread statement '{text}'")
    else:
        raise SystemExit(f"FAIL: {arguments.lef} has no complete MACRO {arguments.macro}")

# clearance from each reserved track
# A wire on a reserved track keeps the layer's minimum spacing from every
# shape of the block, so a shape fails once it comes nearer than that.
hits = []
obstructed = {name: 0 for name in layers}
for section, name, (x1, y1, x2, y2), line_number in shapes:
    layer = layers[name]
    if section == "OBS":
        obstructed[name] += 1
    low, high = (y1, y2) if layer["direction"] == "HORIZONTAL" else (x1, x2)
    keep_out = layer["width"] // 2 + layer["spacing"]
    tracks = layer["tracks"]
    index = bisect.bisect_right(tracks, low - keep_out)
    if index < len(tracks) and tracks[index] < high + keep_out:
        hits.append((name, section, tracks[index], line_number))

failed = False
for name, section, track, line_number in hits[:20]:
    print(f"FAIL: {section} shape on {name} at line {line_number} lies on or within spacing of the reserved track at {track / units:g} um")
if len(hits) > 20:
    print(f"FAIL: {len(hits)} shapes on reserved tracks in all")
failed = bool(hits)
for name, count in obstructed.items():
    if count == 0:
        print(f"FAIL: no OBS on {name}, so the metal used there is not obstructed")
        failed = True
if not failed:
    summary = ", ".join(f"{len(layers[name]['tracks'])} {name}" for name in layers)
    shape_count = sum(obstructed.values())
    print(f"PASS: {summary} reserved tracks open, {shape_count} OBS rectangles on {' and '.join(layers)} clear of them")
raise SystemExit(failed)
