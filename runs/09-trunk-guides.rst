Clock trunks on M6 and M7
=========================

Run 09 builds the frozen RTL (526f14e) with flow commit 3204135. It ran
``make signoff SIGNOFF_FLAGS=--record`` in a clean clone. Synthesis,
floorplan, grid and placement were not run again there: their outputs and
content stamps were copied from run 08's clone, whose inputs these stages
share, and make went on from the clock tree with every later stage.

Cause
-----

Run 08's fabric misses (hold on AHB inputs, port skew, 403 ps of slew at
fabric clock buffers) were put down to the split of the fabric tree's
branch nets. A closer look at its guides showed a second cause under the
first: the global router gives the clock layer range to trunk nets, yet
178 of the 199 trunk nets had guides on M2 to M5 away from their pins, and
the fabric tree's first net (``clknet_0_fabric_clk``, 148 um across) had
162 of its 193 guides there. The detailed router follows the guides, so
that net ran on M3 and M4 at two to four times the resistance of M6 and M7.
The run 08 trunk-layer count (181 segments, 402 um of wire below M6 away
from pins) is the same fault seen by ``scripts/check_rules.tcl``.

The slew misses on signal pins had a cause of their own. The ECO's
``repair_design`` reads a routed net's slew at its driver and judges every
net it changes with no wire, so a load at the far end of a long wire was
never repaired. ``_82506_/B`` sat at 437 ps behind 26 fF of wire driven by
a NOR2x1, and the same call on run 08's routed database left it unchanged.

What changed
------------

- After global route, and for the trunk nets that the ECO routes again,
  every guide of a trunk net below M6 is moved to M6 and M7 unless it lies
  at a pin, and each pin gets a stack of guides on M1 to M7 over the pin
  and one gcell around it (``flow/trunks.tcl``).
- The global-route stage ends with one more hold pass. In run 08 the second
  setup pass had taken hold from +5.1 back to -42.7 ps.
- Before its repair, the ECO puts a BUFx8 halfway between the driver and
  the loads of every signal net that has a load over the slew limit on the
  routed wires, and hands those loads to it.

Trials
------

The tree variants were built on run 08's placed database, globally routed
without repair, and read by ``scripts/check_clock_tree.tcl`` on the
global-route estimate (trunks still where the global router put them).

.. list-table::
   :header-rows: 1

   * - tree
     - core skew SS / FF (ps)
     - largest insertion (ps)
     - fabric skew SS / FF (ps)
     - WNS / TNS / hold before repair
   * - run 08, branch nets split
     - 185.4 / 160.0
     - 492.9
     - 113.1 / 101.8
     - -41.6 ps / -0.68 ns / -74.9 ps
   * - a branch split only while the net above stays within 60 um or
       its own length (12 nets left whole)
     - 129.2 / 117.3
     - 438.8
     - 72.6 / 69.2
     - -71.5 ps / -1.36 ns / -20.8 ps
   * - as above, with ``-distance_between_buffers 50``
     - 149.9 / 133.2
     - 447.4
     - 67.1 / 61.0
     - -337.5 ps / -3.25 ns / -43.0 ps

The second row looked better on this estimate, but the estimate carries
the low trunk routes that the guide move removes. Run 09 therefore kept
run 08's tree, and the second row was taken through detailed routing beside
it as a trial, on 6 threads, with the same guide move. Read on each routed
database with its own extraction:

.. list-table::
   :header-rows: 1

   * - tree, routed with trunk guides on M6 and M7
     - core skew SS / FF (ps)
     - largest insertion (ps)
     - fabric skew SS / FF (ps)
     - trunk segments below M6
   * - run 08's (run 09)
     - 103.1 / 88.4
     - 397.3
     - 47.9 / 41.4
     - 58
   * - branch split limited by the net above (trial)
     - 109.6 / 101.3
     - 406.1
     - 50.1 / 48.0
     - 56

With the trunks on M6 and M7 both trees meet the fabric skew target, and
the core skew is set in both by the register file's latest leaves, so the
limit on the split was not kept.

The guide move was tried first on the trunk nets alone, routed on a
trial tree with every other net left unrouted. Without pin stacks it left
53 segments below M6, one of them 34 um of M4 where a long guide touched a
pin and was kept; with pin stacks the longest was 3.2 um, and both routes
converged to no violation in three iterations.

