Port registers moved up the clock tree
======================================

Run 23 is run 21 again from run 20's routed database, with the first ECO of
commit c368fdf, which moves late port registers up the clock tree. Synthesis
to detailed routing are run 20's, unchanged at c368fdf, so make started at
the first ECO.

Cause
-----

Run 21 failed sign-off only on the port skew at the slow corner::

    fail port_skew/func/SS/core_clk: 0.055744 ns (at most 0.047059), desc_data_reg[73]/CLK at 0.4096, mean 0.3539; 51 of 1156 port registers over

Sign-off measures each register on a port path against the mean clock
arrival over all registers. With the root gates at the centre, the
descriptor FIFO's gate drives the longest wire of all the sections, to the
east edge, and its registers come last.

What changed
------------

After its slew steps, the first ECO reads the clock arrival of every
register with the routed parasitics and the same measure that the SDC and
sign-off use, and finds the port registers from the fan-out of the stream,
descriptor and AHB inputs and the fan-in of their outputs. Each port
register more than 30 ps after the mean moves to a copy of its leaf
buffer that is fed from the net ahead of the leaf's own driver, placed at
the registers it drives, so it skips one buffer level. Its setup and hold
repair and the hold ECO then see the moved clocks.

Result
------

The ECO read the same mean and the same worst register as sign-off::

    mean core clock arrival 353.9 ps, latest port register 55.7 ps after it; 132 port registers of 58 leaves moved one level up, 0 left where the leaf or its driver is no buffer
    298 cells added, resized or moved; 640 nets routed again

.. list-table::
   :header-rows: 1

   * - stage
     - run 21
     - run 23
   * - first ECO: cells changed, nets routed again
     - 179, 393
     - 298, 640
   * - first ECO: DRT-1231 stops, router markers
     - 1, 8
     - 1 (the same pin), 19
   * - first ECO: hold buffers
     - 83
     - 145
   * - first ECO's extraction (WNS / TNS / hold)
     - -14.0 ps / -0.078 ns / -10.7 ps
     - -5.4 ps / -0.013 ns / -12.3 ps
   * - hold ECO: repairs
     - 11 hold buffers, 1 threshold swap
     - 45 hold buffers, 1 threshold swap
   * - hold ECO: router markers
     - 0 after one pass
     - 0 after one pass (463, 21, 2, 0)
   * - hold ECO's extraction (WNS / hold)
     - 0.0 / +5.0 ps
     - 0.0 / +5.0 ps

Sign-off
--------

The whole command ran on the final layout and failed the same item as in
run 21, now on three registers, and by more::

    fail port_skew/func/SS/core_clk: 0.061514 ns (at most 0.047059), u_back.u_desc_fifo.storage[1187]/CLK at 0.417, mean 0.3555; 3 of 1156 port registers over
    SIGNOFF FAIL ttr (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 132 moved registers came within the limit, but three others now
arrive later than run 21's worst: ``storage[1187]`` at 417.0 ps, against
409.6 ps. The mean rose by 1.6 ps. Why those three moved was not read.
The 58 new leaf copies add load to the nets one level up, which would
delay the leaves left on them. The own checks on the final
database, run by hand before ``make signoff`` reached them, moved the
wrong way too:

.. list-table::
   :header-rows: 1

   * - check
     - run 21
     - run 23
   * - port skew at SS, sign-off (limit 47.1 ps)
     - 55.7 ps, 51 registers over
     - 61.5 ps, 3 registers over
   * - core skew at SS / FF, insertion at SS
     - 109.5 / 89.5 ps, 450.2 ps
     - 128.5 / 89.5 ps, 469.1 ps
   * - trunk segments below M6 away from pins
     - 46
     - 57

The extra trunk segments are on the nets that feed the new copies, which
the first ECO routed again, one of them with 5.6 um of M5.

Decision
--------

The move is taken out of the first ECO again (ef8d83d), and run 21 stays
the reference layout. A second attempt has to measure the moved
registers' neighbours as well, for example by moving whole leaves rather
than parts of them, or by repeating the measure after each move.
