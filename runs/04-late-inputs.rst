Late inputs after the first placements
======================================

Runs 02 and 03 left two groups of paths at the limit: ``desc_ready``, which
arrives 470 ps into the core cycle, into the descriptor queue head, its read
pointer and the input's credit counter, and the ``ahb_hrdata`` outputs, which
have a 900 ps output budget on the 2 ns fabric clock. Commit 8691854 changed
the RTL for both. The queue head and the credit counter compute both next
values without ``desc_ready``, which then only selects between them. Fabric
read data is selected from the address phase and registered, so the pins are
driven from flops. Run 04 placed that RTL with the flow of dc3e37d, on a
machine shared with two other placement runs.

.. list-table::
   :header-rows: 1

   * - figure
     - run 02
     - run 03
     - run 04
   * - core_clk WNS (ps)
     - -35.2
     - -86.2
     - -62.3
   * - core_clk TNS (ns)
     - -0.311
     - -7.40
     - -3.61
   * - core_clk failing endpoints
     - 42
     - 125
     - 93
   * - fabric_clk WNS (ps)
     - +10.6
     - -57.3
     - +243.0
   * - placed cells
     - 60,767
     - 60,434
     - 60,602

The fabric misses are gone. The core misses are now only the 128
``desc_data`` head flops and one bit of the queue count (-9.8 ps)::

    desc_ready (in)      720.0 + 42.2
    AND3x1 (desc_pop)     50.8
    BUFx2, NOR2x1         73.0
    BUFx5 (fanout 19)     58.8
    BUFx2 (fanout 16)    103.6
    AO21x1, AO21x1, OAI21x1  133.9
    desc_data[7]/D       1182.5, required 1120.2, slack -62.3

Synthesis folded the 2:1 select back into an AO21 and OAI21 chain behind the
buffer tree, so ``desc_ready`` still passes three gates after its 128-way
fan-out. The next step is to keep the select as a mux cell at each head flop
(or to clock-enable the head with a flop that has an enable), and to give
``desc_ready`` a dedicated buffer tree placed next to the pin. The placement
target of -47 ps is therefore not met in run 04. Global routing of run 04 was
not waited for, so its overflow is not recorded.
