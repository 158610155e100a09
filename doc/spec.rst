Rivanna-TTR specification
=========================

Rivanna-TTR resolves Geneve tunnels for one 400GbE port of the gateway. It
reads the first 128 bytes of each packet, walks the Geneve options, builds a
192-bit key, looks it up in a two-way cuckoo table and sends one 128-bit
descriptor per packet. The core runs at 1.0625 GHz (941.176 ps) and takes one
packet every two cycles, which is 531 Mpps. Software reaches the tables and
counters over AHB-Lite on the 500 MHz fabric clock. The ports, registers and
formats are in ``doc/interface.rst``, the floorplan and power grid in
``doc/floorplan.rst``.

The block is one flat level, ``ttr``. At about 50,000 cells and twelve macros a
flat run fits the machine, and the 768-bit datapath and the 26-cycle latency
bound would pay heavily for partition ports. Flat timing across a hierarchy
therefore does not apply.

Pipeline
--------

The core pipeline has a fixed latency and never stalls. Flow control is by
credit at the input. Every packet, exceptions and non-tunnel packets
included, goes through every stage and leaves exactly one descriptor, in
arrival order.

Cycle 0 is the cycle in which the last header beat is accepted. For a
one-beat packet it is the cycle after its beat, in which ``s_tready`` is low,
so every packet takes a two-cycle slot at the input and its class-table reads
fall on the same relative cycles. The table gives the cycle in which each
stage's result is visible in its register.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - cycle
     - unit
     - work
   * - 1
     - ``ttr_input``
     - capture both beats (1024 bits) and TUSER, framing check, bytes at and
       beyond the TUSER length forced to zero
   * - 2-3
     - ``ttr_parser``
     - up to two VLAN tags, IPv4 or IPv6, UDP port, Geneve base header, outer
       addresses, local-VTEP match against the eight-entry flop table
   * - 4-5
     - ``ttr_shifter``
     - shift the Geneve header and options to word zero of a 768-bit window
   * - 6-9
     - ``ttr_walker``
     - one option per stage (``WALK_DEPTH`` = 4): option header and first data
       word, offset plus 1 + length, option checks
   * - 10-12
     - ``ttr_class_lookup``
     - options 0-3 read the four 256x32 copies at the end of cycle 9, one
       option per copy; class and type compared, unknown critical options
       found, key option chosen
   * - 13-15
     - ``ttr_key_builder``
     - metadata, 192-bit key, both 9-bit hashes
   * - 16-18
     - ``ttr_tunnel_table``
     - read one bank per way, compare each half next to its macros, combine
   * - 19
     - ``ttr_result``
     - pick the hit, build the descriptor, counter events
   * - 20
     - ``ttr_desc_fifo``
     - queue head and ``desc_valid``

The latency is 20 cycles for a two-beat packet and 21 for a one-beat packet.
A descriptor that reaches the queue as the one before it is taken waits one
more cycle, so the largest latency with ``desc_ready`` high is 22, against
the limit of 26. A stage added for timing must come out of that margin or be
paid for elsewhere, and this table is kept current.

The class lookup has room for two read cycles, so that options 4-7 of a
deeper walk read the copies in the cycle after options 0-3. At depth 4 the
second cycle stays empty. Because packet ends are at least two cycles apart,
the read cycles of two packets never meet, so a copy is never asked for two
reads in one cycle. An assertion in ``ttr_class_lookup``
checks this in every simulation.

Flow control
~~~~~~~~~~~~

``s_tready`` is a register loaded from ``s_tvalid``, the credit check, the
core-ready state and the slot rules. The first beat after an idle period
therefore waits one cycle while the input gate opens, and back-to-back
traffic loses nothing. The credit count is the number of packets accepted
and not yet taken from the descriptor queue. The pipeline holds at most
twelve packets, so the 16-entry queue lets full rate run with ``desc_ready``
high and never overflows when ``desc_ready`` stays low.

Parsing and the option walk
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The parser finds *l3* at byte 14, 18 or 22, *l4* at *l3* + 4·IHL or
*l3* + 40, and the Geneve header *g* between bytes 42 and 90. The byte shifter
moves byte *g* to byte 0 of a 768-bit window in two stages. The window always
reaches byte 127 of the packet, because *g* + 96 > 128.

The walker works in 32-bit words of the window. Options begin at word 2 and
end at word 2 + OptLen. Each stage takes the option header at the current
word, its first data word, and moves the offset on by 1 + length. The stage
that finds the end of the list marks the walk done, and later stages pass the
result through. Options that lie past byte 127 cannot be seen, so such a list
goes to exception, as does a list longer than ``WALK_DEPTH``. The exact rules
and their priority are in the interface document.

