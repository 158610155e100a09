Port buffers at placement, wide clock leaves split
==================================================

Run 07 rebuilds the frozen RTL (526f14e) from a clean clone of the
repository with the fixes that run 06's sign-off asked for. It is the
first run of ``make signoff`` from a clean checkout.

What changed
------------

- Placement buffers every port that switches (BUFx2, sized by repair) and
  renames the registers that drove output ports directly
  (``desc_data[5]`` becomes ``desc_data_reg[5]``). In run 06 the ECO added
  the buffers on the routed block, where their nets were repaired with
  estimated loads, and the registers kept the names of the port nets,
  which made the SPEF unreadable for the power and IR checks.
- The scan-enable buffers get names of their own (``scan_en_buffer_3``,
  ``scan_en_leaf_3_7_buffer``) instead of the names of the nets they drive.
- The clock tree builds no dummy loads. In run 06 a CKINVDCx20 on a trunk
  net gave that net 400 ps of slew.
- Every leaf net more than 30 um across is split in two after the tree is
  built, and each SRAM gets a leaf buffer of its own at its clock pin
  (``doc/floorplan.rst``). In run 06 every clock pin over the 60 ps slew
  limit sat on a leaf net more than 30 um across or on a leaf that also took
  an SRAM clock pin.

Smaller clusters from the tree builder
--------------------------------------

The first attempt at the leaf slew gave the tree builder clusters of 12
sinks within 25 um in place of 24 within 50 um. On run 06's placed block
this kept every clock sink under 45 ps at the slow corner with M3 wire
values, for 1,575 clock buffers instead of 865. At global route of this run
it failed. The register file's tree, whose sinks are spread over the whole
core, got an extra level whose buffers stayed at the core centre with
95 um of wire to their leaves::

    clkbuf_4_11_0_gated_clk/Y (BUFx16f)     28.4
    clkbuf_leaf_178_gated_clk/Y (BUFx16f)  274.5
    result_data[246]/CLK                     slack -119.7

Global route after repair read WNS -119.7 ps and hold -73.7 ps, so the run
was stopped before detailed routing. The split of wide leaves after a tree
of 24-sink clusters replaced it. On the same placed block it kept every
sink under 44 ps with M3 wire values, for 858 clock buffers, with 137 leaf
buffers added.

Placement and clock tree
------------------------

Placement put a BUFx2 on 638 inputs and 180 outputs and renamed the 128
``desc_data`` registers. Placed WNS was -60.8 ps (run 05: -7.7 ps), all of
it on ``desc_ready`` into the descriptor queue, whose input now passes a
port buffer. The tree stage's repair took it to 0.

The tree has 897 core and 40 fabric buffers, 137 of them from splitting
wide leaves and 12 of them the SRAMs' own leaf buffers. Hold repair at this
stage stopped at -37.6 ps on a scan path (``RSZ-0064``), and the global
route stage repaired it further.

Global route
------------

Global route had no overflow. Before repair it read WNS -54.6 ps and hold
-84.8 ps (run 06: -40.2 and -86.4). After repair it read WNS -76.2 ps, TNS
-3.75 ns and hold -22.4 ps, worse than before. Hold repair had put delay
cells on a load enable of the register file, and only the incremental
route after the repair gave them wires::

    u_core_access.state[3]/QN (SDFHx2)      101.5
    hold11465/Y (HB4xp67)                   115.5
    hold11459/Y (HB4xp67)                   119.1
    load_slew10597/Y (BUFx6f)                43.9
    hold11460/Y (HB4xp67, 15.4 fF)          238.8
    place6184/Y (BUFx3, fanout 29)          117.4
    place6182/Y (BUFx8, fanout 81)           90.0
    command_data[144]/D                     slack -76.2

A second setup repair on the same database, run by hand, read WNS 0
(2 buffers removed, 5 cells resized). The global-route stage now ends with
that second pass. It was added after this run, so run 07 went on to
detailed routing from -76.2 ps and left the repair to the ECO.

Trunk guides on M2 to M5 away from their pins fell from 117 in 6 nets
(run 06) to 54 in 4 nets: ``clknet_0_fabric_clk``,
``clknet_0_u_back.tunnel_gated_clk``, ``delaynet_1_core_clk`` and the
``core_clk`` port net.

Detailed route and ECO
----------------------

Detailed routing ended with no violation after 57 minutes on 8 threads.
The ECO read parasitics extracted from the routed wires (setup -84.9 ps,
TNS -4.48 ns, hold -34.9 ps), repaired slew (16 cells resized, 24 buffers),
setup (20 cells resized) and hold (50 hold buffers), and routed the 282
touched nets again. Only 119 cells changed, against 703 in run 06, which
also added the port buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - run 06, after the ECO
     - run 07, routed
     - run 07, after the ECO
   * - core_clk WNS at the slow corner (ps)
     - -36.3
     - -84.9
     - -12.9
   * - TNS (ns)
     - -0.434
     - -4.477
     - -0.136
   * - hold WNS (ps)
     - +4.7
     - -34.9
     - +5.0
   * - router markers
     - 8
     - 0
     - 7

