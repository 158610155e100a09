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

The picture is the routed database of run 19 after both ECO stages and
before fill, drawn by `make picture-routed`: standard cells in blue, the
SRAM macros in red. The stream enters on the west, the tunnel table fills
the east half, and the channels between the macro pairs carry the compare
logic.

**Status.** Not signed off. The `signoff` command passes on the layout of
run 19 (`runs/19-hold-eco-passes.rst`), but two of the project's own
checks fail on it, so `make signoff` fails. Run 19 built the frozen RTL
(526f14e) with flow commit 8d96d3b through both ECO stages, fill, GDS and
the hand-off views. Its stages up to detailed routing are run 09's and
10's (flow 3204135), its first ECO is run 13's (flow a759092), and
synthesis to placement are run 08's, each taken over with its content
stamps, since those stages and their inputs are unchanged at 8d96d3b. The
whole command, run on that build from a clean clone of e320042, ended::

    SIGNOFF PASS ttr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It passed setup (+6.5 ps), hold (+2.8 ps), slew and capacitance, the
clock-pin slew, port skew, routing (0 shorts, 0 rule violations, 0 opens),
DRC, LVS, IR drop and power, in both modes and at every corner. Its
figures are in `runs/signoff.csv`. The detailed router's own report after
the hold ECO still holds one M2 short, between a clock leaf net and the
output of an ECO buffer, which the command's check does not find. Of the
project's own checks, the trunk-layer rule and the clock tree's skew and
insertion targets fail, and every own check fails on its damaged input as
it must. Run 19 is not a rebuild from a clean checkout, and its root clock
gates do not sit at the core centre, because the tree builder moved them.
From commit da57654 the flow holds them there, and its first rebuild from
a clean checkout (run 20, `runs/20-root-gates-at-centre.rst`) routed
without violations and reached GDS and the hand-off views with 4 router
markers (no shorts), but its `signoff run`, stopped after 22 minutes,
had already failed setup by 5.7 ps, hold by 1.0 ps and slew at 11 pins at
the fast corner, so no layout of the flow at the head of this repository
has passed sign-off yet (see What is open). The figures come from run 19
unless the row names another source.

