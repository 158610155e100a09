Guides for the kept nets of the router markers
==============================================

Run 12 reruns the hold ECO with flow commit 006c36e on run 10's first-ECO
database. It was started as ``make signoff SIGNOFF_FLAGS=--record`` in a
clean clone, with the outputs and content stamps of run 10 up to the first
ECO copied in, and it was stopped once the hold ECO had written its
database, because that stage's log already showed the cause of the shorts
that were left. Fill, GDS, the hand-off views and sign-off were not run.

What changed
------------

Run 10's seven shorts each joined a net that the first ECO routed with a
net whose wires it kept. The hold ECO routed only the first kind again,
because the kept nets had no global route left. From 006c36e each kept
net of a marker gets guides drawn around its own wires, two gcells wide,
on each wire's layer and the layers next to it, and is routed again with
the others.

Result
------

The stage added 4 hold buffers, as in run 10, and read hold +5.0 ps on its
own extraction. The router went from 166 markers in its first iteration
to 3 and then 2, where it stayed::

    12 signal nets at the first ECO's router markers
    4 cells added, resized or moved; 20 nets routed again
    [INFO DRT-0199]   Number of violations = 2.

.. list-table::
   :header-rows: 1

   * - figure
     - run 10
     - run 12
   * - marker nets found in the first ECO's report
     - 12
     - 12
   * - shorts after the hold ECO
     - 7 (8 in the router rule check)
     - 2 on M2
   * - hold at FF on the stage's extraction
     - +5.0 ps
     - +5.0 ps

Both shorts left are against the two nets with brackets in their names,
``u_back.key[78]$_DFF_P_.Q`` (against ``net11364``) and
``u_back.u_tunnel_table.u_way0_bank1_low.rdata[17]`` (against
``net11359``). The marker report writes those names with escaped
brackets, as the database stores them, and the stage looked them up with
the backslashes taken out, so it found neither and went on with 12 of the
14 nets. Neither net was routed again, and the shorts stayed where their
kept wires were.

What followed
-------------

From commit a759092 the marker nets are looked up as written, a name
missing from the database stops the stage, and nets of markers left after
the pass are routed again, twice at most. On run 10's first-ECO report
the lookup now finds all 14 nets. Run 13 carries the change.
