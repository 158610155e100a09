Trunk rule measures, clean rebuild from the tree stage
======================================================

Run 29 adds two measures against the clock trunk wire below M6 that
run 28 traced, and a last step to the hold ECO for a router marker that
stays. It was built by ``make signoff`` in a clean clone under the
checkout, with an empty build folder and eight threads.

Changes
-------

- Global route to the last ECO: both tracks beside every M6 and M7 supply
  wire are obstructed over the wire's length (``ttr_block_supply_sides`` in
  ``flow/trunks.tcl``), and the finish stage removes the obstructions.
- Tree stage: buffers of one trunk net whose inputs lie less than 5 um
  apart are lined up side by side in one row, after the timing repair
  (``ttr_line_up_siblings``). The global-route stage legalizes with those
  buffers held (``ttr_legalize_around_clock_buffers``).
- Hold ECO: a cell with a pin on a net of a marker that two reroutes left
  moves to the nearest free stretch of row at least two sites away, and its
  nets are routed again (``ttr_move_to_free_spot``).

The first attempt lined the buffers up before the timing repair. Right
after the line-up 3 of 180 groups were apart, and after the repair's
legalization 47 of 205. That attempt was stopped at the global route, and
the line-up was moved behind the repair. ``make signoff`` then went on in
the same build folder from the tree stage (commit 776ce03), and the ECO
stages ran at b39ebb6, which was pulled into the clone while the detailed
route ran. No stage's inputs differ between the commit it ran at and
b39ebb6, and ``4_place.odb`` is byte for byte run 27's.

Tree stage
----------

::

    206 of 208 groups of trunk sink buffers lined up
    32 of 34 groups of trunk sink buffers lined up
    4 of 6 groups of trunk sink buffers lined up
    2 of 204 groups not side by side after legalization

Up to the timing repair the stage is run 27's, and it read the same WNS
of -105.4 ps before the repair, with the same stages in front of the
sections (free-running registers 7, key builder 4, class lookup 3, tunnel
table, shifter and walker 1) and 349 leaf buffers dealt again in 41 groups.
After the repair it read WNS 0.0 ps and hold +6.2 ps.

Global and detailed route
-------------------------

The global route obstructed 302 tracks beside the supply wires and ended
without overflow, with M6 at 12.8% and M7 at 6.1% of their capacity. Its
timing before repair was WNS -107.3 ps (TNS -2.18 ns, hold -35.8 ps), and
after repair 0.0 ps with hold at +5.0 ps. The detailed router ended with
0 violations after 52.9 minutes.

On ``6_route.odb`` the rule report counts 19 trunk segments below M6 more
than 2 um from a pin, against 60 on run 27's final layout::

    FAIL trunk layers: 19 segments off M6-M7, first: net clknet_4_2_0_u_front.u_walker.g_stage\[0\].u_walk_stage.gated_clk M5 at (61.056 67.200) (61.080 69.532), 2.308 um

Listed one by one, 10 of them are links of 2 to 4 um on M2, M3 or M5,
and 9 are jogs of 0.04 to 0.45 um on M4 and M5. The links now mostly join a
branch buffer's output to one of its own leaf buffers in another row,
which the line-up did not cover, for example::

    STRAY clknet_4_9__leaf_gated_clk_part40 M3 (178.848 149.886) (178.866 152.334) 2.430
      clkbuf_4_9__f_gated_clk_part40/Y at (178.834 152.307)
      clkbuf_leaf_138_gated_clk/A at (178.434 149.877)

The jogs change M6 tracks across a reserved track. The reserved track
between the two M6 tracks blocks a straight step, and the router steps
down to M5 for 0.128 um rather than up to M7::

    STRAY clknet_2_1__leaf_u_back.tunnel_gated_clk_part52 M5 (132.816 122.756) (132.840 122.908) 0.128
      M6 (132.812 122.752) (138.784 122.784), M6 (132.672 122.880) (132.844 122.912)
      reserved M6 track y 122.816 to 122.848

ECO stages
----------

The first ECO added 16 slew buffers on routed nets, two copies of leaf
buffers for clock pins over 40 ps (the worst at 137.7 ps), 20 buffers and
6 resized cells from the design repair, 4 threshold swaps and 35 hold
buffers, 83 cells in all with 181 nets routed again. The router stopped
twice at a pin without an access point (DRT-1231, at
``u_front.u_parser.raw_a[859]/SE`` and then at
``u_back.u_desc_fifo.storage[866]/SI``), and the stage ran a third time,
which took it to 76 minutes. It ended with 6 router markers and, on its
own extraction, WNS -8.5 ps and hold +4.1 ps.

