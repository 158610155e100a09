Clean rebuild of run 25's flow
==============================

Run 26 is ``make signoff SIGNOFF_FLAGS=--record`` on 8 threads in a new
clone of commit 3e8174b, with an empty build folder, from synthesis to the
own checks in one piece. The flow is that of run 25 (commit f843600 and the
frozen RTL of 526f14e). Run 25 had taken its stages up to placement from
run 20, so this is the first time the whole flow of f843600 ran from a clean
checkout.

Result
------

The rebuild gives the same layout as run 25. The final DEF and the
functional netlist are byte for byte equal to run 25's, and so is the
clock-tree database. The figures compared from the stage logs agree as well
(the global route's totals, the first ECO's 37 slew buffers, 4 leaf copies
and 153 hold buffers). The GDS files differ only in the header's date. The clock
tree stage therefore repeated exactly here, which run 09 had not done
against run 08. ``signoff`` ended with::

    SIGNOFF PASS ttr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` came out unchanged. ``make signoff`` still fails,
because two of the own checks fail as they did on run 25::

    FAIL trunk layers: 63 segments off M6-M7, first: net clknet_4_2__leaf_u_back.u_desc_fifo.gated_clk M4 at (181.536 62.112) (183.528 62.136), 1.968 um
    FAIL core_clk skew at slow 81.8 ps, limit 60 ps
    FAIL core_clk insertion at slow 397.7 ps, limit 300 ps
    FAIL core_clk skew at fast 64.5 ps, limit 60 ps

Stage times
-----------

The machine also ran run 27 (7 threads) from the clock tree onwards, and
for about an hour a routing trial (run 28).

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
   * - synthesis and floorplan
     - 2
   * - power grid
     - 3
   * - placement with scan stitching
     - 16
   * - clock tree
     - 6
   * - global route with repair
     - 27
   * - detailed route
     - 53
   * - extraction and first ECO
     - 35
   * - hold ECO
     - 32
   * - fill, final database and GDS
     - 6
   * - hand-off views
     - 11
   * - ``signoff run``
     - 48
   * - own checks
     - 43

From a clean checkout ``make signoff`` took 4 hours 41 minutes and ended with::

    2 of 9 own checks and the sign-off run failed

which counts the two own checks above. The sign-off run itself passed, and
so did the other seven own checks, among them the fault probes, which show
each own check failing on a damaged copy of the layout or its inputs.
