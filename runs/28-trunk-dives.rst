Clock trunks below M6: causes, and a trial that did not finish
==============================================================

Run 28 is an analysis of run 25's final database and two trials outside
make, with their scripts kept out of the repository. It found the two
causes of the trunk segments below M6 that the rule report counts. The
routing trial crashed, so nothing was adopted.

Causes
------

The rule report of run 25 counts 63 trunk segments below M6 more than 2 um
from a pin of their net. Listed one by one on ``6_final.odb`` with a copy of
``scripts/check_rules.tcl`` that prints every such segment, they fall into
two groups:

.. list-table::
   :header-rows: 1

   * - group
     - segments
     - length (um)
     - layers
   * - shorter than 0.9 um
     - 43
     - 7.5
     - 36 on M5, 7 on M4
   * - 0.9 um and longer
     - 20
     - 47.5
     - 12 on M3, 4 on M4, 4 on M5

The short ones sit where an M5 supply strap crosses an M8 strap of the same
net. The grid's single-track M6 and M7 wires (``flow/pdn.tcl``) carry a via
stack there, and the enclosures of its VIA56 and V6 cuts reach 0.011 um
past the 0.032 um wire. That closes the next M6 track on either side of the
wire at every stack, and the next M7 track on either side of an M7 supply
wire. A trunk on such a track dives under the stack and comes back::

    STRAY clknet_0_core_clk_regs M4 (129.216 129.456) (129.624 129.480) 0.384
      VSS M5 strap       x 129.312 to 129.528
      VSS M6 wire        y 129.408 to 129.440
      VIA56 and V6 cuts  y 129.397 to 129.451, x 129.349 to 129.491
      next M6 track      y 129.488, wire edge at 129.472

The longer ones join two sinks of one trunk net directly on M3 or M4. The
sinks are leaf buffers of one branch net, placed about 3 um apart at the
middle of their own registers, and the router links their input pins on M3
rather than taking each up to M6::

    STRAY clknet_4_13__leaf_u_front.parser_clk M3 (62.460 113.346) (62.478 116.424) 3.060
      clkbuf_leaf_152_u_front.parser_clk/A at (62.388 113.157)
      clkbuf_leaf_153_u_front.parser_clk/A at (62.442 116.397)

The trunk nets of run 25 have 220 pairs of sink pins less than 4.5 um
apart, and the router linked about 20 of them this way.

Trials
------

Both trials obstruct the two tracks beside every M6 and M7 supply wire over
the wire's length (302 obstructions), so that no trunk can start on a track
that a stack closes.

- Global route of run 25's tree stage with the obstructions: no overflow.
  M6 capacity fell from 856,510 to 820,965 and M7 from 853,812 to 819,852
  (both 4%), against a use of 12.3% and 6.1%.
- Detailed routing of the 210 trunk nets alone on run 25's global route,
  with every other net held as a special net without guides: the router
  ended at 0 violations after 24 minutes on 3 threads and then stopped
  with a segmentation fault before the database was written. The stray
  count of this trial is therefore unknown. The baseline without the
  obstructions was stopped by hand.

The trial ran beside run 26's sign-off and run 27's first ECO. Its 8 GB
took the machine past its 47 GB, and the kernel stopped run 27's ECO (see
run 27).

The first group would need the obstructions from global routing to the
last ECO, and the second a rule in the tree stage that keeps sibling leaf
buffers either abutted or well apart. Neither is in the flow. The trunk
rule stays in ``signoff/pending``.
