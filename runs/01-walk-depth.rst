Trial synthesis and walk depth
==============================

The first synthesis of the full RTL (``flow/synth.tcl``, Yosys with
``read_slang``, flat, RVT and LVT mapping, flops to DFFHQNx1) gave 75,006
cells at ``WALK_DEPTH`` = 8, half again the planned 50,000. We synthesized the
same RTL at every depth the specification accepts, changing only the constant
in a scratch copy of ``rtl/ttr_pkg.sv``.

.. list-table::
   :header-rows: 1

   * - WALK_DEPTH
     - cells
     - cell area (um2)
   * - 8
     - 75,006
     - 23,300
   * - 7
     - 71,415
     - 22,700
   * - 6
     - 68,040
     - 22,200
   * - 5
     - 64,127
     - 21,700
   * - 4
     - 60,850
     - 21,100

Each walk stage costs about 3,500 cells. The flop counts by unit at depth 8
(from the register names in the netlist) show where the rest goes.

.. list-table::
   :header-rows: 1

   * - unit
     - flops at depth 8
     - flops at depth 4
   * - walker
     - 6,680
     - 2,696
   * - input capture and parser
     - about 4,990
     - about 4,990
   * - class lookup
     - 1,999
     - 1,291
   * - descriptor queue
     - 1,904
     - 1,904
   * - register file and counters
     - 943
     - 943
   * - shifter
     - 845
     - 845
   * - key builder
     - 730
     - 598
   * - crossing payloads and read data
     - about 830
     - about 830
   * - tunnel table compare stages
     - 477
     - 477

About 13,000 of the cells at depth 8 are inverters. The only scan flop of the
kit (SDFH) has a QN output alone, so every register that feeds another
register unchanged needs one, and the walker and queue are mostly such
registers. That is a property of the library, not spare logic.

Depth 4 comes nearest to the planned size, so ``WALK_DEPTH`` is set to 4.
Packets with more than four options go to exception (cause OPTIONS), and the
packet rate is unchanged. The latency falls by four cycles to 20 for a
two-beat packet. Even at depth 4 the block is about 22% above the planned
cell count. No function was cut or added to move the figure further.
