CI rehearsal
============

``.ci/run`` ran once in a fresh clone of commit 5449adc (RTL of 67f57bb), with
an empty build folder, while two other placement runs shared the machine.
Every step passed except the layout check::

    ci-bench 222 s, ci-mutants 209 s, synth 85 s, floorplan 31 s,
    pdn 172 s, place 1683 s (global routing 9 min of it), then the checks
    FAIL: 6386 supply pins are on no net
    13 passed, 1 failed

The unconnected pins belong to the buffers that ``repair_design`` adds after
the grid stage. ``flow/place.tcl`` now runs ``global_connect`` before it saves
the database. The same check passed on the rehearsal's database once it was
connected.

The RTL differs from run 02 only in how the VTEP address words are written,
and placement came out worse on the paths that were already marginal.

.. list-table::
   :header-rows: 1

   * - figure
     - run 02
     - run 03
   * - core_clk WNS (ps)
     - -35.2
     - -86.2
   * - core_clk TNS (ns)
     - -0.311
     - -7.40
   * - fabric_clk WNS (ps)
     - +10.6
     - -57.3
   * - placed cells
     - 60,767
     - 60,434
   * - global route overflow
     - 0
     - 0
   * - SLVT share
     - 4.4%
     - 4.6%
   * - core flops gated
     - 99.3%
     - 99.3%

The core misses are the same ``desc_ready`` paths as in run 02: into the 128
queue head flops (-86.2 ps), the read pointer (-71.8 ps) and the credit
counter (-32.3 ps). The fabric misses are ``ahb_hrdata`` outputs (-57.3 ps),
which come from a read multiplexer on the registered address and travel from
the staging registers, placed toward the core, to the pins on the north
edge. The spread between two runs that differ this little shows that both
groups sit at the limit. They need RTL changes: a queue head that selects
between two values prepared a cycle early, so that ``desc_ready`` drives only
a 2:1 select, and read data registered in the address phase. Neither is done
yet, so the placement target of -47 ps is met in run 02 but not here.

The picture ``doc/placed.png`` committed then was this run's placed database (``make
picture``). Cells crowd the west half, where the input, parser, shifter and
walker sit, and fill the channels between the tunnel macros. The strips
north and south of the walker are nearly empty.
