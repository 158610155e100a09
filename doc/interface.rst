Rivanna-TTR interface
=====================

The block takes the first 128 bytes of each packet from the stream port,
resolves its Geneve tunnel and returns one 128-bit descriptor per packet, in
arrival order. Software programs the tables and reads counters over AHB-Lite.
This document gives everything that can be seen at the ports and registers.
The plan of the block, its pipeline and its floorplan are in the
specification (``doc/spec.rst``).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - port
     - dir
     - clock
     - function
   * - ``core_clk``
     - in
     -
     - core clock, 1.0625 GHz (941.176 ps)
   * - ``core_rst_n``
     - in
     - async
     - core reset, active low, asserted asynchronously
   * - ``fabric_clk``
     - in
     -
     - fabric clock, 500 MHz, asynchronous to ``core_clk``
   * - ``fabric_rst_n``
     - in
     - async
     - fabric reset, active low, asserted asynchronously
   * - ``s_tvalid``
     - in
     - core
     - stream beat valid
   * - ``s_tready``
     - out
     - core
     - stream beat accepted when high together with ``s_tvalid``
   * - ``s_tdata[511:0]``
     - in
     - core
     - 64 bytes of the packet; byte *n* of the beat is ``s_tdata[8n+7:8n]``
   * - ``s_tlast``
     - in
     - core
     - last beat of the packet's header
   * - ``s_tuser[63:0]``
     - in
     - core
     - packet information, see below
   * - ``desc_valid``
     - out
     - core
     - descriptor valid
   * - ``desc_ready``
     - in
     - core
     - descriptor taken when high together with ``desc_valid``
   * - ``desc_data[127:0]``
     - out
     - core
     - descriptor, see below
   * - ``ahb_hsel``
     - in
     - fabric
     - AHB-Lite slave select
   * - ``ahb_haddr[11:0]``
     - in
     - fabric
     - byte address
   * - ``ahb_htrans[1:0]``
     - in
     - fabric
     - transfer type
   * - ``ahb_hwrite``
     - in
     - fabric
     - write when high
   * - ``ahb_hsize[2:0]``
     - in
     - fabric
     - transfer size; only 3'b010 (32 bits) is supported
   * - ``ahb_hwdata[31:0]``
     - in
     - fabric
     - write data
   * - ``ahb_hready``
     - in
     - fabric
     - bus ready (the multiplexed HREADY)
   * - ``ahb_hreadyout``
     - out
     - fabric
     - this slave's ready
   * - ``ahb_hrdata[31:0]``
     - out
     - fabric
     - read data
   * - ``ahb_hresp``
     - out
     - fabric
     - 0 OKAY, 1 ERROR
   * - ``test_mode``
     - in
     - static
     - 0 in functional operation; 1 bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - scan clock
     - scan shift enable; also the test enable of every clock gate
   * - ``scan_in[15:0]``
     - in
     - scan clock
     - scan chain inputs (chain 15 is the fabric-domain chain)
   * - ``scan_out[15:0]``
     - out
     - scan clock
     - scan chain outputs

In functional operation ``test_mode`` and ``scan_en`` are 0. ``scan_out``
then carries no defined value.

Stream input
------------

A packet arrives as one or two beats. Packets of up to 64 bytes take one beat
and longer ones take two, which carry the first 128 bytes. ``s_tlast`` marks
the last beat. Header fields are in network byte order, so a 16-bit field at
bytes *k* and *k+1* has byte *k* as its upper half.

.. list-table:: ``s_tuser``
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 31:0
     - handle
     - buffer handle, copied into the descriptor
   * - 47:32
     - length
     - packet length in bytes
   * - 55:48
     - port
     - ingress port, copied into the descriptor
   * - 56
     - first
     - 1 on the first beat of every packet and 0 on a second beat
   * - 63:57
     -
     - reserved, ignored

Handle, length and port are read from the first beat only. The ``first``
bit is read on every beat.

``s_tready`` is a register that follows ``s_tvalid`` of the cycle before, so
the first beat after an idle period waits one cycle, and a source that holds
``s_tvalid`` high loses no cycle. ``s_tready`` is also low

- while the core is in reset and during the table sweep that follows it,
- in the cycle after a one-beat packet, so that packet ends are always at
  least two cycles apart,
