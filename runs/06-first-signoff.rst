Routing, ECO and the first whole sign-off run
=============================================

Run 06 continues run 05 (RTL 526f14e) through detailed routing, the ECO on
the routed database, fill and stream-out, and runs ``signoff`` whole on the
result. A rehearsal of the same stages on the database of RTL 23157ce (the
same logic, proven equal by Yosys's equivalence check) ran ahead of it and
found four faults in the new stages, which were fixed before run 06 reached
them.

Faults found in the rehearsal
-----------------------------

- The scan-enable tree's buffers carried the names of the nets that they
  drive. The netlist written from the layout could not be read back
  (``Cannot add cell `\scan_en_chain_0' because a signal with the same name
  was already created``), which stopped gatesim, equivalence, the RTL
  comparison, structure, crossings and power, and the SPEF left 482 nets
  without parasitics. The ECO's first session now renames the 354 such
  instances. The cause stays in ``flow/scan.tcl``, which was not changed so
  that the frozen layout still rebuilds from the committed flow.
- 318 ports met logic with no buffer (electrical check). The ECO now puts a
  BUFx2 on every port.
- With extracted parasitics, setup read -29.9 ps (38 endpoints in the
  descriptor queue) and hold -2.4 ps at the fast corner, after 0 and +5 ps at
  global route. The ECO repairs both with parasitics from the routed wires.
- ``extract_parasitics`` drops the detailed router's patches, and the
  database still held every net's global route, so the first ECO's
  detailed routing rerouted all 67,000 nets against their own wires
  (1.2 million markers). Extraction now runs in a session of its own after
  the database is written, and only the nets that the ECO touched keep a
  global route.

Detailed routing
----------------

Detailed routing took 45 minutes on 8 threads with a peak of 16.5 GB and
ended with no violation. A first attempt had also ended clean, but the stage
script was edited while the router was still reading it, and the stage
failed at ``write_db`` (``invalid command name "e_db"``), so it was run
again. Scripts of a running stage are no longer edited.

ECO
---

The ECO on run 06's routed database read parasitics extracted from its
wires (``flow/eco_extract.tcl``), put a BUFx2 on each of the 546 ports
(366 inputs, 180 outputs), repaired slew (17 cells resized, 24 buffers),
setup (28 cells resized) and hold (89 hold buffers), legalized the 703 new
or changed cells with the rest locked, and routed the 1,424 touched nets
again.

.. list-table::
   :header-rows: 1

   * - figure
     - routed, before the ECO
     - after the ECO, extracted again
   * - core_clk WNS at the slow corner (ps)
     - -20.0
     - -36.3
   * - TNS (ns)
     - -0.170
     - -0.434
   * - hold WNS (ps)
     - -10.1
     - +4.7
   * - router markers
     - 0
     - 8

Setup got worse. The repair ran before the new port buffers had wires, so
it saw them with estimated loads. Once routed, the BUFx2 at ``s_tvalid``
drives 27 fF with a 222 ps slew, and the hold repair had put an HB4 delay
cell of 294 ps on the same path for the input's zero minimum delay::

    s_tvalid (in)                          685.0
    input11314/Y (BUFx2, fanout 4)          91.4
    hold11596/Y (HB4xp67)                  294.5
    _96216_/Y (AND4x1)                      96.4
    drop_beat/D                           1170.6, slack -27.4

The next round sizes the port buffers from the routed loads (BUFx4 and up),
repairs setup and hold together with the routed parasitics of the new
nets, and routes again.

In the first run of this ECO the detailed router came down to 8 markers by
its sixth iteration and then rose to over 400 as its later iterations
ripped up larger regions around the fixed wires of the untouched nets, so
it was stopped and the ECO now ends the router after six iterations. The 8
markers stay and are counted by the routing check.


Sign-off
--------

``signoff run signoff/ttr.toml --record`` ran whole on run 06's final
database and GDS (flow a54c2d1), in both modes and at the slow, typical and
fast corners.

The run ended ``SIGNOFF FAIL``. It read the pending list as it stood
before the run, whose rows were written for a flow that stopped at
placement, so ``structure``, ``antenna``, ``crossings``, ``equiv``,
``gatesim``, ``placement``, ``grid``, ``macros``, ``rtl``, ``drc``,
``corners``, ``sdc``, ``constrained``, ``exceptions`` and ``record`` failed
only on the rule that a pending row under which nothing fails must go.
Each of them passed its own items. Those rows are removed, and the real
misses now stand in ``signoff/pending``. The run has not been repeated
with the new list, so the verdict it would give (OPEN, if the figures hold)
is not shown here. ``--record`` wrote the run's figures to
``runs/signoff.csv``.

Passed: lock, design, bench, coverage, mutants, gatesim (synthesized and
final netlists, 24 items), size, equiv, rtl, structure, crossings,
placement, macros, grid, corners, drc, sdc, constrained, exceptions and
goals, apart from the stale pending rows above. The drc check ran the
kit's deck on 118 of the die's 588 windows; 52,964 markers lie in 15 rules
that stock blocks break too and are not judged. Antenna is not applicable,
since ASAP7 has no antenna rules. Shift mode meets setup and hold, and hold
is met in both modes at every corner.

Failed, each listed in ``signoff/pending`` with its figure::

    slack       setup/func/SS: -0.027441 ns, s_tvalid to drop_beat/D;
                29 of 32820 endpoints miss, by 0.3978 ns in all
                output_setup/func/SS: -0.036252 ns, result_data[230]/QN to
                scan_out[12]
    electrical  slew/func/SS: 67 pins over; worst _90842_/C2 0.6635 ns
                (at most 0.32)
    parasitics  128 of 67523 loaded nets have no or partial parasitics:
                desc_data[0], desc_data[100], ...
    power, ir   the parasitics do not fit the layout (pin desc_data[123]:6
                not found)
    lvs         3 shorts: net9148 to s_tdata[223], _35549_ to net11050,
                _34641_ to net11066
    routing     8 markers on M2 and M3 near the west pins: end-of-line
                keep-out and spacing, shorts net9148 to s_tdata[223] and
                _34641_ to net11066
    clocks      slew/func/TT: 165.83 ps (at most 60), command_data[68]/CLK;
                92 of 15772 pins over
                port_skew/func/SS/core_clk: 0.13009 ns (at most 0.047059),
                result_data[230]/CLK at 0.4123, mean 0.2822

The ``desc_data`` head flops are named after the port that they drive.
Before the ECO the flop's output net was the port net itself; the ECO's
output buffer puts a new net between them, and the flop and the port net
then share a name in the written netlist and SPEF. The ECO's renaming
compares names as the database holds them, where the flop's brackets are
escaped and the net's are not, so it missed these.

The project's own checks on the same database:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scripts/check_rules.tcl``
     - padding held on 18,471 pin-dense cells; 638 M6 and 873 M7 reserved
       tracks free of every shape; trunk layers FAIL, 113 segments below M6
       more than 2 um from a pin
   * - ``scripts/check_clock_tree.tcl``
     - FAIL: core_clk insertion 389.1 ps at SS (target 300), skew 81.1 ps
       at SS and 75.7 ps at FF (target 60); fabric_clk skew 40.1 ps
   * - ``scripts/idle_power.sh``
     - PASS: idle 1.243 mW against 38.377 mW at full load, 3.2%
   * - ``scripts/gated_share.py``
     - PASS: 99.3% of core flops gated
   * - ``scripts/slvt_share.py``
     - PASS: 4.4% of 65,835 cells
   * - ``scripts/scan_shift.sh``
     - PASS: 16 chains
   * - ``scripts/reset_x_check.sh``
     - PASS
   * - ``flow/check_floorplan.tcl``
     - PASS: all 25 checks
   * - ``scripts/check_abstract.py`` (in ``make handoff``)
     - PASS: 638 M6 and 873 M7 reserved tracks open in the LEF abstract

``make own-faults`` ran on the same database. The damaged rule check
failed on all three rules, the damaged clock tree on six findings, the scan
shift with one chain pair swapped on 2 of 16 chains, and all four planted
idle-power faults failed as they must. The make rule had the idle-power
fault mode inverted (that script passes when its own faults fail), which
stopped the target there; after the rule was corrected, the reset and
floorplan fault runs were run by hand and failed as they must (404 unknown
or active outputs; 4 floorplan findings).

