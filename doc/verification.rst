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
builds it with Verilator. Every run has a watchdog, and the twelve runs take
about 1.5 s of simulation together.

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
       every exception cause and the priority where two apply, dropped beats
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
       each followed by a new access
   * - ``ahb``
     - every ERROR case, read-only writes, IDLE and BUSY transfers,
       back-to-back accesses, wait states, accesses while not ready

Results
-------

At commit 8691854 all twelve runs pass. The workload gives 531.25 Mpps and a
largest latency of 21 cycles. Line coverage is 99.5% (730 of 734) and branch
coverage 98.9% (280 of 283). The mutant check catches 26 of 30 mutants over
all modules and 19 of 20 in control logic, against bars of 26 and 14. The
gate-level check also ran on the synthesized netlist of run 03's RTL
(67f57bb) with every start state, and all twelve runs passed there.

The lines not reached are the default arms of two state machines
(``ttr_ahb_slave.sv`` and ``ttr_core_access.sv``), which no input can reach,
and the branch in ``ttr_core_access.sv`` for a request that arrives while the
core is not ready. That branch needs a request to land during the sweep
after a core reset, and ``core_reset_access`` has not produced one.

Surviving mutants
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - why it survives
   * - ``ttr_input.sv:154``, byte mask constant
     - changes a byte below 16 only when the length is 16 or less, and every
       such packet is TRUNC or NON_TUNNEL whatever the byte holds. This rests
       on reasoning, not on a proof.
   * - ``ttr_input.sv:157``, length bit 10 stuck
     - keeps bytes past the length, but every field read there is covered by
       a TRUNC or option-walk length rule. Reasoning only.
   * - ``ttr_core_access.sv:114``, register read strobe
     - its only visible effect is the counter high-word capture, and every
       high word is zero in runs this short
   * - ``ttr_core_access.sv:92``, write data copied every cycle
     - the request data is held while the request is high, so a copy in any
       state sees the same value
   * - ``ttr_walker.sv:83``, one window bit of stage 1
     - only reached when a later option field lands on that exact byte; no
       test targets it yet

Weak points
-----------

- The exact latency is checked only with ``desc_ready`` high and nothing
  queued ahead.
- Counter high words are checked only to be zero, because no short run
  reaches 2^32 events.
- A core access that completes within 6 ns of the core reset pin falling is
  accepted with OKAY, because its acknowledge can already be crossing.
- The reference model and the testbench come from one reading of the
  interface document. A behavioural stand-in used to check the bench's own
  mechanics was built from the same model, so it does not check that
  reading.
- Gate-level runs on the final netlist and the scan shift simulation have
  not run yet.
- The four-state reset check (``scripts/reset_x_check.sh`` with
  ``tests/cases/ttr_reset_x_tb.sv``) does not run yet. Icarus 13 stops at
  assignments to loop-indexed part-selects of packed arrays in
  ``ttr_parser.sv`` and ``ttr_walker.sv`` ("Array index expressions must be
  constant here"), which Verilator and Yosys accept. Those loops need
  generate blocks before the check can run. Its fault mode (``--fault``,
  the queue head's valid bit left without reset) is written but has not been
  seen to fail, because the build stops first.