``WALK_DEPTH`` is 4. The depth moves the size most, because each stage
carries the window, and four to eight is accepted. The first synthesis gave
75,006 cells at depth 8 and 60,850 at depth 4 (``runs/01-walk-depth.rst``),
so depth 4 comes nearest to the planned 50,000 cells. Packets with more than
four options go to exception, and the packet rate is unchanged.

Memories
--------

All SRAMs sit behind the wrappers ``ttr_sram_256x128`` and
``ttr_sram_256x32`` around the platform's ``fakeram_256x128`` and
``fakeram7_256x32``. Their Liberty is a typical view only, so timing through
them carries a 10% derate, and every figure that rests on them is an
estimate.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - table
     - macros
     - organisation
   * - option class
     - 4 x 256x32
     - identical copies, so that four options resolve per cycle; the row is
       class[15:8] XOR class[7:0] XOR type
   * - tunnel way 0
     - 4 x 256x128
     - bank = *h0*\ [8], row = *h0*\ [7:0]; each bank is a low half (key bits
       127:0) and a high half (key bits 191:128 and the 64-bit result)
   * - tunnel way 1
     - 4 x 256x128
     - as way 0, addressed by *h1*

A lookup enables only the addressed bank of each way, so four of the eight
tunnel macros are read per packet. Each half is compared with its part of the
key next to the macro, and only a match bit per half and the 64-bit result
word travel on. An entry is written whole, both halves of one bank in one
cycle, so a lookup sees the old or the new entry and never a mix.

SRAM contents survive reset, and a stale entry with its valid bit set would
hit. After every core reset a sweep writes zero into all 256 rows of all
twelve macros, one row per cycle, before ``STATUS.READY`` rises and the input
opens. The valid bit (key bit 155) is part of the stored key and every lookup
key sets it, so a cleared row never matches.

Table access
~~~~~~~~~~~~

A software write to the tunnel table waits for a cycle in which no lookup
reads the tunnel macros. Lookups read them at most every other cycle, so the
wait is at most one cycle. Each packet reads the class copies in two
consecutive cycles, and at full rate every cycle is taken. A pending
class-table access therefore takes one packet slot at the input
(``s_tready`` low for two cycles), and the access falls between two packets'
read pairs. Waiting for that slot, a class-table access at full input rate
takes about 32 ns across the crossing, the time of 17 packet slots, so
software that writes the class table back to back costs about one packet slot
in 17.

Clocks and gating
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 15 67

   * - clock
     - period
     - domain
   * - ``core_clk``
     - 941.176 ps
     - pipeline, tables, register file, counters, core side of the crossing
   * - ``fabric_clk``
     - 2 ns
     - AHB-Lite slave, staging registers, fabric side of the crossing

The clocks are asynchronous to each other. Most ports idle in a lightly
loaded rack and the board's power budget is set at that point, so gating is
coarse and sits at the root. Each section has one integrated clock gate
(``ttr_clock_gate``) placed near the clock root:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - section
     - enable term, one cycle ahead
   * - input and parser
     - ``s_tready`` about to be high, or a packet in the parser
   * - shifter
     - a packet entering or inside the shifter
   * - walker
     - a packet entering or inside the walker
   * - class lookup
     - a walker result arriving, a class access, the sweep
   * - key builder
     - a packet entering or inside the key builder
   * - tunnel table and result
     - a packet entering, a tunnel access, the sweep
   * - descriptor queue
     - a descriptor written or taken
   * - core register file
     - a register access or a counter event

The enable is registered inside the wrapper, by a flop that sits next to the
gate with no logic between them, because a root gate takes most of the clock
insertion delay out of its enable path. Every enable term is known a cycle
ahead. While the core reset is asserted, the wrapper holds every enable on,
so that gated registers see clock edges while their synchronous reset is
active. Only the valid chain, the credit counter, the ``s_tready`` logic, the
enable flops and the synchronizers run on the free clock, which puts well
over 90% of the core flops behind gates. In an idle block the clock toggles
the trunk to the gates and those few flops. The gates' test enable is
``scan_en``.

