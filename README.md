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

The picture is the routed database of run 24 after both ECO stages and
before fill, drawn by the two commands of `make picture-routed`: standard cells in blue, the
SRAM macros in red. The stream enters on the west, the tunnel table fills
the east half, and the channels between the macro pairs carry the compare
logic.

**Status.** `signoff run` passes: run 24 (`runs/24-root-gate-buffer.rst`)
ended with

    SIGNOFF PASS ttr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The block is still not signed off as a whole, because two of the project's
own checks fail on the same layout: the clock tree's skew and insertion
targets, and the trunk-layer rule (46 segments below M6 in run 21, 64 in
run 24). `make signoff` therefore fails, and both misses stand in
`signoff/pending`. Run 24 is the frozen RTL (526f14e) with the first ECO of
commit b1e6b5c, whose only change is a buffer beside the descriptor FIFO's
root gate. The head's `flow/eco.tcl` differs from b1e6b5c's in comments
only. The stages from synthesis to detailed routing are those of run 20, a
rebuild from a clean checkout at da57654 whose scripts and inputs are
unchanged since, so make took them over by their content stamps and started
at the first ECO. Run 24 has not been rebuilt from a clean checkout in one
piece. The whole command ran from a clone under the checkout, so the lock
was compared. It passed setup (+6.7 ps), hold (+4.5 ps), the port
registers of both clocks, slew and capacitance, the clock-pin slew,
routing (0 router markers), DRC, LVS, IR drop and power, in both modes and
at every corner. Its figures are in `runs/signoff.csv`. The figures below
come from run 24 unless the row names another source.

