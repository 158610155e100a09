Queue head select, clock tree and global routing
================================================

Run 05 takes RTL 526f14e through placement, the clock tree and global
routing with repair. Before it, the 128 ``desc_data`` head flops missed by
62 ps at placement in run 04, because synthesis had folded the head's 2:1
select back behind the ``desc_ready`` fan-out.

Queue head
----------

The final select now sits in ``ttr_head_select``, which synthesis reads as a
module of its own, maps apart from the rest and flattens after ABC. The
``desc_ready`` path at placement is now the input buffer, two levels of
fan-out buffers, one AND2 and one AO21::

    desc_ready (in)                      763.6
    wire3211/Y (BUFx12f)                  48.9
    _96356_/Y (BUFx2, fanout 10)         115.6
    _96379_/Y (BUFx2, fanout 10)         109.9
    _96398_/Y (AND2x2)                    44.4

The two BUFx2 were left by ABC and are resized by timing repair after the
tree. The only placed miss left is one bit of the queue count.

.. list-table::
   :header-rows: 1

   * - figure
     - run 04
     - run 05
   * - placed cells
     - 60,602
     - 61,071 synthesized
   * - core_clk WNS at placement (ps)
     - -62.3
     - -7.7
   * - core_clk TNS at placement (ns)
     - -3.61
     - -0.008
   * - failing endpoints at placement
     - 93
     - 1

The placement target of -47 ps is met.

Clock tree
----------

Four tree settings were tried on the placed database of 23157ce, the tree
only, without repair (``report_clock_latency`` at the slow corner, over all
register and SRAM clock pins):

.. list-table::
   :header-rows: 1

   * - buffers, cluster size and diameter
     - clock buffers
     - insertion (ps)
     - spread (ps)
   * - BUFx4 to x12, 16 sinks, 40 um, balanced levels
     - 1,246
     - 176.6 to 494.0
     - 317.3
   * - BUFx4 to x12, 30 sinks, 60 um
     - 699
     - 172.1 to 481.9
     - 309.8
   * - the same with balanced levels
     - 699
     - 172.1 to 481.9
     - 309.8
   * - BUFx8 to x16f, 24 sinks, 50 um, balanced levels
     - 865
     - 159.8 to 417.7
     - 257.9

The last one is in ``flow/cts.tcl``. On run 05 it gave 153.1 to 387.1 ps,
so the tree still misses its own targets of 300 ps and 60 ps
(``doc/spec.rst``). The spread is mostly between the sections' trees, not
inside them. Every path is timed with the propagated tree, so the spread
costs hold buffers and power, not correctness. The enable flops sit one row
below their gates at the core centre and have about 210 ps of setup skew
against them, which the enable paths absorb with room to spare.

After the tree the SDC is read again with propagated clocks and
``scan_en`` left free, so repair also sees shift paths:

.. list-table::
   :header-rows: 1

   * - figure
     - before repair
     - after repair
   * - core_clk WNS (ps)
     - -53.3
     - 0.0 (10 ps margin)
   * - core_clk TNS (ns)
     - -0.971
     - 0
   * - hold WNS (ps)
     - -
     - +6.5, 5 hold buffers
   * - design area (um2)
     - -
     - 23,394 (48%)

Global routing
--------------

Global routing on M2 to M7 with the reserved M6 and M7 tracks as
obstructions and a 25% adjustment on every layer had no overflow, at 18.5%
of the resources. With global-route parasitics, before repair, setup read
-40.2 ps and hold -86.4 ps.
Repair at global route, in the order ``repair_design`` (416 resized, 887
buffers), ``repair_timing`` for setup and for hold (9 hold buffers), each
followed by legalization with the padding and an incremental global route,
closed both:

.. list-table::
   :header-rows: 1

   * - figure
     - before repair
     - after repair
   * - core_clk WNS (ps)
     - -40.2
     - 0.0 (5 ps margin)
   * - TNS (ns)
     - -0.285
     - 0
   * - hold WNS (ps)
     - -86.4
     - +5.0
   * - overflow
     - 0
     - 0

ASAP7 has no antenna diode cell, so ``repair_antennas`` has nothing to
insert (GRT-0246). The kit has no antenna rules either, and the sign-off
antenna check reads none.
