Leaf buffer copies for slow clock pins
======================================

Run 13 builds the first ECO again with flow commit a759092, on run 10's
routed database. It was started as ``make signoff SIGNOFF_FLAGS=--record``
in a clean clone with the outputs and content stamps of run 10 up to
detailed routing copied in, and was stopped during the hold ECO once the
first ECO's extraction showed a setup miss that the hold ECO could not
repair.

Cause
-----

Run 10 left two register clock pins over the 60 ps limit at the typical
corner in sign-off, ``command_data[26]/CLK`` at 137.4 ps and
``req_data[230]/CLK``. Both leaf nets lie on both sides of the way-0 SRAM
at x = 153 to 176 um. The leaf split of the clock-tree stage gave
``command_data[26]`` a net of two registers 24 um apart, one west and one
east of the macro, and legalization moved the buffer from the centroid,
which lies over the macro, to the east side. The router took the wire
round the north end of the macro on M2 and M3, about 110 um, as the
route of the leaf net shows::

    level 0 clknet_leaf_123_gated_clk_part32_part77_part97 BUFx16f at 176.796 154.44
            sinks 2 box 153.508 149.679 178.027 159.159
      M2 144.801,198.945 -> 166.617,198.945
      M2 169.209,198.909 -> 174.429,198.909

The fabric leaf of ``req_data[230]`` has three registers from x = 151 to
181 um and its buffer on the west side.

What changed
------------

The first ECO reads every register clock pin on the routed extraction and
moves each one over 40 ps at the slow corner to a copy of its leaf buffer,
fed from the same net and placed at the pin, so that the register keeps
its depth in the tree. Every other register clock pin of run 10 read
under 30 ps. The leaf net and the new net are routed again with the ECO's
other nets.

Result
------

.. list-table::
   :header-rows: 1

   * - clock pin, slow corner
     - run 10, final
     - run 13, first ECO
   * - ``command_data[26]/CLK``
     - 141.0 ps
     - under 28 ps
   * - ``req_data[230]/CLK``
     - 67.7 ps
     - under 28 ps
   * - ``req_data[183]/CLK``
     - 54.7 ps
     - under 28 ps
   * - ``command_data[67]/CLK``
     - 49.1 ps
     - under 28 ps
   * - worst register clock pin
     - 141.0 ps
     - 28.0 ps (``u_front.u_parser.dst6[17]``)

The pin slews were read by a short script outside the flow, for run 10 on
its final database with the slow extraction of its sign-off, and for run 13
on the first ECO's database and extraction.

The ECO added 25 slew buffers, the 4 copies and 126 hold buffers, changed
197 cells and routed 446 nets again. The router ended at 8 shorts after
its iterations (2768, 101, 32, 15, 15, 8, 8), six of them the same pairs
as in run 10. The ECO's own extraction read::

    wns max -5.9
    tns max -5.9
    worst slack min -23.0

The setup miss is at ``u_back.u_tunnel_table.low_match_c21[0]``. Its
path runs through the same cells as in run 10, where it met setup, and
arrives 7 ps later (1183.4 ps against 1176.5 ps) on the new routes. The
hold ECO repairs only hold, so the miss would have reached sign-off.

What followed
-------------

The hold ECO repairs setup first, on the same extraction (commit e9fb605),
and run 14 builds it on run 13's first-ECO database.
