Clock root at the pin and balanced sections
===========================================

Run 27 builds the clock tree again from run 20's placement with the tree
stage of commit 983118b and takes it through global and detailed routing,
both ECO stages, fill, GDS, the hand-off views and
``make signoff SIGNOFF_FLAGS=--record``, on 7 threads beside run 26. The
stages from synthesis to placement are run 20's, which run 26 has since
rebuilt unchanged from a clean checkout.

Cause
-----

Run 25 missed the tree's own targets by 21.8 ps of skew and 97.7 ps of
insertion delay. Read on its final database with the hand-off SPEF, three
things stood out:

- The tree builder built the net from the pin to the root gates too. The
  port's BUFx4 (the SDC's driving cell) drove 90 um to a buffer at the core
  centre, and after a second level the gates' clock inputs switched at
  106 ps at the slow corner.
- The register file's latest registers hung on a leaf buffer 4 um from the
  source of its branch net but fed from a branch buffer 44 um east of it::

      clkbuf_leaf_135_gated_clk        (182,140) Y=397.8
      clkbuf_4_11__f_gated_clk_part45  (226,150) Y=349.9  fo=8
      clkbuf_3_5_0_gated_clk           (178,145) Y=294.9

- The tunnel table's latest registers hung on a branch net that drove
  fourteen buffers with 57.6 ps of slew, four of them the macros' clock
  buffers, which were added after the splits.

What changed
------------

``flow/cts.tcl`` now puts a BUFx16f under the pin, which drives the root
gates and a second BUFx16f for the free-running flops, and gives the tree
builder only the nets below those (``-clk_nets``). The macro clock buffers
are added before the splits. After the splits the leaves of all branch
buffers on one net are dealt out again to the nearest of them. Because the
sections' trees are now built apart, BUFx16f stages in front of each
section's first buffer bring every section's mean within 12 ps of the
latest mean at the slow corner. The stage printed::

    core_clk root buffer at the pin, 104 free-running clock pins on their own buffer
    103 clock buffers added to split leaf nets over 30 um and branch nets over 60 um
    349 leaf buffers moved to a nearer branch buffer in 41 groups
    8 branch buffers moved toward their loads
    core_clk_free_buffer: 7 stages
    u_back.u_key_builder.u_clock_gate.u_icg_buffer: 4 stages
    u_back.u_class_lookup.u_clock_gate.u_icg_buffer: 3 stages
    u_back.u_tunnel_table.u_clock_gate.u_icg_buffer: 1 stages
    u_front.u_shifter.u_clock_gate.u_icg_buffer: 1 stages
    u_front.u_walker.u_clock_gate.u_icg_buffer: 1 stages

The same script run on the same placement outside make just before the run
read the registers at 287.6 to 319.9 ps at the slow corner (estimated, clock
wires as M5), against 312.5 to 354.3 ps for run 25's tree stage.

Flow
----

