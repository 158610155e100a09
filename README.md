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

The picture is the routed database of run 36 after the ECO stages and
before fill, drawn by the two commands of `make picture-routed`: standard
cells in blue, the SRAM macros in red. The stream enters on the west, the
tunnel table fills the east half, and the channels between the macro pairs
carry the compare logic.

**Status.** The block is not signed off. Run 36 is the layout of the
current RTL freeze (99881a2) with the flow at f698526. On it `signoff`
gives

    SIGNOFF PASS ttr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and `make signoff` fails on the project's rule report (trunk layers) and
on the clock tree's own targets for `core_clk` at SS. Both misses stand in
`signoff/pending` with their figures. Run 36 is not a build from an empty
folder. It takes run 32's build folder on from its first ECO, whose stages
are unchanged since, through the clock ECO and the hold ECO at 3ecb77e
(run 35), and `make signoff` with `SIGNOFF_FLAGS=--record` at f698526 ran
the trunk ECO, the slew ECO, fill, the hand-off views, the sign-off and the
own checks in a copy of that folder (`runs/36-trunk-eco.rst`). The last
build from an empty folder was run 32, at caf1514. The figures below are
from that run unless the last column says otherwise.

| target | limit | measured | from |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, OCV, 28 ps uncertainty | 941.176 ps, WNS >= 0 | met, +11.3 ps | run 36 sign-off |
| hold at SS and FF, both modes | met | met at every corner in both modes, +1.3 ps at worst (FF, `u_back.key[143]` to `result_data[186]/SI`) | run 36 sign-off |
| fabric clock, 60 ps uncertainty | 2 ns | setup and hold met; port registers within 13.2 ps of their mean at most (limit 100 ps) | run 36 sign-off |
| core clock port registers against the mean arrival | 47.1 ps | met at every corner, 35.6 ps at most (`result_data[242]` at SS; sign-off `clocks`, 16 of 16 items) | run 36 sign-off |
| scan shift at 100 MHz | met | setup and hold met; all 16 chains shift correctly in simulation of the final netlist with ideal clocks | run 36 sign-off and `scripts/scan_shift.sh` |
| `scan_en` in shift mode | 2 ns each way at 100 MHz | met with a 2 ns input delay against each clock: worst setup slack 7,074.5 ps at SS (`req_wdata[2]/SE`), worst hold slack 90.0 ps at FF (`result_data[105]/SE`) | run 36, `scripts/scan_enable_paths.tcl` (`make scan-enable-report`) |
| packet rate | 531 Mpps | 531.25 Mpps | bench `workload` in run 36's sign-off |
| last header beat to `desc_valid`, `desc_ready` high | 26 cycles | 22 at most, for a one-beat packet whose descriptor reaches the queue as the one before it is taken; `workload` prints 21 with nothing queued ahead (20 for two-beat packets) | bench `workload`, `doc/interface.rst` |
| outline | 1.4:1 at 46% | 261.792 x 187.110 um core, 1.399, 46.03% | run 32 floorplan |
| pin edges, macro orientation, chains | plan | all 25 floorplan and scan checks pass | run 36, `flow/check_floorplan.tcl` |
| signal layers | M1 to M7 | M2 to M7 | run 36 sign-off |
| static IR drop per rail | 2.5% | 1.31% (9.2 mV) on the worse rail with the specification's macro powers (estimate: typical-only SRAM views) | run 36 sign-off |
| slew and capacitance | 320 ps | met at every corner, 315.8 ps at most (sign-off `electrical`, 13 of 13 items) | run 36 sign-off |
| slew at every clock pin, typical corner | 60 ps | met, 35.2 ps at most | run 36 sign-off |
| clock skew and insertion (the specification's own targets) | core 60 ps skew, 300 ps insertion; fabric 80 ps skew | core not met at SS: 80.5 ps of skew and 353.1 ps of insertion, with the register file's east registers latest and the input section's earliest; core met at FF, 58.8 ps; fabric met, 26.7 ps at SS and 21.2 ps at FF | run 36, `scripts/check_clock_tree.tcl` |
| SLVT share | 28% of cells | 4.3% of 69,063 cells | run 36, `scripts/slvt_share.py` |
| idle power / full load | 15% | 3.4% (1.417 of 42.067 mW, standard cells, SS) | run 36, `scripts/idle_power.sh` |
| core flops behind clock gates | 90% | 99.3% (15,283 of 15,386) | run 36, `scripts/gated_share.py` |
| three manufacturability rules after the last ECO | held | padding and reserved tracks held; trunk layers not met: 10 clock trunk segments below M6 more than 2 um from a pin (5.6 um, against 8,940 um on M6 and M7) | run 36, `scripts/check_rules.tcl` |
| DRC, LVS, routing | clean | kit DRC and LVS clean; the sign-off's router check and trace of shorts and opens clean on the final layout. The hold ECO's own end-of-route report lists 69 markers, which that check does not find, and the trunk ECO's route ended at 0 | run 36 sign-off, hold and trunk ECOs |
| no control output unknown after reset | met | met in Icarus from an all-unknown start | run 36, `scripts/reset_x_check.sh` |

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
run --early` on the placed database. CI passed 15 of 15 steps with `make ci` in a clean clone of
89a22f5.

Closed on run 36's layout: the sign-off in both modes (setup, hold,
port registers, slew and capacitance, IR drop, DRC, LVS and routing), the
`scan_en` budget in shift mode, the fabric tree's 80 ps of skew, the core
tree's 60 ps of skew at FF, and the
own checks for idle power, clock gating, SLVT share, scan shift, reset and
floorplan. In the same run the rule, clock-tree, scan-shift, idle-power,
reset and floorplan checks each failed on a damaged input, as they must.

Open (each miss of a target stands in `signoff/pending` with its figure):

- The clock tree's own targets (the specification's 60 ps of core skew
  and 300 ps of insertion, not the command's): core skew 80.5 ps at SS, insertion 353.1 ps (run 36), while the
  60 ps at FF is met (58.8 ps). Every routed tree has missed the insertion
  target, in four structures (runs 24, 25, 27 and 35). The latest core
  pins are the register file's east registers (`result_data`,
  `command_data`). Their branch leaves the root gate at the core centre
  northwards to the section's level-1 buffers near (124, 138) and
  (148, 149) um and comes back south-east to y = 110 um, so that a single
  stage from (148, 149) to (216, 110) takes 78 ps at SS. The tree builder
  balances a section by the centre of its sinks, and the register file's
  sinks span the core. The fabric tree meets its 80 ps.
- Clock trunk layers: in run 36, 10 trunk segments lie below M6 more than
  2 um from a pin, with 5.6 um of wire beyond the pin stubs against
  8,940 um on M6 and M7. Eight are M5 pieces of 0.06 to 1.3 um, one is a
  0.8 um M4 piece between two of them on `u_back.tunnel_gated_clk`, and
  one is a 2.5 um M3 link at the key builder's gate buffer. The trunk ECO
  routes each trunk once and does not look again at what its route leaves.
- The ECO routes cover the whole block. The router's first two iterations
  take about 13 minutes each in every ECO route, however few nets are
  touched, so the clock ECO took 40 minutes, the hold ECO about 90 for
  its three routes and the trunk ECO 43.
- The hold ECO's passes do not clear what its first route leaves. In run
  35, whose hold ECO run 36 keeps, its own end-of-route report lists 69 markers, most of them
  end-of-line keep-outs against the trunk fences, which the route removes
  afterwards. The sign-off's router check, run afresh on the final layout,
  finds none of them.
- Each reset synchronizer asserts at once, so a reset pin that falls within
  the setup time of the clock edge that would load a register without a
  reset (DATA0-DATA7, the crossing's payloads) can leave part of its bits
  loaded (`doc/verification.rst`, Weak points).
- After a TABLE_CMD that ends with ERROR during a core reset and was not
  refused at decode, the reference model forgets DATA0-DATA7 rather than
  checking that they are unchanged, as the interface document states. The
  refused commands are checked directly by `core_reset_access`.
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
the routed database, a clock ECO that splits the slow tree nets and evens
the depth of the clock pins, a setup and hold ECO on the clock ECO's
extraction, a trunk ECO that clears M6 beside the jogs of the clock trunks
and routes those trunks again, a threshold-voltage swap for the drivers of
any load still over the slew limit, and fill. Each saves a database in `build/ttr/` and reruns when the content of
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
the hand-off views 12 and the sign-off 42 minutes. Run 35's clock ECO took
40 minutes, with a second run sharing the machine.
