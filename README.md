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
block of about 61,000 cells and twelve SRAM macros.

![routed layout](doc/layout.png)

The picture is the routed database of run 07 before fill, drawn by
`make picture-routed`: standard cells in blue, the SRAM macros in red. The
stream enters on the west, the tunnel table fills the east half, and the
channels between the macro pairs carry the compare logic.

**Status.** Not signed off. Run 07 rebuilt the frozen RTL (526f14e) from a
clean clone of flow commit 9d4e7e2 through routing, the ECO, fill and GDS,
and `signoff run --record` ran whole on the result in both modes and at
every corner. It ended SIGNOFF OPEN: 21 checks passed, and routing, LVS,
parasitics, setup slack, clocks and slew are open, each with its figure in
`signoff/pending` and below (`runs/07-port-buffers-and-leaves.rst`).
`make signoff` itself stopped at the hand-off views, because the ECO left
three nets unrouted and the extraction for the hand-off refuses such a
database, so the sign-off command and the own checks were run by hand on
the same database, and the hand-off views of run 07 were not written.
The flow has been changed since run 07 (the ECO reroutes nets left without
wires, global route ends with a second setup pass, the idle-power script
maps the renamed registers), and those stages have not been run again.
The figures come from run 07 unless the row names another source.

| target | limit | measured | from |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, OCV, 28 ps uncertainty | 941.176 ps, WNS >= 0 | setup -12.9 ps at SS (21 endpoints, 0.136 ns in all), on the descriptor queue's write enable | run 07 sign-off |
| hold at SS and FF, both modes | met | met at every corner in `func` and `shift` | run 07 sign-off |
| fabric clock, 60 ps uncertainty | 2 ns | met | run 07 sign-off |
| scan shift at 100 MHz | met | setup and hold met; all 16 chains shift correctly in simulation | run 07 sign-off, `scripts/scan_shift.sh` |
| packet rate | 531 Mpps | 531.25 Mpps | bench `workload` at 526f14e |
| last header beat to `desc_valid` | 26 cycles | 21 (20 for two-beat packets) | bench `workload` at 526f14e |
| outline | 1.4:1 at 46% | 262.224 x 187.110 um core, 1.401, 46.02% | run 05 floorplan |
| pin edges, macro orientation, chains | plan | all 25 floorplan and scan checks pass | run 07, `flow/check_floorplan.tcl` |
| signal layers | M1 to M7 | M2 to M7 | run 07 sign-off |
| static IR drop per rail | 2.5% | 0.85% on VDD, 1.34% on VSS, with the specification's macro powers (estimate: typical-only SRAM views) | run 07 sign-off |
| SLVT share | 28% of cells | 4.4% of 66,224 cells | run 07, `scripts/slvt_share.py` |
| idle power / full load | 15% | 3.6% (1.401 of 39.442 mW, standard cells, SS) | run 07 database, `scripts/idle_power.sh` at the current commit |
| core flops behind clock gates | 90% | 99.3% (15,283 of 15,386) | run 07, `scripts/gated_share.py` |
| three manufacturability rules after the last ECO | held | padding and reserved tracks held; 64 clock trunk segments below M6 | run 07, `scripts/check_rules.tcl` |
| DRC, LVS, routing | clean | kit DRC clean; 7 router markers (shorts on M2) and 3 open nets after the ECO | run 07 sign-off |
| no control output unknown after reset | met | met in Icarus from an all-unknown start | `scripts/reset_x_check.sh`, run 07 |

The block is one flat level, so flat timing across a hierarchy does not
apply.

## RTL freeze

The RTL is frozen at commit 526f14e. Synthesis of that commit gives 61,071
cells. The floorplan derived from it at 46% starting utilization
(standard-cell area of the scan-inserted netlist plus the twelve macros,
over the core) has a core of 262.224 x 187.110 um (49,065 um2, aspect
1.401) and a die of 279.504 x 204.390 um (57,128 um2). From here on an RTL
change needs a reason from a report, a review or a failing test.

## What is open