The hold ECO resized 3 cells, added 1 hold buffer and routed 15 nets
again, the first ECO's 11 marker nets among them. The router ended at 0
markers, so the new step that moves a cell off a marker that stays had
nothing to do. On its extraction the layout reads WNS 0.0 ps and hold
+5.1 ps. The finish stage removed the 302 obstructions before fill.

That step was tried on run 27's hold ECO database, whose last marker (an
M2 short between ``src_addr_c17[4]`` and net9651) three reroutes had left.
It moved ``hold9668`` to (130.248, 120.690), routed its three nets again
and ended at 0 markers. A first version moved the cell two sites onto
``hold13470`` and left it to the legalizer, which did not move it, and the
placement check stopped the stage.

Final layout
------------

``scripts/check_rules.tcl`` on ``6_final.odb``: padding and reserved
tracks held, and 20 trunk segments below M6 (19 from the detailed route,
one more from the ECOs)::

    FAIL trunk layers: 20 segments off M6-M7, first: net clknet_4_2_0_u_front.u_walker.g_stage\[0\].u_walk_stage.gated_clk M5 at (61.056 67.200) (61.080 69.532), 2.308 um
      layer    trunk (um)   stubs (um)
      M3            234.0        216.0
      M4            287.3        287.0
      M5            122.8        116.9
      M6           4430.5          0.0
      M7           4385.2          0.0

``scripts/check_clock_tree.tcl`` with the hand-off SPEF:

.. list-table::
   :header-rows: 1

   * - figure
     - run 27
     - run 29
   * - core skew at SS (ps)
     - 72.0
     - 88.9
   * - core skew at FF (ps)
     - 56.8
     - 71.6
   * - core insertion at SS (ps)
     - 360.1
     - 376.1
   * - register file, SS (ps)
     - 296.8 to 360.1
     - 291.6 to 376.1
   * - other sections, SS (ps)
     - 288.1 to 340.4
     - 287.2 to 346.9
   * - fabric skew at SS (ps)
     - 55.8
     - 75.8

The tree got worse, and most of it is the register file's far branch
again. Without the register file the core skew would be 59.7 ps. The
latest register hangs on the same chain as in run 27::

    LATE 376.1 command_data[205]/CLK clknet_leaf_151_gated_clk
    clkbuf_leaf_151_gated_clk                (232,129) Y=372.4
    clkbuf_4_10__f_gated_clk_part39          (232,130) Y=343.1
    clkbuf_3_5_0_gated_clk                   (178,144) Y=264.4
    clkbuf_1_1_0_gated_clk                   (148,150) Y=201.1

The stage from ``clkbuf_3_5_0_gated_clk`` to the buffer 67 um east of it
takes 78.7 ps here against 51.4 ps in run 27, where the other branches of
that net take 39 to 45 ps. Its trunk net is routed on M6 and M7 around the
tunnel macros, as run 27's analysis found for its neighbour (see the
README's open items). Whether the obstructions beside the supply wires
lengthened it was not checked. The tree stage still builds this 67 um trunk net, and the
next tree stage has to keep such nets short or route them straight.

Sign-off and own checks
-----------------------

``signoff run`` on the final layout, from the clone under the checkout, so
the lock was compared::

    SIGNOFF PASS ttr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup closed at +14.3 ps and hold at +4.6 ps (run 27: +11.6 and +5.0 ps).
The core port registers were within 26.4 ps of their mean at SS (limit
47.1 ps), the clock pins' slew at most 23.4 ps at the typical corner, the
worst signal slew 314.0 ps (``req_data[39]/SI``, limit 320 ps), and the IR
drop 0.84% on VDD and 1.34% on VSS. The kit's DRC and LVS and the routing
check passed. The record check compared the run's figures with run 27's
in ``runs/signoff.csv`` and passed, and the file was not rewritten.

``make signoff`` then ran the nine own checks and ended with::

    2 of 9 own checks and the sign-off run failed

The same checks were also run by hand with the Makefile's commands, on the
same database in a clone of b39ebb6, while the sign-off ran, with the same
verdicts:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - rules
     - fail: 20 trunk segments below M6; padding and reserved tracks held
   * - clock tree
     - fail: core skew 88.9 ps at SS and 71.6 ps at FF, insertion 376.1 ps
   * - idle power
     - pass: 3.3% of full load (1.379 of 41.701 mW, standard cells, SS)
   * - gated share
     - pass: 15,283 of 15,386 core flops, 99.3%
   * - SLVT share
     - pass: 4.3% of 68,413 cells
   * - scan shift
     - pass: 16 chains
   * - reset check
     - pass
   * - floorplan
     - pass: 25 checks
   * - faults
     - pass: every check failed on its damaged input
