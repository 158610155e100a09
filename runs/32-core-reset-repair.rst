Core reset repair and the scan_en budget, new RTL freeze
=======================================================

Run 32 is the first pass of the RTL frozen at 99881a2, where a core reset
no longer clears the crossing's error flag, with the shift SDC that times
``scan_en`` against its 2 ns budget. It was built by ``make signoff`` in a
clean clone under the checkout, with an empty build folder and eight
threads, at caf1514. The commits pulled into the clone while it ran
(cea2dc5, eb1f936 and cc02546) change only the testbench and the
documents, which no stage reads before the sign-off run.

Changes
-------

- RTL: ``ack_error`` in ``rtl/ttr_core_access.sv`` has no reset, like the
  read data and the table engine's result register. The bench run
  ``core_reset_access`` cuts refused accesses with a core reset and fails on
  the RTL before the repair.
- Shift SDC: ``scan_en`` is no longer held by case analysis. It gets input
  delays of 0 and 2 ns against both clocks, so every path from the port to
  an SE pin or a clock gate's test enable is timed at 100 MHz.
- Flow: the repair steps lift the case analysis with the tester's minimum
  delay on ``scan_en`` (``ttr_free_scan_enable``), so hold on those paths is
  repaired. Placement gives ``scan_en`` its port buffer, which
  ``buffer_ports`` had left out under the case analysis.
- Hold ECO: every pass after the first route routes the trunk wire below
  M6, the clock and signal nets at router markers and their neighbours in
  one route (``ttr_marker_trunk_pass``).
- Hand-off: shift-mode Liberty views (``ttr_shift_slow.lib``,
  ``ttr_shift_fast.lib``), which carry the ``scan_en`` arcs.

A first start at 99881a2 was stopped in the power grid stage, 4 minutes in,
when the port buffer was added, and the build folder was emptied before
the start at caf1514.

Through the first ECO
---------------------

The new netlist moves the outline. The core is 261.792 x 187.110 um
(46.03%), 0.432 um narrower than before, so every macro, pin and region
edge moved with it, and nothing below the floorplan repeats run 31.

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - result
   * - synthesis
     - 1.3
     - 60,680 cells
   * - floorplan and grid
     - 2.8
     - 46.03%
   * - placement with scan stitching
     - 15.8
     - 61,479 cells, WNS -72.4 ps (estimate); 16 chains, core chains 1,025 and 1,026
   * - clock tree
     - 7.7
     - WNS -133.7 ps before repair, 0.0 ps and hold +5.4 ps after
   * - global route with repair
     - 32.9
     - no overflow; WNS -135.1 ps before repair, 0.0 ps and hold -3.3 ps after
   * - detailed route
     - 79.3
     - 0 violations
   * - extraction and first ECO
     - 55
     - WNS -35.5 ps, hold -4.2 ps on its own extraction, 4 router markers

The first ECO's extraction read WNS -0.6 ps and hold -5.7 ps before its
repair. After the repair and its route the worst setup path ran into an
SRAM address pin behind three hold buffers that the earlier stages had
put there::

    Startpoint: u_back.u_tunnel_table.pending
    Endpoint: u_back.u_tunnel_table.u_way0_bank0_low.u_macro
         1    7.7  144.5  212.6 1209.6 v hold13879/Y (HB4xp67_ASAP7_75t_R)
                                  -35.5   slack (VIOLATED)

The hold ECO repairs setup again on that extraction before it repairs
hold.

Each ECO route covers the whole block. In the first ECO the router's first
two iterations took 12.8 and 13.0 minutes for 208 nets routed again, and
the five after them 3.3 minutes together, so a route costs about half an
hour however few nets it touches.

Hold ECO
--------

The hold ECO found 23 trunk nets with wire below M6, moved 8 leaf and
trunk buffers beside their drivers and put 814 fences beside 35 segments.
Its first route ended at 9 router violations. The first combined pass
then found 6 trunk nets still below M6 (15 segments, 325 fences) and 5
signal nets at markers, and routed 75 nets again.
