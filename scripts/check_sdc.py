#!/usr/bin/env python3
"""Reads each mode's SDC on a netlist or database in OpenROAD; fails on names that match nothing or on check_setup findings."""

import argparse
import json
import re
import subprocess
import tempfile
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("design", help="gate-level .v or .odb")
parser.add_argument("modes", nargs="+", help="func, shift")
parser.add_argument("--unstitched", action="store_true", help="allow scan pins that nothing drives yet")
parser.add_argument("--log", help="keep OpenROAD's log here")
arguments = parser.parse_args()

design = Path(arguments.design)
if not design.exists():
    raise SystemExit(f"{design}: no such file")
if design.suffix == ".v":
    load = f"read_verilog {{{design}}}\nlink_design ttr"
elif design.suffix == ".odb":
    load = f"read_db {{{design}}}"
else:
    raise SystemExit(f"{design}: give a .v netlist or an .odb database")

# Resets are bounded by set_max_delay alone, which sign-off accepts in place of an input delay.
described = json.loads(Path("design.json").read_text())
resets = {entry["port"] for entry in [described.get("reset")] + described.get("more_resets", []) if entry}

failures = []
for mode in arguments.modes:
    script = f"""
source flow/setup.tcl
{load}
puts "SDC BEGIN"
if {{[catch {{read_mode_sdc {mode}}} message]}} {{
  puts "SDC ERROR: $message"
  exit 1
}}
puts "SDC END"
check_setup -verbose
puts "CHECK END"
"""
    with tempfile.TemporaryDirectory() as folder:
        path = Path(folder) / "check.tcl"
        path.write_text(script)
        run = subprocess.run(["openroad", "-exit", "-no_init", str(path)], capture_output=True, text=True)
    log = run.stdout + run.stderr
    if arguments.log:
        Path(arguments.log).with_suffix(f".{mode}.log").write_text(log)
    if run.returncode or "CHECK END" not in log:
        failures.append(f"{mode}: OpenROAD stopped ({run.returncode}): {log.strip().splitlines()[-1:]}")
        continue

    sdc = log[log.index("SDC BEGIN"):log.index("SDC END")]
    for line in sdc.splitlines():
        if re.search(r"(WARNING|ERROR) STA-\d+", line) or line.startswith(("Warning", "Error")):
            failures.append(f"{mode}: {line.strip()}")

    findings = log[log.index("SDC END"):log.index("CHECK END")].splitlines()[1:]
    heading, names = None, []
    for line in findings + ["END"]:
        if line.startswith("  ") and heading:
            names.append(line.strip())
            continue
        if heading:
            allowed = set()
            if "missing set_input_delay" in heading:
                allowed = resets
            if "unconstrained endpoints" in heading and arguments.unstitched:
                allowed = {name for name in names if re.search(r"/(SI|SE)$", name)}
            left = [name for name in names if name not in allowed]
            if left:
                failures.append(f"{mode}: {heading.strip()} {' '.join(left[:10])}")
            else:
                print(f"{mode}: accepted: {heading.strip()} {' '.join(names)}")
        heading, names = (line, []) if line.startswith("Warning") else (None, [])
        if line.strip() and not line.startswith(("Warning", "END")):
            failures.append(f"{mode}: {line.strip()}")
    print(f"{mode}: read and checked on {design}")

for failure in failures:
    print(f"FAIL {failure}")
print(f"{'FAIL' if failures else 'PASS'}: {len(failures)} constraint findings in {', '.join(arguments.modes)}")
raise SystemExit(bool(failures))
