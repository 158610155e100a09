Hold ECO with cell moves, and scan_en against the crossing bound
================================================================

Run 33 takes run 32 on from its first ECO. The hold ECO was changed at
ce3ecfe so that the passes after its first route move the cells at the
router markers and set no trunk fences, and ``make signoff`` was started
again in run 32's clone and build folder with eight threads. The content
stamps of every stage through the first ECO were unchanged, so make began
at the hold ECO, on run 32's ``6_eco.odb`` of RTL freeze 99881a2.

Hold ECO
--------

The stage read WNS -35.5 ps, TNS -70.9 ps and hold -4.2 ps on the first
ECO's extraction, as in run 32, and its first route repeated run 32's
exactly: 23 trunk nets, 814 fences beside 35 segments, 66 nets routed
again and 9 violations in three places. The two passes after it moved
the cells at the markers and routed the nets at and beside them again::

    eco_hold_slew_0 moved to 165.510 109.080, off a router marker
    _90565_ moved to 171.396 108.810, off a router marker
    pass 1: 2 cells moved, 0 clock nets and 5 signal nets at markers, 69 nets in all
    eco_hold_slew_0 moved to 165.618 109.080, off a router marker
    _90565_ moved to 171.504 108.810, off a router marker
    pass 2: 2 cells moved, 0 clock nets and 5 signal nets at markers, 43 nets in all
    17 trunk segments below M6 away from the pins

Each move was two sites (0.108 um), the nearest free spot, and both passes
ended with the same nine violations as the first route. The short of
``net13453`` on M5 over the class-table macro at (155.616, 172.559) is one
of them, so it did not come from the end of a fence, as run 32's record
had supposed: no fence was set in these passes. On its own extraction the
stage ended at WNS 0.0 ps, TNS 0.0 ps and hold +1.4 ps. It took 91
minutes for three routes.

The sign-off's router check, which runs the checker afresh on the final
layout with fixed wires included, found no marker (``routing``, 5 of 5),
and the kit DRC, LVS and the trace for shorts and opens passed. The nine
markers of the stage's own report are therefore not in the final layout.
Why the end-of-route report of the ECO holds them was not read.

First sign-off
--------------

::

    FAIL  slack        39 of 42 items passed, 864 s
            fail setup/shift/SS: -1.9822 ns (at least 0), scan_en to req_wdata[2]/SE; 15776 of 48594 endpoints miss
    FAIL  record       17 of 21 items passed, 0 s
    SIGNOFF FAIL ttr (not signed off): 27 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, levels, faults

The shift SDC gives ``scan_en`` a delay of 2 ns against each clock. The
delay against ``core_clk`` also reached the fabric flops and the one
against ``fabric_clk`` the core flops, and those pairs fell under the
crossing bound of one core period (941.176 ps), which no 2 ns input delay
can meet::

    2.0000    2.3071 v input external delay
    ...
              2.8414   data arrival time
    0.9412    0.9412   max_delay
             -1.9822   slack (VIOLATED)

The layout was not at fault: the path from the pin to the SE pin took
534 ps. Commit e54b677 first cut those pairs with a false path through
``scan_en`` for each pair of clocks. CI's early sign-off on that SDC then
failed, because every path between the two clocks must have a bound::

    FAIL  constrained  18 of 19 items passed, 261 s
            fail crossings/shift: ... fabric_clk to core_clk: no bound on the paths to ack/SE, ack_error/SE and 15390 more

Commit aa0e33e bounds the pairs by one shift period instead (10 ns, with
the clock latency left out like the other crossing bounds). The
``-through`` exception takes precedence over the clock-to-clock bound, and
the early sign-off on the placed database then passed ``constrained``,
``exceptions`` and ``sdc``. A sign-off of the layout with the false paths
was stopped before its ``constrained`` check once that early run had
failed; its slack check had passed 42 of 42.

The record check failed because the figures differ from run 29's in
``runs/signoff.csv``, and this run was not started with ``--record``.

The project's own checks on this layout:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - rules
     - fail: 17 trunk segments below M6 away from the pins (27.9 um of M5,
       2.4 um of M3 and 0.1 um of M4 beyond the pin stubs); padding and
       reserved tracks held
   * - clock tree
     - fail: core skew 119.7 ps at SS and 87.8 ps at FF, insertion
       378.1 ps, fabric skew 85.5 ps at SS (73.2 ps at FF)
   * - idle power
     - 3.3% (1.405 of 42.013 mW)
   * - gated flops
     - 99.3% (15,283 of 15,386)
   * - SLVT
     - 4.3% of 69,008 cells
   * - scan shift, reset, floorplan, faults
     - pass

Sign-off at aa0e33e
-------------------

Commit e54b677 also makes each stage's stamp list only the SDC of the
modes that it reads. No stage of the layout reads the shift SDC, so their
stamps differed from the old ones only in that SDC's line. Those stamp
files were written again by hand with the new lists and their databases
touched after them, and make then found every stage current and rebuilt
only the hand-off views and the sign-off, with ``SIGNOFF_FLAGS=--record``.

The sign-off took 42 minutes::

    PASS  slack        42 of 42 items passed, 907 s
    PASS  routing      5 of 5 items passed, 1945 s
    PASS  constrained  19 of 19 items passed, 2494 s
    SIGNOFF PASS ttr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

WNS +5.7 ps and hold +1.4 ps (FF), IR drop 1.31%, 0 router violations,
69,008 cells. The own checks gave the results of the first sign-off above,
so ``make signoff`` fails on the rule report and the clock tree check.
``scripts/scan_enable_paths.tcl`` on the final layout with this SDC::

    scan_en max slow: slack 7075.7 ps at req_wdata[2]/SE
    scan_en min fast: slack 69.6 ps at result_data[105]/SE

The script failed, as it must, on a copy of the shift SDC that holds
``scan_en`` by case analysis (``FAIL no max path from scan_en``).

A trial that was not taken
--------------------------

Beside this run, a copy of run 32's build folder ran the same hold ECO with
one addition to its first route: every signal net of at most 16 pins with
M6 or M7 wire within 1 um of a trunk segment that was not a short link
was routed again with the trunk nets, with guides on M5 under its M7
wire, so that the trunk could take its track. In the channel between way
1's high halves, where a trunk net ran 22.9 um on M5, every M7 track that
the reserved tracks and the supply wires leave carries way 1's read data
on its way north.

.. list-table::
   :header-rows: 1

   * - hold ECO
     - nets in the first route
     - violations after it
     - after two passes
     - trunk segments below M6
     - WNS, TNS, hold (ps)
   * - run 33
     - 66
     - 9
     - 9
     - 17
     - 0.0, 0.0, +1.4
   * - trial
     - 323 (260 beside the trunk)
     - 1
     - 1 (the M2 short at ``eco_hold_slew_0``)
     - 12
     - -0.6, -0.6, -2.2

The trial left fewer markers and fewer trunk segments, but neither at 0,
and it missed setup and hold on its own extraction. It was not taken to
sign-off and is not in the flow.

Not run
-------

The trial's layout went through no finish stage, sign-off or own check.
No new run from an empty build folder was made after ce3ecfe or e54b677.