- in the cycle after one that began with 16 packets accepted and not yet
  taken from the 16-entry descriptor queue, or with 15 and a beat accepted
  in it (a packet counts from the cycle after its last beat),
- for two cycles once for every class-table access (see `Tables`_).

Framing
~~~~~~~

The input waits for a first beat. A beat that arrives while it waits and has
``first`` = 0 is dropped without a descriptor and counted in
``DROPPED_BEATS``. This is also how the block resynchronizes after a core
reset that cut a packet in two.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - beats
     - outcome
   * - first beat with ``s_tlast`` = 1
     - one-beat packet; framing error if length > 64
   * - first beat with ``s_tlast`` = 0, then a beat with ``first`` = 0 and
       ``s_tlast`` = 1
     - two-beat packet; framing error if length <= 64
   * - first beat with ``s_tlast`` = 0, then a beat with ``first`` = 0 and
       ``s_tlast`` = 0
     - the packet ends with a framing error at its second beat; the beats
       after it are dropped until a first beat
   * - first beat with ``s_tlast`` = 0, then a beat with ``first`` = 1
     - the packet ends with a framing error at that beat, and that beat is
       dropped and counted

Bytes at and beyond the packet length are read as zero, so bytes left on the
bus from an earlier packet never reach the parser.

Parsing
~~~~~~~

The parser reads the bytes below. *l3* is the offset of the IP header, *l4*
that of the UDP header and *g* that of the Geneve header.

- Ethertype at bytes 12-13. A value of 0x8100 or 0x88A8 is a VLAN tag, and
  the ethertype follows 4 bytes later. At most two tags are taken, so
  *l3* is 14, 18 or 22, and a third tag is read as a non-IP ethertype.
- IPv4 (0x0800): version and IHL at *l3*, flags and fragment offset at
  *l3*\ +6, protocol at *l3*\ +9, source address at *l3*\ +12, destination at
  *l3*\ +16. *l4* = *l3* + 4·IHL.
- IPv6 (0x86DD): version at *l3*, next header at *l3*\ +6, source address at
  *l3*\ +8, destination at *l3*\ +24. *l4* = *l3* + 40.
- UDP destination port at *l4*\ +2. *g* = *l4* + 8, between 42 and 90.
- Geneve version (upper 2 bits) and Opt Len (lower 6 bits, in 4-byte words)
  at *g*, VNI at *g*\ +4 to *g*\ +6, options from *g*\ +8 to
  *g* + 8 + 4·OptLen.
- Each option has class (16 bits), type (8 bits, bit 7 is the critical bit),
  and its data length in 4-byte words in the lower 5 bits of its fourth byte.
  The option takes 4 + 4·length bytes. Its first data word is the 4 bytes
  after its header, when length >= 1.

Packet outcome
--------------

Every accepted packet gives exactly one descriptor. The outcome is the first
row of this table that applies, so the exception codes also give the
priority.

.. list-table::
   :header-rows: 1
   :widths: 10 8 14 68

   * - kind
     - cause
     - name
     - condition
   * - EXCEPTION
     - 1
     - FRAME
     - framing error, as above
   * - EXCEPTION
     - 2
     - TRUNC
     - length < *l3*; or IPv4 and length < *l3*\ +20, or IHL >= 5 and
       length < *l4*; or IPv6 and length < *l3*\ +40; or the IP protocol or
       next header is 17 and length < *l4*\ +8; or the packet is UDP, its
       destination port equals ``CONFIG.PORT`` and length < *g*\ +8
   * - EXCEPTION
     - 3
     - IPHDR
     - IPv4 with version not 4, IHL < 5, the MF flag set or a fragment offset
       other than 0; or IPv6 with version not 6 or a next header of 0, 43,
       44, 51, 60, 135, 139, 140, 253 or 254
   * - NON_TUNNEL
     - 0
     -
     - ethertype neither IPv4 nor IPv6; or protocol or next header not 17; or
       UDP destination port not equal to ``CONFIG.PORT`` (6081 after reset)
   * - EXCEPTION
     - 4
     - VERSION
     - Geneve version not 0
   * - EXCEPTION
     - 5
     - VTEP
     - the outer destination address matches no valid VTEP entry of its
       address family
   * - EXCEPTION
     - 6
     - OPTIONS
     - the option walk fails (below)
   * - EXCEPTION
     - 7
     - CRITICAL
     - a walked option with the critical bit set has no matching class
       entry
   * - HIT
     - 0
     -
     - the key is found in the tunnel table
   * - MISS
     - 0
     -
     - the key is not found

