#!/usr/bin/env python3
"""Toggle density and duty of every bit under one VCD scope, over the workload's load and idle windows."""

import argparse
import re
import sys

import numpy

parser = argparse.ArgumentParser()
parser.add_argument("vcd")
parser.add_argument("log", help="the run's log, with its FIGURE lines")
parser.add_argument("--scope", default="ttr_tb.dut")
parser.add_argument("--load", required=True, help="output table for the load window")
parser.add_argument("--idle", required=True, help="output table for the idle window")
parser.add_argument("--period-ns", type=float, default=0.941176)
arguments = parser.parse_args()

# windows
# The load window leaves out the queue filling at the start and the drain at
# the end. The idle window starts once the last register reads have crossed,
# and stops short of the printed end, which is rounded to 0.1 ns.
LOAD_MARGIN_NS = 500.0
IDLE_SETTLE_NS = 200.0
IDLE_END_NS = 20.0
SHORTEST_CYCLES = 500

figures = {}
for line in open(arguments.log):
    words = line.split()
    if len(words) == 3 and words[0] == "FIGURE":
        figures[words[1]] = float(words[2])
missing = [name for name in ("load_start_ns", "load_end_ns", "idle_start_ns", "idle_end_ns") if name not in figures]
if missing:
    sys.exit(f"FAIL: {arguments.log} lacks FIGURE {', '.join(missing)}")
windows = [
    ("load", figures["load_start_ns"] + LOAD_MARGIN_NS, figures["load_end_ns"] - LOAD_MARGIN_NS, arguments.load),
    ("idle", figures["idle_start_ns"] + IDLE_SETTLE_NS, figures["idle_end_ns"] - IDLE_END_NS, arguments.idle),
]
for name, start, end, _ in windows:
    cycles = (end - start) / arguments.period_ns
    if cycles < SHORTEST_CYCLES:
        sys.exit(f"FAIL: the {name} window is {cycles:.0f} core cycles, shorter than {SHORTEST_CYCLES}")
    print(f"{name} window {start:.1f} to {end:.1f} ns, {cycles:.0f} core cycles")
if windows[0][2] > windows[1][1]:
    sys.exit("FAIL: the load window overlaps the idle window")

# header
TIMESCALE = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
vcd = open(arguments.vcd, "rb")
scope = []
variables = {}          # code -> [(key, first index, last index, offset)]
words = {}              # unpacked array -> [(word, code, width, first index, last index)]
widths = {}
header = []
for raw in vcd:
    line = raw.decode()
    header.append(line)
    if "$enddefinitions" in line:
        break
text = " ".join(header)
match = re.search(r"\$timescale\s+(\d+)\s*(\w+)\s+\$end", text)
if not match:
    sys.exit("FAIL: no timescale in the VCD header")
ns_per_tick = int(match.group(1)) * TIMESCALE[match.group(2)]
prefix = arguments.scope.split(".")
for statement in re.findall(r"\$(scope|upscope|var)\b(.*?)\$end", text, re.S):
    kind, body = statement[0], statement[1].split()
    if kind == "scope":
        scope.append(body[1])
    elif kind == "upscope":
        scope.pop()
    elif scope[:len(prefix)] == prefix:
        width, code, name = int(body[1]), body[2], body[3]
        first = last = None
        if len(body) > 4:
            bounds = re.fullmatch(r"\[(-?\d+)(?::(-?\d+))?\]", body[4])
            if not bounds:
                sys.exit(f"FAIL: unread range {body[4]} of {name}")
            first = int(bounds.group(1))
            last = int(bounds.group(2)) if bounds.group(2) is not None else first
        key = ".".join(scope[len(prefix):] + [name])
        variables.setdefault(code, []).append((key, first, last, 0))
        if widths.setdefault(code, width) != width:
            sys.exit(f"FAIL: code {code} has two widths")
        word = re.fullmatch(r"(.*)\[(\d+)\]", key)
        if word and first is not None:
            words.setdefault(word.group(1), []).append((int(word.group(2)), code, width, first, last))
if not variables:
    sys.exit(f"FAIL: nothing under scope {arguments.scope}")

# Yosys names the flops of an unpacked array after its first word, with the
# bit counted across all words: delay_q[0][100] is bit 42 of delay_q[1] when
# a word is 58 bits wide.
for base, members in words.items():
    members.sort()
    if len(members) < 2 or [index for index, *_ in members] != list(range(len(members))):
        continue
    if any(width != members[0][2] or last != 0 or first != width - 1 for _, _, width, first, last in members):
        continue
    for index, code, width, first, last in members[1:]:
        variables[code].append((f"{base}[0]", first, last, index * width))

