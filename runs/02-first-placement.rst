First placement
===============

The first placed database (``make place``) was built twice. The first build
used the depth-8 netlist of run 01 and the first version of
``flow/place.tcl``. The second used the depth-4 netlist with the descriptor
queue change below and the corrected latency model. Both are at the slow
corner with estimated parasitics and ideal clocks.

The depth-8 build failed setup by 316 ps. Its worst endpoints were all in the
descriptor queue::

    u_back.u_desc_fifo.storage[700]/D   required 880.9  arrival 1196.6  slack -315.7
      desc_ready (in)          720.0 + 32.7
      ... OR3x1, BUFx2, BUFx3 (fanout 20) ...
      u_back.u_desc_fifo.storage[700]/D

``desc_ready`` arrives 470 ps into the cycle. It decided whether an arriving
descriptor went straight to the queue head or into storage, so it drove the
write enables of all 1,920 storage flops. The queue now sends a descriptor to
the head only when the head is already empty, and ``desc_ready`` steers only
the head load and the read pointer. Latency without backpressure is
unchanged. The same build also modelled the clock latency wrongly. Inputs
were launched 250 ps late while gated registers captured with no latency,
which charged every input path 250 ps. ``flow/place.tcl`` now puts the
estimated insertion delay on every register, gated or not, and none on the
root gates' clock pins.

.. list-table::
   :header-rows: 1

   * - build
     - cells placed
     - WNS (ps)
     - TNS (ns)
     - failing endpoints
     - global route overflow
   * - depth 8, first queue
     - 73,963
     - -315.7
     - -704.6
     - thousands
     - not run
   * - depth 4, queue changed
     - 60,767
     - -35.2
     - -0.311
     - 42 (core_clk), 0 (fabric_clk)
     - 0

The second build is inside the placement target of -47 ps. Its 42 failing
endpoints are still ``desc_ready`` paths, now into the 128 head flops
(``desc_data``, worst -35.2 ps) and the input's credit counter (-26.5 ps).
They are left for timing repair after the clock tree. If they stay, the head
can select between two values prepared a cycle early, so that ``desc_ready``
only drives a 2:1 select. The fabric clock has +10.6 ps of slack. The root gates' enable paths,
read with the 250 ps estimated insertion delay on their enable registers and
none on the gates' clock pins, have at least 490 ps of slack
(``reports/place/gate_enables.rpt``).

Global routing after placement, with every fifth M6 and M7 track blocked,
finished with no overflow in any layer::

    Layer   Resource   Demand   Usage (%)   Overflow
    M2      1634810    332884   20.36%      0
    M3      2019395    400856   19.85%      0
    M4      1596936    200518   12.56%      0
    M5      1701673    102812    6.04%      0
    M6      1203614     81117    6.74%      0
    M7      1202885      3699    0.31%      0

It took 23 minutes, most of it on extra iterations for the unbuffered scan
enable (15,742 pins) and the gated clock nets (up to 3,132 pins each), which
have no tree before clock tree synthesis. The clock tree, routing and the
hold corner were not run.
