Root gate buffers in the clock tree stage
=========================================

Run 25 builds the clock tree again from run 20's placement with the tree
stage of commit f843600 and takes it through global and detailed routing,
both ECO stages, fill, GDS, the hand-off views and
``make signoff SIGNOFF_FLAGS=--record``. The stages from synthesis to
placement are run 20's, unchanged since da57654, so make started at the
clock tree. It ran from a clone under the project's checkout, so the lock
was compared.

Cause
-----

Run 24 left all of the core skew and the largest insertion delay in the
register file's tree (341.4 to 443.5 ps at the slow corner). Read on run
24's final database with the hand-off SPEF, the latest registers hang on
one branch net that runs 86 um east from a buffer near the core centre::

    clkbuf_3_5_0_gated_clk              BUFx16f at (144.8, 149.6)  out 277.2
    clkbuf_4_10__f_gated_clk_part47     BUFx16f at (231.6, 129.9)  in 337.4  slew 182.1
    clkbuf_4_11__f_gated_clk_part45     BUFx16f at (225.9, 149.6)  in 336.1  slew 178.7

The net's other level-3 siblings reached their buffers at 282 to 303 ps.
The split halves one level down sit at the middle of their own leaves, so
the net above them grew each time a half moved east. The tree builder had
balanced the tree before the splits and never saw the longer wire.