# value changes
# Each code keeps its bits most significant first, as the VCD writes them,
# with its toggle count and the time it has spent high in the open window.
value = {code: numpy.zeros(width, dtype=numpy.int8) for code, width in widths.items()}
toggles = {code: numpy.zeros(width, dtype=numpy.int64) for code, width in widths.items()}
high = {code: numpy.zeros(width, dtype=numpy.float64) for code, width in widths.items()}
changed_at = dict.fromkeys(widths, 0.0)
unknown_bits = 0
BITS = numpy.zeros(256, dtype=numpy.int8)
BITS[ord("1")] = 1
VALID = set(b"01xXzZ")

window = 0
inside = False
now = 0.0
results = []


def close_window(end):
    """Adds each code's high time up to the end of the window and writes out the window's table."""
    name, start, stop, path = windows[window]
    length = stop - start
    count = 0
    with open(path, "w") as table:
        table.write(f"# {name} window {start:.3f} {stop:.3f} ns from {arguments.vcd}\n")
        for code, bits in value.items():
            high[code] += bits * (end - changed_at[code])
            changed_at[code] = end
            density = toggles[code] / length
            duty = high[code] / length
            for key, first, last, offset in variables[code]:
                width = widths[code]
                if first is None:
                    indices = [None] if width == 1 else list(range(width - 1, -1, -1))
                else:
                    step = -1 if first >= last else 1
                    indices = list(range(first, last + step, step))
                if len(indices) != width:
                    sys.exit(f"FAIL: {key} has {width} bits and range {first}:{last}")
                for position, index in enumerate(indices):
                    row = f"{density[position]:.6g} {duty[position]:.6g}\n"
                    if index is None:
                        table.write(f"{key} {row}")
                    else:
                        table.write(f"{key}[{index + offset}] {row}")
                        # a one-bit vector is also known by its plain name
                        if width == 1:
                            table.write(f"{key} {row}")
                    count += 1
    results.append((name, count))


def open_window(start):
    for code in value:
        toggles[code][:] = 0
        high[code][:] = 0.0
        changed_at[code] = start


def advance(time):
    """Moves the clock to time, opening and closing windows on the way."""
    global window, inside, now
    while window < len(windows):
        name, start, stop, _ = windows[window]
        if inside and stop <= time:
            close_window(stop)
            window += 1
            inside = False
        elif not inside and start <= time:
            open_window(start)
            inside = True
        else:
            break
    now = time


def change(code, text):
    global unknown_bits
    bits = value[code]
    width = len(bits)
    if len(text) < width:
        pad = "0" if text[0] in "01" else text[0]
        text = pad * (width - len(text)) + text
    elif len(text) > width:
        sys.exit(f"FAIL: value {text} is wider than code {code}")
    raw = numpy.frombuffer(text.encode(), dtype=numpy.uint8)
    if not set(raw.tobytes()) <= VALID:
        sys.exit(f"FAIL: unread value {text} of code {code}")
    unknown_bits += int(numpy.count_nonzero((raw != ord("0")) & (raw != ord("1"))))
    new = BITS[raw]
    if inside:
        high[code] += bits * (now - changed_at[code])
        toggles[code] += bits != new
    changed_at[code] = now
    value[code] = new


for raw in vcd:
    line = raw.strip()
    if not line:
        continue
    head = line[:1]
    if head == b"#":
        advance(int(line[1:]) * ns_per_tick)
        if window == len(windows):
            break
    elif head in (b"b", b"B"):
        fields = line[1:].decode().split()
        if len(fields) != 2:
            sys.exit(f"FAIL: unread VCD line {line[:60]!r}")
        text, code = fields
        if code in value:
            change(code, text)
    elif head in (b"0", b"1", b"x", b"X", b"z", b"Z"):
        code = line[1:].decode()
        if code in value:
            change(code, line[:1].decode())
    elif head == b"$":
        continue
    elif head in (b"r", b"R"):
        continue
    else:
        sys.exit(f"FAIL: unread VCD line {line[:60]!r}")

if window < len(windows):
    sys.exit(f"FAIL: the VCD ends at {now:.1f} ns, inside or before the {windows[window][0]} window")
if unknown_bits:
    print(f"note: {unknown_bits} unknown bit values counted as 0")
for name, count in results:
    print(f"{name}: {count} rows from {len(widths)} signals under {arguments.scope}")