The option walk starts at offset 8 from *g* and ends at *e* = 8 + 4·OptLen.
It steps through at most ``WALK_DEPTH`` options (4 in this design). For an
option at offset *o* with size *s*, it fails when *o* + *s* > *e* (the length
chain overruns Opt Len), when *g* + *o* + *s* > 128 (the option runs past
byte 127), or when *g* + *o* + *s* > length. It ends when *o* = *e*. If
``WALK_DEPTH`` options have been taken and *o* is still below *e*, it fails.

Key and hashes
--------------

.. list-table:: lookup key, 192 bits
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - 127:0
     - outer source address; an IPv4 address sits in bits 31:0 with the upper
       bits zero. The first address byte on the wire is the most significant.
   * - 151:128
     - VNI
   * - 154:152
     - index of the matching VTEP entry (the lowest index if several match)
   * - 155
     - valid, always 1 in a lookup key
   * - 159:156
     - zero
   * - 191:160
     - option metadata

The metadata is the first data word of the first walked option that has a
matching class entry with the key bit set, as a big-endian 32-bit word. It is
zero when there is no such option or when that option has no data.

Both hashes are linear over the key. Split the key into 9-bit chunks
*c*\ :sub:`k` = key[9k+8:9k] for *k* = 0 to 20, and *c*\ :sub:`21` =
{6'b0, key[191:189]}. Then

- *h0* = XOR over *k* of *c*\ :sub:`k`
- *h1* = XOR over *k* of rotl9(*c*\ :sub:`k`, (*k* mod 8) + 1)

where rotl9(*x*, *n*) rotates the 9-bit value *x* left by *n* places. Way 0
is addressed by *h0* and way 1 by *h1*: bit 8 selects the bank and bits 7:0
the row.

A key hits in a way when the addressed entry's low half equals key[127:0]
and bits 63:0 of its high half equal key[191:128]. When both ways hit, way 0
wins and ``DUAL_HIT`` counts the packet.

Descriptor
----------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 31:0
     - handle
     - from ``s_tuser``
   * - 47:32
     - length
     - from ``s_tuser``
   * - 55:48
     - port
     - from ``s_tuser``
   * - 57:56
     - kind
     - 0 HIT, 1 MISS, 2 NON_TUNNEL, 3 EXCEPTION
   * - 60:58
     - cause
     - exception code, 0 unless kind is EXCEPTION
   * - 61
     - way
     - way of the hit, 0 unless kind is HIT
   * - 63:62
     -
     - zero
   * - 127:64
     - result
     - HIT: the entry's result (bits 15:0 VRF, 31:16 logical interface,
       63:32 policy). MISS: VNI in bits 87:64 and the VTEP index in bits
       90:88, the rest zero. Otherwise zero.

