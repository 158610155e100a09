ECO port budgets, fast-corner slew and restarts in a new session
================================================================

Run 21 takes run 20's routed database again through both ECO stages, fill,
GDS, the hand-off views and ``make signoff SIGNOFF_FLAGS=--record``, with the
ECO stages of commit 834dea4. The stages from synthesis to detailed routing
are run 20's, a rebuild from a clean checkout at da57654, and were not run
again: their scripts and inputs are the same at 834dea4, so their content
stamps matched and make started at the first ECO.

Cause
-----

Run 20's sign-off failed three checks that the ECO stages had read as met::

    fail setup/func/SS: -0.005741 ns (at least 0), s_tuser[47] to u_front.packet_data[339]/D
    fail hold/func/FF: -0.001021 ns (at least 0), ahb_hwdata[28] to req_wdata[28]/D
    fail slew/func/FF: 11 pins over; worst _57229_/A2 0.3289 ns (at most 0.32)

The setup path has the same cells, delays and capture clock in the hold
ECO's report and at sign-off, and differs only in the launch. The SDC takes
the input budget from the register whose clock arrival is closest to the
mean, and it chooses that register when it is read. Both ECO stages read
the SDC before the SPEF, so the choice was made on arrivals without wires::

    hold ECO    364.2  740.2 v input external delay      slack  +12.1 ps
    sign-off    0.3820 0.7580 v input external delay      slack   -5.7 ps

The 17.8 ps between the two launches is the whole difference. The hold
miss at the AHB port register has the same cause on the fabric clock.

The eleven slew pins are loads of ``net5187``, a 68-pin net driven by a
BUFx24 from placement. They read up to 328.9 ps at the fast corner and less
at the slow one, and the hold ECO's own report listed them. The first ECO
buffers the far loads of long routed nets, but it read the slow corner
only, and the hold ECO did not look at slew at all.

Run 20's first ECO also stopped twice on DRT-1231 and started the router
again in the same session, which left 982 markers.

What changed
------------

- Both ECO stages read the SDC again once the routed SPEF is loaded, and
  then the SPEF once more, since a load that the SDC sets is only timed
  right after the SPEF is read (``ttr_read_routed_timing`` in
  ``flow/eco_reroute.tcl``). Their final reports do the same.
- The far-load buffering reads both corners and runs in the hold ECO as
  well (``ttr_buffer_late_loads``).
- A DRT-1231 stop writes the pin and the number of the route in the stage
  to ``access_pins.txt`` and ends the stage with code 3. Make runs the stage
  again in a new session, five times at most, and that session routes the
  pin's net again in the same route of the stage.

Result
------

The first ECO stopped once, at the same pin as in run 20, and went on in
the second session::

    no access point at u_front.packet_data\[420\]/SE in route 1; the stage is to run again
    scan_en_leaf_2_17 of u_front.packet_data\[420\]/SE routed again, after a stop in an earlier session
    [INFO DRT-0199]   Number of violations = 2894.
    [INFO DRT-0199]   Number of violations = 111.
    [INFO DRT-0199]   Number of violations = 62.
    [INFO DRT-0199]   Number of violations = 22.
    [INFO DRT-0199]   Number of violations = 17.
    [INFO DRT-0199]   Number of violations = 17.
    [INFO DRT-0199]   Number of violations = 8.

The hold ECO routed the 16 nets at those markers again with its own
repairs, and its first pass left no marker, so passes 2 and 3 did not run.

.. list-table::
   :header-rows: 1

   * - stage
     - run 20
     - run 21
   * - routed extraction, before the ECO (WNS / TNS / hold)
     - -42.5 ps / -0.522 ns / -10.9 ps
     - -42.5 ps / -0.520 ns / -2.5 ps
   * - first ECO: slew buffers, leaf copies, hold buffers
     - 26, 4, 115
     - 28, 4, 83
   * - first ECO: cells changed, nets routed again
     - 204, 445
     - 179, 393
   * - first ECO: router markers
     - 982 (restart in the same session)
     - 8 (restart in a new session)
   * - first ECO's extraction (WNS / hold)
     - -4.9 / -11.0 ps
     - -14.0 / -10.7 ps
   * - hold ECO: repairs
     - 6 hold buffers, 1 threshold swap
     - 11 hold buffers, 1 threshold swap
   * - hold ECO: router markers
     - 4 after three passes
     - 0 after one pass
   * - hold ECO's extraction (WNS / hold)
     - 0.0 / +3.9 ps
     - 0.0 / +5.0 ps

The first ECO's extraction reads worse setup than run 20's because its
reference register is now the one that sign-off uses. Its worst path runs
through ``eco_slew_19``, a far-load buffer that the ECO's own repair timed
without the wire behind it (141.8 ps). The hold ECO repaired it to +7.8 ps
before the route.

Sign-off
--------

``signoff run`` ran whole on the final layout (from a clone under the
project's checkout, so the lock was compared) and passed every check but
one::

    FAIL  clocks       15 of 16 items passed, 2474 s
        fail port_skew/func/SS/core_clk: 0.055744 ns (at most 0.047059), desc_data_reg[73]/CLK at 0.4096, mean 0.3539; 51 of 1156 port registers over
    SIGNOFF FAIL ttr (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup (+7.7 ps), hold (+5.0 ps), slew and capacitance at every corner,
routing, DRC, LVS and IR drop (1.34%) passed. Sign-off counts the port
registers against the mean clock arrival over all registers, and with the
root gates at the centre the descriptor registers at the east edge come
55.7 ps after it at the slow corner, against 5% of the period (47.1 ps).
Run 19, with the gates moved to their sections, had passed this check. The
figures are in ``runs/signoff.csv``.

Of the own checks, idle power (3.7%), the gated share (99.3%), the SLVT
share (4.4% of 67,105 cells), the four-state reset check and the floorplan
check passed. Three failed:

.. list-table::
   :header-rows: 1

   * - check
     - run 21
   * - core skew at SS / FF, insertion at SS (limits 60, 60, 300 ps)
     - 109.5 / 89.5 ps, 450.2 ps
   * - trunk segments below M6 away from pins
     - 46
   * - scan shift simulation
     - chains 8 to 12 short by 11, 5, 3, 11 and 6 flops

The scan shift simulation has no delays. Each buffer of the clock tree is
one step of its event queue, and the free-running flops sit behind the
tree stage's delay buffers. Counted on the final database, 36 chain links
have a capture clock six or more buffers deeper than the launch clock,
beyond the cells between the two flops, which is exactly the 36 flops
missing from the five chains. Shift hold is met at every corner at
sign-off (+5.0 ps at the fast corner). From be1435a the simulated copy of
the netlist has the clock buffers taken out, and on the same layout all 16
chains then shift at their traced lengths, while the copy with two SI pins
swapped still fails.

What follows
------------

- The first ECO moved port registers that arrive more than 30 ps after
  the mean to a copy of their leaf buffer fed one level up the tree
  (7c27c5b, run 23). That left 3 registers over, the worst at 61.5 ps, so
  the step was taken out again (ef8d83d) and run 21 stays the reference
  layout.
- The restart in a new session worked as intended: one stop, one restart,
  8 markers where run 20 had 982.
