Root gates held at the core centre, clean rebuild
=================================================

Run 20 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone into an
empty build folder, at commit da57654, the frozen RTL (526f14e) with the
root gates held at the core centre through the clock tree. It routed
without violations, stopped in the first ECO when the detailed router found
no access point for a pin of a net that the ECO had not touched, and went
on from there at commit e33aeaa, whose ECO routes such a net again. The
first ECO then ended with 982 router markers, because the route was started
again inside the same session, and the hold ECO brought them down to 4.
The run reached GDS and the hand-off views, and its ``signoff run`` was
stopped after 22 minutes, at the end of the working session, with three
checks failed: setup by 5.7 ps, hold by 1.0 ps and slew at 11 pins.

Cause
-----

The plan puts the eight root clock gates at the core centre, so that an
idle block clocks only the short trunk from the north pin to them.
``flow/cts.tcl`` placed them there, but the tree builder then moved every
gate to the middle of its section's sinks, because the gates were only
PLACED. Run 19's tree had the gates far from the centre, and the root
tree carried thirteen delay buffers to balance the unequal wires out to
them::

    FAIL root gate u_front.u_input.u_clock_gate.u_icg lies 79.4 um in x and 3.5 um in y from the core centre, limit 10 um
    FAIL root gate u_back.u_desc_fifo.u_clock_gate.u_icg lies 76.0 um in x and 7.3 um in y from the core centre, limit 10 um
    FAIL root gate u_front.u_shifter.u_clock_gate.u_icg lies 72.9 um in x and 4.3 um in y from the core centre, limit 10 um

(``scripts/check_clock_tree.tcl`` on run 19's ``5_cts.odb``, with the gate
check added in da57654.)

What changed
------------

The gates are snapped to the sites of the row through the centre and set
FIRM before the tree is built, so that the tree builder leaves them where
they are. Their enable flops go in the row below. The clock-tree check
fails a root gate more than 10 um from the centre.

On run 19's placement, with estimated parasitics and clock wires as M5, the
tree stage gave:

.. list-table::
   :header-rows: 1

   * - slow corner, estimate
     - gates moved (run 19)
     - gates at the centre
   * - core skew
     - 57.5 ps
     - 58.2 ps
   * - largest insertion
     - 377.8 ps
     - 427.4 ps
   * - register file skew
     - 52.6 ps
     - 52.7 ps
   * - hold buffers of the tree stage
     - 3,060
     - 3,925
   * - WNS / hold after the stage's repair
     - 0.0 / +7.8 ps
     - 0.0 / +6.0 ps

The skew inside each section stays the same, since the tree below each
gate is built over the same sinks. The wire from each gate out to its
section now lies below the gate, which adds about 50 ps to every section's
insertion delay.

Rebuild
-------

Synthesis gave the same netlist as run 08 (the same checksum, 61,083
cells) and placement the same WNS (-60.8 ps at placement), so both repeat
exactly. The later stages:

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - clock tree
     - 4,038 hold buffers, WNS 0.0, hold +7.2 ps (estimate)
   * - global route
     - no overflow, WNS 0.0 and hold +5.0 ps after repair
   * - detailed route
     - 0 violations after 7 iterations, 0 antenna violations
   * - routed extraction, before the ECO
     - WNS -42.5 ps, TNS -0.522 ns, hold -10.9 ps
   * - first ECO (da57654)
     - stopped on DRT-1231 at a pin of an untouched net
   * - first ECO (e33aeaa)
     - 982 router markers after six iterations, WNS -4.9 ps, hold -11.0 ps
   * - hold ECO
     - 6 hold buffers, 1 threshold swap; 4 router markers (end-of-line
       spacing, no shorts) after three passes; WNS 0.0, hold +3.9 ps
   * - fill, GDS, hand-off views
     - done
   * - ``signoff run``, stopped after 22 minutes
     - 18 of 21 checks that ended passed; setup, hold and slew failed

``scripts/check_clock_tree.tcl`` and ``scripts/check_rules.tcl`` on the
routed database, before any ECO, with the extraction of the routing stage:

