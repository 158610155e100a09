Rivanna-TTR verification
========================

The testbench checks the block only at its ports, against a reference model
written from ``doc/interface.rst``. The model (``tb/ttr_model.sv``) computes
the descriptor of every packet, the response and read data of every AHB-Lite
access, every table read and every counter. When a software write overlaps a
packet in flight, the model accepts the old or the new table state for that
packet, but never a mix of the two. The testbench (``tb/ttr_tb.sv``, with the
packet builder in ``tb/ttr_packets.sv``) drives the stream through one process
and AHB-Lite through one server process, so that tests only queue packets and
accesses.

The bench runs through ``signoff run signoff/ttr.toml --only bench``, which
builds it with Verilator. Every run has a watchdog. The twelve runs simulate
about 146 us together, which takes Verilator about 2 s.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - what it checks
   * - ``workload``
     - full-rate mix of one- and two-beat Geneve packets over IPv4 and IPv6
       with 0 to 2 VLAN tags and up to ``WALK_DEPTH`` options (some one
       option past it), hits in both ways, misses and non-tunnel packets.
       Prints ``FIGURE mpps`` from the steady state, ``FIGURE
       latency_cycles`` (largest latency with the sink ready and nothing
       queued), and the load and idle windows for power. Ends with an idle
       stretch of 2 us and a check of every counter.
   * - ``backpressure``
     - ``desc_ready`` low in stretches and at random; nothing lost, order
       kept, ``s_tready`` falls before the queue could overflow
   * - ``malformed``
     - every framing case, short packets, the short frame after a hitting
       packet with stale bytes left on the bus, truncation at each layer,
       every exception cause and the priority where two apply, options that
       overrun Opt Len by one and by two words, dropped beats
   * - ``tables`` (two seeds)
     - class and tunnel writes and reads in traffic, class writes at full rate
       with full-depth packets (one two-cycle slot each), an insert in a gap
       then a hit, lookups before any insert, dual hits, an all-ones result,
       a zero-length key option, the hash probe, counter capture, and pairs
       of known options in neighbouring even and odd class rows sent at every
       walk position, so that a wrong address bit in any copy shows
   * - ``idle_start``
     - traffic after a long idle with every gate closed, packets one, two and
       many cycles apart
   * - ``one_beat``
     - one-beat packets right after two-beat packets at full rate, all at
       full walk depth
   * - ``core_reset``
     - core reset alone in traffic, a beat and an access offered in the first
       cycle after it, a packet cut by the reset whose second beat must be
       dropped, VTEP, CONFIG and counters cleared; and a 16 ns core reset of
       a programmed block after 300 idle cycles, when every root gate is
       closed, which must clear the same registers
   * - ``fabric_reset``
     - fabric reset alone in traffic, and in each cycle of a class and a
       tunnel write at full rate with the row read back; staging registers
       kept; an access in the first cycle after it
   * - ``reset_min``
     - both resets at 16 ns, alone and together, at every offset across a
       register write and read crossing; resets with ``test_mode`` high
   * - ``core_reset_access``
     - core reset in each cycle of a waiting table write and counter read,
       each followed by a new access. Then a 16 ns core reset cuts a read of
       the unmapped address 0x044 and a TABLE_CMD read of table 3, 49 times
       each, every 0.25 ns from 4 to 16 ns after the address phase. Every one
       of these must end with ERROR, and the table 3 read must leave
       DATA0-DATA7 as staged.
   * - ``ahb``
     - every ERROR case, read-only writes, IDLE and BUSY transfers,
       back-to-back accesses, wait states, accesses while not ready

Results
-------

With the RTL of commit 99881a2 all twelve runs pass. The workload gives 531.25 Mpps and a
largest latency of 21 cycles. Line coverage is 99.2% (714 of 720) and branch
coverage 98.9% (280 of 283). The mutant figures are given below. The
gate-level runs of ``signoff`` on the synthesized and final netlists are
reported with the sign-off run in ``runs/``.

