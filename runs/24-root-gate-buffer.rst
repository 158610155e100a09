A buffer beside the descriptor FIFO's root gate
===============================================

Run 24 takes run 20's routed database again through both ECO stages, fill,
GDS, the hand-off views and ``make signoff SIGNOFF_FLAGS=--record``, with
the first ECO of commit b1e6b5c and the pending list of d1dc091. The stages
from synthesis to detailed routing are run 20's, unchanged at b1e6b5c, so
make started at the first ECO.

Cause
-----

Run 21 failed sign-off only on the core clock's port skew at the slow
corner::

    fail port_skew/func/SS/core_clk: 0.055744 ns (at most 0.047059), desc_data_reg[73]/CLK at 0.4096, mean 0.3539; 51 of 1156 port registers over

Read on run 21's final database with the hand-off SPEF, every register of
the descriptor FIFO's section was late, not only the port registers. The
sections' mean arrivals at the slow corner, read with the measure that the SDC
uses for the port budgets (midway between early and late):

.. list-table::
   :header-rows: 1

   * - section (root gate)
     - registers
     - mean (ps)
     - range (ps)
   * - input and parser
     - 3,073
     - 336.3
     - 321.3 to 350.7
   * - register file
     - 2,582
     - 336.5
     - 316.9 to 412.5
   * - shifter
     - 1,686
     - 347.3
     - 333.1 to 362.5
   * - walker
     - 3,131
     - 353.9
     - 339.8 to 370.4
   * - key builder
     - 862
     - 354.4
     - 337.8 to 368.0
   * - class lookup
     - 1,178
     - 360.1
     - 351.2 to 369.1
   * - tunnel table and result
     - 753
     - 362.8
     - 355.1 to 387.1
   * - descriptor FIFO
     - 2,018
     - 400.0
     - 384.8 to 419.4
   * - free-running
     - 103
     - 378.0
     - 373.5 to 388.4

Every section has five buffer levels below its gate or fewer, and the
FIFO's gate gets the clock earliest of all (105.9 ps at its input, against
up to 228.0 ps at the others, which the tree builder delayed to balance).
The difference lies between the gate and the section's first buffer::

    u_back.u_desc_fifo.u_clock_gate.u_icg  ICGx2  clock in 105.9  out 198.6  slew 234.9  wire to first buffer 107.7 um
    clkbuf_0_u_back.u_desc_fifo.gated_clk  BUFx16f                out 298.0

The ICGx2 drives 26.3 fF and 2.6 kohm of routed wire on its own, because
the tree builder places a section's first buffer at the middle of its
registers, and the FIFO sits against the east edge. The other gates read
126 ps of slew at most.

What changed
------------

The first ECO puts a BUFx4 beside every root gate with more than 150 ps of
slew on its output and lets the buffer drive the gate's net
(``flow/eco.tcl``). The size was chosen on run 21's routed timing before
the ECO was run. The new driver was given the net's extracted resistance
and capacitance by hand (``set_pi_model`` and ``set_elmore``), which read
the unchanged net 11.5 ps faster than the SPEF at the first buffer:

.. list-table::
   :header-rows: 1

   * - driver of the FIFO's gate net
     - FIFO mean (ps)
     - mean of all (ps)
     - latest port register after the mean (ps)
     - setup WNS (ps)
   * - gate alone (model)
     - 390.2
     - 352.6
     - +47.2, ``desc_data_reg[73]``
     - +7.7
   * - BUFx4
     - 357.2
     - 348.2
     - +40.1, ``read_pointer[2]``
     - -21.7
   * - BUFx8
     - 338.3
     - 345.7
     - +42.6, ``read_pointer[2]``
     - -40.3
   * - BUFx12f
     - 331.8
     - 344.9
     - +43.5, ``read_pointer[2]``
     - -47.3

Once the FIFO is no longer late, the free-running FIFO pointers (388 ps)
are the latest port registers, and a larger buffer only lowers the mean
further below them while it costs the paths into the FIFO setup slack.

Result
------

The first ECO found one gate over the limit and stopped once on DRT-1231,
at the same pin as in runs 21 and 23, and went on in a new session::

    root gate u_back.u_desc_fifo.u_clock_gate.u_icg at 234.9 ps of slew gets buffer eco_gate_0
    no access point at u_front.packet_data\[420\]/SE in route 1; the stage is to run again
    382 cells added, resized or moved; 804 nets routed again

Its repair read the FIFO far earlier than it turned out, with setup at
-111.4 ps on 1,081 endpoints before repair against -42.5 ps on 140
endpoints in run 21. The SPEF that the ECO reads has the gate's net with
the gate as its driver, and once the buffer drives it, the timer evidently
used no wire for that net. A first sizing attempt in that view read BUFx4
to BUFx24 within 12 ps of each other, which a 108 um wire would not allow,
and the sizing above puts the wire on the driver by hand for that reason.
Repair therefore resized 95 cells and added 249 hold buffers where run 21
needed 83. The ECO's own extraction after the route then gave the real
figures, and the hold ECO repaired from those:

.. list-table::
   :header-rows: 1

   * - stage
     - run 21
     - run 24
   * - first ECO: slew buffers, leaf copies, root gate buffers
     - 28, 4, 0
     - 28, 4, 1
   * - first ECO: resized cells, hold buffers
     - 36, 83
     - 95, 249
   * - first ECO: cells changed, nets routed again
     - 179, 393
     - 382, 804
   * - first ECO: DRT-1231 stops, router markers
     - 1, 8
     - 1, 15
   * - first ECO's extraction (WNS / hold)
     - -14.0 / -10.7 ps
     - 0.0 / -13.6 ps
   * - hold ECO: repairs
     - 11 hold buffers, 1 threshold swap
     - 18 hold buffers
   * - hold ECO: router markers
     - 0 after one pass
     - 0 after one pass (315, 7, 0)
   * - hold ECO's extraction (WNS / hold)
     - 0.0 / +5.0 ps
     - 0.0 / +5.0 ps