| target | limit | measured | from |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, OCV, 28 ps uncertainty | 941.176 ps, WNS >= 0 | met, +6.7 ps | run 24 sign-off |
| hold at SS and FF, both modes | met | met at every corner in both modes, +4.5 ps | run 24 sign-off |
| fabric clock, 60 ps uncertainty | 2 ns | setup and hold met; port registers within 33.3 ps of their mean (limit 100 ps) | run 24 sign-off |
| core clock port registers against the mean arrival | 47.1 ps | met: 41.7 ps at SS, 35.7 ps at TT, 31.6 ps at FF | run 24 sign-off |
| scan shift at 100 MHz | met | setup and hold met; all 16 chains shift correctly in simulation of the final netlist with ideal clocks | run 24 sign-off and `scripts/scan_shift.sh` |
| packet rate | 531 Mpps | 531.25 Mpps | bench `workload` at 526f14e |
| last header beat to `desc_valid` | 26 cycles | 21 (20 for two-beat packets) | bench `workload` at 526f14e |
| outline | 1.4:1 at 46% | 262.224 x 187.110 um core, 1.401, 46.02% | run 05 floorplan |
| pin edges, macro orientation, chains | plan | all floorplan and scan checks pass | run 24, `flow/check_floorplan.tcl` |
| signal layers | M1 to M7 | M2 to M7 | run 24 sign-off |
| static IR drop per rail | 2.5% | 0.84% on VDD, 1.34% on VSS with the specification's macro powers (estimate: typical-only SRAM views) | run 24 sign-off |
| slew and capacitance | 320 ps | met at every corner, 319.1 ps at worst (`u_back.key[20]/SI`, SS) | run 24 sign-off |
| slew at every clock pin, typical corner | 60 ps | met, 22.8 ps at most | run 24 sign-off |
| clock skew and insertion (the specification's own targets) | core 60 ps skew, 300 ps insertion; fabric 80 ps skew | core 102.1 ps at SS, 89.5 ps at FF, 443.5 ps, all of it in the register file's tree; fabric 63.8 ps at SS | run 24, `scripts/check_clock_tree.tcl` |
| SLVT share | 28% of cells | 4.4% of 67,280 cells | run 24, `scripts/slvt_share.py` |
| idle power / full load | 15% | 3.7% (1.533 of 41.788 mW, standard cells, SS) | run 24, `scripts/idle_power.sh` |
| core flops behind clock gates | 90% | 99.3% (15,283 of 15,386) | run 24, `scripts/gated_share.py` |
| three manufacturability rules after the last ECO | held | padding and reserved tracks held; 64 clock trunk segments below M6 more than 2 um from a pin (58.5 um, against 10,040 um on M6 and M7) | run 24, `scripts/check_rules.tcl` |
| DRC, LVS, routing | clean | kit DRC and LVS clean; router rule check clean; 0 markers in the detailed router's own report after the hold ECO | run 24 sign-off and hold ECO |
| no control output unknown after reset | met | met in Icarus from an all-unknown start | run 24, `scripts/reset_x_check.sh` |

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
latency, the outline, placement, macros, grid, routing, DRC, LVS, power and
static IR drop, parasitics, the constraints and exceptions, setup and hold
in every mode and at every corner, slew and capacitance, the clock-pin
slew, the port budgets, the port registers of both clocks, the SLVT and
gated shares, idle power, scan shift and the four-state reset check. CI
passed 15 of 15 steps through `.ci/run` in a clean clone of 80e1a90 in
22.3 minutes. The commits after it change only the
run record, the README and the pending list.

Open (the clock tree and trunk-layer misses stand in `signoff/pending` with
their figures):

- The clock tree's own targets (the specification's, not the command's):
  core skew 60 ps and insertion 300 ps. Run 24 reads 102.1 ps at SS and
  89.5 ps at FF, and 443.5 ps, and all of it lies in the register file's
  tree. Every other section's registers lie within 39 ps of each other.
  The register file's flops are spread over the whole core, and its latest
  leaves, in the channels of the tunnel table, hang on branch nets up to
  128 um long. Its tree alone has about 100 ps of skew once routed (runs
  19, 20 and 24), against 53 ps estimated at the tree stage. Every routed tree
  missed both targets (runs 10, 19, 20, 21, 23 and 24). The fabric tree
  meets its 80 ps.
- Clock trunk layers: 64 trunk segments below M6 more than 2 um from a
  pin in run 24, 58.5 um in all (46 and 68 um in run 21, 181 in run 08).
  Thirteen of them (7.2 um) lie on the descriptor FIFO gate's net, which
  the first ECO routed again once its new buffer drove it.
  The global router's guides of trunk nets are moved to M6 and M7 before
  detailed routing, and still the router changes M6 tracks by short M5
  jogs, most of them along the row through the core centre where the root
  gates and first buffers sit. Routing the trunks first under temporary
  obstructions on M3 to M5 (run 22, a trial) left 33, because the
  obstructions must stay open around the many trunk pins there, and was
  not adopted.
- The root gates sit at the core centre, as planned, from commit da57654
  (run 20), and each gate drives the wire out to its section's first
  buffer by itself. The first ECO puts a buffer beside a gate whose output
  slew is over 150 ps, which only the descriptor FIFO's gate needs (run
  24). A trial of the tree stage alone, with a BUFx16f beside every gate
  before the tree is built, lowered the estimated mean arrival from 374.5
  to 330.1 ps and brought the sections' means within 14 ps of each other,
  against 22 ps (run 24's record). It was not taken further, so the tree
  stage is unchanged.
- The first ECO times the root gate's net without its wire once the
  buffer drives it, because the routed SPEF names the gate as the net's
  driver. Its repair then worked against a clock 100 ps too early and added
  249 hold buffers where run 21 needed 83. The hold ECO repaired from the
  first ECO's own extraction, so the final timing is right, but the extra
  buffers stay in the layout.
- The ECO stages route the touched nets again with the detailed router,
  which can stop (DRT-1231) at a pin of an untouched net that it rips up
  beside a marker. The stage then ends, and make runs it again in a new
  session that routes that net again (runs 21, 23 and 24, one stop each,
  always at `u_front.packet_data[420]/SE`). A
  restart in the same session had left run 20's router at 982 markers.
- The clock-tree stage splits wide leaf nets without looking at the
  macros, so a leaf can keep registers on both sides of an SRAM. The first
  ECO repairs the clock pins behind such leaves (four in run 13), but the
  stage itself still builds them.
- The clock-tree stage did not repeat exactly at a fixed thread count:
  run 09's database differs from run 08's although both logs are the same.
- The scan shift simulation has no delays, and its copy of the netlist has
  the clock buffers taken out, so it shows the chains' order and
  inversions but not their hold timing, which rests on the sign-off timing
  of the shift mode. With the buffers left in, run 21's netlist lost 36
  flops of five chains to the order of events in the simulator.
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
| `scripts/` | own checks and the scripts they call |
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
the routed database, a setup and hold ECO on the ECO's extraction, and
fill. Each saves a database in `build/ttr/` and reruns when the content of
its inputs changes. `build/` may be a link to a folder elsewhere. From a
clean checkout `make signoff` takes about five hours on 8 threads. The
stage times were 5 minutes for synthesis and floorplan, 3 for the grid and
14 for placement in run 07, 4 for the clock tree, 27 for global route, 58
for detailed route and 27 for the ECO in run 09, 75 for the setup and hold
ECO with its three routing passes in run 19, and 15 for fill, GDS and the
hand-off views, about 40 for sign-off and about 25 for the own checks in
run 10.