The lines not reached are the default arms of two state machines
(``ttr_ahb_slave.sv`` and ``ttr_core_access.sv``), which no input can reach,
and the else arm of ``if (live)`` in state ``ST_CAPTURE`` of
``ttr_core_access.sv``, for a request that has fallen again in the cycle
after the core took it. By the following argument no input can reach that
arm either. ``req`` comes
from a fabric flop and stays high for at least one fabric cycle (2 ns), which
is longer than two core cycles (1.88 ns). The core edge after the one that
first caught ``req`` therefore still sees it high, and the synchronized
``req`` is still high in ``ST_CAPTURE``. A new request can rise while the core
is still in a table operation only after a fabric reset has cut the request
before it, and the 16 ns reset and the cycles of the new access outlast that
operation, so the new request is also taken on its first rise.

Surviving mutants
~~~~~~~~~~~~~~~~~

With the RTL of commit 99881a2 (CI at cc02546) the mutants are caught 27 of
30 times over all modules and 19 of 20 times in control logic, against bars
of 26 and 14. Before commit 526f14e the check could not start: the VTEP
address write, a part-select at 128·entry + 32·word, came out of Yosys in a
form that Verilator simulated differently, so with no mutant on every tunnel packet of the workload ended
as a VTEP exception. The write now decodes entry and word with constant
selects, and Yosys's equivalence check (``equiv_simple`` and
``equiv_induct``) finds the whole design equal to the one before.

The three survivors over all modules and the one in control logic cannot
change a port in any legal operation. Each is reached by a directed case, so
they survive because they are equivalent, not because no test gets there.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - why it survives
   * - ``ttr_input.sv:154``, byte 14 kept only above length 15
     - differs only in byte 14 of a one-beat packet of exactly 15 bytes. At
       that length an untagged IPv4 or IPv6 packet is TRUNC (length below
       *l3* + 20 or *l3* + 40), a tagged one is TRUNC (length below *l3*) and
       any other ethertype is NON_TUNNEL, so byte 14 is never read. The
       ``malformed`` run sends lengths 13 to 16 with a random byte 14 for all
       four cases.
   * - ``ttr_input.sv:157``, length bit 10 stuck at 1
     - keeps the bytes past the length in the second beat of a packet of 65
       to 127 bytes. Every header field there is covered by a TRUNC rule, and
       an option list that does not end by the length is an OPTIONS
       exception, so a walked option never reaches past it. The one word
       read beyond is the data word after a zero-length option, which gives
       no metadata. Random traffic sends such packets with junk past the
       length, and ``malformed`` sends options that end at or one word past
       lengths from 65 to 127.
   * - ``ttr_walker.sv:83``, bit 23 of window word 21 in stage 1
     - word 21 (bytes 84 to 87 from *g*) lies past byte 127 for every *g* of
       42 or more, so no option that passes the walk contains it. It is read
       only as the word after a zero-length option in word 20, whose data is
       discarded. ``malformed`` puts a zero-length key option in word 20 at
       walk positions 1 to 3, and it hits with zero metadata.
   * - ``ttr_core_access.sv:92``, write data copied in every cycle
     - the copy differs only if the request data changes while the core is
       still in a table operation, which needs a fabric reset and a new
       access within that operation. The longest table operation seen in the
       ``fabric_reset`` and ``tables`` runs is 15.1 ns, shorter than the
       16 ns minimum reset alone. ``fabric_reset`` cuts a class and a tunnel
       read at every offset and then writes CONFIG with data ending in the
       write opcode. With those resets shortened to 6 ns, outside the
       specification, it catches this mutant as a read turned into a write.
       At 8 ns and above it cannot.

A walk stage's overrun check shows at the ports only when the walk carries
on past the end of Opt Len and still ends with no words left, because any
other walk past the end fails on the words it finds there. ``malformed``
therefore sends, at each walk position but the last, an option that overruns
Opt Len by one word (its length field equals the words left, the edge of the
compare) and one that overruns it by two. Each is followed by an option past
the end that is 31 or 30 words long, which brings the words left of a stage
that took the overrunning option back to exactly zero. With the overrun flag
of ``ttr_walk_stage.sv:55`` stuck at 0, or its compare changed from ``>=`` to
``>``, the descriptors of these packets come out as hits instead of OPTIONS
exceptions. Each fault was run on a copy of the RTL with the ``malformed``
run. The flag stuck at 0 failed all six cases, and the ``>`` compare failed
the three one-word cases (``WALK_DEPTH`` is 4, so positions 1 to 3).
The register-read strobe (``ttr_core_access.sv:114``), a survivor of
the previous draw, is not drawn now. It changes only when the shared
high-word capture loads, and every high word stays zero until a counter
passes 2^32 events, far beyond any run of the bench.