Measured on the hold ECO's database and SPEF with the SDC's own measure,
the FIFO's mean arrival fell from 399.9 to 345.0 ps at the slow corner,
55 ps, against 33 ps in the model. The mean of all registers fell from
353.9 to 346.6 ps. The latest port register is now the free-running
``read_pointer[2]``, 41.7 ps after the mean, and none is over 47.1 ps.

Sign-off
--------

``signoff run`` ran whole on the final layout, from a clone under the
project's checkout so that the lock was compared, with the pending list of
d1dc091 (the port skew row taken out), and passed every check::

    PASS  clocks       16 of 16 items passed, 2030 s
    SIGNOFF PASS ttr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The port skew item and the figures that moved:

::

    pass port_skew/func/SS/core_clk: 0.04174 ns (at most 0.047059), u_back.u_desc_fifo.read_pointer[2]/CLK at 0.3884, mean 0.3466; 0 of 1156 port registers over

.. list-table::
   :header-rows: 1

   * - figure
     - run 21
     - run 24
   * - core port skew at SS / TT / FF (limit 47.1 ps)
     - 55.7 / 37.4 / 31.6 ps
     - 41.7 / 35.7 / 31.6 ps
   * - mean core clock arrival at SS
     - 353.9 ps
     - 346.6 ps
   * - setup WNS (func, SS)
     - +7.7 ps
     - +6.7 ps
   * - hold WNS (FF)
     - +5.0 ps
     - +4.5 ps
   * - worst signal slew (SS, limit 320 ps)
     - 317.5 ps at ``u_back.key[148]/SI``
     - 319.1 ps at ``u_back.key[20]/SI``
   * - placed cells
     - 67,105
     - 67,280
   * - IR drop VDD / VSS
     - 0.84 / 1.34%
     - 0.84 / 1.34%

The worst signal slew passes by 0.9 ps, on a scan input of the key
register as in run 21, so it has almost no margin left.

Own checks
----------

``make signoff`` went on to the own checks. Idle power (3.7%), the gated
share (99.3%), the SLVT share (4.4% of 67,280 cells), the scan shift
simulation (16 chains), the four-state reset check and the floorplan check
passed, and so did the fault run, in which each of them fails on a damaged
input. Two failed, so ``make signoff`` ended with "2 of 9 own checks and
the sign-off run failed":

.. list-table::
   :header-rows: 1

   * - check
     - run 21
     - run 24
   * - core skew at SS / FF, insertion at SS (limits 60, 60, 300 ps)
     - 109.5 / 89.5 ps, 450.2 ps
     - 102.1 / 89.5 ps, 443.5 ps
   * - fabric skew at SS (limit 80 ps)
     - 72.9 ps
     - 63.8 ps
   * - trunk segments below M6 away from pins
     - 46 (68 um)
     - 64 (58.5 um)

By section, the register file's tree holds the whole core skew and the
largest insertion (341.4 to 443.5 ps at SS). The other seven sections now
span 23.5 to 38.9 ps each, and the FIFO's lies at 353.2 to 391.7 ps. The
trunk wire below M6 away from pins is 30.7 um on M3, 14.7 um on M4 and
13.1 um on M5. Listed net by net with a copy of the rule check that
prints every segment, 13 of the 64 (7.2 um) lie on the FIFO gate's net,
which the first ECO routed again once the buffer drove it, and which had
none after the routing stage. They are M5 jogs and M4 runs of up to 2.9 um
along its M6 wire at y = 93 um. Three more lie on two leaf nets and two on
a fabric net. The other 46 are the same as in run 21.

Tree-stage trial
----------------

With the stages after the tree left as they were, the tree stage alone was
run again on run 20's placement, outside make, with a BUFx16f beside every
root gate before ``clock_tree_synthesis``. The script was a copy of
``flow/cts.tcl`` with those lines added and is not kept. Read with
estimated parasitics (clock wires as M5, the tree stage's own setting) and
the SDC's measure:

.. list-table::
   :header-rows: 1

   * - tree stage
     - mean arrival (ps)
     - section means (ps)
     - latest register (ps)
     - setup before repair (ps)
   * - run 20
     - 374.5
     - 364.8 to 386.7
     - 400.9
     - -104.9
   * - buffer beside every gate
     - 330.1
     - 327.0 to 340.6
     - 358.0
     - -110.7

The estimate put run 20's FIFO in the middle of the sections (379.0 ps),
although it came last once routed, so the estimate does not show the
gate's long wire. It was not routed.

What follows
------------

- The first ECO's repair should time the gate's net with its wire after
  the buffer goes in, for example with the net's extracted resistance and
  capacitance put on the new driver as in the sizing above. In this run
  the hold ECO made up for it, at the cost of about 170 hold buffers more
  than run 21.
- The ECO's routing of a trunk net leaves more of it below M6 than the
  routing stage does, with the same guides on M6 and M7. A buffer beside
  the gate belongs in the tree stage, where the trunk is routed with
  everything else.
- The clock-tree stage itself leaves every root gate to drive its section's
  wire alone. A buffer beside each gate at the tree stage would let the
  tree builder balance the sections with it and lower the insertion delay,
  but the stages from the tree on were not run again here.
