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

The picture is the routed database of run 25 after both ECO stages and
before fill, drawn by the two commands of `make picture-routed`: standard cells in blue, the
SRAM macros in red. The stream enters on the west, the tunnel table fills
the east half, and the channels between the macro pairs carry the compare
logic.

**Status.** `signoff run` passes, and `make signoff` has now run in one
piece from a clean checkout: run 26 (`runs/26-clean-rebuild.rst`) built
commit 3e8174b from an empty build folder to GDS, the hand-off views, the
whole sign-off and the own checks, and ended with

    SIGNOFF PASS ttr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its final DEF and netlist are byte for byte those of run 25
(`runs/25-gate-buffers-in-tree.rst`), which had taken its stages up to
placement from an earlier build, so the figures below are run 25's and
run 26's alike. The block is still not signed off as a whole, because two of
the project's own checks fail on that layout: the clock tree's skew and
insertion targets, and the trunk-layer rule (63 segments below M6).
`make signoff` therefore fails, and both misses stand in `signoff/pending`.
The layout is the frozen RTL (526f14e) with the flow of commit f843600. The
sign-off passed setup (+5.3 ps), hold (+5.0 ps), the port registers of both
clocks, slew and capacitance, the clock-pin slew, routing (0 router
markers), DRC, LVS, IR drop and power, in both modes and at every corner.
Both runs ran from a clone under the checkout, so the lock was compared.

The clock-tree stage of the current commit is newer than that layout. It
puts the clock root at the pin, builds trees only below the root gates and
balances the sections with buffer stages (`flow/cts.tcl`, 983118b), so a
`make signoff` of the current commit builds that flow and not run 26's.
Run 27 (`runs/27-root-at-pin.rst`) took it from run 20's placement to GDS. Its
final layout reads a core skew of 72.0 ps at SS and 56.8 ps at FF and an
insertion delay of 360.1 ps, against 81.8 ps, 64.5 ps and 397.7 ps, with the
fabric tree at 55.8 ps (`scripts/check_clock_tree.tcl` with the hold ECO's
extraction). Its sign-off run also ended with SIGNOFF PASS, with setup at
+11.6 ps and hold at +5.0 ps, and `runs/signoff.csv` now holds its figures.
The hold ECO left one router marker, an M2 short between two signal nets,
which the kit's DRC and the sign-off routing check do not show. In run 27's
`make signoff` the rule report and the clock tree check failed with these
figures, and the session ended during the idle-power check, so the other
own checks did not run on that layout. The trunk-layer rule still fails there (60 segments).

| target | limit | measured | from |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, OCV, 28 ps uncertainty | 941.176 ps, WNS >= 0 | met, +5.3 ps | run 25 sign-off |
| hold at SS and FF, both modes | met | met at every corner in both modes, +5.0 ps | run 25 sign-off |
| fabric clock, 60 ps uncertainty | 2 ns | setup and hold met; port registers within 29.8 ps of their mean (limit 100 ps) | run 25 sign-off |
| core clock port registers against the mean arrival | 47.1 ps | met: 23.1 ps at SS, 20.5 ps at TT, 18.8 ps at FF | run 25 sign-off |
| scan shift at 100 MHz | met | setup and hold met; all 16 chains shift correctly in simulation of the final netlist with ideal clocks | run 25 sign-off and `scripts/scan_shift.sh` |
| packet rate | 531 Mpps | 531.25 Mpps | bench `workload` at 526f14e |
| last header beat to `desc_valid` | 26 cycles | 21 (20 for two-beat packets) | bench `workload` at 526f14e |
| outline | 1.4:1 at 46% | 262.224 x 187.110 um core, 1.401, 46.02% | run 05 floorplan |
| pin edges, macro orientation, chains | plan | all floorplan and scan checks pass | run 25, `flow/check_floorplan.tcl` |
| signal layers | M1 to M7 | M2 to M7 | run 25 sign-off |
| static IR drop per rail | 2.5% | 0.84% on VDD, 1.34% on VSS with the specification's macro powers (estimate: typical-only SRAM views) | run 25 sign-off |
| slew and capacitance | 320 ps | met at every corner, 314.1 ps at worst (`req_data[239]/SI`, SS) | run 25 sign-off |
| slew at every clock pin, typical corner | 60 ps | met, 32.0 ps at most | run 25 sign-off |
| clock skew and insertion (the specification's own targets) | core 60 ps skew, 300 ps insertion; fabric 80 ps skew | core 81.8 ps at SS, 64.5 ps at FF, 397.7 ps, with the latest registers in the register file's and tunnel table's trees; fabric 48.6 ps at SS | run 25, `scripts/check_clock_tree.tcl` |
| SLVT share | 28% of cells | 4.4% of 67,182 cells | run 25, `scripts/slvt_share.py` |
| idle power / full load | 15% | 3.5% (1.475 of 41.708 mW, standard cells, SS) | run 25, `scripts/idle_power.sh` |
| core flops behind clock gates | 90% | 99.3% (15,283 of 15,386) | run 25, `scripts/gated_share.py` |
| three manufacturability rules after the last ECO | held | padding and reserved tracks held; 63 clock trunk segments below M6 more than 2 um from a pin (55.1 um, against 9,979 um on M6 and M7) | run 25, `scripts/check_rules.tcl` |
| DRC, LVS, routing | clean | kit DRC and LVS clean; router rule check clean; 0 markers in the detailed router's own report after the hold ECO | run 25 sign-off and hold ECO |
| no control output unknown after reset | met | met in Icarus from an all-unknown start | run 25, `scripts/reset_x_check.sh` |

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
passed 15 of 15 steps through `.ci/run` in a clean clone of 5f703eb in
22.9 minutes, while run 27's ECO stages shared the machine. The commits
after it change only the documents, the run records and the pending list.

Open (the clock tree and trunk-layer misses stand in `signoff/pending` with
their figures):

- The clock tree's own targets (the specification's, not the command's):
  core skew 60 ps and insertion 300 ps. Runs 25 and 26 read 81.8 ps at SS
  and 64.5 ps at FF, and 397.7 ps. There the register file's tree (317.7 to
  397.7 ps) and the tunnel table's (344.1 to 392.9 ps) held the latest clock
  pins, behind a branch net of seven leaf buffers over 74 um and a branch
  net that drove fourteen buffers. The tree stage of 983118b (run 27) takes
  the tree builder's two levels out between the pin and the gates, balances
  the sections with buffer stages, hangs the macro buffers before the
  splits and deals leaf buffers to the nearest branch buffer. Run 27's
  final layout read 72.0 ps at SS, 56.8 ps at FF (met) and 360.1 ps, with
  every section but the register file within 19.6 to 35.5 ps. The register file's
  registers in the east half (`command_data`, `result_data`) still come
  last, behind a branch buffer near the core centre that drives five
  buffers up to 60 um away. The routed sections' means also spread from
  305.9 to 328.1 ps, the three front sections earliest, where the tree
  stage's estimate had put them within 12 ps of each other. Every routed tree has missed the insertion target, in
  three different structures (runs 24, 25 and 27): the latest register
  sits eight or nine cell stages below the pin, and the root gates'
  outputs switch at about 112 ps. The fabric tree meets its 80 ps (48.6 ps in run 25,
  55.8 ps in run 27).
