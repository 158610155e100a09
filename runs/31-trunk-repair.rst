Trunk repair in the hold ECO, clean rebuild
===========================================

Run 31 adds a repair of the clock trunk wire that the detailed route
leaves below M6, as a step of the hold ECO on the routed database. It was
built by ``make signoff`` in one piece, in a clean clone under the
checkout with an empty build folder and eight threads. Synthesis to the
first ECO ran at e64fb92, the flow of run 29, and commit 398b114, which
changes only ``flow/eco_hold.tcl`` and adds ``flow/trunk_repair.tcl``, was
pulled into the clone while the first ECO ran, so the hold ECO and
everything after it ran at 398b114.

Cause
-----

Run 29 left 20 trunk segments below M6 more than 2 um from a pin of their
net. Read one by one on its last database, 9 of them were links of 2 to
4 um between a branch buffer's output and one of its own leaf buffers in
another row, and the router takes such a link on M2 to M5 rather than up
to M6 and down again. The rest were steps to M5 between two M6 tracks
across a reserved track and short runs on M5. Routing these nets again
alone changed nothing: a trial on run 29's database that routed the two
nets left after a first repair gave the same two segments again. One of
them shows why. ``clknet_1_0_0_u_back.tunnel_gated_clk`` climbs 1.9 um on
M5 at x = 167.5 um, in the column where way 1's read data runs north on
M7 (``rdata[81]``, ``rdata[83]``, ``rdata[114]`` within 0.3 um), beside the
reserved M7 tracks and an M7 supply wire with its obstructed neighbours.

Fix
---

``flow/trunk_repair.tcl`` lists the trunk segments below M6 by the rule
report's own measure. For a link between two buffer pins of one net less
than 5 um apart, the buffer at the sink end moves to the nearest free
place where its input pin comes within 2 um of the other pin, mirrored
left to right where that brings the pins closer, keeping a free site
beside every pin-dense cell. A root gate and a net's driver never move.
Every other segment gets temporary obstructions on its own layer, on each
track within 1 um of it that no other shape comes near, over its length
and 0.5 um more at either end. The hold ECO routes these nets with its
first reroute, removes the obstructions, and after the marker passes
repeats the repair twice at most.

A trial of a first version of the moves and one route on run 29's last
database, without the obstructions, took the segments from 20 to 2
(``scripts/check_rules.tcl``
agreed, with padding and reserved tracks held). The two left were the
link from the key builder's root gate to its first stage buffer, for which
no place was free until mirroring was allowed, and the M5 run above.

Hold ECO
--------

Up to the first ECO the run repeated run 29: the tree stage read the same
figures (WNS -105.4 ps before its repair, 0.0 ps and hold +6.2 ps after),
the detailed route ended at 0 violations, and the first ECO stopped twice
at the same pins (DRT-1231) and ended at WNS -8.5 ps and hold +4.1 ps on
its own extraction, as in run 29.

The hold ECO found 15 trunk nets with wire below M6 on the first ECO's
database. It moved nine buffers and put 274 fence obstructions beside 11
segments::

    u_back.u_key_builder.u_clock_gate.u_icg_buffer_stage0_cell moved beside u_back.u_key_builder.u_clock_gate.u_icg, to 130.572 102.330 R180
    clkbuf_leaf_69_u_back.u_desc_fifo.gated_clk moved beside clkbuf_4_13__f_u_back.u_desc_fifo.gated_clk, to 264.276 84.780 MY
    ...
    274 fence obstructions beside 11 segments
    11 cells added, resized or moved; 39 nets routed again

That route ended at 5 markers. Two marker passes and two passes that moved
cells off the markers left markers in 2 places, both on clock nets, which
those passes do not route again:

- an M2 short between ``net4949`` and ``clknet_leaf_113_gated_clk``, the
  leaf net of a buffer that the repair had moved (mirrored, at 118.152
  142.020) against a cell with M2 shapes;
- a short of the trunk net ``clknet_4_15__leaf_gated_clk_part31`` on M5 at
  (130.464, 149.968) against a shape without a net, reported against a
  fence in the first route and left in place after the fences were gone.

After these passes one trunk segment was left below M6, the M5 run of
``clknet_1_0_0_u_back.tunnel_gated_clk`` at x = 167.5 um, which the fences
of the first route had not moved. The last repair pass put 11 fences
beside it and routed it again, and the stage ended with::

    0 trunk segments below M6 away from the pins

That route, however, ended at 27 markers, and the marker pass after it at
31 entries in four places: the two above (28 entries of
``clknet_4_15__leaf_gated_clk_part31`` at one spot), the M2 short of
``net4949`` with ``clknet_leaf_113_gated_clk``, and a new short between
the signal nets ``_04083_`` and ``_38335_``. On its own extraction the
layout read WNS 0.0 ps and hold +4.9 ps. The hold ECO took 2 hours 48
minutes, against 31 minutes in run 29, for seven detailed routes of the
whole block.

Results
-------

``scripts/check_rules.tcl`` on ``6_final.odb``, after the finish stage had
removed the obstructions beside the supply wires and placed the fillers::

    PASS trunk layers: 211 trunk nets, all wires on M6-M7 apart from 4344 pin-access stubs within 2.000 um of a pin
    PASS padding: 18471 pin-dense cells with a free site on both sides, 0 sides against a padded cell
    PASS reserved tracks: 638 M6 and 873 M7 tracks clear of 8798 wires, 17675 via boxes, 151 special wires, 10976 special vias, 0 pins
    check_rules: 3 passed, 0 failed in 92 s

.. list-table::
   :header-rows: 1

   * - figure
     - run 29
     - run 31
   * - trunk segments below M6 away from the pins
     - 20
     - 0
   * - trunk wire on M6 and M7 (um)
     - 8,815.7
     - 8,834.2
   * - router markers after the hold ECO
     - 0
     - 31 (three shorts and one spot against a shape without a net)
   * - WNS and hold after the hold ECO (ps)
     - 0.0, +5.1
     - 0.0, +4.9

The run was stopped at 03:32 during the hand-off views, after the finish
stage and the GDS. The two shorts between nets would fail LVS, so the sign-off
and the other own checks were not run on this layout, and its clock tree
was not measured.

The repair leaves router markers because it routes clock nets that the
marker passes after it never route again: ``ttr_marker_nets`` returns
signal nets only, so the leaf net of a moved buffer and a trunk net kept
their wires while the signal nets beside them were routed around them
three times. A moved buffer was also placed against a cell with M2
shapes. Commit 951e26e routes the clock nets at the markers again in
each repair pass, together with the signal nets at the markers and their
neighbours, and keeps a free site between a moved buffer and such a cell.
That loop was run by hand, at eight threads, on a copy of run 31's
``6_eco_hold.odb`` with its last marker report. The one pass routed the 2
clock nets, the signal nets at the markers and their neighbours again (31
nets), the router went from 140 violations to 3 and then 0, and the next
pass found nothing to do::

    trunk pass 1: 0 trunk nets below M6, 2 clock nets at markers, 31 nets in all
    0 trunk segments below M6 away from the pins

``scripts/check_rules.tcl`` passed all three rules on the result. Its
timing, the finish stage and the sign-off were not run on it, and the
changed hold ECO has not yet run inside ``make signoff``.
