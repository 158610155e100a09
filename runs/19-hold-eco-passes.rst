Hold ECO with routing passes at the markers
===========================================

Run 19 builds the frozen RTL (526f14e) with flow commit 8d96d3b. It ran
``make signoff SIGNOFF_FLAGS=--record`` in a clean clone, with the outputs
and content stamps of run 13 up to the first ECO copied in: the stages up
to detailed routing are run 09's and run 10's (flow 3204135), the first ECO
with its leaf buffer copies is run 13's (flow a759092), and synthesis to
placement are run 08's. These stages and their inputs are the same at
8d96d3b, and make went on from the hold ECO. The pending list is that of
commit 64bf1d8.

What changed
------------

Against run 10, run 19 carries every ECO change of runs 12 to 18:

- The first ECO moves each register clock pin over 40 ps at the slow
  corner to a copy of its leaf buffer at the pin (run 13).
- The hold ECO repairs setup before hold (run 14), finds the marker nets
  by their escaped names (run 12), and routes the nets of markers left
  after its pass again, twice at most, with the signal nets of at most 16
  pins that have a wire within 0.5 um of a marker (run 15).
- A touched net that the incremental global route leaves without guides
  gets them from its wires, or over the box of its pins once the resizer
  has removed its wires, and the stage stops when a touched net is still
  without guides (runs 16 to 18).

Hold ECO
--------

The hold ECO read the first ECO's extraction (WNS -5.9 ps, hold
-23.0 ps), swapped one buffer's threshold voltage for setup and added 14
hold buffers::

    14 signal nets at the first ECO's router markers
    15 cells added, resized or moved; 44 nets routed again
    guides for net5837 drawn over its pins
    44 of 44 touched nets have a global route

.. list-table::
   :header-rows: 1

   * - pass
     - nets routed again
     - router markers by iteration
   * - 1
     - 44
     - 329, 11, 6, 1, 1, 1
   * - 2
     - 31 (1 marker net and its neighbours)
     - 610, 25, 1, 1, 1
   * - 3
     - 23
     - 406, 20, 1, 1, 1

The one short left is on M2 at (182.587, 119.286), between
``clknet_leaf_21_u_back.tunnel_gated_clk`` and ``net11368``, at the output
pin of ``load_slew11385``, the slew buffer of the first ECO that drives
``net11368``. The first ECO's report already held a short between these
two nets, and in run 14 the short left at the same pin was against
``net3509``. The passes route only signal nets again, so the clock net's
wire there stays fixed.

On its own extraction the stage read WNS 0, TNS 0 and hold +2.8 ps, with
no pin over the slew or capacitance limit. The hold is under the 5 ps
margin of the repair, because nets are routed again after it.

Sign-off
--------

