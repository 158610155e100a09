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

The picture is the routed database of run 33 after both ECO stages and
before fill, drawn by the two commands of `make picture-routed`: standard
cells in blue, the SRAM macros in red. The stream enters on the west, the
tunnel table fills the east half, and the channels between the macro pairs
carry the compare logic.

**Status.** The block is not signed off. Run 33 is a layout of the current
RTL freeze (99881a2), on which `signoff` gives

    SIGNOFF PASS ttr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and the project's rule report and clock-tree check fail (17 clock trunk
segments below M6, and the tree's skew and insertion targets), so `make
signoff` fails. Both misses stand in `signoff/pending` with their figures.

Run 33 is run 32 taken on from its first ECO. Run 32 was `make signoff` in
one piece from an empty build folder at caf1514, with eight threads, and
was stopped in the hold ECO, whose passes repeated their markers. The hold
ECO was changed (ce3ecfe), and `make signoff` was started again in the same
clone and build folder, where the content stamps of every earlier stage
were unchanged. Its sign-off then failed in shift mode only: the 2 ns
`scan_en` delay against one clock also reached the other clock's flops,
under the one-core-period bound between the clocks. The shift SDC now
bounds those pairs by one shift period (aa0e33e). No layout stage reads the
shift SDC, so the hand-off views and the sign-off were run again on the
same layout. No run from an empty build folder has been made since
caf1514. The figures below are run 33's, with the flow at aa0e33e; the
commit after it changes a comment in `flow/eco_hold.tcl`, the documents
and the run records (`runs/33-hold-eco-moves.rst`).

| target | limit | measured | from |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, OCV, 28 ps uncertainty | 941.176 ps, WNS >= 0 | met, +5.7 ps | run 33 sign-off |
| hold at SS and FF, both modes | met | met at every corner in both modes, +1.4 ps at worst (FF) | run 33 sign-off |
| fabric clock, 60 ps uncertainty | 2 ns | setup and hold met; port registers within 57.8 ps of their mean at most (limit 100 ps) | run 33 sign-off |
| core clock port registers against the mean arrival | 47.1 ps | met at every corner (sign-off `clocks`, 16 of 16 items) | run 33 sign-off |
| scan shift at 100 MHz | met | setup and hold met; all 16 chains shift correctly in simulation of the final netlist with ideal clocks | run 33 sign-off and `scripts/scan_shift.sh` |
| `scan_en` in shift mode | 2 ns each way at 100 MHz | met with a 2 ns input delay against each clock: worst setup slack 7,075.7 ps at SS (`req_wdata[2]/SE`), worst hold slack 69.6 ps at FF (`result_data[105]/SE`) | run 33 sign-off, `scripts/scan_enable_paths.tcl` (`make scan-enable-report`) |
| packet rate | 531 Mpps | 531.25 Mpps | bench `workload` in CI at aa0e33e |
| last header beat to `desc_valid`, `desc_ready` high | 26 cycles | 22 at most, for a one-beat packet whose descriptor reaches the queue as the one before it is taken; `workload` prints 21 with nothing queued ahead (20 for two-beat packets) | bench `workload` in CI at aa0e33e, `doc/interface.rst` |
| outline | 1.4:1 at 46% | 261.792 x 187.110 um core, 1.399, 46.03% | run 32 floorplan |
| pin edges, macro orientation, chains | plan | all 25 floorplan and scan checks pass | run 33, `flow/check_floorplan.tcl` |
| signal layers | M1 to M7 | M2 to M7 | run 33 sign-off |
| static IR drop per rail | 2.5% | 1.31% (9.2 mV) on the worse rail with the specification's macro powers (estimate: typical-only SRAM views) | run 33 sign-off |
| slew and capacitance | 320 ps | met at every corner (sign-off `electrical`, 13 of 13 items) | run 33 sign-off |
| slew at every clock pin, typical corner | 60 ps | met, 36.0 ps at most | run 33 sign-off |
| clock skew and insertion (the specification's own targets) | core 60 ps skew, 300 ps insertion; fabric 80 ps skew | not met: core 119.7 ps at SS, 87.8 ps at FF, 378.1 ps, with the latest registers in the tunnel table's and the register file's sections (best: 72.0 ps, 56.8 ps and 360.1 ps in run 27); fabric 85.5 ps at SS, 73.2 ps at FF | run 33, `scripts/check_clock_tree.tcl` |
| SLVT share | 28% of cells | 4.3% of 69,008 cells | run 33, `scripts/slvt_share.py` |
| idle power / full load | 15% | 3.3% (1.405 of 42.013 mW, standard cells, SS) | run 33, `scripts/idle_power.sh` |
| core flops behind clock gates | 90% | 99.3% (15,283 of 15,386) | run 33, `scripts/gated_share.py` |
| three manufacturability rules after the last ECO | held | padding and reserved tracks held; trunk layers not met: 17 clock trunk segments below M6 more than 2 um from a pin (30.4 um, against 9,205 um on M6 and M7). All three held on run 31's final layout of the previous RTL, which had router shorts and was not signed off | run 33, `scripts/check_rules.tcl` |
| DRC, LVS, routing | clean | kit DRC and LVS clean; the sign-off's router check and trace of shorts and opens clean on the final layout. The hold ECO's own end-of-route report lists 9 markers in three places, which that check does not find | run 33 sign-off and hold ECO |
| no control output unknown after reset | met | met in Icarus from an all-unknown start | run 33, `scripts/reset_x_check.sh` |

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
rate and latency, the outline, the floorplan and scan checks, and `signoff
run --early` on the placed database. CI passed 15 of 15 steps in 25.8 minutes through `.ci/run`
in a clean clone of aa0e33e.

Closed on run 33's layout of the current RTL: every check of `signoff` (gate-level runs, equivalence, the RTL comparison, structure, crossings, placement, macros, grid, routing, DRC, LVS, power and static IR drop, parasitics, constraints and exceptions, setup and hold in both modes at every corner, slew and capacitance, clock-pin slew, port budgets and port registers), and
of the project's own checks the SLVT and gated shares, idle power, scan
shift, the four-state reset check, the floorplan checks and the damaged-input
runs of the own checks.

Open (the clock tree and trunk-layer misses stand in `signoff/pending` with
their figures):

- The ECO routes cover the whole block. The router's first two iterations
  take about 13 minutes each in every ECO route, however few nets are
  touched, so each route costs about half an hour, and run 33's hold ECO
  took 91 minutes for its three routes.
- The hold ECO's passes do not clear what its first route leaves. Its
  first route in runs 32 and 33 ended at 9 router violations in three
  places, and neither two more routes of the same nets (run 32) nor two
  passes that moved the cells at the markers by two sites and routed their
  nets again (run 33) changed them. The sign-off's router check, run
  afresh on the final layout, finds none of them, and why the
  end-of-route report holds them was not read. A trial that also routed
  again the 260 signal nets beside the trunk segments ended at 1 marker
  and 12 segments, but missed setup by 0.6 ps and hold by 2.2 ps on its
  own extraction and was not taken (`runs/33-hold-eco-moves.rst`).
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
  24, 25, 27 and 29. Run 33, the first tree of the current RTL, read
  119.7 ps at SS, 87.8 ps at FF and 378.1 ps, with the tunnel table's
  section latest (259.0 to 378.1 ps at SS) and the register file's up to
  369.4 ps. The fabric tree met its 80 ps in runs 25 and 29 (48.6 ps and
  75.8 ps) and misses it at SS in run 33 (85.5 ps).
- Clock trunk layers: 17 trunk segments below M6 more than 2 um from a pin
  in run 33, and 20 in run 29. What the detailed route leaves are links of
  a few um between two buffers of one trunk net and steps to M5 where M7
  is taken or a reserved M6 track lies between two M6 tracks of the trunk.
  The hold ECO's repair moves the leaf buffer of each such link beside its
  driver and routes the other nets again with their lower layer obstructed
  beside the old segment. It took run 31's 20 segments to 0 and run 33's
  35 to 17. Where run 32's longest segment lay, 22.9 um of M5 in the
  channel between way 1's high halves, every free M7 track carries way 1's
  read data on its way north.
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
make scan-enable-report  # worst scan_en paths in shift mode on the final layout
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
hour. Run 33's hold ECO took 91 minutes for three routes, fill and GDS 2,
the hand-off views 12 and the sign-off 42 minutes.