The first ECO's session was stopped by the kernel when the machine ran out
of memory (run 28's trial shared it), and make ran the stage again. Its
first attempt then stopped at DRT-1231 on
``u_back.u_desc_fifo.storage[1724]/SE``, and the second attempt finished.

.. list-table::
   :header-rows: 1

   * - stage
     - run 25
     - run 27
   * - tree stage: setup before repair, hold buffers
     - -114.8 ps, 3,957
     - -105.4 ps, 5,209
   * - global route: overflow, WNS before repair, hold buffers
     - 0, -104.0 ps, 259
     - 0, -139.9 ps, 180
   * - global route after repair (WNS / hold)
     - 0.0 / +5.0 ps
     - 0.0 / +5.0 ps
   * - detailed route: violations at the end
     - 0 (52.5 minutes on 8 threads)
     - 0 (61.8 minutes on 7 threads)
   * - first ECO: slew buffers, leaf copies, root gate buffers
     - 37, 4, 0
     - 55, 4, 0
   * - first ECO: resized cells, hold buffers
     - 18, 153
     - 10, 27
   * - first ECO: cells changed, nets routed again, DRT-1231 stops
     - 253, 589, 0
     - 146, 355, 1
   * - first ECO's extraction (WNS / hold)
     - -21.9 ps on one endpoint / +0.3 ps
     - -0.1 ps / +3.8 ps
   * - hold ECO: repairs, router markers
     - 1 threshold swap and 4 hold buffers, 0
     - 1 threshold swap and 4 hold buffers, 1
   * - hold ECO's extraction (WNS / hold)
     - 0.0 / +5.0 ps
     - 0.0 / +5.0 ps
   * - cells in the final netlist
     - 67,182
     - 68,221

The balanced tree took 1,252 more hold buffers at the tree stage, but the
ECO stages needed far fewer. The hold ECO left one router marker after its
three routing passes, a short on M2 between
``u_back.u_key_builder.src_addr_c17[4]`` and a repair buffer's net at
(129.07, 120.80)::

    violation type: Short
        srcs: net:u_back.u_key_builder.src_addr_c17\[4\]$_DFF_P_.Q net:net9651
        bbox = (129.0730, 120.7980) - (129.1190, 120.8160) on Layer M2

Clock tree
----------

Read by ``scripts/check_clock_tree.tcl`` on the final database with the hold
ECO's extraction (the hand-off SPEF was not yet written), and by the same
script at detailed route with that stage's extraction:

.. list-table::
   :header-rows: 1

   * - figure (slow corner unless named)
     - limit
     - run 25
     - run 27, detailed route
     - run 27, final
   * - core skew at SS / FF
     - 60 ps
     - 81.8 / 64.5 ps
     - 71.8 / 56.7 ps
     - 72.0 / 56.8 ps
   * - core insertion (latest register)
     - 300 ps
     - 397.7 ps
     - 359.9 ps
     - 360.1 ps
   * - earliest register
     -
     - 315.9 ps
     - 288.1 ps
     - 288.1 ps
   * - fabric skew at SS / FF
     - 80 ps
     - 48.6 / 48.3 ps
     - 85.4 / 77.4 ps
     - 55.8 / 51.6 ps

Every section but the register file now spans 19.6 to 35.5 ps, and the
tunnel table's latest register came in from 392.9 to 340.4 ps. The
register file's registers in the east half still come last (296.8 to
360.1 ps). They hang below a branch buffer near the core centre that
drives five buffers up to 60 um away (read at detailed route)::

    clkbuf_leaf_153_gated_clk        (230,126) Y=358.3
    clkbuf_4_10__f_gated_clk_part39  (232,130) Y=326.9  fo=8
    clkbuf_3_5_0_gated_clk           (178,144) Y=275.5  fo=5
    clkbuf_1_1_0_gated_clk           (148,150) Y=205.8
    clkbuf_0_gated_clk               (123,139) Y=172.2
    u_regfile.u_clock_gate.u_icg_buffer (140,102) Y=138.4
    u_regfile.u_clock_gate.u_icg     (140,102) Y=111.8
    core_clk_root_buffer             (140,151) Y=53.8

The routed sections' means spread from 305.9 to 328.1 ps, the three front
sections (input, shifter, walker) earliest, where the tree stage's estimate
had put every section within 12 ps of the latest. The routed tree is
therefore balanced less well than the estimate says, and the register file
needs its far branch shortened. The insertion delay fell by 37.6 ps but
stays 60 ps over the target.

Rules
-----

``scripts/check_rules.tcl`` on the final database: padding and reserved
tracks held, and 60 trunk segments below M6 away from pins (63 in run 25),
85.4 um in all (55.1 um), against 9,422 um on M6 and M7.

Sign-off
--------

``make signoff`` ran from a clone under the checkout, so the lock was
compared, and the sign-off run ended with::

    SIGNOFF PASS ttr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It passed setup (+11.6 ps, against +5.3 ps in run 25), hold (+5.0 ps), the
kit's DRC and LVS and its own routing check, so the router's one M2 marker
shows in no sign-off check. Its figures are in ``runs/signoff.csv``. Of the own
checks that ``make signoff`` runs after it, the rule report and the clock
tree check failed with the figures above, and the session ended during the
idle-power check, so the gating, SLVT, scan-shift, reset, floorplan and
fault checks did not run on this layout.
