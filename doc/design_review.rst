Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it: packet sequences, resets at awkward moments, area and pin counts,
and the timing and power budgets. Each fault below was shown with its failing
case. The plan and the specification were fixed as the table says, and the
last column names the test or run that covers the case. Rows P1 to P5 came
from a second reading of the plan, and rows D1 to D3 were found while the
specification was written, and D4 and D5 at the first placements.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Class-copy reads four cycles apart: packet P's second read meets packet
       P+2's first read on the same single-port copies.
     - serious
     - Reads in cycles 13 and 14, packet ends at least two cycles apart, and
       a class access takes one packet slot.
     - bench runs ``one_beat`` and ``tables`` (full rate, eight options,
       class writes in traffic); assertion in ``ttr_class_lookup``
   * - R2
     - With every gate closed, the first beat after idle is accepted into
       registers that get no clock edge.
     - serious
     - ``s_tready`` is registered from ``s_tvalid``, and the input gate opens
       with it, so the first beat waits one cycle.
     - bench run ``idle_start``
   * - R3
     - Gate enables counted only packets, so the sweep and a table write in a
       traffic gap got no clock.
     - serious
     - Each enable ORs its packet term with the sweep, table access,
       register write and counter terms.
     - bench run ``tables`` (lookups before any insert, insert in a gap then
       a hit); gate-level runs from random memory contents
   * - R4
     - A core reset during an outstanding AHB access hangs HREADYOUT or lets a
       late acknowledge complete the next access.
     - serious
     - The fabric side sees ``core_ready`` fall, ends the access with ERROR
       and lowers the request. Core accesses get ERROR until the sweep is
       done. An access that the core acknowledged just before the reset can
       still end with OKAY, and a refused one always ends with ERROR.
     - bench run ``core_reset_access``
   * - R5
     - A fabric reset while the core waits for a table slot writes a cleared
       or mixed payload.
     - serious
     - The core copies the payload on the request's rising edge and drops an
       operation not yet issued when the request falls.
     - bench run ``fabric_reset`` (reset in each cycle of a class and a
       tunnel write at full rate, table read back)
   * - R6
     - A 64-byte frame after a long Geneve packet carries the earlier
       packet's bytes in its unused lanes and hits its tunnel.
     - serious
     - Bytes at and past the TUSER length read as zero, and header fields past
       the length give TRUNC.
     - bench run ``malformed``
   * - R7
     - Wide M6 or M7 power straps cannot fit between reserved tracks (0.304
       um needed, 0.288 um free).
     - serious
     - Wide straps on M5 and M8, supply pins on M8, single-track supply wires
       only on ordinary M6 and M7 tracks.
     - rule report of shapes on reserved tracks, DRC, static IR drop
   * - R8
     - The eastern class macros had only 3.3 um in front of their pins.
     - serious
     - Each pair is mirrored to face a shared channel of about 10 um.
     - ``flow/check_floorplan.tcl`` (orientation, channel width); global
       route overflow
   * - R9
     - Key, result and a valid bit needed 257 bits per entry.
     - minor
     - The valid bit is key bit 155, set in every lookup key.
     - bench runs ``tables`` (lookup after the sweep, entry with all result
       bits set)
   * - R10
     - A zero-length key option took the next option's header as metadata.
     - minor
     - Metadata is zero when the key option has no data.
     - bench run ``tables`` (two packets of one tunnel, zero-length key
       option, different following options)
   * - R11
     - The cell-area estimate was 27% low.
     - minor
     - The outline is derived from the first synthesis.
     - ``doc/floorplan.rst``, ``runs/``
   * - R12
     - Chains could not be balanced across the two domains.
     - minor
     - 15 balanced core chains and one shorter fabric chain.
     - ``flow/check_floorplan.tcl``
   * - P1
     - A one-beat packet accepted right after a two-beat packet ends one
       cycle after it, and both packets read the same class copies in one
       cycle.
     - serious
     - Every packet takes a two-cycle input slot. A one-beat packet's cycle 0
       is the ``s_tready``-low cycle after its beat, so its latency is one
       cycle more than a two-beat packet's (21 against 20).
     - bench run ``one_beat``; assertion in ``ttr_class_lookup``
   * - P2
     - The other domain's reset, asserted asynchronously into running logic,
       can switch part of a state machine and leave a malformed response.
     - serious
     - Neither domain uses the other's reset. The fabric side sees
       ``core_ready`` through an ordinary two-stage synchronizer, and the
       core side sees only the request level.
     - bench runs ``core_reset_access`` and ``reset_min``; ``crossings``
       check of sign-off
   * - P3
     - Root gates closed during reset, so gated registers kept old VTEP
       entries and counters through a core reset.
     - serious
     - The gate wrapper holds its enable on while the reset is asserted, and
       the minimum reset length covers the enable flop and a gated edge.
     - bench run ``core_reset`` (VTEP entry cleared by a reset of an idle
       block)
   * - P4
     - A fabric reset clears the payload while the core copies it, giving a
       write with some bits cleared.
     - serious
     - The payload registers, DATA0-DATA7 and TABLE_INDEX are not reset by
       the fabric reset; only the request and the slave state are.
     - bench run ``fabric_reset``
   * - P5
     - After a core reset in mid-packet, the leftover second beat is taken as
       a one-beat packet with undefined TUSER.
     - serious
     - ``s_tuser[56]`` marks the first beat of every packet. After a core
       reset, and whenever a first beat is expected, beats without it are
       dropped and counted.
     - bench run ``core_reset``
   * - D1
     - A request left high across a core reset would be taken as new by the
       core once it leaves reset.
     - serious
     - The register that holds the previous request resets to 1.
     - bench runs ``core_reset_access`` and ``reset_min``
   * - D2
     - The usual AHB-Lite rule of HREADYOUT high in reset lets a master
       complete a transfer into a slave that is reset alone.
     - minor
     - ``ahb_hreadyout`` is low while the fabric logic is in reset.
     - bench run ``fabric_reset``
   * - D3
     - A beat marked as a first beat where a second beat is expected had no
       defined outcome.
     - minor
     - The pending packet ends with FRAME and the marked beat is dropped and
       counted.
     - bench run ``malformed``
   * - D4
     - ``desc_ready`` arrives 470 ps into the cycle and chose between the
       queue head and storage, so it drove the write enables of 1,920
       storage flops (-316 ps at the first placement).
     - serious
     - A descriptor goes to the head only when the head is already empty,
       so ``desc_ready`` steers only the head and the read pointer.
     - run 02 (``runs/02-first-placement.rst``); bench run
       ``backpressure``
   * - D5
     - ``ahb_hrdata`` came from a read multiplexer on the registered address,
       and the staging registers sit toward the core, so the outputs missed
       their 900 ps budget by 57 ps in run 03. The queue head paths from
       ``desc_ready`` also reached -86 ps there.
     - serious
     - Fabric read data is selected in the address phase and registered,
       with the write of the transfer before bypassed from the bus. The queue
       head and the credit counter take ``desc_ready`` only as a final 2:1
       select.
     - run 04 (``runs/04-late-inputs.rst``); bench runs ``ahb`` and
       ``backpressure``