- Clock trunk layers: 63 trunk segments below M6 more than 2 um from a
  pin in runs 25 and 26, 55.1 um in all (64 and 58.5 um in run 24, 181 in
  run 08). Run 28 (`runs/28-trunk-dives.rst`) found two causes. 43 short
  dives (7.5 um) pass under the grid's via stacks, whose cut enclosures
  close the M6 and M7 tracks beside each supply wire, and 20 longer
  segments (47.5 um) join two leaf buffers of one branch net, about 3 um
  apart, directly on M3 or M4. Obstructing the tracks beside the supply
  wires cost 4% of M6 and M7 capacity at global route without overflow,
  but its routing trial crashed before writing its result, and no change
  was made to the flow. Earlier attempts moved the trunk guides to M6 and
  M7 (run 09, in the flow) and routed the trunks first under temporary
  obstructions (run 22, a trial, 33 left).
- Run 27's hold ECO ended with one router marker after its three routing
  passes, a short on M2 between `u_back.u_key_builder.src_addr_c17[4]` and
  a repair buffer's net at (129.07, 120.80). The stage writes its database
  with the marker, and nothing in the flow repairs it afterwards. The kit's
  DRC and the sign-off routing check passed on that layout.
- The first ECO still puts a BUFx4 beside a root gate whose output slew is
  over 150 ps, and it would time that gate's net without its wire, because
  the routed SPEF names the gate as the net's driver. In run 24 its repair
  then worked against a clock 100 ps too early. Since the tree stage
  places a buffer beside every gate, no gate qualifies (run 25).
- The ECO stages route the touched nets again with the detailed router,
  which can stop (DRT-1231) at a pin of an untouched net that it rips up
  beside a marker. The stage then ends, and make runs it again in a new
  session that routes that net again (runs 21, 23 and 24, one stop each,
  always at `u_front.packet_data[420]/SE`, and none in run 25). A
  restart in the same session had left run 20's router at 982 markers.
- The clock-tree stage splits wide leaf nets without looking at the
  macros, so a leaf can keep registers on both sides of an SRAM. The first
  ECO repairs the clock pins behind such leaves (four in run 13), but the
  stage itself still builds them.
- The clock-tree stage did not repeat exactly at a fixed thread count in
  one case: run 09's database differs from run 08's although both logs are
  the same. Run 26 repeated run 25's tree database exactly.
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
clean checkout `make signoff` took 4 hours 41 minutes on 8 threads (run 26):
2 minutes for synthesis and floorplan, 3 for the grid, 16 for placement, 6
for the clock tree, 27 for global route, 53 for detailed route, 35 for the
extraction and first ECO, 32 for the hold ECO, 6 for fill and GDS, 11 for
the hand-off views, 48 for sign-off and 43 for the own checks, with a second
run sharing the machine. An ECO stage that the router stops (DRT-1231) runs
again in a new session, which adds about 20 minutes each time.