The worst path left is the descriptor queue's write enable, where repair
has used HB1xp67 delay cells as slew buffers (``load_slew11888``,
``wire11887``, 104 to 115 ps each). The delay cells are not yet kept out
of ``repair_design`` and setup repair.

The 7 markers are shorts on M2, four of them at the pins of one register
(``req_data[79]``). Three nets were left with neither wire nor route:
the three nets of ``_84639_`` (OA21x2), a cell that ends the ECO with its
master and place unchanged. The likely cause, not confirmed, is that
repair resized it and set it back, which takes the wires off its nets.
The ECO only rerouted nets of cells that had changed, so these also lost
their global route. The ECO now
also reroutes every signal net that has no wire. The hand-off's
extraction refused the database for these three nets, which stopped
``make signoff`` before the sign-off command; ``signoff`` and the own
checks were then run by hand on the same database.

Sign-off
--------

``make signoff`` ran in a clean clone of 9d4e7e2 and stopped at the hand-off
views on the three open nets::

    Error: handoff.tcl, 197 3 of 68005 signal nets in build/ttr/6_final.odb
    have no routed wire.

``signoff run signoff/ttr.toml`` was then run by hand on the same database
and GDS, in both modes and at the slow, typical and fast corners. It read
run 06's pending list and ended::

    SIGNOFF FAIL ttr (not signed off): 19 passed; failed: power, ir, record;
    open: routing, lvs, parasitics, slack, clocks, electrical

``power`` and ``ir`` passed all their own items and failed only because
their run 06 rows were still pending. ``record`` failed because the setup
slack moved from -36.3 to -12.9 ps and the power figure was new. The
pending list was then brought up to date (``signoff/pending``), and a
second whole run, ``signoff run signoff/ttr.toml --record``, on the same
database ended::

    SIGNOFF OPEN ttr (not signed off): 21 passed; open: routing, lvs,
    parasitics, slack, clocks, electrical

Its figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - check
     - run 06
     - run 07
   * - setup at SS
     - -27.4 ps, 29 endpoints; output -36.3 ps
     - -12.9 ps, 21 endpoints; outputs met
   * - hold, both modes, every corner
     - met
     - met (+1.3 ps at FF)
   * - slew over 320 ps at SS
     - 67 pins, worst 664 ps
     - 108 pins, worst 651 ps at leaf-buffer inputs
   * - clock-pin slew at TT (limit 60 ps)
     - 92 pins, worst 166 ps
     - 2 pins, worst 136 ps
   * - port register furthest from the mean (limit 47 ps)
     - 130 ps
     - 103 ps
   * - nets without full parasitics
     - 128
     - 3
   * - power and IR
     - not computed
     - 47.4 mW at TT on the workload; drop 0.85% VDD, 1.34% VSS
   * - router markers, LVS
     - 8 markers, 3 shorts
     - 7 markers, 5 shorts and 3 open nets
   * - kit DRC
     - clean
     - clean

Of the 108 slew misses at SS, 18 are inputs of leaf buffers and 90 are
signal pins, most of them within 35 ps of the limit. The copies made
by splitting wide leaves are BUFx16f, like the leaf buffers they copy, and
they went onto trunk nets that were already long. ``clknet_3_5_0_gated_clk``
drives 17 leaf buffers from the core centre out to 90 um away over 350 um
of M6 and M7, and its far inputs see 651 ps at SS. The trunk nets were not
repaired after the split. The next tree sizes each copy to its half of the
sinks and repairs the trunk nets once the leaves are split.

The own checks ran by hand on the same database:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scripts/check_rules.tcl``
     - padding held on 18,471 pin-dense cells; 638 M6 and 873 M7 reserved
       tracks free of every shape; trunk layers FAIL, 64 segments below M6
       more than 2 um from a pin (113 in run 06)
   * - ``scripts/check_clock_tree.tcl``
     - FAIL: core_clk insertion 402.8 ps at SS (target 300), skew 98.3 ps
       at SS and 92.5 ps at FF (target 60); fabric_clk skew 39.1 ps
   * - ``scripts/idle_power.sh``
     - PASS: 3.5% (1.401 of 39.574 mW); 3.6% (1.401 of 39.442 mW) with
       the script at the current commit, which maps the renamed
       ``desc_data_reg`` registers to the bench's activity
   * - ``scripts/gated_share.py``
     - PASS: 99.3% of core flops gated
   * - ``scripts/slvt_share.py``
     - PASS: 4.4% of 66,224 cells
   * - ``scripts/scan_shift.sh``
     - PASS: 16 chains
   * - ``scripts/reset_x_check.sh``
     - PASS
   * - ``flow/check_floorplan.tcl``
     - PASS: all 25 checks

``make own-faults`` ran on the same database and every damaged input
failed as it must: the rule check on all three rules, the clock tree on
five findings, the scan shift with a chain pair swapped on 2 of 16 chains,
the four planted idle-power faults, the reset check (404 unknown or active
outputs) and the floorplan check (a flipped macro, a cut chain and a VDD
shape on a reserved track).

The clock tree check reads placement-estimated parasitics with the clock
wires as M5, also on the routed database, so its figures are estimates.