``desc_valid``, once high, stays high until the descriptor is taken, except
at a core reset, and ``desc_data`` holds steady until then. With
``desc_ready`` high and the queue empty, ``desc_valid`` rises 20 cycles after
the cycle in which a two-beat packet's last beat is accepted, and 21 cycles
after a one-beat packet's beat. A descriptor that reaches the queue in the
cycle in which the one before it is taken shows one cycle later. For example,
when ``desc_ready`` holds one descriptor back for a single cycle and then
stays high, with packets still arriving at full rate, every later descriptor
comes one cycle late (21 cycles after a two-beat packet's last beat, 22 after
a one-beat packet's beat) until the input pauses. The limit is 26. The block
accepts one packet every two cycles (531 Mpps) for as long as ``desc_ready``
stays high.

Registers
---------

All registers are 32 bits wide at word-aligned byte addresses. A transfer
with ``ahb_hsize`` other than 3'b010, an address with bits 1:0 not zero, or an
unmapped address ends with a two-cycle ERROR response and has no effect.
IDLE and BUSY transfers get a zero-wait OKAY. Outside its own data phases,
and out of fabric reset, the slave drives ``ahb_hreadyout`` high and
``ahb_hresp`` OKAY. Writes to read-only registers are ignored with OKAY.
Bits that a register does not list read 0 and ignore writes.

Fabric registers answer with no wait state. Core registers live in the core
domain. An access to one is passed across as a request, and the slave inserts
wait states until the core has done it. The data phase of a CONFIG, VTEP or
counter access lasts 6 to 9 fabric cycles, the longer figures when it
directly follows another core access. A table operation lasts up to 16
(32 ns), which a class-table access reaches when it waits for its packet slot
at full input rate. While ``STATUS.READY`` is 0 an access to a core register ends with
ERROR. A transfer that ends with ERROR leaves DATA0-DATA7 unchanged.

.. list-table:: fabric registers
   :header-rows: 1
   :widths: 12 14 8 66

   * - address
     - name
     - access
     - contents
   * - 0x000
     - ID
     - RO
     - 0x5454_5201
   * - 0x004
     - STATUS
     - RO
     - bit 0 READY: the core is out of reset and its table sweep is done
   * - 0x010-0x02C
     - DATA0-DATA7
     - RW
     - 256-bit staging buffer for table access; DATA0 holds bits 31:0.
       Not reset.
   * - 0x030
     - TABLE_INDEX
     - RW
     - bits 8:0 row index (for the tunnel table bit 8 is the bank), bits
       13:12 table (0 class, 1 tunnel way 0, 2 tunnel way 1). Not reset.

.. list-table:: core registers
   :header-rows: 1
   :widths: 12 14 8 66

   * - address
     - name
     - access
     - contents
   * - 0x034
     - TABLE_CMD
     - WO
     - a write starts a table operation, bits 1:0: 1 write, 2 read, 3 hash
       probe. Op 0, or table 3 with op 1 or 2, ends with ERROR. Reads
       return 0.
   * - 0x040
     - CONFIG
     - RW
     - bits 15:0 PORT, the Geneve UDP port, 6081 after reset
   * - 0x100 + 0x20·i
     - VTEPi_ADDR0
     - RW
     - bits 31:0 of VTEP *i*'s address (an IPv4 address)
   * - 0x104 + 0x20·i
     - VTEPi_ADDR1
     - RW
     - bits 63:32
   * - 0x108 + 0x20·i
     - VTEPi_ADDR2
     - RW
     - bits 95:64
   * - 0x10C + 0x20·i
     - VTEPi_ADDR3
     - RW
     - bits 127:96
   * - 0x110 + 0x20·i
     - VTEPi_CTRL
     - RW
     - bit 0 valid, bit 1 IPv6
   * - 0x200 + 8·n
     - counter *n*, low
     - RO
     - bits 31:0; reading it captures bits 63:32
   * - 0x204 + 8·n
     - counter *n*, high
     - RO
     - bits 63:32 as captured by the last read of any counter's low word,
       and 0 after a core reset until a low word is read

VTEP entries and counters are zero after a core reset. An IPv4 packet matches
entry *i* when it is valid, its IPv6 bit is 0 and ADDR0 equals the
destination address. An IPv6 packet matches when valid and IPv6 are set and
all 128 bits equal the destination. VTEP addresses and keys use the same
order as the key: the first address byte on the wire is the most
significant.

.. list-table:: counters, 64 bits, wrapping
   :header-rows: 1
   :widths: 8 22 70

   * - n
     - name
     - counts
   * - 0
     - PACKETS
     - descriptors
   * - 1
     - HIT
     - descriptors of kind HIT
   * - 2
     - MISS
     - descriptors of kind MISS
   * - 3
     - NON_TUNNEL
     - descriptors of kind NON_TUNNEL
   * - 4
     - EXCEPTION
     - descriptors of kind EXCEPTION
   * - 5
     - DUAL_HIT
     - hits in both ways
   * - 6
     - DROPPED_BEATS
     - beats dropped by the framing rules
   * - 7-13
     - EXC_FRAME to EXC_CRITICAL
     - descriptors with cause 1 to 7

A descriptor is counted when it is written into the descriptor queue.

Tables
------

.. list-table:: table operations (TABLE_CMD)
   :header-rows: 1
   :widths: 18 82

   * - operation
     - effect
   * - class write
     - DATA0 is written to row TABLE_INDEX[7:0] of all four copies
   * - class read
     - DATA0-DATA3 receive the row of copies 0 to 3, DATA4-DATA7 receive 0
   * - tunnel write
     - DATA0-DATA3 (key bits 127:0) go to the low half and DATA4-DATA7 to the
       high half of bank TABLE_INDEX[8], row TABLE_INDEX[7:0], of the way
       selected; both halves are written in one cycle
   * - tunnel read
     - DATA0-DATA7 receive that entry
   * - hash probe
     - DATA0-DATA5 hold a key; DATA6 receives 0 and DATA7 receives *h0* in
       bits 8:0 and *h1* in bits 24:16. DATA0-DATA5 are kept. The probe
       reads no table and takes no packet slot.

.. list-table:: class entry, 32 bits
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 15:0
     - option class
   * - 23:16
     - option type, including the critical bit
   * - 24
     - valid
   * - 25
     - key: this option's first data word is the key metadata
   * - 31:26
     - reserved, stored and read back

An option is looked up in row class[15:8] XOR class[7:0] XOR type. It has a
matching entry when that row is valid and holds the same class and type.
Two options that fold to one row cannot both be known, and software must
choose between them.

.. list-table:: tunnel entry, 256 bits
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - 127:0
     - key bits 127:0 (low half)
   * - 191:128
     - key bits 191:128 (high half, bits 63:0)
   * - 207:192
     - VRF
   * - 223:208
     - logical interface
   * - 255:224
     - policy

To insert a key, software computes *h0* and *h1* (or asks the hash probe),
and writes the entry at bank *h*\ [8], row *h*\ [7:0] of either way. Moving
entries between ways to make room is software's task. An entry with bit 155
clear never hits, so writing zeros removes an entry.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - tunnel write and a lookup of the same entry
     - the lookup sees the old or the new entry, never a mix of the two. A
       packet whose last beat is accepted after the write's AHB transfer has
       completed sees the new entry. For packets in flight during the
       transfer the order is free.
   * - class write and a lookup of the same row
     - as for the tunnel table. The write takes one packet slot: ``s_tready``
       is low for two cycles, and the write falls between two packets'
       reads, so a packet sees either the old or the new row in all its
       options.
   * - both ways hit
     - way 0's result is sent, way bit 0, and ``DUAL_HIT`` counts
   * - counter read and an increment in the same cycle
     - the read returns the count before the increment, and the increment is
       kept. No event is lost or counted twice.
   * - two reads of one counter's low word
     - each captures the high word anew; the high word read returns the
       capture of the latest low-word read
   * - VTEP or CONFIG write during traffic
     - packets whose last beat is accepted after the transfer completes use
       the new value; packets in flight may use either
   * - an access during core reset or the sweep
     - core registers end with ERROR, and fabric registers work. An access
       that the core acknowledged without error before the reset can still
       end with OKAY up to one core cycle and three fabric cycles (about
       7 ns) after the pin falls, and any other core access still waiting
       ends with ERROR. A table write cut off this way may or may not have
       been done, and the sweep clears the tables anyway.
   * - an access during fabric reset
     - ``ahb_hreadyout`` is low while the fabric logic is in reset, so no
       transfer is accepted, and the master must be reset with the block. A
       core operation already passed across is done whole or not at all.
       DATA0-DATA7 and TABLE_INDEX keep their values, except that a read or
       probe cut off this way leaves DATA0-DATA7 as they were or holding its
       whole result. This holds unless the pin falls within the setup time
       of the fabric clock edge that loads them, because the reset
       synchronizer asserts at once.

Resets
------

Each reset pin is asserted asynchronously and released through a two-stage
synchronizer in its own clock. Each must be held low for at least 16 ns with
both clocks running, which is 17 core cycles and 8 fabric cycles. With
``test_mode`` = 1 the pins act directly.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - effect
   * - ``core_rst_n``
     - clears the VTEP table, CONFIG, the counters, the pipeline and the
       descriptor queue. Packets in flight and queued descriptors are lost.
       ``s_tready`` and ``desc_valid`` fall as the pin falls. A STATUS read
       that ends up to one core cycle and three fabric cycles (about 7 ns)
       after the pin falls can still return READY = 1. After release the
       sweep clears all table rows in 256 cycles, then ``STATUS.READY``
       rises and ``s_tready`` may rise. The input then waits for a first
       beat.
   * - ``fabric_rst_n``
     - clears the AHB-Lite slave and the fabric side of the crossing, except
       DATA0-DATA7 and TABLE_INDEX. ``ahb_hreadyout`` falls as the pin falls
       and rises two fabric cycles after release. Traffic is not affected.
