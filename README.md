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

The picture is the routed database of run 21 after both ECO stages and
before fill, drawn by `make picture-routed`: standard cells in blue, the
SRAM macros in red. The stream enters on the west, the tunnel table fills
the east half, and the channels between the macro pairs carry the compare
logic.

**Status.** Not signed off. The flow at the head of this repository built
run 21 (`runs/21-eco-port-budgets.rst`), and `signoff run` failed it on one
item, the skew of the core clock's port registers at the slow corner. The
project's own checks of the clock tree and of the trunk layers fail too,
so `make signoff` fails. Run 21 is the frozen RTL (526f14e) with the ECO
stages of commit 834dea4, which are those at the head (ef8d83d). Its stages
from synthesis to detailed routing are those of run 20, a rebuild from a
clean checkout at da57654 whose scripts and inputs are unchanged since, so
make took them over by their content stamps and started at the first ECO.
Run 21 has not been rebuilt from a clean checkout in one piece. The whole
command, run on that build from a clone under the checkout so that the
lock was compared, ended:

    SIGNOFF FAIL ttr (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

with this one failed item:

    fail port_skew/func/SS/core_clk: 0.055744 ns (at most 0.047059), desc_data_reg[73]/CLK at 0.4096, mean 0.3539; 51 of 1156 port registers over

It passed setup (+7.7 ps), hold (+5.0 ps), slew and capacitance, the
clock-pin slew, routing (0 router markers), DRC, LVS, IR drop and power,
in both modes and at every corner, and its figures are in
`runs/signoff.csv`. The root gates now sit at the core centre as planned,
and the descriptor registers at the east edge come last behind them. Run
19, with the gates moved to their sections by the tree builder, had passed
the whole command, and run 23, which moved the late port registers up the
tree, left three registers over by more (61.5 ps), so that step was taken
out again (`runs/23-early-port-registers.rst`). The figures come from run
21 unless the row names another source.

| target | limit | measured | from |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, OCV, 28 ps uncertainty | 941.176 ps, WNS >= 0 | met, +7.7 ps | run 21 sign-off |
| hold at SS and FF, both modes | met | met at every corner in both modes, +5.0 ps | run 21 sign-off |
| fabric clock, 60 ps uncertainty | 2 ns | setup and hold met; port registers within 33.4 ps of their mean (limit 100 ps) | run 21 sign-off |
| core clock port registers against the mean arrival | 47.1 ps | missed at SS: 55.7 ps, 51 of 1156 registers over; met at TT (37.4 ps) and FF (31.6 ps) | run 21 sign-off |
| scan shift at 100 MHz | met | setup and hold met; all 16 chains shift correctly in simulation of the final netlist with ideal clocks | run 21 sign-off; `scripts/scan_shift.sh` at be1435a, run by hand on run 21's layout |
| packet rate | 531 Mpps | 531.25 Mpps | bench `workload` at 526f14e |
| last header beat to `desc_valid` | 26 cycles | 21 (20 for two-beat packets) | bench `workload` at 526f14e |
| outline | 1.4:1 at 46% | 262.224 x 187.110 um core, 1.401, 46.02% | run 05 floorplan |
| pin edges, macro orientation, chains | plan | all floorplan and scan checks pass | run 21, `flow/check_floorplan.tcl` |
| signal layers | M1 to M7 | M2 to M7 | run 21 sign-off |
| static IR drop per rail | 2.5% | 0.84% on VDD, 1.34% on VSS with the specification's macro powers (estimate: typical-only SRAM views) | run 21 sign-off |
| slew and capacitance | 320 ps | met at every corner | run 21 sign-off |
| slew at every clock pin, typical corner | 60 ps | met, 22.8 ps at most | run 21 sign-off |
| clock skew and insertion (the specification's own targets) | core 60 ps skew, 300 ps insertion; fabric 80 ps skew | core 109.5 ps at SS, 89.5 ps at FF, 450.2 ps; fabric 72.9 ps at SS | run 21, `scripts/check_clock_tree.tcl` |
| SLVT share | 28% of cells | 4.4% of 67,105 cells | run 21, `scripts/slvt_share.py` |
| idle power / full load | 15% | 3.7% (1.528 of 41.777 mW, standard cells, SS) | run 21, `scripts/idle_power.sh` |
| core flops behind clock gates | 90% | 99.3% (15,283 of 15,386) | run 21, `scripts/gated_share.py` |
| three manufacturability rules after the last ECO | held | padding and reserved tracks held; 46 clock trunk segments below M6 more than 2 um from a pin (68 um, against 10,111 um on M6 and M7) | run 21, `scripts/check_rules.tcl` |
| DRC, LVS, routing | clean | kit DRC and LVS clean; router rule check clean; 0 markers in the detailed router's own report after the hold ECO | run 21 sign-off and hold ECO |
| no control output unknown after reset | met | met in Icarus from an all-unknown start | run 21, `scripts/reset_x_check.sh` |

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
latency, the outline, placement, macros, grid, routing, DRC, LVS, power and static
IR drop, parasitics, the constraints and exceptions, setup and hold in
every mode and at every corner, slew and capacitance, the clock-pin slew,
the port budgets, the fabric clock's port registers, the SLVT and gated shares,
idle power, scan shift and the four-state reset check. CI passed 15 of 15
steps through `.ci/run` in a clean clone of 31d0b0f in 26.5 minutes,
beside run 23's hold ECO on the same machine. The commits after it change
only the records and the documents.

Open (the port skew, clock tree and trunk-layer misses stand in `signoff/pending` with
their figures):

- Port registers of the core clock at the slow corner: the descriptor
  registers arrive up to 55.7 ps after the mean clock arrival of all
  registers, against 47.1 ps (run 21, in `signoff/pending`). Moving the
  late ones one level up the tree in the first ECO (run 23) brought 48 of
  the 51 within the limit but made the worst 61.5 ps, so it was taken out
  again. The tree stage itself has to balance the sections against each
  other, or the ECO has to move whole leaves and measure again.

- The root gates sit at the core centre, as planned, from commit da57654
  (run 20). In run 19 the tree builder had moved each gate to the middle of
  its section's sinks, up to 79 um away. The gates at the centre add about
  50 ps of insertion to every section and did not lower the idle power
  (3.7% in run 21 against 3.5% in run 19), because the tree builder
  balanced the longer gated latency with 23 delay buffers on the
  free-running part of the tree, against 13. They also put the descriptor
  registers 55.7 ps after the mean clock arrival (run 21), which the first
  ECO now corrects by moving late port registers one level up the tree
  (run 23).
- The ECO stages route the touched nets again with the detailed router,
  which can stop (DRT-1231) at a pin of an untouched net that it rips up
  beside a marker. The stage then ends, and make runs it again in a new
  session that routes that net again (runs 21 and 23, one stop each). A
  restart in the same session had left run 20's router at 982 markers.
- The clock tree's own targets (the specification's, not the command's):
  core skew 60 ps and insertion 300 ps. Run 21 reads 109.5 ps at SS and
  89.5 ps at FF, and 450.2 ps. The
  register file's flops are spread over the whole core, and its latest
  leaves, in the channels of the tunnel table, hang on branch nets up to
  128 um long. Its tree alone has about 100 ps of skew once routed (runs
  19 and 20), against 53 ps estimated at the tree stage, because the routed
  M6 and M7 trunks are faster than the estimate near the gates and the long
  branches into the channels slower. Every routed tree missed both targets
  (runs 10, 19, 20, 21 and 23), and run 19's tree, with the gates moved to
  their sections, came closest (104.0 ps and 398.0 ps). The fabric tree
  meets its 80 ps.
- Clock trunk layers: 46 trunk segments below M6 more than 2 um from a
  pin in run 21 (181 in run 08, 60 in run 19, 57 in run 23). The global router's guides of
  trunk nets are moved to M6 and M7 before detailed routing, and still the
  router changes M6 tracks by short M5 jogs, most of them along the row
  through the core centre where the root gates and first buffers sit.
  Routing the trunks first under temporary obstructions on M3 to M5 (run
  22, a trial) left 33, because the obstructions must stay open around the
  many trunk pins there, and was not adopted.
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
