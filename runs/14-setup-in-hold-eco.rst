Setup repair in the hold ECO
============================

Run 14 builds the hold ECO with flow commit e9fb605 on run 13's first-ECO
database, taken over with its content stamps in a clean clone, and goes on
through fill and GDS. It stopped in the hand-off views, because one net of
the final database had no wires.

What changed
------------

The hold ECO repairs setup before hold, on the first ECO's extraction, and
routes the nets of markers left after its pass again, twice at most.

Result
------

The setup repair swapped the threshold voltage of one buffer and the hold
repair added 14 hold buffers::

    wns max -5.9
    tns max -5.9
    worst slack min -23.0
    [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
    [INFO RSZ-0032] Inserted 14 hold buffers.
    14 signal nets at the first ECO's router markers

On the stage's own extraction setup is met (WNS 0, TNS 0), hold is
+5.0 ps, and no pin is over the slew or capacitance limit. The marker
lookup found all 14 nets of the first ECO's 8 shorts, and the router ended
the first pass at one.

.. list-table::
   :header-rows: 1

   * - pass
     - nets routed again
     - router markers by iteration
   * - 1
     - 44 (the ECO's cells and the 14 marker nets)
     - 233, 4, 2, 1, 1, 1
   * - 2
     - 3
     - 43, 1, 1, 1, 1
   * - 3
     - 3
     - 43, 1, 1, 1, 1

The short that stayed is on M2 between ``net3509`` and ``net11368``, at
(182.587, 119.106), where an M2 jog of ``net3509`` crosses the right edge
of ``load_slew11385``, a slew buffer of the first ECO that drives
``net11368``. Routing the two nets again left it in place each time.

The stage reported ``43 of 44 touched nets have a global route``. The one
without is ``net5837``, the 56-pin output of ``place5838``, the buffer
whose threshold voltage the setup repair changed. The first ECO had left
that net alone, so it had no guides, and the incremental global route
does not route a net whose cell only changed its threshold voltage. Its
wires were removed and never routed again, and the hand-off extraction
stopped on it::

    Error: handoff.tcl, 197 1 of 68001 signal nets in build/ttr/6_final.odb
    have no routed wire.

Sign-off and the own checks were not run.

What followed
-------------

- Run 15 added a routing pass for the nets within 0.5 um of a marker left
  after the first pass (commit 8943885). It was stopped in the hold ECO's
  first pass once run 14 showed that it would lose ``net5837`` in the same
  way.
- Runs 16 to 18 tried to give ``net5837`` a route again, each on run 13's
  first-ECO database, and each stopped on a check added with the first of
  them, which ends the stage when a touched net is left without a global
  route (``43 of 44 touched nets have a global route``).

  .. list-table::
     :header-rows: 1

     * - run
       - flow commit
       - change
       - result
     * - 16
       - 49d908e
       - guides drawn from the net's wires before they are removed
       - stopped, one net without guides
     * - 17
       - f4c17af
       - the same, after the incremental global route
       - stopped, no guides drawn, since the net had no wires left
     * - 18
       - abfcd1c
       - the driver connected again, to hand the net to the global route
       - stopped, ``net5837`` without guides

  A replay of the hold ECO on run 13's database, with the net read after
  each step, showed where its wires go::

      DIAG gr_start net5837 wire 1 guides 0 driver place5838 BUFx8_ASAP7_75t_L
      DIAG setup net5837 wire 0 guides 0 driver place5838 BUFx8_ASAP7_75t_SL

  The resizer removes the wires of the nets of a cell that it swaps, and
  the incremental global route does not route the net. From commit
  8d96d3b such a net gets guides over the box of its pins, 2 um wider on
  every side, on M1 to M5. Run 19 carries this.
