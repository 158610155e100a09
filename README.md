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

The picture is the routed database of run 29 after both ECO stages and
before fill, drawn by the two commands of `make picture-routed`: standard
cells in blue, the SRAM macros in red. The stream enters on the west, the
tunnel table fills the east half, and the channels between the macro pairs
carry the compare logic.

**Status.** The block is not signed off. Commit 99881a2 changed the RTL (a
core reset no longer clears the crossing's error flag, which could turn an
ERROR into OKAY and overwrite DATA0-DATA7) and the shift SDC (`scan_en` is
timed against its 2 ns budget instead of being held by case analysis), so
the layout is being built again from synthesis. That pass, run 32
(`runs/32-core-reset-repair.rst`), had not reached the sign-off when this
commit was made, and no layout of the current RTL has been signed off.

Run 32 is `make signoff` in one piece, started in a clean clone at caf1514
from an empty build folder, with eight threads. The later commits change
only the testbench, the documents and the run records, and were pulled
into the clone before its sign-off step. Up to the first ECO it ended every
stage clean: no global-route overflow, 0 detailed-route violations, WNS
0.0 ps and hold +5.4 ps after the tree stage. The first ECO ended at WNS
-35.5 ps and hold -4.2 ps on its own extraction, with 4 router markers, and
the hold ECO, which repairs both again, was still routing when this
commit was made: its first route and both combined passes left the same 9
router violations in three places (one a short at a new slew buffer), the
trunk segments below M6 went from 35 to 15 and then 18, and the first pass
that moves cells off the markers was running.

The figures in the table are those of run 29, the latest layout that went
through the whole sign-off. It was built from the previous RTL freeze
(526f14e), which has the crossing fault, and with `scan_en` held by case
analysis in both modes, so its table describes that design and not the
current one. Run 29 ended with

    SIGNOFF PASS ttr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and the project's rule report and clock tree check failed on it (20 trunk
