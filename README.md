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

The picture is the routed database of run 10 before fill, drawn by
`make picture-routed`: standard cells in blue, the SRAM macros in red. The
stream enters on the west, the tunnel table fills the east half, and the
channels between the macro pairs carry the compare logic.

**Status.** Not signed off. Run 10 (`runs/10-hold-eco.rst`) built the
frozen RTL (526f14e) with flow commit bd9c878 through the clock tree,
routing, both ECO stages, fill, GDS and the hand-off views, and ran the
whole `signoff` command in both modes and at every corner with the pending
list of commit 458ba4a. Its stages up to the first ECO are run 09's
(`runs/09-trunk-guides.rst`, flow commit 3204135), taken over with their
content stamps, and synthesis to placement are run 08's. Run 10 ended
SIGNOFF OPEN: 24 checks passed, and routing, LVS and clocks are open. Setup, hold and slew are met in every mode and at every corner.
Open are seven M2 shorts left by the ECO (routing and LVS) and the slew at
two register clock pins at the typical corner. Its figures are in
`runs/signoff.csv`. Of the project's own checks, the trunk-layer rule and
the clock tree's skew and insertion targets fail, and the other seven pass.
The figures come from run 10 unless the row names another source.

| target | limit | measured | from |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, OCV, 28 ps uncertainty | 941.176 ps, WNS >= 0 | setup met | run 10 sign-off |
| hold at SS and FF, both modes | met | met at every corner in both modes | run 10 sign-off |
| fabric clock, 60 ps uncertainty | 2 ns | setup and hold met; port registers within 100 ps of their mean | run 10 sign-off |
| scan shift at 100 MHz | met | setup and hold met; all 16 chains shift correctly in simulation of the final netlist | run 10 sign-off, `scripts/scan_shift.sh` |
| packet rate | 531 Mpps | 531.25 Mpps | bench `workload` at 526f14e |
| last header beat to `desc_valid` | 26 cycles | 21 (20 for two-beat packets) | bench `workload` at 526f14e |
| outline | 1.4:1 at 46% | 262.224 x 187.110 um core, 1.401, 46.02% | run 05 floorplan |
| pin edges, macro orientation, chains | plan | all 25 floorplan and scan checks pass | run 10, `flow/check_floorplan.tcl` |
| signal layers | M1 to M7 | M2 to M7 | run 10 sign-off |
| static IR drop per rail | 2.5% | 0.84% on VDD, 1.34% on VSS with the specification's macro powers (estimate: typical-only SRAM views) | run 10 sign-off |
| slew and capacitance | 320 ps | met at every corner | run 10 sign-off |
| SLVT share | 28% of cells | 4.4% of 66,203 cells | run 10, `scripts/slvt_share.py` |
| idle power / full load | 15% | 3.5% (1.460 of 41.563 mW, standard cells, SS) | run 10, `scripts/idle_power.sh` |
| core flops behind clock gates | 90% | 99.3% (15,283 of 15,386) | run 10, `scripts/gated_share.py` |
| three manufacturability rules after the last ECO | held | padding and reserved tracks held; 58 clock trunk segments below M6 more than 2 um from a pin | run 10, `scripts/check_rules.tcl` |
| DRC, LVS, routing | clean | kit DRC clean; 8 M2 shorts in the router rules after the ECO, which LVS sees as 7 shorts | run 10 sign-off |
| no control output unknown after reset | met | met in Icarus from an all-unknown start | run 10, `scripts/reset_x_check.sh` |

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

Closed: the function (bench, coverage, 90% of mutants and 95% of control
mutants killed, gate-level runs on the synthesized and final netlists,
equivalence, the RTL comparison, structure, crossings), the packet rate and
latency, the outline, placement, macros, grid, DRC, power and static IR
drop, parasitics, the constraints and exceptions, setup and hold in every
mode and at every corner, slew and capacitance, the port budgets and skew
at port registers, the SLVT and gated shares, idle power, scan shift and
the four-state reset check. CI passed 15 of 15 steps through `.ci/run` in
a clean clone of 822bb92 in 27 minutes, beside a sign-off run on the same
machine. The commits after it change only the documents and the layout
picture.

Open, each with its figure in `signoff/pending`:

- Routing and LVS: seven shorts on M2 after the ECO. Each joins a net that
  the first ECO routed again with a net whose wires it kept. Those kept
  nets have no global route left after the ECO, so the hold ECO, which
  routes the marker nets again, could only move the ECO's own nets, and
  the shorts stayed. Commit 006c36e, after run 10, gives the kept nets
  guides around their own wires so that they are routed again too. Tried
  as a third pass on run 10's database it left 2 of the 7 shorts. It has
  not been through sign-off, so `make signoff` at this commit builds a
  final database that differs from run 10's in those nets.
- Clock-pin slew at the typical corner: two pins over 60 ps, worst
  `command_data[26]/CLK` at 137 ps. The split of wide leaf nets took that
  leaf down to two registers 24 um apart.
- The clock tree's own targets (the specification's, not the command's):
  core skew 103 ps at SS and 88 ps at FF against 60 ps, and insertion delay
  397 ps against 300 ps. The register file's latest leaves hang on branch
  nets up to 128 um long. The fabric tree meets its 80 ps.
- Clock trunk layers: 58 trunk segments below M6 more than 2 um from a pin
  (181 in run 08), 49 um of trunk wire below M6 away from the stubs at
  pins against 10,227 um on M6 and M7. The global router's guides of trunk
  nets are now moved to M6 and M7 before detailed routing; what is left
  are short jogs beside the via stacks down to the pins.
- The clock-tree stage did not repeat exactly at a fixed thread count:
  run 09's database differs from run 08's although both logs are the same.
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
                # (SIGNOFF_FLAGS=--record writes the figures to runs/signoff.csv)
make bench      # testbench runs through signoff
make ci         # the CI steps; the test command of this repository
```

The stages are synthesis, floorplan, power grid, placement (with scan
stitching), clock tree, global route with repair, detailed route, ECO on
the routed database, a hold ECO on the ECO's extraction, and fill. Each saves a database in `build/ttr/` and
reruns when the content of its inputs changes. `build/` may be a link to a
folder elsewhere. From a clean checkout `make signoff` takes about four hours on 8 threads (stage times: synthesis and floorplan 5, grid 3 and placement 14 minutes in run 07; clock tree 4, global route 27, detailed route 58 and ECO 27 minutes in run 09; hold ECO 30, fill, GDS and hand-off views 15 minutes, sign-off about 40 and the own checks about 25 in run 10).
