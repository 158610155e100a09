Hold ECO on the ECO's own extraction
====================================

Run 10 adds the hold ECO (flow commit bd9c878) to run 09. It ran
``make signoff SIGNOFF_FLAGS=--record`` in a clean clone, with the outputs
and content stamps of run 09 up to the first ECO copied in, since those
stages and their inputs are the same at both commits. Make went on from the
new stage. The pending list was brought up to date from run 09 (commit
458ba4a) before the sign-off began.

What changed
------------

Run 09's first ECO read hold +5.0 ps after its repair and -19.1 ps on its
own extraction, because its slew buffers had changed wires that the repair
still read from the routed extraction. The new stage
(``flow/eco_hold.tcl``) reads the first ECO's database with that
extraction, repairs hold once more, routes the changed nets and the nets
of the first ECO's router markers again, and extracts. Fill reads its
database.

The stage found 4 endpoints under the 5 ps margin, added 4 hold buffers
and routed 15 nets again: the nets of the new buffers and those marker
nets that still had a global route. Its own
extraction read WNS 0, TNS 0 and hold +5.0 ps, with no pin over the slew
or capacitance limit. The router ended at 7 markers after its
iterations (118, 12, 12, 11, 11, 7, 7), the same seven shorts as before:
each joins a net that the first ECO routed with a net whose wires it kept,
and the kept nets have no global route left to be routed on.

Sign-off
--------

``signoff run`` on run 10's final database and GDS, in both modes and at
every corner, ended::

    SIGNOFF OPEN ttr (not signed off): 24 passed; open: routing, lvs,
    clocks

.. list-table::
   :header-rows: 1

   * - check
     - run 09
     - run 10
   * - setup
     - met
     - met (+0.8 ps)
   * - hold, both modes
     - -19.1 ps at FF on one SRAM data pin
     - met (+5.0 ps)
   * - slew and capacitance
     - met
     - met
   * - port registers from their mean
     - met
     - met
   * - clock-pin slew at TT (60 ps)
     - 2 pins, 137.4 ps
     - 2 pins, 137.4 ps at ``command_data[26]/CLK``
   * - router rule check, LVS
     - 8 M2 shorts, 7 LVS shorts
     - 8 M2 shorts, 7 LVS shorts (the same pairs)
   * - DRC, IR, power
     - clean, 0.84% / 1.34%, 48.3 mW
     - clean, 0.84% / 1.34%, 48.3 mW

Its figures are in ``runs/signoff.csv`` (``--record``).

Own checks
----------

The own checks ran in ``make signoff`` on run 10's final database. The
rules check failed on 58 trunk segments below M6 (padding and reserved
tracks pass), and the clock-tree check on core skew (103.2 ps at SS,
88.3 ps at FF) and insertion delay (397.3 ps); the fabric skew (47.6 ps)
passes. Idle power is 3.5% of full load (1.460 of 41.563 mW), 99.3% of
core flops are gated, SLVT is 4.4% of 66,203 cells, and scan shift, the
four-state reset check and the floorplan and scan checks pass.
Each of the own layout checks failed on its damaged input, as it must
(``own-faults``). ``make signoff`` ended with 2 of 9 own checks and the
sign-off run failed.

What follows
------------

- The shorts. A third pass (run 11 in the runs table) was tried on run
  10's hold-ECO database with the kept nets of the markers given guides
  drawn around their own wires (two gcells wide, on each wire's layer and the layers next to
  it), so that they too are routed again. The router went from 145
  markers in its first iteration to 2 (``net11364`` to
  ``u_back.key[78]$_DFF_P_.Q`` and ``net11359`` to ``_46514_``, both on
  M2). Its first iteration over the whole block took about 35 minutes. The
  change is in ``flow/eco_reroute.tcl`` from commit 006c36e and has not
  been through sign-off. The two that remain were not read yet.
- ``command_data[26]/CLK``: the split of wide leaf nets should keep at
  least four registers on each half, or place the copy at its half's
  centroid after legalization.
- The register file's branch nets, up to 128 um, set the core skew.
