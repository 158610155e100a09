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
trunk buffers beside their drivers (one of them the free-running
``core_clk_free_buffer``) and put 814 fences beside 35 segments. Its first
route, of 66 nets, ended at 9 router violations in three places::

    Short  net:_15094_ net:eco_hold_slew_0_net                      M2 at (166.099, 109.116)
    Short  obstruction net:net13453                                 M5 at (155.616, 172.559)
    Lef58SpacingEndOfLine  rdata[107] of way 0 bank 1, net13434     M5 at (172.128, 109.585)

The two combined passes after it did not move them::

    pass 2: 6 trunk nets below M6, 0 clock nets and 5 signal nets at markers, 75 nets in all
    325 fence obstructions beside 15 segments
    pass 3: 6 trunk nets below M6, 0 clock nets and 5 signal nets at markers, 55 nets in all
    384 fence obstructions beside 18 segments

Each pass routed the same nets again and ended with the same nine
violations, and the trunk segments below M6 went from 35 to 15 and then
to 18, in the same six nets. Those nets kept the guides of the first
route, which were already lifted to M6 and M7 (``0 guides of 6 touched
trunk nets moved to M6 and M7``), so the lifting had nothing to do, and
the fences of 1 um on either side only moved the M5 pieces. Whether the
router left the guides for them was not read.
The longest is a 22.9 um run of ``clknet_2_2__leaf_u_back.tunnel_gated_clk``
on M5 at x = 230.7 um, in the channel between way 1's high halves. A pass that
ends with the markers it started with should go on to the cell moves at
once, and the trunk nets need another cure than fences. The first move
pass moved ``eco_hold_slew_0`` and ``_90565_`` off the M2 and M5 markers
and was routing when the run was stopped, five hours in.

Not run
-------

The run stopped in the hold ECO, so it reached no finish stage, GDS,
hand-off view, sign-off or own check here. Run 33 takes it on from its
first ECO database (``runs/33-hold-eco-moves.rst``).