Checks on the layout
--------------------

These scripts cover what ``signoff`` does not measure. ``make signoff`` runs
each on the final database and ``own-faults`` runs each once on a damaged
input, where it must fail.

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - script
     - what it holds
     - damaged input
   * - ``scripts/check_rules.tcl``
     - clock nets above the last buffer level only on M6 and M7 (lower
       layers only within 2 um of a pin of the net), one free site beside
       every pin-dense cell, no shape of any net on a reserved M6 or M7 track
     - a trunk wire on M3, a wire on a reserved track, a cell moved against
       a padded flop
   * - ``scripts/check_clock_tree.tcl``
     - insertion delay and skew of each clock at each corner, per root gate
       too, against the targets in ``doc/spec.rst``; every root gate within
       10 um of the core centre
     - one sink behind twelve BUFx2; the placed database with no tree; the
       tree of run 19, whose gates the tree builder had moved
   * - ``scripts/idle_power.sh``
     - idle standard-cell power at most 15% of full load, from the workload
       run's load and idle windows mapped onto the flops by name
     - load activity used for idle; every gate held open; a cut dump
   * - ``scripts/scan_shift.sh``
     - a pattern shifted through all 16 chains of the layout's netlist in
       Icarus, with each chain's length and inversion from its own trace
     - SI pins of two flops in two chains swapped
   * - ``scripts/reset_x_check.sh``
     - no control output unknown or active after both resets at 16 ns, from
       an all-unknown start, in Icarus
     - the queue head's valid bit left without reset
   * - ``scripts/gated_share.py``, ``scripts/slvt_share.py``
     - at least 90% of core flops behind a root gate; at most 28% SLVT
     - every flop on the free clock; every cell SLVT
   * - ``flow/check_floorplan.tcl``
     - utilization, aspect, macro places and orientation, keep-outs, pin
       sides, chains, padding, reserved tracks on the placed database
     - a flipped macro, a cut chain, a supply wire on a reserved track

The latency bound is the bench's ``FIGURE latency_cycles``, which
``signoff`` holds to 26 cycles as a goal, so no own script repeats it. The
SDC sets no slew limit on clock paths, so no clock-slew script is needed;
``signoff`` holds clock pins to its own 60 ps.

Weak points
-----------

- The exact latency is checked only with ``desc_ready`` high and nothing
  queued ahead.
- Counter high words are checked only to be zero, because no short run
  reaches 2^32 events.
- Each reset synchronizer asserts at once, so its output reaches the
  load enables of registers without a reset (DATA0-DATA7, the crossing's
  payloads) at any time in the clock period. A reset pin that falls within
  the setup time of the edge that would load such a register can leave part
  of its bits loaded. The bench and the timing sign-off do not cover this,
  and the reset pins are timed only with a maximum delay.
- The reference model and the testbench come from one reading of the
  interface document. A behavioural stand-in used to check the bench's own
  mechanics was built from the same model, so it does not check that
  reading.
- The four-state reset check holds both resets once, core first, with
  idle inputs, so ``s_tready`` rising after the sweep is not reached there.
- The scan shift simulation runs in Icarus on the cell models without
  delays, so it checks chain order and inversion, not chain hold timing,
  which is left to the timing analysis of the shift mode. Its copy of the
  netlist has the clock buffers taken out, since without delays a flop
  behind six or more buffers more than its chain neighbour took the
  neighbour's new value in the same edge (36 flops of run 21). It shifts in
  and out only and has no capture cycle.
- During shift the SRAM chip and write enables follow the scan data,
  because the wrappers do not gate them with ``scan_en``, so a tester's
  shift writes random rows into all twelve macros (the Icarus models print
  184 such writes). The tables are cleared by the sweep after the next core
  reset, so this costs power during test, not function.
- Idle and full-load power come from RTL activity mapped onto the layout's
  flops, at the slow corner with placement parasitics, not from a gate-level
  simulation.