The clock tree has its own targets, which the requirements leave open: an
insertion delay of at most 300 ps for ``core_clk`` at the slow corner, and a
skew of at most 60 ps for ``core_clk`` and 80 ps for ``fabric_clk`` at each
corner, over every register and SRAM clock pin. Larger figures still time
correctly, because every path is timed with the propagated tree, but they
cost hold buffers and idle power. ``scripts/check_clock_tree.tcl`` measures
both.

Crossings and resets
--------------------

Almost all software-visible state lives in the core domain: the VTEP table,
CONFIG, the counters and the table access engine. The fabric domain holds the
AHB-Lite slave, the staging registers DATA0-DATA7 and TABLE_INDEX, and one
request/acknowledge pair.

A core access raises the request level and holds its payload (write flag,
address, write data, and for TABLE_CMD the staging buffer and index) steady
while the request is high. The core synchronizes the request in two stages,
copies the payload into its own registers on the rising edge, performs the
operation, and raises the acknowledge, which returns through two stages. The
fabric side then takes the read data, which the core holds while the
acknowledge is high, lowers the request, and starts the next request only
after the acknowledge has fallen again. Both payloads are qualified by the
synchronized handshake. If the request falls before the core has issued the
operation, the core drops it. The register that holds the previous request
value resets to 1, so a request left high across a core reset is never taken
as new.

Each raw reset passes a two-stage synchronizer in its own domain (flops with
asynchronous clear, kept out of the scan chains) and then acts synchronously,
since ASAP7 has no scan flop with an asynchronous reset. With ``test_mode`` = 1
the synchronizers are bypassed so the tester drives the resets. The
synchronized reset asserts with the pin, and ``s_tready``, ``desc_valid`` and
``ahb_hreadyout`` are gated with it, so no port accepts a transfer while the
logic behind it is in reset.

Neither domain uses the other's reset. The fabric side learns the core state
only from ``core_ready`` (core out of reset and sweep done) through an
ordinary two-stage synchronizer, and the core side sees a fabric reset only as
a falling request. An asynchronous reset that reached running logic of the
other domain could land in the setup window of its state registers and leave
the state half switched. For the same reason the payload registers, the
staging buffer and TABLE_INDEX are not reset by the fabric reset. They hold
their value through it, so the core copies either the original operation
whole or nothing.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Each reset pin must be held low for at least 16 ns with both clocks running.
The core reset needs three core edges (the enable flops load 1, then every
gated register sees its reset, one edge of margin). The fabric reset must keep
the request low long enough for the core to see it fall, so that an
operation not yet issued is dropped and not confused with the next request:
three core cycles, or 2.8 ns. The crossing itself needs two fabric cycles plus
two core cycles (5.9 ns) to carry ``core_ready`` or the request across. 16 ns
covers the longest of these with margin and is a round figure for the chip's
reset controller. The testbench applies both resets at exactly that length,
alone and together, at every offset across a crossing transfer.

Scan
----

All functional flops except the reset synchronizers are scan flops. Synthesis
maps them to DFFHQNx1, and the flow swaps them for SDFHx1, which has only QN,
so the chains invert. There are 16 chains: 15 in the core domain, balanced
within 10%, and chain 15 in the fabric domain, which is shorter. No chain
mixes domains, and no chain ends on a synchronizer's first stage. The flow's
own odb script stitches the chains by location after global placement,
because the platform's ``scan_replace`` fails. In shift mode both clocks run
at 100 MHz with ``test_mode`` and ``scan_en`` at 1.

Port budgets
------------

The limits give the stream inputs (376 ps), the descriptor outputs (470 ps)
and AHB-Lite (900 ps each way). The others are set here.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - port
     - budget
     - reason
   * - ``s_tready``
     - 376 ps output
     - the adjacent parser registers it, and its own inputs get the same
       budget
   * - ``desc_ready``
     - 470 ps input
     - it comes from the distant forwarding stage, which sees the descriptor
       outputs at 470 ps
   * - ``core_rst_n``, ``fabric_rst_n``
     - asynchronous, bounded by a maximum delay
     - they reach only the reset synchronizers in functional mode
   * - ``test_mode``
     - static
     - set by the tester before a test and held
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 2 ns at 100 MHz
     - driven and sampled by the tester in shift mode

Verification
------------

The reference model (``tb/ttr_model.sv``) is written from the interface
document, and the top-level testbench (``tb/ttr_tb.sv``) checks every
descriptor, register read and table read against it. Its runs are listed in
``design.json``. The workload run measures the packet rate (``FIGURE mpps``)
and the largest latency with nothing queued ahead (``FIGURE
latency_cycles``), and ends with an idle stretch that gives the idle activity
for power.