The root gates added to the insertion delay of every section. The ICGx2
gates drive the wire to each section's first buffer by themselves, and the
tree builder delayed the gates' clock inputs by up to 228 ps to match the
slowest one (run 24's record).

What changed
------------

``flow/cts.tcl`` now places a BUFx16f in the row above every root gate
before ``clock_tree_synthesis``, and the buffer drives the section's net.
After the leaf and branch splits, every clock buffer that drives only
buffers and lies more than 60 um from the farthest of them moves halfway
towards the middle of its loads, so the long wire is shared by two drivers
and no branch gets an extra level. The first ECO keeps its gate buffer step
as a check, and it found no gate over 150 ps::

    8 root gate buffers placed
    101 clock buffers added to split leaf nets over 30 um and branch nets over 60 um
    clkbuf_3_5_0_gated_clk moved to 178.0 145.2, 106.1 um from its farthest load before
    9 branch buffers moved toward their loads
    0 root gate buffers

Nine buffers moved, four in the descriptor FIFO's tree, three in the
register file's and two in the tunnel table's. The tree stage does not
repeat exactly, so the estimate below comes from the same script run on
the same placement outside make just before the run, read with estimated
parasitics (clock wires as M5). The run's own tree stage read -114.8 ps
before repair and added 3,957 hold buffers, and its global-route database
read 316.4 to 356.7 ps with the same estimate.

.. list-table::
   :header-rows: 1

   * - tree stage
     - section means (ps)
     - earliest to latest register (ps)
     - setup before repair (ps)
     - hold buffers
   * - run 20
     - 364.8 to 382.8
     - 347.4 to 400.9
     - -104.9
     - 4,038
   * - f843600, outside make
     - 326.0 to 344.1
     - 312.5 to 354.3
     - -111.4
     - 3,592

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - run 20 (runs 21 and 24)
     - run 25
   * - global route: overflow, WNS before repair, hold buffers
     - 0, -73.3 ps, 179
     - 0, -104.0 ps, 259
   * - global route after repair (WNS / hold)
     - 0.0 / +5.0 ps
     - 0.0 / +5.0 ps
   * - detailed route: violations at the end
     - 0
     - 0 (52.5 minutes on 8 threads)
   * - first ECO: slew buffers, leaf copies, root gate buffers
     - 28, 4, 1 (run 24)
     - 37, 4, 0
   * - first ECO: resized cells, hold buffers
     - 95, 249 (run 24)
     - 18, 153
   * - first ECO: cells changed, nets routed again, DRT-1231 stops
     - 382, 804, 1 (run 24)
     - 253, 589, 0
   * - first ECO's extraction (WNS / hold)
     - 0.0 / -13.6 ps (run 24)
     - -21.9 ps on one endpoint / +0.3 ps
   * - hold ECO: repairs, router markers
     - 18 hold buffers, 0 (run 24)
     - 1 threshold swap and 4 hold buffers, 0
   * - hold ECO's extraction (WNS / hold)
     - 0.0 / +5.0 ps (run 24)
     - 0.0 / +5.0 ps

The first ECO's extraction left one setup path at -21.9 ps, into
``u_back.u_tunnel_table.low_match_c21[0]``. The hold ECO repaired it with
one threshold-voltage swap. With no gate buffer to add, the first ECO did
not need the hand-made wire model of run 24, and it added 153 hold buffers
against 249.

Clock tree
----------

Read by ``scripts/check_clock_tree.tcl`` on the final database with the
hand-off SPEF, before ``make signoff`` reached it:

.. list-table::
   :header-rows: 1

   * - figure (slow corner unless named)
     - limit
     - run 24
     - run 25
   * - core skew at SS / FF
     - 60 ps
     - 102.1 / 89.5 ps
     - 81.8 / 64.5 ps
   * - core insertion (latest register)
     - 300 ps
     - 443.5 ps
     - 397.7 ps
   * - core mean arrival
     -
     - 373.4 ps
     - 338.6 ps
   * - section means
     -
     - 362.3 to 389.4 ps
     - 332.5 to 357.2 ps
   * - register file's registers
     -
     - 341.4 to 443.5 ps
     - 317.7 to 397.7 ps
   * - tunnel table's registers
     -
     - 380.6 to 419.5 ps
     - 344.1 to 392.9 ps
   * - fabric skew at SS / FF
     - 80 ps
     - 63.8 / 61.0 ps
     - 48.6 / 48.3 ps

The routed tree is still about 40 ps wider than its estimate at the tree
stage. The register file's latest registers now hang on a leaf buffer 44 um
west of the branch buffer that drives it::

    clkbuf_3_5_0_gated_clk              at (178, 145)  out 294.9
    clkbuf_4_11__f_gated_clk_part45     at (226, 150)  out 349.9  drives 7 leaf buffers
    clkbuf_leaf_135_gated_clk           at (182, 140)  out 397.8

That branch net has seven leaf buffers over 74 um (half perimeter). The
branch split needs eight, so it was left whole. The tunnel table's latest
registers (386.8 ps) hang on a different kind of net. Its branch net
drives ten leaf buffers and the four macro clock buffers that the tree
stage adds after the splits, and its driver's output reaches them with
57.6 ps of slew::

    clkbuf_1_0_0_u_back.tunnel_gated_clk              at (172, 96)   out 262.1
    clkbuf_2_1__f_u_back.tunnel_gated_clk_part26      at (161, 107)  out 329.6  drives 14 buffers
    clkbuf_leaf_21_u_back.tunnel_gated_clk            at (186, 117)  out 383.1

Before the first ECO
the fabric tree read 100.1 ps, because ``req_data[171]/CLK`` sat behind a
leaf wire with 202 ps of slew. The first ECO moved it and three more
clock pins to copies of their leaf buffers, as it is meant to, and the
fabric skew fell to 48.6 ps.

A trial of the tree stage alone with the branch split allowed down to four
leaf buffers (outside make, not routed) moved the register file's latest
estimated register from 348.0 to 344.0 ps but the tunnel table's earliest
from 318.0 to 308.7 ps, so the estimated spread grew from 41.8 to 45.6 ps.
It was not adopted.

Rules
-----

``scripts/check_rules.tcl`` on the final database found 63 trunk segments
below M6 more than 2 um from a pin (64 in run 24), 55.1 um of trunk wire
below M6 away from the pin stubs, against 9,979 um on M6 and M7. The
routing stage alone left 59. Padding and reserved tracks are held.

Sign-off
--------

``signoff run`` ran whole on the final layout and passed every check::

    PASS  clocks       16 of 16 items passed, 2196 s
    PASS  routing      5 of 5 items passed, 2681 s
    SIGNOFF PASS ttr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

::

    pass port_skew/func/SS/core_clk: 0.023132 ns (at most 0.047059), result_data[230]/CLK at 0.3361, mean 0.313; 0 of 1156 port registers over

.. list-table::
   :header-rows: 1

   * - figure
     - run 24
     - run 25
   * - core port skew at SS / TT / FF (limit 47.1 ps)
     - 41.7 / 35.7 / 31.6 ps
     - 23.1 / 20.5 / 18.8 ps
   * - fabric port skew at SS / TT / FF (limit 100 ps)
     - 33.3 ps at most
     - 28.4 / 29.8 / 29.8 ps
   * - mean core clock arrival at SS (sign-off's measure)
     - 346.6 ps
     - 313.0 ps
   * - setup WNS (func, SS)
     - +6.7 ps
     - +5.3 ps
   * - hold WNS (FF)
     - +4.5 ps
     - +5.0 ps
   * - worst signal slew (SS, limit 320 ps)
     - 319.1 ps at ``u_back.key[20]/SI``
     - 314.1 ps at ``req_data[239]/SI``
   * - worst clock pin slew (TT, limit 60 ps)
     - 22.8 ps
     - 32.0 ps
   * - placed cells
     - 67,280
     - 67,182
   * - IR drop VDD / VSS
     - 0.84 / 1.34%
     - 0.84 / 1.34%

The worst setup path runs from ``u_back.u_desc_fifo.head_valid`` into
the FIFO's storage. The hold ECO's repair had left it at +5.2 ps once the
tunnel table path was fixed.

Own checks
----------

``make signoff`` went on to the own checks. Idle power (3.5%, 1.475 of
41.708 mW), the gated share (99.3%), the SLVT share (4.4% of 67,182
cells), the scan shift simulation (16 chains), the four-state reset check
and the floorplan check passed, and so did the fault run, in which each of
them fails on a damaged input. The clock tree and rule checks failed with
the figures above, so ``make signoff`` ended with "2 of 9 own checks and
the sign-off run failed", and the core skew and insertion and the trunk
layers stay in ``signoff/pending``.

What follows
------------

- The branch split should also take nets of fewer than eight leaf buffers
  when they reach far, or the leaf buffers of such a net should be placed
  so that the net stays short. The trial above shows that the tree-stage
  estimate cannot judge this, so it needs a routed run.
- The macro clock buffers join their nearest leaf's input net after the
  splits, which can leave one branch net with fourteen loads. They should
  be placed before the split, or the split run again after them.
- The insertion target needs a shallower tree. The root gates' outputs
  switch at about 135 ps, before any section buffer, and every section has
  up to five buffer levels below its gate buffer.
- The trunk strays did not change with the tree. The guides on M6 and M7
  (run 09) and routing the trunks first (run 22) left them, so they need
  another way to keep the detailed router off M5 between M6 tracks near
  the core centre.