segments below M6, and the tree's skew and insertion targets), so `make
signoff` failed. Run 31, on the same RTL, added a repair of the trunk wire
below M6 to the hold ECO and held all three rules on its final layout, but
it left router shorts and was stopped before the sign-off.

Figures from run 29 describe the previous RTL freeze (see the status above).

| target | limit | measured | from |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, OCV, 28 ps uncertainty | 941.176 ps, WNS >= 0 | met, +14.3 ps | run 29 sign-off |
| hold at SS and FF, both modes | met | met at every corner in both modes, +4.6 ps | run 29 sign-off |
| fabric clock, 60 ps uncertainty | 2 ns | setup and hold met; port registers within 48.0 ps of their mean (limit 100 ps) | run 29 sign-off |
| core clock port registers against the mean arrival | 47.1 ps | met: 26.4 ps at SS, 22.9 ps at TT, 22.0 ps at FF | run 29 sign-off |
| scan shift at 100 MHz | met | setup and hold met; all 16 chains shift correctly in simulation of the final netlist with ideal clocks | run 29 sign-off and `scripts/scan_shift.sh` |
| packet rate | 531 Mpps | 531.25 Mpps | bench `workload` in CI at cc02546 |
| last header beat to `desc_valid`, `desc_ready` high | 26 cycles | 22 at most, for a one-beat packet whose descriptor reaches the queue as the one before it is taken; `workload` prints 21 with nothing queued ahead (20 for two-beat packets) | bench `workload` in CI at cc02546, `doc/interface.rst` |
| outline | 1.4:1 at 46% | 261.792 x 187.110 um core, 1.399, 46.03% | run 32 floorplan |
| pin edges, macro orientation, chains | plan | all 25 floorplan and scan checks pass | run 32 placement, `flow/check_floorplan.tcl` |
| `scan_en` in shift mode | 2 ns each way at 100 MHz | not yet measured on a routed layout; run 32's placed database passes `signoff run --early` with the shift SDC that times it | run 32 |
| signal layers | M1 to M7 | M2 to M7 | run 29 sign-off |
| static IR drop per rail | 2.5% | 0.84% on VDD, 1.34% on VSS with the specification's macro powers (estimate: typical-only SRAM views) | run 29 sign-off |
| slew and capacitance | 320 ps | met at every corner, 314.0 ps at worst (`req_data[39]/SI`, SS) | run 29 sign-off |
| slew at every clock pin, typical corner | 60 ps | met, 23.4 ps at most | run 29 sign-off |
| clock skew and insertion (the specification's own targets) | core 60 ps skew, 300 ps insertion; fabric 80 ps skew | not met: core 88.9 ps at SS, 71.6 ps at FF, 376.1 ps, with the latest registers behind the register file's far east branch (best: 72.0 ps, 56.8 ps and 360.1 ps in run 27); fabric 75.8 ps at SS | run 29, `scripts/check_clock_tree.tcl` |
| SLVT share | 28% of cells | 4.3% of 68,413 cells | run 29, `scripts/slvt_share.py` |
| idle power / full load | 15% | 3.3% (1.379 of 41.701 mW, standard cells, SS) | run 29, `scripts/idle_power.sh` |
| core flops behind clock gates | 90% | 99.3% (15,283 of 15,386) | run 29, `scripts/gated_share.py` |
| three manufacturability rules after the last ECO | held | padding and reserved tracks held; trunk layers not met in a signed-off layout: 20 clock trunk segments below M6 more than 2 um from a pin (26.3 um, against 8,816 um on M6 and M7). All three held on run 31's final layout, which has router shorts and was not signed off | run 29 and run 31, `scripts/check_rules.tcl` |
| DRC, LVS, routing | clean | kit DRC and LVS clean; router rule check clean; 0 markers in the detailed router's own report after the hold ECO | run 29 sign-off and hold ECO |
| no control output unknown after reset | met | met in Icarus from an all-unknown start | run 29, `scripts/reset_x_check.sh` |

The block is one flat level, so flat timing across a hierarchy does not
apply.

## RTL freeze

The RTL is frozen at commit 99881a2, where a core reset no longer clears the
crossing's error flag. Synthesis of that commit gives 60,680 cells. The
floorplan derived from it at 46% starting utilization (standard-cell area of
the scan-inserted netlist plus the twelve macros, over the core) has a core
of 261.792 x 187.110 um (48,984 um2, aspect 1.399, 46.03%) and a die of
279.072 x 204.390 um (57,039 um2). The earlier freeze, 526f14e, gave 61,071
cells and a core of 262.224 x 187.110 um, and runs 05 to 31 were built from
it. From here on an RTL change needs a reason from a report, a review or a
failing test.

## What is open

Closed on the current RTL: the bench (every run, including the refused
accesses cut by a core reset), coverage (714 of 720 lines, 280 of 283
branches), mutants (27 of 30 and 19 of 20 in control logic), the packet
rate and latency, the outline, the floorplan and scan checks and `signoff
run --early` on run 32's placed database. CI passed 15 of 15 steps through
`.ci/run` in a clean clone of cc02546 in 36.6 minutes, while run 32's
detailed route shared the machine. The commits after it change only
documents and run records.

Closed on run 29's layout of the previous RTL, and to be shown again on
run 32: the gate-level runs, equivalence, the RTL comparison, structure,
crossings, placement, macros, grid, routing, DRC, LVS, power and static IR
drop, parasitics, the constraints and exceptions, setup and hold in every
mode and at every corner, slew and capacitance, the clock-pin slew, the port
budgets, the port registers of both clocks, the SLVT and gated shares, idle
power, scan shift and the four-state reset check.

Open (the clock tree and trunk-layer misses stand in `signoff/pending` with
their figures):

- Sign-off of the current RTL. Run 32 had not reached it when this commit
  was made, so the whole `signoff run`, the `scan_en` budget in shift mode
  and the project's own checks have not run on a layout of 99881a2.
- The ECO routes cover the whole block. In run 32 the router's first two
  iterations took about 13 minutes each in every ECO route, however few
  nets were touched, so each route costs about half an hour and the hold
  ECO's passes decide how long `make signoff` takes. In run 32 the hold
  ECO's two combined passes left the same nine violations as the route
  before them (a short at a new slew buffer on M2, a short against an
  obstruction and end-of-line spacing on M5), so routing the same nets
  again did not move them, and the trunk nets, whose guides already lay on
  M6 and M7, kept 15 and then 18 segments on M5 beside their fences.
- Each reset synchronizer asserts at once, so a reset pin that falls within
  the setup time of the clock edge that would load a register without a
  reset (DATA0-DATA7, the crossing's payloads) can leave part of its bits
  loaded (`doc/verification.rst`, Weak points).
- After a TABLE_CMD that ends with ERROR during a core reset and was not
  refused at decode, the reference model forgets DATA0-DATA7 rather than
  checking that they are unchanged, as the interface document states. The
  refused commands are checked directly by `core_reset_access`.
- The clock tree's own targets (the specification's, not the command's):
  core skew 60 ps and insertion 300 ps. Runs 25 and 26 read 81.8 ps at SS
  and 64.5 ps at FF, and 397.7 ps. Run 27's tree stage (root buffer at the
  pin, sections balanced with buffer stages, leaves dealt to the nearest
  branch buffer) read 72.0 ps at SS, 56.8 ps at FF and 360.1 ps, and run
  29, the same tree stage with the trunk buffers lined up, 88.9 ps,
  71.6 ps and 376.1 ps. In both the register file's registers in the east
  half (`command_data`, `result_data`) come last while every other
  section stays within 20 to 36 ps. The cause lies in the routed trunks of
  that branch. On run 27's layout the global route takes one of its trunk
  nets from near the core centre down to the channel between the two
  ways, east along it and back up the channel between the tunnel macros,
  so that a buffer 31.7 um from its driver hangs on about 86 um of M6 and
  M7 and sees 105 ps of slew where the nearest one sees 36 ps. The tree
  stage's estimate, on Steiner wires, does not show this, and the global
  route's does (361.9 ps at most on the tree of run 29's first
  attempt). A global route with
  the Prim-Dijkstra weight at 1.0 on the trunk nets only moved that to
  354.7 ps. Every routed tree has missed the insertion target, in three
  different structures (runs 24, 25 and 27), and the skew target in runs
  24, 25, 27 and 29. The fabric tree meets its 80 ps (48.6 ps in run 25, 75.8 ps in
  run 29).
- Clock trunk layers: 20 trunk segments below M6 more than 2 um from a pin
  in run 29, the latest signed-off layout, against 60 in run 27 and 63 in
  runs 25 and 26. What the detailed route leaves are links of a few um
  between two buffers of one trunk net and steps to M5 where M7 is taken
  or a reserved M6 track lies between two M6 tracks of the trunk. The
  hold ECO's repair (run 31) moves the leaf buffer of each such link
  beside its driver and routes the other nets again with their lower
  layer obstructed beside the old segment, and it took the count to 0,
  but it left router shorts on the clock nets it had routed (see the
  status above). The current hold ECO also routes those clock nets again,
  together with the signal nets at markers, and runs in run 32.
- The hold ECO moves a cell off a router marker that two reroutes left and
  routes its nets again. It cleared run 27's last marker in a trial on
  that database, and in run 29 the reroutes alone ended at 0 markers, so
  the step has not yet run inside a full pass.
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
again in a new session, which adds about 20 minutes each time. In run 29
the first ECO stopped twice and took 76 minutes, and the tree stage took
7.5, global route 27 and detailed route 56 minutes, the hold ECO 31 and
the hand-off views 8. In run 32, alone on the machine apart from one CI
run, synthesis took 1.3 minutes, floorplan and grid 2.8, placement 15.8,
the tree stage 7.7, global route 32.9, detailed route 79.3 and the
extraction and first ECO 55, and each route of the hold ECO about half an
hour.