| target | limit | measured | from |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, OCV, 28 ps uncertainty | 941.176 ps, WNS >= 0 | setup met | run 19 sign-off |
| hold at SS and FF, both modes | met | met at every corner in both modes | run 19 sign-off |
| fabric clock, 60 ps uncertainty | 2 ns | setup and hold met; port registers within 100 ps of their mean | run 19 sign-off |
| scan shift at 100 MHz | met | setup and hold met; all 16 chains shift correctly in simulation of the final netlist | run 19 sign-off, `scripts/scan_shift.sh` |
| packet rate | 531 Mpps | 531.25 Mpps | bench `workload` at 526f14e |
| last header beat to `desc_valid` | 26 cycles | 21 (20 for two-beat packets) | bench `workload` at 526f14e |
| outline | 1.4:1 at 46% | 262.224 x 187.110 um core, 1.401, 46.02% | run 05 floorplan |
| pin edges, macro orientation, chains | plan | all 25 floorplan and scan checks pass | run 19, `flow/check_floorplan.tcl` |
| signal layers | M1 to M7 | M2 to M7 | run 10 sign-off |
| static IR drop per rail | 2.5% | 0.84% on VDD, 1.34% on VSS with the specification's macro powers (estimate: typical-only SRAM views) | run 10 sign-off |
| slew and capacitance | 320 ps | met at every corner | run 19 sign-off |
| slew at every clock pin, typical corner | 60 ps | met (run 10: 137.4 ps at `command_data[26]/CLK`) | run 19 sign-off |
| clock skew and insertion (the specification's own targets) | core 60 ps skew, 300 ps insertion; fabric 80 ps skew | core 104.0 ps at SS, 88.5 ps at FF, 398.0 ps; fabric 31.0 ps at SS | run 19, `scripts/check_clock_tree.tcl` |
| SLVT share | 28% of cells | 4.4% of 66,220 cells | run 19, `scripts/slvt_share.py` |
| idle power / full load | 15% | 3.5% (1.466 of 41.576 mW, standard cells, SS) | run 19, `scripts/idle_power.sh` |
| core flops behind clock gates | 90% | 99.3% (15,283 of 15,386) | run 19, `scripts/gated_share.py` |
| three manufacturability rules after the last ECO | held | padding and reserved tracks held; 60 clock trunk segments below M6 more than 2 um from a pin (49 um, against 10,054 um on M6 and M7) | run 19, `scripts/check_rules.tcl` |
| DRC, LVS, routing | clean | kit DRC and LVS clean; router rule check clean (0 shorts, 0 violations, 0 opens); the detailed router's own report holds 1 M2 short | run 19 sign-off and hold ECO |
| no control output unknown after reset | met | met in Icarus from an all-unknown start | run 19, `scripts/reset_x_check.sh` |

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
the port budgets and skew at port registers, the SLVT and gated shares,
idle power, scan shift and the four-state reset check. CI passed 15 of 15
steps through `.ci/run` in a clean clone of 5dc767e in 29 minutes, beside
a detailed routing run on the same machine. The commits after it change
only the ECO stages, which CI does not run, the records and the documents.

Open (the clock tree and trunk-layer misses stand in `signoff/pending` with
their figures):

- The detailed router's report after the hold ECO holds one M2 short,
  between the clock leaf net `clknet_leaf_21_u_back.tunnel_gated_clk` and
  `net11368` at the output pin of `load_slew11385`, a slew buffer that the
  first ECO added. The command's router rule check and LVS of the same
  layout find no short, and the cause of the difference was not read. The
  hold ECO routes the nets of each marker left after its pass again, with
  the signal nets of up to 16 pins within 0.5 um of it, twice at most. The
  clock net is not a signal net, so its wire there stayed fixed through
  both passes (runs 14 and 19).
- In run 19 the tree builder moved each root gate to the middle of its
  section's sinks (the input gate 79 um west of the centre), against the
  plan, so the wire out to each section is clocked in an idle block too.
  From commit da57654 the gates are FIRM at the centre while the tree is
  built, and the clock-tree check fails a gate more than 10 um from it.
  Run 20 (`runs/20-root-gates-at-centre.rst`), a rebuild from a clean
  checkout with the gates held, reached GDS, and its final tree reads
  108.7 ps of core skew and 449.7 ps of insertion at the slow corner, with
  47 trunk segments below M6. The gates at the centre add about 50 ps of insertion to every
  section and did not lower the idle power (3.6% against 3.5%), because
  the tree builder balanced the longer gated latency with 23 delay buffers
  on the free-running part of the tree, against 13. No layout with the
  gates held has been through sign-off, so the figures above are from run
  19's flow (8d96d3b), and the flow at the head of this repository has not
  yet built a layout that passes sign-off.
- The ECO stages route the touched nets again with the detailed router,
  which can stop (DRT-1231) at a pin of an untouched net that it rips up
  beside a marker. Run 20's first ECO stopped so at two such pins. The
  ECO now routes such a net again and restarts the route, five times at
  most, but the restart in the same session left the router stuck at 982
  markers, where a new session with the same nets reached 14. The hold
  ECO's first pass brought run 20's markers down to 4. The restart must
  move to a new session.
- The clock tree's own targets (the specification's, not the command's):
  core skew 104.0 ps at SS and 88.5 ps at FF against 60 ps, and insertion
  delay 398.0 ps against 300 ps (run 19). The register file's flops are
  spread over the whole core, and its latest leaves, in the channels of the
  tunnel table, hang on branch nets up to 128 um long. Its tree alone has
  100 ps of skew once routed (runs 19 and 20), against 53 ps estimated at
  the tree stage, because the routed M6 and M7 trunks are faster than the
  estimate near the gates and the long branches into the channels slower.
  Every routed tree so far missed both (runs 10, 19 and 20). The fabric
  tree meets its 80 ps with 31.0 ps.
- Clock trunk layers: 60 trunk segments below M6 more than 2 um from a pin
  (181 in run 08), 49 um of trunk wire below M6 away from the stubs at
  pins against 10,054 um on M6 and M7. The global router's guides of trunk
  nets are moved to M6 and M7 before detailed routing. Of what is left, 40
  segments are on M5, 29 of them 0.13 um or shorter, some far from any pin
  of the net (37 um at most), and 20 are jogs on M3 and M4 (run 19).
- The clock-tree stage splits wide leaf nets without looking at the
  macros, so a leaf can keep registers on both sides of an SRAM. The first
  ECO repairs the clock pins behind such leaves (four in run 13), but the
  stage itself still builds them.
- The hold ECO ends at +2.8 ps of hold on its own extraction, under the
  5 ps margin that its repair keeps, because nets are routed again after
  the repair.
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