A second routing pass over the ECO's marker nets was also tried on run 08's
ECO database: wires removed, nets marked for the incremental global route
by reconnecting a pin. Four of the nine nets got no guides, and the
router's first iteration over the block took 16 minutes, so it was stopped.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - run 08
     - run 09
   * - clock tree
     - 101 split buffers, WNS 0, hold +7.8 ps
     - the same tree (101 split buffers, WNS 0, hold +7.8 ps)
   * - global route, before repair
     - -41.6 ps, -0.68 ns, hold -74.9 ps, no overflow
     - -92.8 ps, -1.15 ns, hold -55.4 ps, no overflow
   * - global route, after repair
     - 0, 0, hold -42.7 ps
     - 0, 0, hold +5.0 ps (812 slew buffers, 223 hold buffers); 310
       guides of 199 trunk nets moved
   * - detailed route
     - 62 min, no violation
     - 54 min, no violation
   * - routed, own extraction
     - -26.9 ps, -0.70 ns, hold -32.9 ps
     - -16.1 ps, -0.03 ns, hold -16.8 ps
   * - ECO
     - 0, 0, hold -6.8 ps; 5 markers
     - 0, 0, hold -19.1 ps; 7 markers (25 slew buffers, 123 hold buffers,
       190 cells changed, 428 nets routed again)

The clock-tree database differs from run 08's in a few bytes although its
log is the same line for line, and global route then read other figures
before repair. Runs at a fixed thread count were taken to repeat exactly,
and this one did not.

The ECO's last hold miss is the price of its slew buffers.
``command_data[98]`` drove a long wire to an SRAM data pin; the buffer
halfway took the wire's delay out, while the hold repair still read the
old wire from the extraction::

    command_data[98]/QN (SDFHx1)           225.5
    eco_slew_8/Y (BUFx8)                   248.8
    u_way0_bank1_low.u_macro/wd_in[98]     281.1 arrival, 300.1 required
    slack (VIOLATED)                       -19.1

Sign-off
--------

The figures below are from ``signoff run`` on run 09's final database and
GDS, in both modes and at every corner, with run 08's pending list.

.. list-table::
   :header-rows: 1

   * - check
     - run 08
     - run 09
   * - setup
     - met, +0.8 ps
     - met
   * - hold
     - -30.0 ps at FF on 25 AHB inputs
     - -19.1 ps at FF on one SRAM data pin (above); AHB inputs met
   * - slew, capacitance
     - 45 pins over 320 ps at SS
     - met at every corner
   * - fabric port registers from their mean
     - 107.5 ps against 100 ps
     - met
   * - clock-pin slew at TT (60 ps)
     - 1 pin, 120.7 ps
     - 2 pins, 137.4 ps at ``command_data[26]/CLK``
   * - LVS
     - 4 shorts
     - 7 shorts
   * - router markers
     - 6
     - 8 shorts on M2
   * - DRC, IR, power, grid
     - clean, 0.84% / 1.34%, 48.3 mW
     - clean, 0.84% / 1.34%, 48.3 mW

The run ended::

    SIGNOFF FAIL ttr (not signed off): 22 passed; failed: electrical;
    open: routing, lvs, slack, clocks

``electrical`` passed all its own items and failed only on its pending
row, which run 08's slew misses had left; the row was then removed. Its
figures are in ``runs/signoff.csv`` (``--record``).

``command_data[26]/CLK`` hangs on a leaf net that the split of wide leaves
took down to two registers, 24 um apart, and the copy of the leaf buffer
sits next to the other one.

Own checks
----------

On the final database of run 09 (``make signoff``, after the sign-off):

.. list-table::
   :header-rows: 1

   * - check
     - run 08
     - run 09
   * - rules
     - FAIL: 181 trunk segments below M6, 402 um away from pin stubs
     - FAIL: 58 trunk segments below M6, 49 um away from pin stubs
       (10,227 um on M6 and M7); padding and reserved tracks pass
   * - clock tree (hand-off SPEF)
     - FAIL: core skew 106.1 / 89.3 ps, insertion 397.1 ps, fabric skew
       169.3 / 151.7 ps
     - FAIL: core skew 103.2 / 88.3 ps, insertion 397.3 ps; fabric skew
       47.6 / 41.4 ps passes
   * - idle power, gated flops, SLVT
     - 3.5%, 99.3%, 4.4%
     - 3.5% (1.460 of 41.563 mW), 99.3%, 4.4% of 66,199 cells
   * - scan shift, four-state reset, floorplan and scan
     - pass
     - pass

The trunk segments left below M6 are jogs of 0.1 to 3.2 um near the via
stacks down to the pins, just outside the check's 2 um reach. Why the
router stepped aside there was not read shape by shape.

What follows
------------

- The hold ECO (run 10) repairs hold again on the first ECO's extraction.
- The seven shorts each pair a net of a cell that the ECO added or moved
  with a net whose wires it kept. The kept net has no global route left
  after the ECO, so it cannot be routed again by the guides of the
  incremental global route.
- The register file's tree sets the core skew and insertion delay. Its
  latest leaves hang on branch nets up to 128 um long.