``signoff run`` in ``make signoff`` judged run 19's final database, GDS
and hand-off views in both modes and at every corner, and ended::

    SIGNOFF FAIL ttr (not signed off): 25 passed; failed: routing, lvs
    FAIL  lvs          7 of 8 items passed, 778 s
            fail pending/*: nothing fails under the pending row ttr:lvs: remove the row
    FAIL  routing      5 of 6 items passed, 3455 s
            fail pending/*: nothing fails under the pending row ttr:routing: remove the row

Both failures are pending rows that expected a short. The command's router
rule check found 0 shorts, 0 rule violations and 0 open nets, and LVS
passed. The detailed router's own report after the hold ECO still holds
the short above, and why the two differ was not read.

.. list-table::
   :header-rows: 1

   * - check
     - run 10
     - run 19
   * - setup, SS
     - +0.8 ps
     - +6.5 ps (``s_tuser[47]`` to ``u_front.packet_data[164]``)
   * - hold
     - +5.0 ps
     - +2.8 ps
   * - clock-pin slew at TT (60 ps)
     - 2 pins over, 137.4 ps
     - met
   * - port skew
     - met
     - met
   * - router rule check
     - 8 M2 shorts
     - clean
   * - LVS
     - 7 shorts
     - clean
   * - DRC, IR drop, power
     - clean, 0.84% / 1.34%, 48.3 mW
     - clean, 0.84% / 1.34%, 48.3 mW

Its figures are in ``runs/signoff.csv`` (``--record``). The two rows were
removed (commits 549d5fd and 92ad462). A first sign-off with that list was
stopped after 13 minutes. The second ran whole on the same build, from a
clean clone of e320042 with its own output folder, and ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  lvs          7 of 7 items passed, 800 s
    PASS  slack        42 of 42 items passed, 971 s
    PASS  drc          3 of 3 items passed, 1530 s
    PASS  routing      5 of 5 items passed, 2774 s
    SIGNOFF PASS ttr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its 19 figures are the same as those of the first sign-off, so
``runs/signoff.csv`` did not change. This verdict is on run 19's layout,
whose stages up to the first ECO were taken over from earlier runs, and not
on a rebuild from a clean checkout (run 20).

Own checks
----------

The own checks ran on run 19's final database, each by its make target,
in three lanes beside the sign-off. Three targets first failed in make's
content stamps, because parallel make calls in one folder wrote the same
stamp at once (the stamps were found intact afterwards). The checks of
those three were then run by their commands directly.

.. list-table::
   :header-rows: 1

   * - check
     - run 10
     - run 19
   * - trunk layers (``scripts/check_rules.tcl``)
     - 58 segments below M6 away from pins, 49 um
     - 60 segments, 49 um against 10,054 um on M6 and M7
   * - padding and reserved tracks
     - held
     - held
   * - core skew at SS / FF, limit 60 ps
     - 103.2 / 88.3 ps
     - 104.0 / 88.5 ps
   * - core insertion at SS, limit 300 ps
     - 397.3 ps
     - 398.0 ps
   * - fabric skew at SS / FF, limit 80 ps
     - 47.6 / 41.4 ps
     - 31.0 / 28.0 ps
   * - idle power / full load
     - 3.5% (1.460 of 41.563 mW)
     - 3.5% (1.466 of 41.576 mW)
   * - gated core flops
     - 99.3%
     - 99.3% (15,283 of 15,386)
   * - SLVT share
     - 4.4% of 66,203 cells
     - 4.4% of 66,220 cells
   * - scan shift, four-state reset, floorplan and scan checks
     - pass
     - pass

The fabric skew fell with the two fabric clock pins that the first ECO
moved to leaf buffer copies. The fault check (``own-faults``) saw the
clock-tree and rules checks fail on their damaged inputs, but its
scan-shift simulation with two chains swapped stopped at the 900 s limit
(``FAIL: vvp ended with status 124``, 1149 s) while two sign-off runs and
the other checks ran beside it, so that check failed as well. The plain
scan-shift run took 490 s under the same load.

The fault check was run again on the same database, by the commands of its
make target at e320042 with four threads, beside one placement run. Every
check failed on its damaged input as it must, and the target's steps all
passed::

    FAIL trunk layers: 61 segments off M6-M7, first: net clknet_0_u_back.u_desc_fifo.gated_clk M5 ...
    FAIL padding: 1 sides without padding and 0 unplaced of 18471 pin-dense cells, ...
    FAIL reserved tracks: 1 shapes, first: net _00000_ wire on M6 at (64.280 73.536) (69.312 73.568)
    FAIL core_clk skew at slow 301.9 ps, limit 60 ps
    FAIL core_clk insertion at slow 627.2 ps, limit 300 ps
    SCAN_SHIFT FAIL 2 of 16 chains          (283 s)
    4 idle-power faults failed as it must
    RESET_X FAIL: 404 control output values unknown or not idle
    FAIL VDD has a M7 shape on a reserved track at (32.256 8.640) (32.288 10.640)

What follows
------------

- The short. The passes should also route the leaf clock nets of a marker
  again, which are not trunks, or move the ECO buffer at the marker by a
  site.
- The clock-tree stage should split a leaf across an SRAM at the macro.
- The register file's branch nets still set the core skew and insertion.