.. list-table::
   :header-rows: 1

   * - check
     - run 19, final
     - run 20, routed
   * - core skew at SS / FF (limit 60 ps)
     - 104.0 / 88.5 ps
     - 107.0 / 89.4 ps
   * - core insertion at SS (limit 300 ps)
     - 398.0 ps
     - 450.2 ps
   * - register file skew at SS
     - 101.6 ps
     - 100.0 ps
   * - fabric skew at SS (limit 80 ps)
     - 31.0 ps
     - 78.1 ps (before the ECO's leaf buffer copies)
   * - root gates within 10 um of the centre
     - none
     - all eight
   * - trunk segments below M6 away from pins
     - 60
     - 43

The ECO stop
------------

The first ECO added 26 slew buffers on long routed nets, 15 more in its
slew repair, 4 leaf buffer copies and 115 hold buffers, resized 45 cells,
and routed 445 nets again. In the router's first iteration it found no
access point for ``SE`` of ``u_front.packet_data[420]``::

    [ERROR DRT-1231] Pin u_front.packet_data\[420\]/SE does not have access point

Neither that flop nor any cell within 3 um of it had moved, and none of its
nets had been touched: the scan-enable leaf net ``scan_en_leaf_2_17`` kept
its wires from the routing stage. The router run alone on the saved
pre-route database stops at the same pin, with or without a ``pin_access``
run before it. With that one net given guides from its wires and its wires
removed, the same route went past the point of the stop. From e33aeaa the
ECO stages do this for each pin that the router names and route again,
five times at most (``ttr_eco_detailed_route`` in
``flow/eco_reroute.tcl``).

Run 20 went on from its routed database with that change. The first ECO's
route stopped once more, at ``u_back.u_desc_fifo.storage[866]/SI`` in its
third iteration, and the third start ran its six iterations to the end::

    no access point at u_front.packet_data\[420\]/SE, scan_en_leaf_2_17 routed again
    no access point at u_back.u_desc_fifo.storage\[866\]/SI, _01927_ routed again
    [INFO DRT-0199]   Number of violations = 3820.
    ...
    [INFO DRT-0199]   Number of violations = 982.

Run 13's first ECO, of the same size on run 10's tree (126 hold buffers,
197 cells, 446 nets), had left 8 markers, and its markers fell from 2,768
after the first iteration to 101 after the second. Here they stayed near
1,000 from the second iteration on.

The restart inside the same session is the cause. The router run alone,
in a new session on the same saved database with both nets given guides
from their wires beforehand, went from 2,851 markers to 115, 69, 19 and 14
in five iterations, which is the course of run 13. So each restart must
begin in a new session, with the nets named by the earlier stops routed
again from the start. Of the 982 markers, 516 are shorts, and 597 lie
between x = 140 and 200 um and y = 80 and 140 um, in the channel between
the two tunnel-table ways and at its west end by the core centre. The
first ECO's extraction read WNS -4.9 ps and hold -11.0 ps.

The hold ECO routed the 582 signal nets at those markers again, with its
own repairs (7 cells), and its first pass brought the markers down to 4::

    582 signal nets at the first ECO's router markers
    7 cells added, resized or moved; 596 nets routed again
    [INFO DRT-0199]   Number of violations = 9126.
    [INFO DRT-0199]   Number of violations = 313.
    ...
    [INFO DRT-0199]   Number of violations = 4.
    pass 2: 2 signal nets at router markers, 53 with their neighbours

Passes 2 and 3 ended at 4 markers as well, three end-of-line keep-out and
one end-of-line spacing marker, none of them a short. On its own
extraction the hold ECO read WNS 0.0 and hold +3.9 ps.

The own checks that read the layout were run on the final database, the
clock tree on the hand-off SPEF:

.. list-table::
   :header-rows: 1

   * - check
     - run 19, final
     - run 20, final
   * - core skew at SS / FF (limit 60 ps)
     - 104.0 / 88.5 ps
     - 108.7 / 87.8 ps
   * - core insertion at SS (limit 300 ps)
     - 398.0 ps
     - 449.7 ps
   * - fabric skew at SS (limit 80 ps)
     - 31.0 ps
     - 70.4 ps
   * - root gates within 10 um of the centre
     - none
     - all eight
   * - trunk segments below M6 away from pins
     - 60
     - 47
   * - padding and reserved tracks
     - held
     - held

Sign-off, stopped
-----------------

``make signoff`` went on to ``signoff run``, which was stopped after
22 minutes, before DRC, IR drop, clocks, routing and the own checks had
ended. Lock, size, structure, design, bench, coverage, equivalence,
crossings, mutants, gate-level runs, grid, LVS, placement, parasitics,
macros, corners, power and the RTL comparison passed. Three failed::

    FAIL  electrical   11 of 13 items passed, 1040 s
        fail slew/func/FF: 11 pins over; worst _57229_/A2 0.3289 ns (at most 0.32), _57276_/A2 0.3286 ns (at most 0.32)
    FAIL  slack        39 of 42 items passed, 1048 s
        fail setup/func/SS: -0.005741 ns (at least 0), s_tuser[47] to u_front.packet_data[339]/D; 18 of 32820 endpoints miss, by 0.0502 ns in all
        fail hold/func/FF: -0.001021 ns (at least 0), ahb_hwdata[28] to req_wdata[28]/D; 1 of 32816 endpoints miss, by 0.001021 ns in all

The setup miss is on the same input path as run 19's worst (+6.5 ps
there), the hold miss is at an AHB port register, and the slew misses are
at the fast corner, which the ECOs do not repair. None of the three was
read further.

Idle power
----------

``scripts/idle_power.sh`` on the routed databases, with placement-estimated
parasitics:

.. list-table::
   :header-rows: 1

   * - routed database
     - full load
     - idle
     - share
   * - run 10 (the routed stage of run 19), gates moved
     - 41.543 mW
     - 1.457 mW
     - 3.5%
   * - run 20, gates at the centre
     - 41.748 mW
     - 1.518 mW
     - 3.6%

The idle power did not fall. The tree builder balances the gated sections
against the free-running flops, and with the longer gated latency it put 23
delay buffers on the free-running part of the tree, against 13 in run 19,
and those toggle in an idle block.

What follows
------------

- The gates at the centre cost about 50 ps of insertion and did not lower
  the idle power, because of the root's delay buffers. The next tree
  should balance the free-running flops with fewer of them.
- The ECO's router restarts after a DRT-1231 stop in the same session,
  which leaves it stuck near 1,000 markers. The restart must begin in a
  new session, with the named nets routed again from the start.
- The register file's branches still set the core skew, so both clock-tree
  targets stay missed.
- Run 19 stays the layout of the sign-off figures. Run 20's misses at
  sign-off (setup -5.7 ps, hold -1.0 ps, 11 slew pins at the fast corner)
  are the next work on the head flow.
