# Rivanna-TTR

Rivanna-TTR is the Geneve tunnel termination resolver of the gateway, one per
400GbE port. It takes the first 128 bytes of each packet as two 512-bit
AXI4-Stream beats, finds the outer IPv4 or IPv6 header and the Geneve
header, walks up to four options against a 256-entry option-class table held
in four SRAM copies, builds a 192-bit key and looks it up in a two-way cuckoo
table of 2 x 512 entries on eight 256x128 SRAMs. Every packet leaves one
128-bit descriptor, in order, at one packet every two cycles of the
1.0625 GHz core clock. Software reaches the tables, the local-VTEP table and
the counters over AHB-Lite on a 500 MHz fabric clock. It is one flat ASAP7
block of about 61,000 placed cells and twelve SRAM macros.

![placed layout](doc/placed.png)

The picture is the placed database of run 03, drawn by `make picture`:
standard cells in blue, the SRAM macros in red. The stream enters on the
west, the tunnel table fills the east half, and the channels between the
macro pairs carry the compare logic.

**Status.** Not signed off. The design is built and placed at full size;
the clock tree, routing, GDS and the whole sign-off run are not done yet.
Figures come from the runs that each row names: run 02 (RTL 9a82a12, flow
5449adc), run 03 (RTL 67f57bb, flow 5449adc), run 04 (RTL 8691854, flow
dc3e37d) and the bench at 8691854.

| target | limit | measured | from |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, OCV, 28 ps uncertainty | 941.176 ps, WNS >= 0 | WNS -62.3 ps, TNS -3.6 ns at placement, ideal clocks (estimate); -35.2 and -86.2 ps in runs 02 and 03 | run 04 |
| fabric clock, 60 ps uncertainty | 2 ns | WNS +243 ps at placement (estimate) | run 04 |
| hold at SS and FF | met | not run (no clock tree) | - |
| packet rate | 531 Mpps | 531.25 Mpps | bench `workload`, 8691854 |
| last header beat to `desc_valid` | 26 cycles | 21 (20 for two-beat packets) | bench `workload`, 8691854 |
| outline | 1.4:1 at 46% | 261.8 x 187.1 um core, 1.399, 45.98% | run 02 floorplan |
| pin edges, macro orientation, chains | plan | held by `flow/check_floorplan.tcl` | CI |
| signal layers | M1 to M7 | M2 to M7 in global routing, no overflow | run 02 |
| static IR drop per rail | 2.5% | 0.83% by hand calculation, not measured | `doc/floorplan.rst` |
| SLVT share | 28% of cells | 4.4% of placed cells (`scripts/slvt_share.py`) | run 02 |
| idle power / full load | 15% | not measured | - |
| core flops behind clock gates | 90% | 99.3% (15,281 of 15,384, `scripts/gated_share.py`) | run 02 |
| three manufacturability rules after the last ECO | held | reserved tracks and padding in place from the floorplan; no routed database yet | - |

Closed so far: the packet rate, the latency bound, the outline, the SLVT
and gated-flop shares, the fabric clock at placement, and the testbench
with coverage and mutants through `signoff`. The block is one flat level, so
flat timing across a hierarchy does not apply.

## What is open

- Clock tree, routing, fill, GDS, the LEF abstract and the other hand-off
  views. The flow stops at placement with global routing.
- The whole `signoff run` and `make signoff`. Each check that needs the
  routed database stands in `signoff/pending`.
- Placed setup misses the target of -47 ps: `desc_ready` into the 128
  descriptor queue head flops is at -62.3 ps in run 04 (-35 and -86 ps in
  runs 02 and 03). The AHB read data paths were fixed in RTL and now have
  +243 ps (`runs/04-late-inputs.rst`).
- Own scripts still to write: rule report on the routed layout, idle power
  against full load, clock skew and insertion delay, scan shift simulation,
  clock-path slew. The four-state Icarus reset check is written but cannot
  run yet, because Icarus 13 cannot elaborate two RTL loops
  (`doc/verification.rst`).
- Mutant survivors (8691854): 4 of 30 overall, 1 of 20 in control logic,
  with the reasons in `doc/verification.rst`.
- The cell count is 22% above the planned 50,000 at the smallest accepted
  walk depth (`runs/01-walk-depth.rst`).
- CI takes about 45 minutes, not 20, because placement and global routing
  of the full block take about 28 minutes on 8 threads (run 03).

## Layout of the repository

| path | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `ttr.sv` is the top |
| `tb/` | reference model and self-checking testbench |
| `flow/` | Yosys and OpenROAD scripts per stage, constraints in `flow/constraints/` |
| `scripts/` | own checks (SLVT share, gated flops, SDC) |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, floorplan and grid, review, verification |
| `runs/` | run table and records |

## Use

Tools: OpenROAD, Yosys with `read_slang`, Verilator, Python 3, the ASAP7
platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`, and the
sign-off command `signoff`. Only SIGNOFF PASS from `signoff` counts as signed
off.

```
make            # synthesis, floorplan, grid, placement into build/ttr/
make bench      # testbench runs through signoff
make ci         # the CI steps; the test command of this repository
```

`build/` may be a link to a folder elsewhere. Every stage reruns when the
content of its inputs changes.
