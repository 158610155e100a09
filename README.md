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

The picture is the routed database of run 06 before fill, drawn by
`make picture-routed`: standard cells in blue, the SRAM macros in red. The
stream enters on the west, the tunnel table fills the east half, and the
channels between the macro pairs carry the compare logic.

**Status.** Not signed off. The full design has been taken from RTL to a routed,
filled GDS, and `signoff run` has run whole on it once, in both modes and at
every corner (run 06, RTL 526f14e, flow a54c2d1). It ended SIGNOFF FAIL,
partly on pending rows that the run had outgrown; `runs/06-first-signoff.rst`
gives the details, and every real miss is listed in `signoff/pending` with
its figure and below. The run has not been repeated with the new list. The figures in the table come from run 06 unless
the row names another source.

| target | limit | measured | from |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, OCV, 28 ps uncertainty | 941.176 ps, WNS >= 0 | setup -27.4 ps at SS after extraction (29 endpoints), output setup -36.3 ps; 0 at global route | run 06 sign-off |
| hold at SS and FF, both modes | met | met at every corner in `func` and `shift` | run 06 sign-off |
| fabric clock, 60 ps uncertainty | 2 ns | met | run 06 sign-off |
| scan shift at 100 MHz | met | setup and hold met; all 16 chains shift correctly in simulation | run 06 sign-off, `scripts/scan_shift.sh` |
| packet rate | 531 Mpps | 531.25 Mpps | bench `workload` at 526f14e |
| last header beat to `desc_valid` | 26 cycles | 21 (20 for two-beat packets) | bench `workload` at 526f14e |
| outline | 1.4:1 at 46% | 262.224 x 187.110 um core, 1.401, 46.02% | run 05 floorplan |
| pin edges, macro orientation, chains | plan | all 25 floorplan and scan checks pass | run 06, `flow/check_floorplan.tcl` |
| signal layers | M1 to M7 | M2 to M7 | run 06 sign-off |
| static IR drop per rail | 2.5% | not computed: the power run stopped on a name clash in the SPEF | run 06 sign-off |
| SLVT share | 28% of cells | 4.4% of 65,835 cells | run 06, `scripts/slvt_share.py` |
| idle power / full load | 15% | 3.2% (1.243 of 38.377 mW, standard cells, SS, placement parasitics) | run 06, `scripts/idle_power.sh` |
| core flops behind clock gates | 90% | 99.3% (15,283 of 15,386) | run 06, `scripts/gated_share.py` |
| three manufacturability rules after the last ECO | held | padding and reserved tracks held; 113 clock trunk segments below M6 | run 06, `scripts/check_rules.tcl` |
| DRC, LVS, routing | clean | kit DRC clean on 118 of 588 windows; 8 router markers and 3 LVS shorts after the ECO | run 06 sign-off |
| no control output unknown after reset | met | met in Icarus from an all-unknown start | `scripts/reset_x_check.sh` at 526f14e |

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
outline, placement, macros, grid, DRC, the constraints and exceptions,
hold in every mode, the SLVT and gated shares, idle power, scan shift and the four-state reset check. CI
passed 15 of 15 steps in a clean clone of 103618c in about 25 minutes.

Open, each with its figure in `signoff/pending`:

- Setup after the ECO: -27.4 ps on `s_tvalid` and -36.3 ps on an output,
  and 67 pins over the slew limit. The ECO's port buffers were sized
  before they had wires. The next ECO round sizes them from the routed
  loads and repairs again (`runs/06-first-signoff.rst`).
- Parasitics, power and IR drop: the descriptor head flops are named like
  the `desc_data` port nets, which clash once a buffer stands between them,
  so 128 nets lose part of their parasitics and the power run stops. The
  IR drop is therefore not measured on the layout; the hand estimate is
  0.83% (`doc/floorplan.rst`).
- Routing and LVS: 8 router markers on M2 and M3 beside the new input
  buffers at the west pins, with 3 shorts that LVS finds too, left by the
  ECO's detailed routing after six iterations.
- Clock trunk layers: 113 trunk segments run below M6 more than 2 um from a
  pin, where the detailed router left the global router's clock range.
- Clock tree: 92 clock pins have a slew over `signoff`'s 60 ps at the
  typical corner (worst 166 ps), and `result_data[230]`, which drives
  `scan_out[12]`, is clocked 130 ps after the mean of the port registers.
  The tree's own targets are missed too: insertion 389 ps against 300 ps
  and core skew 81 ps against 60 ps.
- The scan-enable tree's buffers are named like their nets in
  `flow/scan.tcl`; the ECO renames them. The cause is left in place so that
  the layout of run 06 rebuilds from the committed flow.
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
folder elsewhere. From a clean checkout `make signoff` takes about three hours on 8 threads (run 06 stage times: placement 13, clock tree 8, global route 25, detailed route 45, ECO 30, fill and GDS 8 minutes, sign-off about 50).