Closed: the function (bench, coverage, 27 of 30 and 19 of 20 mutants,
gate-level runs on the synthesized and final netlists, equivalence, the
RTL comparison, structure, crossings), the packet rate and latency, the
outline, placement, macros, grid, DRC, power and static IR drop, the
constraints and exceptions, hold in every mode, the SLVT and gated shares,
idle power, scan shift and the four-state reset check. CI passed 15 of 15
steps through `.ci/run` in a clean clone of 4fbb6f0 in 24 minutes.

Open, each with its figure in `signoff/pending`:

- Setup: -12.9 ps on the descriptor queue's write enable, where repair
  used HB1xp67 delay cells as slew buffers. The delay cells are not yet
  kept out of `repair_design` and setup repair.
- Slew: 108 pins over the 320 ps limit at SS. 18 are inputs of leaf
  buffers, worst 651 ps, nearly all on one trunk net
  (`clknet_3_5_0_gated_clk`), and 90 are signal pins, most within 35 ps of
  the limit. Splitting wide leaves added BUFx16f copies to trunk nets that
  were already long (17 leaf buffers up to 90 um from their driver), and
  the trunk nets were not repaired after the split. The copies should be
  sized to their half of the sinks and the trunk nets repaired after the
  split.
- Routing and LVS: 7 router markers, all shorts on M2 (LVS finds 5 shorts
  among them), and 3 open nets after the ECO. The open nets are the three nets of
  one cell that ended the ECO unchanged, most likely resized by repair and
  set back, which takes the wires off its nets. The ECO now reroutes every net without a wire, but that
  has not been run. The same three nets have no parasitics, and they
  stopped the extraction for the hand-off views.
- Clock trunk layers: 64 trunk segments run below M6 more than 2 um from a
  pin (113 in run 06). The global router still puts a few trunk nets partly
  on M2 to M5.
- Clock tree: 2 clock pins over `signoff`'s 60 ps slew at the typical
  corner (worst 136 ps, 92 pins in run 06), and `result_data[230]`, the
  last flop of chain 12 before `scan_out[12]`, clocked 103 ps from the
  mean of the port registers against 47 ps. The tree's own targets are
  missed too: insertion 403 ps against 300 ps and core skew 98 ps against
  60 ps, the register file's tree being the widest (85 ps).
- During shift the SRAMs are written with scan data, because the wrappers
  do not gate their enables with `scan_en` (`doc/verification.rst`).
- The locked size limit (`cells = 100000`) is read by `signoff` as the
  planned size, so synthesis may hold 150,000 cells, three times the
  specification's 50,000. The check passes and cannot fail near the
  planned size.
- The cell count is 22% above the planned 50,000 at the smallest accepted
  walk depth (`runs/01-walk-depth.rst`).

## Layout of the repository

| path | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `ttr.sv` is the top |
| `tb/` | reference model and self-checking testbench |
| `flow/` | Yosys and OpenROAD scripts, one per stage, constraints in `flow/constraints/` |
| `scripts/` | own checks and their helpers |
| `tests/cases/` | test inputs written here: Icarus benches, bad LEF abstracts |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, floorplan, grid and clock tree, review, verification |
| `runs/` | run table and records |

## Use

Tools: OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog 13,
KLayout, Python 3, the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`, and the sign-off command `signoff`, which the
project needs and does not contain. Only SIGNOFF PASS from `signoff` counts
as signed off.

```
make            # synthesis, floorplan, grid and placement into build/ttr/
make gds        # on through the clock tree, routing, ECO and fill to GDS
make handoff    # GDS, LEF abstract, netlists, SPEF, SDC and Liberty per corner
make signoff    # everything above, the whole signoff run and the own checks
make bench      # testbench runs through signoff
make ci         # the CI steps; the test command of this repository
```

The stages are synthesis, floorplan, power grid, placement (with scan
stitching), clock tree, global route with repair, detailed route, ECO on
the routed database, and fill. Each saves a database in `build/ttr/` and
reruns when the content of its inputs changes. `build/` may be a link to a
folder elsewhere. From a clean checkout `make signoff` takes about three and a half hours on 8 threads (run 07 stage times: synthesis and floorplan 5, grid 3, placement 14, clock tree 7, global route 30, detailed route 57, ECO 32, fill and GDS 2 minutes, sign-off about 50).
