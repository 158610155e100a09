// Rivanna-TTR self-checking top-level testbench
module ttr_tb;
  import ttr_model_pkg::*;
  import ttr_packet_pkg::*;

  logic core_clk;
  logic core_rst_n;
  logic fabric_clk;
  logic fabric_rst_n;
  logic s_tvalid;
  logic s_tready;
  logic [511:0] s_tdata;
  logic s_tlast;
  logic [63:0] s_tuser;
  logic desc_valid;
  logic desc_ready;
  logic [127:0] desc_data;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  ttr dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .s_tvalid(s_tvalid),
    .s_tready(s_tready),
    .s_tdata(s_tdata),
    .s_tlast(s_tlast),
    .s_tuser(s_tuser),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  localparam real FABRIC_HALF_NS = 1.0;
  localparam real FABRIC_PHASE_NS = 0.37;
  localparam real RESET_MIN_NS = 16.0;

  real period_ns;

  // An access that the core acknowledged before a core reset may still end with OKAY. The ack falls
  // at the next core edge, and a high ack caught just before it takes three fabric cycles to close
  // the data phase.
  function automatic real crossing_ns();
    return period_ns + 3.0 * 2.0 * FABRIC_HALF_NS;
  endfunction

  real core_next_rise;
  real fabric_next_rise;
  bit clocks_on;

  // Edges are placed from the start time rather than by adding half periods, so that the
  // picosecond rounding of 470.588 ps does not drift.
  initial begin : core_clock
    longint edges;
    core_clk = 1'b0;
    wait (clocks_on);
    edges = 0;
    core_next_rise = period_ns / 2.0;
    forever begin
      edges++;
      #(edges * period_ns / 2.0 - $realtime);
      core_clk = ~core_clk;
      if (!core_clk)
        core_next_rise = (edges + 1) * period_ns / 2.0;
    end
  end

  initial begin : fabric_clock
    longint edges;
    fabric_clk = 1'b0;
    wait (clocks_on);
    edges = 0;
    fabric_next_rise = FABRIC_PHASE_NS;
    forever begin
      #(FABRIC_PHASE_NS + edges * FABRIC_HALF_NS - $realtime);
      fabric_clk = ~fabric_clk;
      edges++;
      if (!fabric_clk)
        fabric_next_rise = FABRIC_PHASE_NS + edges * FABRIC_HALF_NS;
    end
  end

  // reporting
  string test_name;
  int errors;
  real watchdog_ns;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
    if (errors >= 25) begin
      $display("BENCH FAIL: stopping after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("%0.3f ns: %s", $realtime, message);
  endfunction

  function automatic string describe(logic [127:0] descriptor);
    string kinds [4] = '{"HIT", "MISS", "NON_TUNNEL", "EXCEPTION"};
    return $sformatf("%s cause %0d way %0d result %016h (handle %08h length %0d port %0d)", kinds[descriptor[57:56]],
                     descriptor[60:58], descriptor[61], descriptor[127:64], descriptor[31:0], descriptor[47:32],
                     descriptor[55:48]);
  endfunction

  initial begin : watchdog
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    $display("BENCH FAIL %0.3f ns: watchdog, test %s did not finish", $realtime, test_name);
    $finish;
  end

  // shared state
  ttr_model model;
  ttr_random rng;
  traffic_source traffic;
  ttr_random ready_rng;

  // stream driver
  beat_t current_beat;
  bit beat_loaded;
  int beat_gap;
  bit beat_taken;
  int offered_cycles;
  bit cut_armed;
  longint core_cycle;

  // framing model and scoreboard
  bit have_first;
  beat_t first_beat;
  int serial;
  packet_record expected [$];
  longint accepted_count;
  longint taken_count;
  int max_outstanding;
  longint packets_total;

  // core-side checks
  localparam int CORE_DOWN = 0;
  localparam int CORE_UP = 1;
  localparam int CORE_UNSURE = 2;
  bit monitor_armed;
  bit in_core_reset;
  int core_state;
  int core_resets_seen;
  real core_reset_time;
  longint release_cycle;
  bit prev_tvalid;
  bit prev_one_beat;
  bit prev_uncertain;
  bit strict_ready;
  bit exact_slots;
  int low_run;
  longint slot_runs;
  longint slot_cycles;
  int class_accesses;
  int class_access_total;
  longint ready_low_cycle;
  int ready_percent;
  bit ready_hold_low;
  bit presenting;
  logic [127:0] shown;
  longint last_take_cycle;
  real last_take_time;
  int latency_max;
  int latency_checked;
  int results_seen [logic [63:0]];
  int way1_hits;

  // packet rate window
  bit rate_window;
  longint rate_packets;
  longint rate_first_cycle;
  longint rate_last_cycle;

  // fabric-side checks
  int fabric_settled;
  bit fabric_release_aligned;

  // The core side drives at the falling edge and samples 10 ps later, so every value it sees holds
  // until the rising edge.

  initial begin : core_side
    wait (clocks_on);
    forever begin
      @(negedge core_clk);
      core_cycle++;
      drive_core();
      #0.01;
      sample_core();
    end
  end

  function automatic void drive_core();
    desc_ready = !ready_hold_low && (ready_percent >= 100 || ready_rng.below(100) < ready_percent);
    if (!desc_ready)
      ready_low_cycle = core_cycle;

    if (beat_taken) begin
      beat_loaded = 0;
      beat_taken = 0;
    end
    if (!beat_loaded && traffic.beats.size() > 0) begin
      current_beat = traffic.beats.pop_front();
      beat_loaded = 1;
      beat_gap = current_beat.gap;
      offered_cycles = 0;
    end
    if (beat_loaded && beat_gap > 0) begin
      beat_gap--;
      s_tvalid = 1'b0;
    end else if (beat_loaded) begin
      s_tvalid = 1'b1;
      s_tdata = current_beat.data;
      s_tuser = current_beat.user;
      s_tlast = current_beat.last;
      offered_cycles++;
      if (offered_cycles == 5000)
        fail("a stream beat has waited 5000 cycles for s_tready");

      // core reset that cuts a packet between its beats
      if (cut_armed && !current_beat.user[56]) begin
        core_rst_n = 1'b0;
        core_reset_time = $realtime;
        cut_armed = 0;
      end
    end else begin
      s_tvalid = 1'b0;
    end
  endfunction

  function automatic void sample_core();
    if (!monitor_armed) begin
      prev_tvalid = s_tvalid;
      return;
    end

    // core reset
    if (!core_rst_n) begin
      if (s_tready)
        fail("s_tready is high while core_rst_n is low");
      if (desc_valid)
        fail("desc_valid is high while core_rst_n is low");
      if (!in_core_reset)
        core_reset_seen();
      beat_taken = 0;
      prev_tvalid = s_tvalid;
      prev_one_beat = 0;
      prev_uncertain = 0;
      return;
    end
    if (in_core_reset) begin
      in_core_reset = 0;
      release_cycle = core_cycle;
    end
    if (core_state == CORE_DOWN && core_cycle >= release_cycle + 200)
      core_state = CORE_UNSURE;

    check_ready();

    // stream handshake at the coming edge
    beat_taken = s_tvalid && s_tready;
    prev_one_beat = 0;
    prev_uncertain = 0;
    if (beat_taken)
      beat_accepted(current_beat);
    prev_tvalid = s_tvalid;

    check_descriptor_port();

    if (accepted_count - taken_count > longint'(max_outstanding))
      max_outstanding = int'(accepted_count - taken_count);
    if (accepted_count - taken_count > QUEUE_DEPTH)
      fail($sformatf("%0d packets accepted and not taken, the descriptor queue holds %0d",
                     accepted_count - taken_count, QUEUE_DEPTH));

    model.fold(expected.size() > 0 ? expected[0].accept_time : $realtime);
  endfunction

  function automatic void core_reset_seen();
    in_core_reset = 1;
    core_state = CORE_DOWN;
    core_resets_seen++;
    expected.delete();
    have_first = 0;
    presenting = 0;
    accepted_count = 0;
    taken_count = 0;
    low_run = 0;
    model.core_reset();
  endfunction

  // s_tready rules
  function automatic void check_ready();
    bit strict;
    if (s_tready) begin
      if (core_cycle < release_cycle + SWEEP_CYCLES)
        fail("s_tready is high during the table sweep");
      if (!prev_tvalid)
        fail("s_tready is high after a cycle without s_tvalid");
      if (prev_one_beat)
        fail("s_tready is high in the cycle after a one-beat packet");
    end

    // Lows that no rule explains are class-table slots, counted in runs. The credit rule cannot
    // apply once desc_ready has been high for 40 cycles.
    strict = strict_ready && prev_tvalid && !prev_one_beat && !prev_uncertain &&
             core_cycle >= release_cycle + SWEEP_CYCLES + 64 && core_cycle - ready_low_cycle > 40;
    if (strict && !s_tready) begin
      low_run++;
    end else if (low_run > 0) begin
      slot_runs++;
      slot_cycles += low_run;
      if (strict && exact_slots && low_run != 2)
        fail($sformatf("s_tready was low for %0d cycles where a class-table slot takes two", low_run));
      low_run = 0;
    end
  endfunction

  // framing rules
  function automatic void beat_accepted(beat_t beat);
    bit first = beat.user[56];
    if (!have_first) begin
      if (!first) begin
        model.count_dropped_beat();
        prev_uncertain = 1;
        return;
      end
      if (rate_window) begin
        if (rate_packets == 0)
          rate_first_cycle = core_cycle;
        rate_last_cycle = core_cycle;
        rate_packets++;
      end
      if (beat.last) begin
        new_packet(beat, beat, 1, beat.user[47:32] > 16'd64, 1);
        prev_one_beat = 1;
      end else begin
        have_first = 1;
        first_beat = beat;
      end
    end else begin
      have_first = 0;
      if (first) begin
        new_packet(first_beat, first_beat, 0, 1, 0);
        model.count_dropped_beat();
        prev_uncertain = 1;
      end else if (beat.last) begin
        new_packet(first_beat, beat, 0, first_beat.user[47:32] <= 16'd64, 1);
      end else begin
        new_packet(first_beat, beat, 0, 1, 0);
        prev_uncertain = 1;
      end
    end
  endfunction

  function automatic void new_packet(beat_t first, beat_t second, bit one_beat, bit frame_error, bit timed);
    packet_record packet = new();
    packet.bytes = one_beat ? {512'h0, first.data} : {second.data, first.data};
    packet.handle = first.user[31:0];
    packet.length = first.user[47:32];
    packet.port = first.user[55:48];
    packet.frame_error = frame_error;
    packet.one_beat = one_beat;
    packet.timed = timed;
    packet.accept_cycle = core_cycle;
    packet.accept_time = core_next_rise;
    packet.serial = serial++;
    expected.push_back(packet);
    accepted_count++;
    packets_total++;
  endfunction

  function automatic void check_descriptor_port();
    if (desc_valid) begin
      if (!presenting) begin
        presenting = 1;
        shown = desc_data;
        descriptor_shown();
      end else if (desc_data != shown) begin
        fail($sformatf("desc_data changed from %032h to %032h while desc_ready was low", shown, desc_data));
        shown = desc_data;
      end
      if (desc_ready) begin
        presenting = 0;
        taken_count++;
        last_take_cycle = core_cycle;
        last_take_time = $realtime;
        if (expected.size() > 0)
          void'(expected.pop_front());
      end
    end else if (presenting) begin
      fail("desc_valid fell before its descriptor was taken");
      presenting = 0;
    end
  endfunction

  function automatic void descriptor_shown();
    packet_record packet;
    bit matched = 0;
    bit dual_sure = 1;
    bit dual_possible = 0;
    int latency;
    int nominal;

    if (expected.size() == 0) begin
      fail($sformatf("descriptor with no packet outstanding: %s", describe(desc_data)));
      return;
    end
    packet = expected[0];

    model.outcomes(packet, $realtime);
    foreach (model.choices[i])
      if (model.choices[i].descriptor == desc_data) begin
        matched = 1;
        dual_sure &= model.choices[i].dual_hit;
        dual_possible |= model.choices[i].dual_hit;
      end
    if (!matched) begin
      fail($sformatf("packet %0d accepted in cycle %0d: descriptor %s", packet.serial, packet.accept_cycle,
                     describe(desc_data)));
      foreach (model.choices[i])
        $display("    expected %s", describe(model.choices[i].descriptor));
      $display("    bytes %0256h", packet.bytes);
    end
    model.count_descriptor(desc_data, matched && dual_sure, dual_possible);
    if (desc_data[57:56] == KIND_HIT) begin
      results_seen[desc_data[127:64]] = results_seen.exists(desc_data[127:64]) ? results_seen[desc_data[127:64]] + 1 : 1;
      if (desc_data[61])
        way1_hits++;
    end

    // exact latency with the sink ready and nothing queued ahead
    latency = int'(core_cycle - packet.accept_cycle);
    nominal = packet.one_beat ? LATENCY_ONE_BEAT : LATENCY_TWO_BEAT;
    if (packet.timed && ready_low_cycle < packet.accept_cycle && last_take_cycle < packet.accept_cycle + nominal - 1)
    begin
      latency_checked++;
      if (latency > latency_max)
        latency_max = latency;
      if (latency > LATENCY_LIMIT)
        fail($sformatf("packet %0d: desc_valid rose %0d cycles after its last beat, past the limit of %0d",
                       packet.serial, latency, LATENCY_LIMIT));
      else if (latency != nominal)
        fail($sformatf("packet %0d (%s): desc_valid rose %0d cycles after its last beat, expected %0d",
                       packet.serial, packet.one_beat ? "one beat" : "two beats", latency, nominal));
    end
  endfunction

  // fabric side
  initial begin : fabric_side
    wait (clocks_on);
    forever begin
      @(negedge fabric_clk);
      #0.01;
      if (monitor_armed) begin
        if (!fabric_rst_n) begin
          if (ahb_hreadyout)
            fail("ahb_hreadyout is high while fabric_rst_n is low");
          fabric_settled = 0;
        end else begin
          fabric_settled++;

          // released at a falling edge, so two rising edges pass through the synchronizer
          if (fabric_release_aligned && fabric_settled <= 2 && ahb_hreadyout)
            fail($sformatf("ahb_hreadyout rose %0d fabric cycles after fabric_rst_n, expected 2", fabric_settled - 1));
          if (fabric_release_aligned && fabric_settled == 3 && !ahb_hreadyout)
            fail("ahb_hreadyout is still low two fabric cycles after fabric_rst_n rose");
        end
      end
    end
  end

  // AHB-Lite master
  typedef struct {
    logic sel;
    logic write;
    logic [11:0] address;
    logic [31:0] wdata;
    logic [2:0] size;
    logic [1:0] trans;
    bit done;
    bit aborted;
    logic resp;
    logic [31:0] rdata;
    int waits;
    real start_time;
    real end_time;
  } ahb_op_t;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [2:0] HSIZE_WORD = 3'b010;

  ahb_op_t ahb_ops [$];
  bit ahb_started;
  table_write last_write;
  int core_wait_max;

  function automatic ahb_op_t make_op(logic write, logic [11:0] address, logic [31:0] wdata, logic [2:0] size,
                                      logic [1:0] trans, logic sel);
    ahb_op_t op;
    op.sel = sel;
    op.write = write;
    op.address = address;
    op.wdata = wdata;
    op.size = size;
    op.trans = trans;
    op.done = 0;
    op.aborted = 0;
    op.resp = 0;
    op.rdata = '0;
    op.waits = 0;
    op.start_time = -1.0;
    op.end_time = 0.0;
    return op;
  endfunction

  // Runs ahb_ops as a pipelined sequence and returns after the last data phase has completed.
  // A fabric reset aborts the sequence at once, since the master is reset with the block.
  task automatic ahb_engine(input bit start_now);
    int next_address;
    int in_data;
    bit error_first;
    next_address = 0;
    in_data = -1;
    error_first = 0;
    ahb_started = 0;
    if (!start_now)
      @(negedge fabric_clk);
    forever begin
      if (next_address < ahb_ops.size()) begin
        ahb_hsel = ahb_ops[next_address].sel;
        ahb_htrans = ahb_ops[next_address].trans;
        ahb_haddr = ahb_ops[next_address].address;
        ahb_hwrite = ahb_ops[next_address].write;
        ahb_hsize = ahb_ops[next_address].size;
        if (ahb_ops[next_address].start_time < 0.0)
          ahb_ops[next_address].start_time = $realtime;
        ahb_started = 1;
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = HTRANS_IDLE;
        ahb_hwrite = 1'b0;
      end
      if (in_data >= 0)
        ahb_hwdata = ahb_ops[in_data].write ? ahb_ops[in_data].wdata : rng.word();
      #0.01;

      if (!fabric_rst_n) begin
        foreach (ahb_ops[i])
          if (!ahb_ops[i].done)
            ahb_ops[i].aborted = 1;
        ahb_hsel = 1'b0;
        ahb_htrans = HTRANS_IDLE;
        ahb_started = 0;
        return;
      end

      if (in_data >= 0) begin
        if (ahb_hreadyout) begin
          if (ahb_hresp && !error_first)
            fail($sformatf("ERROR response to %03h without its first cycle", ahb_ops[in_data].address));
          if (!ahb_hresp && error_first)
            fail($sformatf("ERROR response to %03h ended with OKAY", ahb_ops[in_data].address));
          ahb_ops[in_data].done = 1;
          ahb_ops[in_data].resp = ahb_hresp;
          ahb_ops[in_data].rdata = ahb_hrdata;
          ahb_ops[in_data].end_time = fabric_next_rise;
          error_first = 0;
        end else begin
          if (ahb_hresp) begin
            if (error_first)
              fail($sformatf("first ERROR cycle to %03h lasted more than one cycle", ahb_ops[in_data].address));
            error_first = 1;
          end else if (error_first) begin
            fail($sformatf("ahb_hresp fell inside the ERROR response to %03h", ahb_ops[in_data].address));
          end
          ahb_ops[in_data].waits++;
          if (ahb_ops[in_data].waits > 200) begin
            fail($sformatf("access to %03h still waiting after 200 fabric cycles", ahb_ops[in_data].address));
            foreach (ahb_ops[i])
              if (!ahb_ops[i].done)
                ahb_ops[i].aborted = 1;
            ahb_hsel = 1'b0;
            ahb_htrans = HTRANS_IDLE;
            ahb_started = 0;
            return;
          end
        end
      end else if (!ahb_hreadyout && fabric_settled > 4) begin
        fail("ahb_hreadyout is low with no transfer in its data phase");
      end

      if (ahb_hready) begin
        in_data = -1;
        if (next_address < ahb_ops.size()) begin
          in_data = next_address;
          next_address++;
        end else begin
          break;
        end
      end
      @(negedge fabric_clk);
    end
    @(posedge fabric_clk);
    ahb_started = 0;
  endtask

  // One access checked against the model. Core accesses near a core reset may end either way,
  // except that one still waiting when the reset arrives must end with ERROR.
  task automatic serve_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [2:0] size, input bit start_now, input bit check_data, output ahb_op_t op);
    int space;
    int resets_before;
    int state_before;
    bit decode_error;
    bit core;
    bit must_error;
    bit may_error;
    bit resets_during;
    table_write entry;
    logic [31:0] staging_before [8];
    bit known_before [8];
    logic [31:0] value;
    logic [31:0] mask;

    space = register_space(address);
    resets_before = core_resets_seen;
    state_before = core_state;
    decode_error = model.access_error(write, address, size, data, 1'b1);
    core = space == SPACE_CORE && !decode_error;
    must_error = decode_error || (core && state_before == CORE_DOWN);
    entry = null;
    foreach (staging_before[i]) begin
      staging_before[i] = model.staging[i];
      known_before[i] = model.staging_known[i];
    end
    if (write && !must_error)
      entry = model.write_register(address, data, $realtime);

    ahb_ops.delete();
    ahb_ops.push_back(make_op(write, address, data, size, HTRANS_NONSEQ, 1'b1));
    ahb_engine(start_now);
    op = ahb_ops[0];
    last_write = entry;

    // cut off by a fabric reset
    if (op.aborted) begin
      if (entry != null)
        model.leave_open(entry);
      if (write && address >= ADDR_DATA && address < ADDR_TABLE_INDEX)
        model.staging_known[(address - ADDR_DATA) >> 2] = 0;
      if (write && address == ADDR_TABLE_INDEX)
        model.index_known = 0;
      if (write && address == ADDR_TABLE_CMD && data[1:0] != OP_WRITE)
        model.forget_staging();
      return;
    end

    resets_during = core_resets_seen != resets_before;
    may_error = must_error || (core && (state_before != CORE_UP || resets_during));
    if (core && resets_during && op.end_time - core_reset_time > crossing_ns())
      must_error = 1;

    if (op.resp && !may_error)
      fail($sformatf("%s %03h ended with ERROR", write ? "write to" : "read of", address));
    if (!op.resp && must_error)
      fail($sformatf("%s %03h ended with OKAY, expected ERROR", write ? "write to" : "read of", address));

    if (op.resp) begin
      if (entry != null)
        model.drop_write(entry);
      if (write && address == ADDR_TABLE_CMD) begin
        foreach (staging_before[i]) begin
          model.staging[i] = staging_before[i];
          model.staging_known[i] = known_before[i];
        end
        if (resets_during && !decode_error)
          model.forget_staging();
      end
      return;
    end

    if (entry != null)
      model.end_write(entry, op.end_time);
    if (space == SPACE_FABRIC && op.waits != 0)
      fail($sformatf("fabric register %03h answered after %0d wait states", address, op.waits));
    if (core && op.waits == 0)
      fail($sformatf("core register %03h answered with no wait state", address));
    if (core && op.waits > core_wait_max)
      core_wait_max = op.waits;

    // read data
    if (write || !check_data || (core && resets_during))
      return;
    if (address == ADDR_STATUS) begin
      if (op.rdata[0]) begin
        if (in_core_reset && op.end_time - core_reset_time > crossing_ns())
          fail("STATUS.READY is 1 during core reset");
        if (!in_core_reset && core_cycle < release_cycle + SWEEP_CYCLES)
          fail("STATUS.READY is 1 before the table sweep could finish");
        if (!in_core_reset && !resets_during)
          core_state = CORE_UP;
      end else if (state_before == CORE_UP && !resets_during && !in_core_reset) begin
        fail("STATUS.READY is 0 without a core reset");
      end
      return;
    end
    model.expect_read(address, core_state == CORE_UP, value, mask);
    if ((op.rdata & mask) != (value & mask))
      fail($sformatf("read of %03h returned %08h, expected %08h (bits %08h)", address, op.rdata, value, mask));
  endtask

  // One process serves every access. A task is copied into each of its callers, and with the
  // access checks in hundreds of places the bench would compile to hundreds of megabytes.
  bit bus_request;
  bit bus_done;
  bit request_sequence;
  logic request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [2:0] request_size;
  bit request_start_now;
  bit request_check;
  ahb_op_t bus_result;

  initial begin : bus_server
    forever begin
      wait (bus_request);
      bus_request = 0;
      if (request_sequence)
        ahb_engine(request_start_now);
      else
        serve_access(request_write, request_address, request_data, request_size, request_start_now, request_check,
                     bus_result);
      bus_done = 1;
    end
  end

  task automatic bus_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input logic [2:0] size, input bit start_now, input bit check_data, output ahb_op_t op);
    request_sequence = 0;
    request_write = write;
    request_address = address;
    request_data = data;
    request_size = size;
    request_start_now = start_now;
    request_check = check_data;
    bus_request = 1;
    wait (bus_done);
    bus_done = 0;
    op = bus_result;
  endtask

  // ahb_ops as they stand, without the model
  task automatic run_sequence();
    request_sequence = 1;
    request_start_now = 0;
    bus_request = 1;
    wait (bus_done);
    bus_done = 0;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    ahb_op_t op;
    bus_access(1'b1, address, data, HSIZE_WORD, 1'b0, 1'b1, op);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    ahb_op_t op;
    bus_access(1'b0, address, 32'h0, HSIZE_WORD, 1'b0, 1'b1, op);
    data = op.rdata;
  endtask

  task automatic reg_read_raw(input logic [11:0] address, output logic [31:0] data);
    ahb_op_t op;
    bus_access(1'b0, address, 32'h0, HSIZE_WORD, 1'b0, 1'b0, op);
    data = op.rdata;
  endtask

  task automatic reg_check(input logic [11:0] address);
    logic [31:0] data;
    reg_read(address, data);
  endtask

  task automatic wait_ready();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      polls++;
      if (polls > 300) begin
        fail("STATUS.READY did not rise");
        return;
      end
    end while (!status[0]);
  endtask

  // tables
  task automatic stage_words(input logic [255:0] value, input int count);
    for (int i = 0; i < count; i++)
      reg_write(ADDR_DATA + 12'(4 * i), value[32*i +: 32]);
  endtask

  task automatic table_command(input logic [1:0] selected, input int index, input logic [1:0] op);
    reg_write(ADDR_TABLE_INDEX, {18'h0, selected, 3'b000, 9'(index)});
    reg_write(ADDR_TABLE_CMD, 32'(op));
    if (selected == TABLE_CLASS && op != OP_HASH) begin
      class_accesses++;
      class_access_total++;
    end
  endtask

  task automatic class_write(input int row, input logic [31:0] value);
    stage_words(256'(value), 1);
    table_command(TABLE_CLASS, row, OP_WRITE);
  endtask

  task automatic class_read_check(input int row);
    table_command(TABLE_CLASS, row, OP_READ);
    for (int i = 0; i < 8; i++)
      reg_check(ADDR_DATA + 12'(4 * i));
  endtask

  task automatic tunnel_write(input int way, input int index, input tunnel_entry_t entry);
    stage_words(entry, 8);
    table_command(way == 0 ? TABLE_WAY0 : TABLE_WAY1, index, OP_WRITE);
  endtask

  task automatic tunnel_read_check(input int way, input int index);
    table_command(way == 0 ? TABLE_WAY0 : TABLE_WAY1, index, OP_READ);
    for (int i = 0; i < 8; i++)
      reg_check(ADDR_DATA + 12'(4 * i));
  endtask

  task automatic hash_probe_check(input key_t key, input logic [1:0] selected);
    stage_words(256'(key), 6);
    table_command(selected, int'(rng.below(512)), OP_HASH);
    for (int i = 0; i < 8; i++)
      reg_check(ADDR_DATA + 12'(4 * i));
  endtask

  // counters
  task automatic settle_quiet();
    repeat (40)
      @(negedge core_clk);
  endtask

  task automatic check_counters();
    logic [31:0] low;
    logic [31:0] high;
    longint unsigned value;
    longint unsigned least;
    longint unsigned most;
    settle_quiet();
    for (int n = 0; n < COUNTERS; n++) begin
      reg_read_raw(ADDR_COUNTER + 12'(8 * n), low);
      reg_read_raw(ADDR_COUNTER + 12'(8 * n + 4), high);
      value = {high, low};
      least = model.counts[n];
      most = least + (n == COUNT_DUAL_HIT ? model.dual_hit_open : 0);
      if (value < least || value > most)
        fail($sformatf("counter %0d reads %0d, expected %0d to %0d", n, value, least, most));
    end
    note($sformatf("counters: packets %0d hit %0d miss %0d non-tunnel %0d exception %0d dual %0d dropped %0d",
                   model.counts[COUNT_PACKETS], model.counts[COUNT_HIT], model.counts[COUNT_MISS],
                   model.counts[COUNT_NON_TUNNEL], model.counts[COUNT_EXCEPTION], model.counts[COUNT_DUAL_HIT],
                   model.counts[COUNT_DROPPED_BEATS]));
  endtask

  // A low word read in traffic lies between the descriptors already shown and the packets accepted
  // by the end of the read, and its high word is captured with it.
  task automatic counter_in_range(input int n);
    longint unsigned least;
    longint unsigned shown_before;
    longint unsigned most;
    logic [31:0] low;
    logic [31:0] high;
    least = model.counts[n];
    shown_before = model.counts[COUNT_PACKETS];
    reg_read_raw(ADDR_COUNTER + 12'(8 * n), low);
    most = least + longint'(accepted_count) - shown_before + (n == COUNT_DUAL_HIT ? model.dual_hit_open : 0);
    if (longint'(low) < least || longint'(low) > most)
      fail($sformatf("counter %0d read in traffic gives %0d, expected %0d to %0d", n, low, least, most));
    reg_read_raw(ADDR_COUNTER + 12'(8 * n + 4), high);
    if (high != 0)
      fail($sformatf("high word of counter %0d reads %08h, expected 0", n, high));
  endtask

  // resets
  task automatic bring_up();
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    repeat (8)
      @(negedge fabric_clk);
    monitor_armed = 1;
    repeat (12)
      @(negedge fabric_clk);
    fabric_release_aligned = 1;
    fabric_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait_ready();
    reg_check(ADDR_ID);
  endtask

  task automatic core_reset_pulse(input real hold_ns);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_reset_time = $realtime;
    #(hold_ns);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // from a fabric falling edge, so the release is on one too
  task automatic fabric_reset_pulse(input real hold_ns);
    fabric_release_aligned = 1;
    fabric_rst_n = 1'b0;
    #(hold_ns);
    fabric_rst_n = 1'b1;
  endtask

  // test environment: VTEPs, known options and tunnels
  tunnel_flow flows [$];
  bit slot_taken [2][512];

  // toggled class row and the flows that tell its two values apart
  int toggle_row;
  logic [31:0] toggle_key_entry;
  logic [31:0] toggle_plain_entry;
  int toggle_key_option;
  tunnel_flow toggle_first;
  tunnel_flow toggle_later;
  int over_depth_sent;

  // tunnel entry written back and forth between two keys of one slot
  tunnel_flow pair_old;
  tunnel_flow pair_new;
  tunnel_flow pair_mix_low;
  tunnel_flow pair_mix_high;
  int pair_slot;

  task automatic setup_vteps();
    logic [127:0] address;
    for (int i = 0; i < 8; i++) begin
      address = rng.wide();
      case (i)
        1, 5: traffic.vtep_control[i] = 2'b11;
        2: traffic.vtep_control[i] = 2'b00;
        4: traffic.vtep_control[i] = 2'b11;
        default: traffic.vtep_control[i] = 2'b01;
      endcase
      if (traffic.vtep_control[i] != 2'b11)
        address[127:32] = '0;
      if (i == 6)
        address = traffic.vtep_address[3];
      traffic.vtep_address[i] = address;
      for (int w = 0; w < 4; w++)
        reg_write(ADDR_VTEP + 12'(32 * i + 4 * w), address[32*w +: 32]);
      reg_write(ADDR_VTEP + 12'(32 * i + 16), {30'(rng.word()), traffic.vtep_control[i]});
    end
  endtask

  // key critical, key, plain critical, plain, plain, key
  task automatic setup_classes();
    logic [15:0] option_class;
    logic [7:0] option_type;
    int row;
    bit critical [6] = '{1, 0, 1, 0, 0, 0};
    bit key [6] = '{1, 1, 0, 0, 0, 1};
    for (int i = 0; i < 6; i++) begin
      row = traffic.free_row_class(critical[i], option_class, option_type);
      traffic.known.push_back('{option_class, option_type, key[i]});
      class_write(row, class_entry(option_class, option_type, 1'b1, key[i], 6'(rng.word())));
    end
  endtask

  // Two known options in a free even and odd row, returned as indices in traffic.known in the order
  // written. A copy with address bit 0 stuck keeps only the later write of the pair, so the option
  // written first is the one that a stuck bit makes unknown.
  task automatic setup_row_pair(input bit critical, input bit key, input bit odd_first, output int first,
                                output int second);
    logic [15:0] option_class;
    logic [7:0] option_type;
    int base;
    int row;
    do
      base = 2 * rng.below(128);
    while (traffic.row_taken[base] || traffic.row_taken[base + 1]);
    for (int i = 0; i < 2; i++) begin
      row = base + (odd_first ? 1 - i : i);
      traffic.row_taken[row] = 1;
      option_class = rng.word();
      option_type = {critical, 7'(rng.word())};
      option_class[7:0] = 8'(row) ^ option_type ^ option_class[15:8];
      traffic.known.push_back('{option_class, option_type, key});
      class_write(row, class_entry(option_class, option_type, 1'b1, key, 6'(rng.word())));
      if (i == 0)
        first = traffic.known.size() - 1;
      else
        second = traffic.known.size() - 1;
    end
  endtask

  task automatic setup_toggle();
    toggle_row = traffic.free_row_class(1'b0, traffic.toggle_class, traffic.toggle_type);
    toggle_key_entry = class_entry(traffic.toggle_class, traffic.toggle_type, 1'b1, 1'b1, 6'(rng.word()));
    toggle_plain_entry = class_entry(traffic.toggle_class, traffic.toggle_type, 1'b1, 1'b0, 6'(rng.word()));
    class_write(toggle_row, toggle_key_entry);
    toggle_key_option = 1;

    toggle_first = traffic.new_flow(1'b0, 1);
    toggle_first.key_option = -1;
    toggle_later = traffic.new_flow(1'b0, 1);
    toggle_later.source = toggle_first.source;
    toggle_later.destination = toggle_first.destination;
    toggle_later.vtep = toggle_first.vtep;
    toggle_later.vni = toggle_first.vni;
    toggle_later.key_option = toggle_key_option;
    install_anywhere(toggle_first);
    toggle_later.vni = toggle_first.vni;
    while (!slots_free(toggle_later, 0) && !slots_free(toggle_later, 1))
      toggle_later.metadata = rng.word() | 32'h8000_0000;
    install_anywhere(toggle_later);
  endtask

  function automatic bit slots_free(tunnel_flow flow, int way);
    key_t key = flow.key();
    if ((way == 0 || way == 2) && slot_taken[0][ttr_rules::hash0(key)])
      return 0;
    if ((way == 1 || way == 2) && slot_taken[1][ttr_rules::hash1(key)])
      return 0;
    return 1;
  endfunction

  // way 2 puts the key in both ways, way 1 with its result inverted, so that a dual hit shows way 0
  task automatic install(tunnel_flow flow, int way);
    key_t key = flow.key();
    flow.way = way;
    if (way == 0 || way == 2) begin
      slot_taken[0][ttr_rules::hash0(key)] = 1;
      tunnel_write(0, int'(ttr_rules::hash0(key)), {flow.result, key});
    end
    if (way == 1 || way == 2) begin
      slot_taken[1][ttr_rules::hash1(key)] = 1;
      tunnel_write(1, int'(ttr_rules::hash1(key)), {way == 2 ? ~flow.result : flow.result, key});
    end
  endtask

  // a flow that finds both its slots taken moves to another VNI
  task automatic install_anywhere(tunnel_flow flow);
    while (!slots_free(flow, 0) && !slots_free(flow, 1))
      flow.vni = rng.word();
    install(flow, slots_free(flow, 0) ? 0 : 1);
  endtask

  task automatic make_flows(int installed, int spare);
    tunnel_flow flow;
    int way;
    int mode;
    for (int i = 0; i < installed + spare; i++) begin
      mode = rng.below(100);
      flow = traffic.new_flow(rng.chance(30), mode < 25 ? 0 : (mode < 85 ? 1 : 2));
      way = i % 6 == 5 ? 2 : i % 2;
      if (i == 3)
        flow.result = '1;
      if (i < installed) begin
        if (slots_free(flow, way))
          install(flow, way);
        else
          install_anywhere(flow);
      end
      flows.push_back(flow);
    end
  endtask

  // Flipping two source chunks by one value and two metadata chunks by another leaves h0 alone, so
  // all four keys share a way-0 slot and a mixed entry would have a packet to hit it.
  task automatic setup_pair();
    logic [8:0] low_step;
    logic [8:0] high_step;
    key_t key;
    do
      pair_old = traffic.new_flow(1'b0, 1);
    while (slot_taken[0][ttr_rules::hash0(pair_old.key())]);
    low_step = 9'(rng.word()) | 9'h1;
    high_step = 9'(rng.word()) | 9'h1;
    pair_new = traffic.copy_flow(pair_old);
    pair_new.source[26:9] ^= {low_step, low_step};
    pair_new.metadata[19:2] ^= {high_step, high_step};
    pair_new.result = {rng.word(), rng.word()};
    pair_mix_low = traffic.copy_flow(pair_old);
    pair_mix_low.source = pair_new.source;
    pair_mix_high = traffic.copy_flow(pair_old);
    pair_mix_high.metadata = pair_new.metadata;
    key = pair_old.key();
    pair_slot = int'(ttr_rules::hash0(key));
    if (int'(ttr_rules::hash0(pair_new.key())) != pair_slot || int'(ttr_rules::hash0(pair_mix_low.key())) != pair_slot ||
        int'(ttr_rules::hash0(pair_mix_high.key())) != pair_slot)
      fail("bench: pair keys do not share a way-0 slot");
    slot_taken[0][pair_slot] = 1;
    pair_old.way = 0;
    tunnel_write(0, pair_slot, {pair_old.result, key});
  endtask

  // packets
  function automatic void send_flow(tunnel_flow flow, bit one_beat, int count, int gap);
    packet_builder builder = traffic.flow_builder(flow, one_beat, count);
    builder.build();
    traffic.send_bytes(builder.bytes, traffic.frame_length(builder, one_beat), one_beat, gap);
  endfunction

  // the workload mix, with an option list one longer than the walk now and then
  function automatic void send_mixed(int one_beat_percent, int gap);
    tunnel_flow flow = flows[rng.below(flows.size())];
    bit one_beat = !flow.ipv6 && rng.chance(one_beat_percent);
    int count = rng.chance(8) ? WALK_DEPTH + 1 : rng.between(0, WALK_DEPTH);
    packet_builder builder = traffic.flow_builder(flow, one_beat, one_beat ? 3 : count);
    if (rng.chance(10))
      traffic.mutate(builder, rng.below(8));
    builder.build();
    traffic.send_bytes(builder.bytes, traffic.frame_length(builder, one_beat), one_beat, gap);
  endfunction

  // A full walk with the toggled option twice, then an always-key option. With over_depth set, one
  // neutral option more goes in front, so the walk must fail whatever the toggled row holds.
  function automatic void send_toggle_packet(int gap, bit over_depth);
    packet_builder builder = new(rng);
    geneve_option option;
    int first;
    int second;
    int last;
    builder.source = toggle_first.source;
    builder.destination = toggle_first.destination;
    builder.vni = toggle_first.vni;
    builder.udp_port = traffic.geneve_port;
    builder.tags = rng.below(3);
    first = rng.below(WALK_DEPTH - 2);
    second = rng.between(first + 1, WALK_DEPTH - 2);
    last = rng.between(second + 1, WALK_DEPTH - 1);
    if (over_depth)
      builder.add_option(traffic.neutral_option(0));
    for (int i = 0; i < WALK_DEPTH; i++) begin
      if (i == first || i == second) begin
        option = new(traffic.toggle_class, traffic.toggle_type, 1);
        option.data.push_back(i == first ? toggle_first.metadata : rng.word());
      end else if (i == last) begin
        option = traffic.known_option(toggle_later.key_option, 1);
        option.data.push_back(toggle_later.metadata);
      end else begin
        option = traffic.neutral_option(0);
      end
      builder.add_option(option);
    end
    builder.build();
    if (over_depth) begin
      intend(builder.bytes, 200, 0, KIND_EXCEPTION, CAUSE_OPTIONS, "toggled option past the walk depth");
      over_depth_sent++;
    end
    traffic.send_bytes(builder.bytes, traffic.frame_length(builder, 1'b0), 1'b0, gap);
  endfunction

  function automatic void send_pair_packet(int gap);
    tunnel_flow choice [4] = '{pair_old, pair_new, pair_mix_low, pair_mix_high};
    send_flow(choice[rng.below(4)], rng.chance(30), 2, gap);
  endfunction

  function automatic void send_full_walk(int gap);
    tunnel_flow flow = flows[rng.below(flows.size())];
    send_flow(flow, 1'b0, WALK_DEPTH, gap);
  endfunction

  // background traffic while the test process works the bus
  localparam int STYLE_MIX = 0;
  localparam int STYLE_TOGGLE = 1;
  localparam int STYLE_PAIR = 2;
  localparam int STYLE_BOTH = 3;
  bit feeder_on;
  int feeder_style;

  task automatic feeder();
    while (feeder_on) begin
      if (traffic.beats.size() < 16) begin
        case (feeder_style)
          STYLE_TOGGLE: if (rng.chance(70)) send_toggle_packet(0, rng.chance(10)); else send_full_walk(0);
          STYLE_PAIR: if (rng.chance(60)) send_pair_packet(0); else send_mixed(40, 0);
          STYLE_BOTH: if (rng.chance(50)) send_toggle_packet(0, rng.chance(10)); else send_pair_packet(0);
          default: send_mixed(40, 0);
        endcase
      end else begin
        @(negedge core_clk);
      end
    end
  endtask

  task automatic drain();
    int cycles;
    cycles = 0;
    while (traffic.beats.size() > 0 || beat_loaded || have_first || expected.size() > 0) begin
      @(negedge core_clk);
      cycles++;
      if (cycles > 40000) begin
        fail($sformatf("traffic did not drain: %0d beats queued, %0d descriptors outstanding", traffic.beats.size(),
                       expected.size()));
        return;
      end
    end
    repeat (4)
      @(negedge core_clk);
  endtask

  task automatic idle_core(int cycles);
    repeat (cycles)
      @(negedge core_clk);
  endtask

  // the model's own view of a crafted packet, to catch a bench that builds the wrong case
  function automatic void intend(header_t bytes, int length, bit one_beat, logic [1:0] kind, logic [2:0] cause,
                                 string what);
    logic [127:0] descriptor = model.classify(bytes, length, one_beat);
    if (descriptor[57:56] != kind || descriptor[60:58] != cause)
      fail($sformatf("bench: case '%s' is predicted as %s", what, describe(descriptor)));
  endfunction

  function automatic void send_case(packet_builder builder, int length, bit one_beat, logic [1:0] kind,
                                    logic [2:0] cause, string what);
    builder.build();
    intend(builder.bytes, length, one_beat, kind, cause, what);
    traffic.send_bytes(builder.bytes, length, one_beat, rng.below(3));
  endfunction

  // first option byte of a case packet, which has no tags and g = 42
  localparam int CASE_OPTIONS = 50;

  // checks shared by the tests
  task automatic check_slots_exact(longint runs_before, longint cycles_before, int accesses);
    if (slot_runs - runs_before != accesses || slot_cycles - cycles_before != 2 * accesses)
      fail($sformatf("%0d class-table accesses in full-rate traffic gave %0d s_tready slots of %0d cycles in all",
                     accesses, slot_runs - runs_before, slot_cycles - cycles_before));
    else
      note($sformatf("%0d class-table accesses took %0d two-cycle slots", accesses, slot_runs - runs_before));
  endtask

  function automatic void expect_result(logic [63:0] result, string what);
    if (!results_seen.exists(result))
      fail($sformatf("no packet hit %s (result %016h), so its check did not run", what, result));
  endfunction

  task automatic check_vteps();
    for (int i = 0; i < 8; i++)
      for (int w = 0; w < 5; w++)
        reg_check(ADDR_VTEP + 12'(32 * i + 4 * w));
  endtask

  // workload
  task automatic test_workload();
    real load_start;
    real idle_start;
    real mpps;
    int packets;
    bring_up();
    setup_vteps();
    setup_classes();
    make_flows(48, 16);
    strict_ready = 1;
    idle_core(60);

    load_start = $realtime;
    rate_window = 1;
    packets = 1600;
    for (int i = 0; i < packets; i++)
      send_mixed(45, 0);
    drain();
    rate_window = 0;

    mpps = (rate_packets - 1) * 1000.0 / ((rate_last_cycle - rate_first_cycle) * period_ns);
    if (latency_checked != packets)
      fail($sformatf("only %0d of %0d packets had their latency checked", latency_checked, packets));
    if (slot_cycles != 0)
      fail($sformatf("s_tready dropped for %0d cycles with no class-table access", slot_cycles));
    if (way1_hits == 0 || model.counts[COUNT_MISS] == 0 || model.counts[COUNT_NON_TUNNEL] == 0 ||
        model.counts[COUNT_EXCEPTION] == 0 || model.counts[COUNT_DUAL_HIT] == 0)
      fail("the workload lacked way-1 hits, misses, non-tunnel packets, exceptions or dual hits");
    if (model.counts[COUNT_EXC_FRAME + int'(CAUSE_OPTIONS) - 1] == 0)
      fail("no workload packet carried more options than the walk takes");
    $display("FIGURE mpps %0.2f", mpps);
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE load_start_ns %0.1f", load_start);
    $display("FIGURE load_end_ns %0.1f", last_take_time);
    check_counters();

    // idle with clocks running
    idle_start = $realtime;
    #(2200.0);
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
  endtask

  // backpressure
  task automatic test_backpressure();
    int holds [4] = '{30, 120, 400, 900};
    bring_up();
    setup_vteps();
    setup_classes();
    make_flows(40, 12);
    strict_ready = 1;

    ready_percent = 50;
    for (int i = 0; i < 250; i++)
      send_mixed(40, 0);
    drain();

    ready_percent = 100;
    foreach (holds[h]) begin
      for (int i = 0; i < 120; i++)
        send_mixed(40, 0);
      idle_core(40);
      ready_hold_low = 1;
      idle_core(holds[h]);
      ready_hold_low = 0;
      drain();
    end

    ready_percent = 10;
    for (int i = 0; i < 150; i++)
      send_mixed(40, rng.chance(20) ? rng.below(4) : 0);
    drain();

    ready_percent = 90;
    for (int i = 0; i < 200; i++)
      send_mixed(40, 0);
    drain();
    ready_percent = 100;

    note($sformatf("most packets accepted and not taken: %0d", max_outstanding));
    if (max_outstanding < QUEUE_DEPTH / 2)
      fail("the long desc_ready holds never filled the descriptor queue");
    if (slot_cycles != 0)
      fail($sformatf("s_tready dropped for %0d cycles with no class-table access", slot_cycles));
    check_counters();
  endtask

  // malformed packets
  task automatic test_malformed();
    tunnel_flow flow;
    tunnel_flow flow6;
    tunnel_flow plain;
    tunnel_flow empty;
    packet_builder builder;
    geneve_option option;
    int l3;
    int l4;
    int g;
    int neutral_words;
    int option_words;
    bit past;
    int cut_lengths [8] = '{65, 66, 67, 68, 90, 101, 126, 127};
    int key_words [7] = '{1, 2, 3, 4, 8, 15, 16};
    logic [7:0] next_headers [10] = '{8'd0, 8'd43, 8'd44, 8'd51, 8'd60, 8'd135, 8'd139, 8'd140, 8'd253, 8'd254};
    int short_lengths [10] = '{0, 1, 5, 13, 14, 20, 33, 34, 41, 49};

    bring_up();
    setup_vteps();
    setup_classes();
    make_flows(8, 0);
    strict_ready = 1;
    flow = traffic.new_flow(1'b0, 1);
    flow.vtep = 0;
    flow.destination = traffic.vtep_address[0];
    install_anywhere(flow);
    flow6 = traffic.new_flow(1'b1, 1);
    install_anywhere(flow6);
    plain = traffic.new_flow(1'b0, 0);
    plain.vtep = 0;
    plain.destination = traffic.vtep_address[0];
    install_anywhere(plain);
    empty = traffic.new_flow(1'b0, 2);
    install_anywhere(empty);

    // A full walk whose key option lies in the second beat, then its first 64 bytes alone. The
    // neutral options are made as long as byte 127 allows, up to two words.
    neutral_words = 2;
    while (neutral_words > 0 && CASE_OPTIONS + (WALK_DEPTH - 1) * (4 + 4 * neutral_words) + 8 > 128)
      neutral_words--;
    builder = traffic.case_builder(flow);
    builder.options.delete();
    for (int i = 0; i < WALK_DEPTH - 1; i++)
      builder.add_option(traffic.neutral_option(neutral_words));
    option = traffic.known_option(flow.key_option, 1);
    option.data.push_back(flow.metadata);
    builder.add_option(option);
    send_case(builder, 300, 0, KIND_HIT, CAUSE_NONE, "long hit");
    if (builder.header_length - 8 < 64)
      fail($sformatf("bench: the key option of the long hit starts at byte %0d, in the first beat",
                     builder.header_length - 8));
    intend(builder.bytes, 64, 1, KIND_EXCEPTION, CAUSE_OPTIONS, "64-byte frame after a hit");
    traffic.send_bytes(builder.bytes, 64, 1, 0);
    intend(builder.bytes, 60, 1, KIND_EXCEPTION, CAUSE_OPTIONS, "60-byte frame after a hit");
    traffic.send_bytes(builder.bytes, 60, 1, 0);
    traffic.send_bytes(builder.bytes, 300, 0, 0);
    intend(builder.bytes, 49, 1, KIND_EXCEPTION, CAUSE_TRUNC, "49-byte frame after a hit");
    traffic.send_bytes(builder.bytes, 49, 1, 0);

    // the same walk behind one more option, so the key option lies past the depth
    builder.options.push_front(traffic.neutral_option(0));
    send_case(builder, 300, 0, KIND_EXCEPTION, CAUSE_OPTIONS, "long hit one option past the depth");

    // a hit with no options, then cut below its Geneve header
    builder = traffic.case_builder(plain);
    send_case(builder, 50, 1, KIND_HIT, CAUSE_NONE, "short hit");
    send_case(builder, 49, 1, KIND_EXCEPTION, CAUSE_TRUNC, "short hit cut by one byte");
    traffic.send_bytes(builder.bytes, 50, 1, 0);
    traffic.send_bytes(builder.bytes, 46, 1, 0);

    // framing
    builder = traffic.case_builder(plain);
    send_case(builder, 65, 1, KIND_EXCEPTION, CAUSE_FRAME, "one beat, length 65");
    send_case(builder, 1000, 1, KIND_EXCEPTION, CAUSE_FRAME, "one beat, length 1000");
    send_case(builder, 64, 0, KIND_EXCEPTION, CAUSE_FRAME, "two beats, length 64");
    send_case(builder, 10, 0, KIND_EXCEPTION, CAUSE_FRAME, "two beats, length 10");
    traffic.send_raw_beat(builder.bytes[511:0], 1, 0, 0);
    traffic.send_raw_beat(builder.bytes[1023:512], 0, 0, 0);
    traffic.send_raw_beat(rng.beat(), 0, 0, 0);
    traffic.send_raw_beat(rng.beat(), 0, 1, 0);
    send_case(builder, 50, 1, KIND_HIT, CAUSE_NONE, "hit after dropped beats");
    traffic.send_raw_beat(builder.bytes[511:0], 1, 0, 1);
    traffic.send_bytes(builder.bytes, 50, 1, 0);
    traffic.send_bytes(builder.bytes, 50, 1, 0);
    traffic.send_raw_beat(builder.bytes[511:0], 1, 0, 0);
    traffic.send_bytes(builder.bytes, 200, 0, 0);
    traffic.send_bytes(builder.bytes, 200, 0, 2);
    traffic.send_raw_beat(rng.beat(), 0, 1, 3);
    traffic.send_raw_beat(rng.beat(), 0, 0, 0);
    traffic.send_raw_beat(rng.beat(), 0, 1, 0);
    traffic.send_bytes(builder.bytes, 50, 1, 0);

    // truncation at each layer (plain IPv4 has l3 14, l4 34 and g 42)
    builder = traffic.case_builder(plain);
    foreach (short_lengths[i])
      send_case(builder, short_lengths[i], 1, KIND_EXCEPTION, CAUSE_TRUNC, $sformatf("length %0d", short_lengths[i]));
    builder = traffic.case_builder(plain);
    builder.tags = 1;
    send_case(builder, 17, 1, KIND_EXCEPTION, CAUSE_TRUNC, "one tag, length 17");
    builder = traffic.case_builder(plain);
    builder.tags = 2;
    send_case(builder, 21, 1, KIND_EXCEPTION, CAUSE_TRUNC, "two tags, length 21");
    send_case(builder, 40, 1, KIND_EXCEPTION, CAUSE_TRUNC, "two tags, length 40");
    builder = traffic.case_builder(plain);
    builder.ihl = 7;
    send_case(builder, 14 + 27, 1, KIND_EXCEPTION, CAUSE_TRUNC, "IHL 7 cut inside the IP options");
    builder.protocol = 8'd6;
    send_case(builder, 14 + 28, 1, KIND_NON_TUNNEL, CAUSE_NONE, "IHL 7 TCP");
    builder = traffic.case_builder(plain);
    builder.ihl = 4;
    send_case(builder, 14 + 22, 1, KIND_EXCEPTION, CAUSE_TRUNC, "IHL 4 cut before UDP ends");
    send_case(builder, 14 + 36, 1, KIND_EXCEPTION, CAUSE_IPHDR, "IHL 4");
    builder = traffic.case_builder(plain);
    builder.ihl = 3;
    send_case(builder, 14 + 27, 1, KIND_EXCEPTION, CAUSE_TRUNC, "IHL 3 cut before its Geneve header");
    send_case(builder, 14 + 28, 1, KIND_EXCEPTION, CAUSE_IPHDR, "IHL 3");
    builder = traffic.case_builder(flow6);
    send_case(builder, 14 + 39, 1, KIND_EXCEPTION, CAUSE_TRUNC, "IPv6 cut");
    send_case(builder, 14 + 40 + 7, 1, KIND_EXCEPTION, CAUSE_TRUNC, "IPv6 UDP cut");
    send_case(builder, 14 + 40 + 15, 0, KIND_EXCEPTION, CAUSE_TRUNC, "IPv6 Geneve cut");
    send_case(builder, 14 + 40 + 15, 1, KIND_EXCEPTION, CAUSE_FRAME, "IPv6 Geneve cut in one beat");
    builder.protocol = 8'd6;
    send_case(builder, 14 + 40 + 2, 1, KIND_NON_TUNNEL, CAUSE_NONE, "IPv6 TCP");
    builder = traffic.case_builder(plain);
    builder.protocol = 8'd6;
    send_case(builder, 36, 1, KIND_NON_TUNNEL, CAUSE_NONE, "TCP short of a UDP header");
    builder = traffic.case_builder(plain);
    builder.udp_port = 16'd4789;
    send_case(builder, 44, 1, KIND_NON_TUNNEL, CAUSE_NONE, "other UDP port, short");

    // Lengths 13 to 16 with a random byte 14, the first IP byte or part of a tag. Every packet
    // here is TRUNC except one of another ethertype from length 14 on, whatever byte 14 holds.
    for (int variant = 0; variant < 4; variant++)
      for (int length = 13; length <= 16; length++) begin
        builder = traffic.case_builder(variant == 1 ? flow6 : plain);
        builder.tags = variant == 2 ? 1 : 0;
        if (variant == 3)
          builder.ethertype = 16'h0806;
        builder.build();
        builder.bytes[8*14 +: 8] = 8'(rng.word());
        intend(builder.bytes, length, 1, variant == 3 && length >= 14 ? KIND_NON_TUNNEL : KIND_EXCEPTION,
               variant == 3 && length >= 14 ? CAUSE_NONE : CAUSE_TRUNC,
               $sformatf("length %0d with ethertype case %0d", length, variant));
        traffic.send_bytes(builder.bytes, length, 1, rng.below(3));
      end

    // IP header faults
    builder = traffic.case_builder(plain);
    builder.ip_version = 4'd5;
    send_case(builder, 50, 1, KIND_EXCEPTION, CAUSE_IPHDR, "IPv4 version 5");
    builder = traffic.case_builder(plain);
    builder.more_fragments = 1;
    send_case(builder, 50, 1, KIND_EXCEPTION, CAUSE_IPHDR, "MF set");
    builder.protocol = 8'd6;
    send_case(builder, 50, 1, KIND_EXCEPTION, CAUSE_IPHDR, "MF set on TCP");
    builder = traffic.case_builder(plain);
    builder.fragment_offset = 13'h0001;
    send_case(builder, 50, 1, KIND_EXCEPTION, CAUSE_IPHDR, "fragment offset 1");
    builder = traffic.case_builder(plain);
    builder.fragment_offset = 13'h1000;
    send_case(builder, 50, 1, KIND_EXCEPTION, CAUSE_IPHDR, "fragment offset 4096");
    builder = traffic.case_builder(plain);
    builder.dont_fragment = 1;
    send_case(builder, 50, 1, KIND_HIT, CAUSE_NONE, "DF set");
    builder = traffic.case_builder(flow6);
    builder.ip_version = 4'd4;
    send_case(builder, 200, 0, KIND_EXCEPTION, CAUSE_IPHDR, "IPv6 version 4");
    foreach (next_headers[i]) begin
      builder = traffic.case_builder(flow6);
      builder.protocol = next_headers[i];
      send_case(builder, 200, 0, KIND_EXCEPTION, CAUSE_IPHDR, $sformatf("next header %0d", next_headers[i]));
    end
    builder = traffic.case_builder(flow6);
    builder.protocol = 8'd50;
    send_case(builder, 200, 0, KIND_NON_TUNNEL, CAUSE_NONE, "next header 50");

    // not tunnels
    builder = traffic.case_builder(plain);
    builder.ethertype = 16'h0806;
    send_case(builder, 60, 1, KIND_NON_TUNNEL, CAUSE_NONE, "ARP");
    builder = traffic.case_builder(plain);
    builder.tags = 3;
    send_case(builder, 90, 0, KIND_NON_TUNNEL, CAUSE_NONE, "three tags");
    builder = traffic.case_builder(plain);
    builder.udp_port = traffic.geneve_port ^ 16'h0100;
    builder.geneve_version = 2'd1;
    send_case(builder, 50, 1, KIND_NON_TUNNEL, CAUSE_NONE, "other port with Geneve version 1");

    // Geneve version and VTEP
    for (int v = 1; v < 4; v++) begin
      builder = traffic.case_builder(plain);
      builder.geneve_version = 2'(v);
      send_case(builder, 50, 1, KIND_EXCEPTION, CAUSE_VERSION, $sformatf("Geneve version %0d", v));
    end
    builder = traffic.case_builder(plain);
    builder.geneve_version = 2'd2;
    builder.destination = rng.wide();
    send_case(builder, 50, 1, KIND_EXCEPTION, CAUSE_VERSION, "version 2 to an unknown VTEP");
    builder = traffic.case_builder(plain);
    builder.destination = rng.wide();
    send_case(builder, 50, 1, KIND_EXCEPTION, CAUSE_VTEP, "unknown VTEP");
    builder = traffic.case_builder(plain);
    builder.destination = traffic.vtep_address[2];
    send_case(builder, 50, 1, KIND_EXCEPTION, CAUSE_VTEP, "VTEP entry not valid");
    builder = traffic.case_builder(plain);
    builder.destination = traffic.vtep_address[4];
    send_case(builder, 50, 1, KIND_EXCEPTION, CAUSE_VTEP, "IPv4 to an IPv6 entry");
    builder = traffic.case_builder(flow6);
    builder.destination = {traffic.vtep_address[1][127:32], traffic.vtep_address[0][31:0]};
    send_case(builder, 200, 0, KIND_EXCEPTION, CAUSE_VTEP, "IPv6 matching in part");
    builder = traffic.case_builder(plain);
    builder.destination = traffic.vtep_address[6];
    send_case(builder, 50, 1, KIND_MISS, CAUSE_NONE, "duplicate VTEP entries");
    builder = traffic.case_builder(plain);
    builder.destination = rng.wide();
    builder.opt_len = 3;
    send_case(builder, 50, 1, KIND_EXCEPTION, CAUSE_VTEP, "unknown VTEP with a broken walk");

    // option walk
    builder = traffic.case_builder(plain);
    builder.add_option(traffic.neutral_option(2));
    builder.opt_len = 2;
    send_case(builder, 200, 0, KIND_EXCEPTION, CAUSE_OPTIONS, "option longer than Opt Len");
    builder = traffic.case_builder(plain);
    builder.add_option(traffic.neutral_option(1));
    builder.add_option(traffic.neutral_option(1));
    builder.opt_len = 3;
    send_case(builder, 200, 0, KIND_EXCEPTION, CAUSE_OPTIONS, "Opt Len inside an option");
    builder = traffic.case_builder(plain);
    builder.tags = 2;
    builder.add_option(traffic.neutral_option(31));
    send_case(builder, 300, 0, KIND_EXCEPTION, CAUSE_OPTIONS, "long option past byte 127");
    builder = traffic.case_builder(plain);
    builder.tags = 2;
    builder.add_option(traffic.neutral_option(0));
    builder.add_option(traffic.neutral_option(16));
    send_case(builder, 300, 0, KIND_EXCEPTION, CAUSE_OPTIONS, "option ending at byte 129");
    builder = traffic.case_builder(plain);
    builder.add_option(traffic.neutral_option(1));
    send_case(builder, 57, 1, KIND_EXCEPTION, CAUSE_OPTIONS, "option past the length");
    builder = traffic.case_builder(plain);
    for (int i = 0; i < WALK_DEPTH + 1; i++)
      builder.add_option(traffic.neutral_option(0));
    send_case(builder, 200, 0, KIND_EXCEPTION, CAUSE_OPTIONS, "one option past the depth");
    builder = traffic.case_builder(plain);
    for (int i = 0; i < WALK_DEPTH; i++)
      builder.add_option(traffic.neutral_option(i % 3));
    send_case(builder, 200, 0, KIND_HIT, CAUSE_NONE, "options to the full depth");
    builder.opt_len = builder.options_size() / 4 + 1;
    send_case(builder, 200, 0, KIND_EXCEPTION, CAUSE_OPTIONS, "full depth with a word of Opt Len left");
    builder = traffic.case_builder(plain);
    builder.tags = 2;
    builder.add_option(traffic.neutral_option(0));
    builder.add_option(traffic.neutral_option(15));
    send_case(builder, 200, 0, KIND_HIT, CAUSE_NONE, "options ending at byte 125");
    builder = traffic.case_builder(plain);
    builder.add_option(traffic.unknown_option(1'b1, 0));
    builder.add_option(traffic.neutral_option(3));
    builder.opt_len = 3;
    send_case(builder, 200, 0, KIND_EXCEPTION, CAUSE_OPTIONS, "unknown critical before a broken option");

    // An option that overruns Opt Len by one or two words at each walk position but the last,
    // followed by an option past the end that is 32 words long less the overrun. A stage that took
    // the first one anyway would count its words left down through zero and the long one would
    // bring them back to exactly zero. With a one-word overrun the option's length field equals
    // the words left, which is the edge of the overrun compare.
    for (int overrun = 1; overrun <= 2; overrun++)
      for (int position = 0; position < WALK_DEPTH - 1; position++) begin
        builder = traffic.case_builder(plain);
        for (int i = 0; i < position; i++)
          builder.add_option(traffic.neutral_option(0));
        builder.add_option(traffic.neutral_option(1 + overrun));
        builder.add_option(traffic.neutral_option(31 - overrun));
        builder.opt_len = position + 2;
        send_case(builder, 300, 0, KIND_EXCEPTION, CAUSE_OPTIONS,
                  $sformatf("option %0d overrunning Opt Len by %0d words, a long option after it",
                            position + 1, overrun));
      end

    // The last option in word 20 from g = 42, walked by each stage after the first. The word after
    // it holds bytes 126 to 129, so a zero-length key option there hits with zero metadata whatever
    // byte 127 holds, and one with a data word runs past byte 127.
    for (int position = 1; position < WALK_DEPTH; position++)
      for (int words = 0; words < 2; words++) begin
        builder = traffic.case_builder(empty);
        builder.options.delete();
        builder.add_option(traffic.neutral_option(18 - position));
        for (int i = 1; i < position; i++)
          builder.add_option(traffic.neutral_option(0));
        option = traffic.known_option(empty.key_option, words);
        if (words > 0)
          option.data.push_back(rng.word());
        builder.add_option(option);
        send_case(builder, 300, 0, words == 0 ? KIND_HIT : KIND_EXCEPTION, words == 0 ? CAUSE_NONE : CAUSE_OPTIONS,
                  $sformatf("key option %0d in word 20 with %0d data words", position + 1, words));
        if (builder.header_length != 126 + 4 * words)
          fail($sformatf("bench: the options of the word-20 case end at byte %0d", builder.header_length));
      end

    // Two-beat packets that end inside or just past the options, with the bytes past the length
    // left on the bus. Options end on the last word boundary at or before the length, and one word
    // later in the second packet of each pair.
    foreach (cut_lengths[c])
      for (int more = 0; more < 2; more++) begin
        option_words = (cut_lengths[c] - CASE_OPTIONS) / 4 + more;
        past = CASE_OPTIONS + 4 * option_words > cut_lengths[c];
        builder = traffic.case_builder(flow);
        builder.options.delete();
        option = traffic.known_option(flow.key_option, 1);
        option.data.push_back(flow.metadata);
        if (c % 2 == 0)
          builder.add_option(option);
        for (int left = option_words - 2; left > 0; left -= (left > 2 ? left - 2 : 1))
          builder.add_option(traffic.neutral_option(left > 2 ? left - 3 : 0));
        if (c % 2 == 1)
          builder.add_option(option);
        send_case(builder, cut_lengths[c], 0, past ? KIND_EXCEPTION : KIND_HIT, past ? CAUSE_OPTIONS : CAUSE_NONE,
                  $sformatf("length %0d, options to byte %0d", cut_lengths[c], CASE_OPTIONS + 4 * option_words));
        if (builder.header_length != CASE_OPTIONS + 4 * option_words)
          fail($sformatf("bench: options for length %0d end at byte %0d", cut_lengths[c], builder.header_length));
      end

    // critical options
    builder = traffic.case_builder(plain);
    builder.add_option(traffic.unknown_option(1'b1, 1));
    send_case(builder, 200, 0, KIND_EXCEPTION, CAUSE_CRITICAL, "unknown critical first");
    builder = traffic.case_builder(plain);
    for (int i = 0; i < WALK_DEPTH - 1; i++)
      builder.add_option(traffic.neutral_option(0));
    builder.add_option(traffic.unknown_option(1'b1, 0));
    send_case(builder, 200, 0, KIND_EXCEPTION, CAUSE_CRITICAL, "unknown critical last of the depth");
    builder.options.push_front(traffic.neutral_option(0));
    send_case(builder, 200, 0, KIND_EXCEPTION, CAUSE_OPTIONS, "unknown critical past the depth");

    // The key option at each walk position, with data lengths that set each bit of the length
    // field. Neutral options fill the walk up to the depth where byte 127 allows.
    for (int position = 0; position < WALK_DEPTH; position++)
      foreach (key_words[k]) begin
        if (CASE_OPTIONS + 4 * position + 4 + 4 * key_words[k] > 128)
          continue;
        builder = traffic.case_builder(flow);
        builder.options.delete();
        for (int i = 0; i < position; i++)
          builder.add_option(traffic.neutral_option(0));
        option = traffic.known_option(flow.key_option, key_words[k]);
        option.data.push_back(flow.metadata);
        builder.add_option(option);
        while (builder.options.size() < WALK_DEPTH && CASE_OPTIONS + builder.options_size() + 4 <= 128)
          builder.add_option(traffic.neutral_option(0));
        send_case(builder, 300, 0, KIND_HIT, CAUSE_NONE,
                  $sformatf("key option %0d of %0d with %0d data words", position + 1, builder.options.size(),
                            key_words[k]));
      end
    builder = traffic.case_builder(plain);
    option = new(traffic.known[0].option_class ^ 16'h0101, traffic.known[0].option_type, 0);
    builder.add_option(option);
    send_case(builder, 200, 0, KIND_EXCEPTION, CAUSE_CRITICAL, "critical option folding onto a known row");
    builder = traffic.case_builder(plain);
    builder.add_option(traffic.known_option(2, 1));
    builder.add_option(traffic.unknown_option(1'b0, 0));
    send_case(builder, 200, 0, KIND_HIT, CAUSE_NONE, "known critical option");

    // random traffic with all of the above mixed in
    for (int i = 0; i < 300; i++)
      send_mixed(40, rng.below(2));
    drain();
    if (slot_cycles != 0)
      fail($sformatf("s_tready dropped for %0d cycles with no class-table access", slot_cycles));
    check_counters();
  endtask

  // tables
  task automatic test_tables();
    tunnel_flow fresh;
    tunnel_flow dual;
    tunnel_flow empty_key;
    packet_builder builder;
    geneve_option option;
    longint runs_before;
    longint cycles_before;
    key_t key;
    logic [127:0] old_address;
    logic [127:0] new_address;
    int first;
    int second;
    int key_options [$];
    int critical_options [$];
    tunnel_flow key_flows [$];
    tunnel_flow plain;

    bring_up();
    setup_vteps();
    setup_classes();
    strict_ready = 1;

    // lookups before any insert
    make_flows(0, 24);
    for (int i = 0; i < 80; i++) begin
      tunnel_flow flow = flows[rng.below(flows.size())];
      builder = traffic.flow_builder(flow, !flow.ipv6 && rng.chance(40), 3);
      builder.build();
      intend(builder.bytes, 200, 0, KIND_MISS, CAUSE_NONE, "lookup before any insert");
      traffic.send_bytes(builder.bytes, 200, 0, 0);
    end
    drain();
    for (int i = 0; i < 4; i++) begin
      tunnel_read_check(i % 2, rng.below(512));
      class_read_check(rng.below(256));
    end

    // hash probe
    for (int i = 0; i < 12; i++) begin
      key = {rng.wide(), rng.wide()};
      hash_probe_check(key, i == 5 ? 2'd3 : 2'(rng.below(3)));
    end
    hash_probe_check(flows[0].key(), TABLE_WAY0);

    // insert in a traffic gap, then hit, in each way
    for (int way = 0; way < 2; way++) begin
      fresh = flows[way];
      send_flow(fresh, 1'b0, 4, 0);
      drain();
      install(fresh, way);
      builder = traffic.flow_builder(fresh, 1'b0, 4);
      builder.build();
      intend(builder.bytes, 300, 0, KIND_HIT, CAUSE_NONE, "hit after an insert");
      traffic.send_bytes(builder.bytes, 300, 0, 0);
      drain();
      tunnel_read_check(way, way == 0 ? int'(ttr_rules::hash0(fresh.key())) : int'(ttr_rules::hash1(fresh.key())));
    end

    // both ways hit, and a result of all ones
    do
      dual = traffic.new_flow(1'b0, 1);
    while (!slots_free(dual, 2));
    install(dual, 2);
    flows[2].result = '1;
    install_anywhere(flows[2]);
    for (int i = 0; i < 20; i++) begin
      send_flow(dual, rng.chance(50), 2, 0);
      send_flow(flows[2], 1'b0, 3, 0);
    end
    drain();
    expect_result(dual.result, "the way-0 entry of a key in both ways");
    expect_result('1, "an entry with all result bits set");
    if (results_seen.exists(~dual.result))
      fail("a key in both ways returned its way-1 result");

    // zero-length key option ahead of options with data, so the metadata stays zero
    empty_key = traffic.new_flow(1'b0, 2);
    install_anywhere(empty_key);
    builder = traffic.case_builder(empty_key);
    builder.add_option(traffic.known_option(empty_key.key_option, 0));
    option = traffic.known_option(traffic.pick_key_option(), 1);
    option.data.push_back(rng.word());
    builder.add_option(option);
    send_case(builder, 200, 0, KIND_HIT, CAUSE_NONE, "zero-length key option, key data after it");
    builder = traffic.case_builder(empty_key);
    builder.add_option(traffic.known_option(empty_key.key_option, 0));
    builder.add_option(traffic.unknown_option(1'b0, 2));
    builder.add_option(traffic.known_option(traffic.pick_plain_option(), 1));
    send_case(builder, 200, 0, KIND_HIT, CAUSE_NONE, "zero-length key option, other options after it");
    drain();
    if (!results_seen.exists(empty_key.result) || results_seen[empty_key.result] < 2)
      fail("the two packets with a zero-length key option did not both hit");

    // tunnel writes and reads in traffic, one slot written between two keys
    for (int i = 4; i < 24; i++)
      if (i % 3 != 0)
        install_anywhere(flows[i]);
    setup_pair();
    feeder_style = STYLE_PAIR;
    feeder_on = 1;
    fork
      feeder();
      begin
        idle_core(100);
        for (int i = 0; i < 10; i++) begin
          if (i % 2 == 0)
            tunnel_write(0, pair_slot, {pair_new.result, pair_new.key()});
          else
            tunnel_write(0, pair_slot, {pair_old.result, pair_old.key()});
          tunnel_read_check(0, pair_slot);
          if (i == 3)
            counter_in_range(COUNT_PACKETS);
          if (i == 6)
            counter_in_range(COUNT_HIT);
          if (i == 8)
            counter_in_range(COUNT_MISS);
        end
        feeder_on = 0;
      end
    join
    drain();
    expect_result(pair_old.result, "the first key of the rewritten slot");
    expect_result(pair_new.result, "the second key of the rewritten slot");

    // class writes at full rate with full-walk packets
    setup_toggle();
    idle_core(20);
    feeder_style = STYLE_TOGGLE;
    feeder_on = 1;
    fork
      feeder();
      begin
        idle_core(120);
        runs_before = slot_runs;
        cycles_before = slot_cycles;
        class_accesses = 0;
        exact_slots = 1;
        for (int i = 0; i < 12; i++) begin
          class_write(toggle_row, i % 2 == 0 ? toggle_plain_entry : toggle_key_entry);
          if (i % 5 == 4)
            class_read_check(toggle_row);
        end
        idle_core(60);
        exact_slots = 0;
        check_slots_exact(runs_before, cycles_before, class_accesses);
        feeder_on = 0;
      end
    join
    drain();
    expect_result(toggle_first.result, "the toggled option as key");
    expect_result(toggle_later.result, "the toggled option as plain");
    if (over_depth_sent == 0)
      fail("no toggle packet carried more options than the walk takes");

    // VTEP and CONFIG writes in traffic
    old_address = traffic.vtep_address[7];
    new_address = {96'h0, rng.word()};
    feeder_style = STYLE_MIX;
    feeder_on = 1;
    fork
      feeder();
      begin
        idle_core(60);
        reg_write(ADDR_VTEP + 12'(32 * 7), new_address[31:0]);
        traffic.vtep_address[7] = new_address;
        idle_core(100);
        reg_write(ADDR_CONFIG, 32'(traffic.geneve_port + 16'd1));
        idle_core(60);
        reg_write(ADDR_CONFIG, 32'(traffic.geneve_port));
        reg_check(ADDR_CONFIG);
        reg_write(ADDR_VTEP + 12'(32 * 7), old_address[31:0]);
        traffic.vtep_address[7] = old_address;
        idle_core(60);
        feeder_on = 0;
      end
    join
    drain();

    // Known options in neighbouring class rows at every walk position. Option i is looked up in
    // class copy i, and one pair of each kind is written even row first and one odd row first, so
    // that a stuck address bit 0 in any copy, at either value, turns one of them unknown.
    for (int order = 0; order < 2; order++) begin
      setup_row_pair(1'b0, 1'b1, order == 1, first, second);
      key_options.push_back(first);
      key_options.push_back(second);
      setup_row_pair(1'b1, 1'b0, order == 1, first, second);
      critical_options.push_back(first);
      critical_options.push_back(second);
    end
    foreach (key_options[k]) begin
      key_flows.push_back(traffic.new_flow(1'b0, 1));
      key_flows[k].key_option = key_options[k];
      install_anywhere(key_flows[k]);
    end
    plain = traffic.new_flow(1'b0, 0);
    install_anywhere(plain);

    for (int position = 0; position < WALK_DEPTH; position++) begin
      foreach (key_flows[k]) begin
        builder = traffic.case_builder(key_flows[k]);
        builder.options.delete();
        for (int i = 0; i < position; i++)
          builder.add_option(traffic.neutral_option(0));
        option = traffic.known_option(key_flows[k].key_option, 1);
        option.data.push_back(key_flows[k].metadata);
        builder.add_option(option);
        while (builder.options.size() < WALK_DEPTH)
          builder.add_option(traffic.neutral_option(0));
        send_case(builder, 200, 0, KIND_HIT, CAUSE_NONE,
                  $sformatf("key option in class row %0d at walk position %0d",
                            class_row(option.option_class, option.option_type), position));
      end
      foreach (critical_options[c]) begin
        builder = traffic.case_builder(plain);
        builder.options.delete();
        for (int i = 0; i < WALK_DEPTH; i++)
          builder.add_option(i == position ? traffic.known_option(critical_options[c], rng.below(3))
                                           : traffic.neutral_option(0));
        send_case(builder, 200, 0, KIND_HIT, CAUSE_NONE,
                  $sformatf("known critical option in class row %0d at walk position %0d",
                            class_row(traffic.known[critical_options[c]].option_class,
                                      traffic.known[critical_options[c]].option_type), position));
      end
    end
    drain();
    foreach (key_flows[k])
      if (!results_seen.exists(key_flows[k].result) || results_seen[key_flows[k].result] != WALK_DEPTH)
        fail($sformatf("key option %0d of the neighbouring rows hit %0d of %0d times", k,
                       results_seen.exists(key_flows[k].result) ? results_seen[key_flows[k].result] : 0,
                       WALK_DEPTH));
    if (!results_seen.exists(plain.result) || results_seen[plain.result] != WALK_DEPTH * critical_options.size())
      fail($sformatf("packets with a known critical option in the neighbouring rows hit %0d of %0d times",
                     results_seen.exists(plain.result) ? results_seen[plain.result] : 0,
                     WALK_DEPTH * critical_options.size()));

    // low and high words
    counter_in_range(COUNT_NON_TUNNEL);
    reg_check(ADDR_COUNTER + 12'(8 * COUNT_HIT));
    reg_check(ADDR_COUNTER + 12'(8 * COUNT_HIT + 4));
    reg_check(ADDR_COUNTER + 12'(8 * COUNT_PACKETS));
    reg_check(ADDR_COUNTER + 12'(8 * COUNT_MISS));
    reg_check(ADDR_COUNTER + 12'(8 * COUNT_PACKETS + 4));
    reg_check(ADDR_COUNTER + 12'(8 * COUNT_MISS + 4));
    if (slot_cycles > 2 * class_access_total)
      fail($sformatf("s_tready dropped for %0d cycles, %0d class-table accesses explain %0d", slot_cycles,
                     class_access_total, 2 * class_access_total));
    check_counters();
  endtask

  // traffic after idle
  task automatic test_idle_start();
    int gaps [7] = '{1, 2, 3, 4, 7, 20, 100};
    int sent;
    tunnel_flow flow;
    beat_t beat;
    bring_up();
    setup_vteps();
    setup_classes();
    make_flows(24, 6);
    strict_ready = 1;
    sent = 0;
    idle_core(500);

    // single packets
    for (int i = 0; i < 8; i++) begin
      flow = flows[rng.below(flows.size())];
      send_flow(flow, !flow.ipv6 && i % 2 == 0, 4, 0);
      sent++;
      drain();
      idle_core(200 + rng.below(200));
    end

    // spaced by idle cycles
    foreach (gaps[i])
      for (int n = 0; n < 8; n++) begin
        send_mixed(50, gaps[i]);
        sent++;
      end
    drain();

    // idle cycles between the beats of a packet
    for (int i = 0; i < 6; i++) begin
      flow = flows[rng.below(flows.size())];
      send_flow(flow, 1'b0, WALK_DEPTH, i % 2 == 0 ? 0 : 3);
      beat = traffic.beats.pop_back();
      beat.gap = 1 + i;
      traffic.beats.push_back(beat);
      sent++;
    end
    drain();

    // long idle, then a burst
    idle_core(3000);
    for (int i = 0; i < 80; i++) begin
      send_mixed(50, 0);
      sent++;
    end
    drain();

    if (latency_checked != sent)
      fail($sformatf("latency checked for %0d of %0d packets", latency_checked, sent));
    if (slot_cycles != 0)
      fail($sformatf("s_tready dropped for %0d cycles with no class-table access", slot_cycles));
    check_counters();
  endtask

  // one-beat packets behind two-beat packets
  function automatic void send_short(tunnel_flow flow);
    packet_builder builder = new(rng);
    geneve_option option;
    int pick = rng.below(100);
    builder.source = flow.source;
    builder.destination = flow.destination;
    builder.vni = flow.vni;
    builder.udp_port = traffic.geneve_port;
    if (pick < 15) begin
      // a full walk whose last option the length cuts
      for (int i = 0; i < WALK_DEPTH - 1; i++)
        builder.add_option(i == 0 && rng.chance(50) ? traffic.unknown_option(1'b1, 0) : traffic.neutral_option(0));
      builder.add_option(traffic.neutral_option(3));
      builder.build();
      traffic.send_bytes(builder.bytes, 64, 1, 0);
      return;
    end
    option = traffic.known_option(flow.key_option, 1);
    option.data.push_back(flow.metadata);
    builder.add_option(option);
    case (rng.below(5))
      0: option = traffic.known_option(2, 0);
      1: option = traffic.unknown_option(1'b0, 0);
      2: option = traffic.unknown_option(1'b1, 0);
      3: option = traffic.known_option(traffic.pick_key_option(), 0);
      default: option = traffic.known_option(traffic.pick_plain_option(), 0);
    endcase
    if (rng.chance(50))
      builder.add_option(option);
    else
      builder.options.push_front(option);
    builder.build();
    traffic.send_bytes(builder.bytes, rng.between(builder.header_length, 64), 1, 0);
  endfunction

  task automatic test_one_beat();
    tunnel_flow short_flows [$];
    tunnel_flow flow;
    int pattern;
    int sent;
    bring_up();
    setup_vteps();
    setup_classes();
    make_flows(24, 4);
    for (int i = 0; i < 16; i++) begin
      flow = traffic.new_flow(1'b0, 1);
      if (i < 12)
        install_anywhere(flow);
      short_flows.push_back(flow);
    end
    strict_ready = 1;
    idle_core(50);
    sent = 0;
    for (int i = 0; i < 160; i++) begin
      pattern = rng.below(5);
      case (pattern)
        0: begin send_full_walk(0); send_short(short_flows[rng.below(16)]); sent += 2; end
        1: begin
          send_full_walk(0);
          send_short(short_flows[rng.below(16)]);
          send_short(short_flows[rng.below(16)]);
          sent += 3;
        end
        2: begin send_full_walk(0); send_full_walk(0); send_short(short_flows[rng.below(16)]); sent += 3; end
        3: begin send_short(short_flows[rng.below(16)]); send_short(short_flows[rng.below(16)]); sent += 2; end
        default: begin send_short(short_flows[rng.below(16)]); send_full_walk(0); sent += 2; end
      endcase
    end
    drain();
    if (latency_checked != sent)
      fail($sformatf("latency checked for %0d of %0d packets", latency_checked, sent));
    if (slot_cycles != 0)
      fail($sformatf("s_tready dropped for %0d cycles with no class-table access", slot_cycles));
    foreach (short_flows[i])
      if (i < 12 && !results_seen.exists(short_flows[i].result))
        fail($sformatf("one-beat flow %0d never hit", i));
    if (model.counts[COUNT_EXC_FRAME + int'(CAUSE_CRITICAL) - 1] == 0)
      fail("no packet met an unknown critical option");
    check_counters();
  endtask

  // core reset
  task automatic test_core_reset();
    ahb_op_t op;
    tunnel_flow flow;
    packet_builder builder;
    logic [31:0] status;
    bring_up();
    setup_vteps();
    setup_classes();
    make_flows(24, 8);
    traffic.geneve_port = 16'd6100;
    reg_write(ADDR_CONFIG, 32'(traffic.geneve_port));
    strict_ready = 1;

    // cut a two-beat packet between its beats
    feeder_style = STYLE_MIX;
    feeder_on = 1;
    fork
      feeder();
      begin
        idle_core(300);
        cut_armed = 1;
        wait (!core_rst_n);
        #(20.0);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        @(negedge fabric_clk);
        bus_access(1'b0, ADDR_CONFIG, 32'h0, HSIZE_WORD, 1'b1, 1'b1, op);
        reg_read(ADDR_STATUS, status);
        if (status[0])
          fail("STATUS.READY is 1 right after a core reset");
        wait_ready();
        idle_core(200);
        feeder_on = 0;
      end
    join
    drain();
    if (model.counts[COUNT_DROPPED_BEATS] < 1)
      fail("the second beat left on the bus was not dropped");

    // all cleared
    reg_check(ADDR_CONFIG);
    check_vteps();
    check_counters();
    for (int i = 0; i < 4; i++) begin
      flow = flows[i];
      if (flow.way == 0 || flow.way == 2)
        tunnel_read_check(0, int'(ttr_rules::hash0(flow.key())));
      else
        tunnel_read_check(1, int'(ttr_rules::hash1(flow.key())));
    end
    for (int i = 0; i < traffic.known.size(); i++)
      class_read_check(int'(class_row(traffic.known[i].option_class, traffic.known[i].option_type)));

    // a formerly valid VTEP
    traffic.geneve_port = GENEVE_PORT;
    for (int i = 0; i < 6; i++) begin
      flow = flows[i];
      builder = traffic.flow_builder(flow, 1'b0, 2);
      builder.build();
      intend(builder.bytes, 300, 0, KIND_EXCEPTION, CAUSE_VTEP, "formerly valid VTEP");
      traffic.send_bytes(builder.bytes, 300, 0, 0);
    end
    drain();

    // reset in traffic with a fresh first beat offered as it ends
    for (int i = 0; i < 40; i++)
      send_mixed(40, 0);
    while (traffic.beats.size() > 0 || beat_loaded)
      @(negedge core_clk);
    core_rst_n = 1'b0;
    core_reset_time = $realtime;
    #(16.0);
    flow = flows[0];
    send_flow(flow, 1'b0, 3, 0);
    send_flow(flow, 1'b0, 3, 0);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_ready();
    drain();

    // programmed again, traffic hits
    for (int way = 0; way < 2; way++)
      for (int i = 0; i < 512; i++)
        slot_taken[way][i] = 0;
    traffic.clear_options();
    flows.delete();
    setup_vteps();
    setup_classes();
    make_flows(24, 8);
    for (int i = 0; i < 200; i++)
      send_mixed(40, 0);
    drain();
    check_counters();

    // minimum reset of an idle block
    traffic.geneve_port = 16'd6200;
    reg_write(ADDR_CONFIG, 32'(traffic.geneve_port));
    for (int i = 0; i < 60; i++)
      send_mixed(40, 0);
    drain();
    reg_check(ADDR_CONFIG);
    check_vteps();
    check_counters();
    if (model.counts[COUNT_PACKETS] == 0)
      fail("no packet was counted before the idle reset");

    // With no traffic and no access for 300 cycles every root clock gate is closed, so the
    // registers behind them see the reset only if the gates open for it.
    idle_core(300);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_reset_time = $realtime;
    #(RESET_MIN_NS);
    core_rst_n = 1'b1;
    reg_read(ADDR_STATUS, status);
    if (status[0])
      fail("STATUS.READY is 1 right after the idle reset");
    wait_ready();
    reg_check(ADDR_CONFIG);
    check_vteps();
    check_counters();

    traffic.geneve_port = GENEVE_PORT;
    for (int i = 0; i < 6; i++) begin
      flow = flows[i];
      if (!traffic.vtep_control[flow.vtep][0])
        fail($sformatf("bench: flow %0d uses VTEP %0d, which was not valid", i, flow.vtep));
      builder = traffic.flow_builder(flow, 1'b0, 2);
      builder.build();
      intend(builder.bytes, 300, 0, KIND_EXCEPTION, CAUSE_VTEP, "VTEP valid before the idle reset");
      traffic.send_bytes(builder.bytes, 300, 0, 0);
    end
    drain();
    if (model.counts[COUNT_EXC_FRAME + int'(CAUSE_VTEP) - 1] != 6)
      fail($sformatf("%0d of 6 packets to a VTEP cleared by the idle reset came back as cause VTEP",
                     model.counts[COUNT_EXC_FRAME + int'(CAUSE_VTEP) - 1]));
    check_counters();

    // Both reset pins act directly with test_mode high. The fabric release has no two-cycle
    // delay then, so that check is off.
    test_mode = 1'b1;
    core_reset_pulse(RESET_MIN_NS);
    wait_ready();
    reg_check(ADDR_CONFIG);
    check_vteps();
    fabric_release_aligned = 0;
    @(negedge fabric_clk);
    fabric_rst_n = 1'b0;
    #(RESET_MIN_NS);
    fabric_rst_n = 1'b1;
    repeat (2)
      @(negedge fabric_clk);
    reg_check(ADDR_ID);
    reg_check(ADDR_STATUS);
    normal_operation();
    check_counters();
    test_mode = 1'b0;
  endtask

  // fabric reset
  // class row after a write that a fabric reset may have cut off
  task automatic settle_class(table_write entry, int row);
    logic [31:0] copies [4];
    logic [31:0] tail;
    table_command(TABLE_CLASS, row, OP_READ);
    for (int i = 0; i < 4; i++)
      reg_read_raw(ADDR_DATA + 12'(4 * i), copies[i]);
    for (int i = 4; i < 8; i++) begin
      reg_read_raw(ADDR_DATA + 12'(4 * i), tail);
      if (tail != 0)
        fail($sformatf("class read left DATA%0d at %08h", i, tail));
    end
    for (int i = 1; i < 4; i++)
      if (copies[i] != copies[0])
        fail($sformatf("class row %0d differs between copies: %08h and %08h", row, copies[0], copies[i]));
    if (entry == null)
      return;
    if (!entry.uncertain && copies[0] != entry.value[31:0])
      fail($sformatf("class row %0d reads %08h after a completed write of %08h", row, copies[0], entry.value[31:0]));
    if (copies[0] != entry.old_value[31:0] && copies[0] != entry.value[31:0])
      fail($sformatf("class row %0d reads %08h, neither the old %08h nor the new %08h", row, copies[0],
                     entry.old_value[31:0], entry.value[31:0]));
    if (entry.uncertain)
      model.settle(entry, 256'(copies[0]), $realtime);
    for (int i = 0; i < 4; i++)
      model.staging[i] = copies[0];
    for (int i = 4; i < 8; i++)
      model.staging[i] = '0;
  endtask

  task automatic settle_tunnel(table_write entry, int way, int index);
    tunnel_entry_t seen;
    table_command(way == 0 ? TABLE_WAY0 : TABLE_WAY1, index, OP_READ);
    for (int i = 0; i < 8; i++)
      reg_read_raw(ADDR_DATA + 12'(4 * i), seen[32*i +: 32]);
    if (!entry.uncertain && seen != entry.value)
      fail($sformatf("tunnel entry %0d:%0d does not hold a completed write", way, index));
    if (seen != entry.old_value && seen != entry.value)
      fail($sformatf("tunnel entry %0d:%0d reads %064h, neither the old nor the new entry", way, index, seen));
    if (entry.uncertain)
      model.settle(entry, seen, $realtime);
    for (int i = 0; i < 8; i++)
      model.staging[i] = seen[32*i +: 32];
  endtask

  // one table command, with a fabric reset starting the given number of fabric cycles into it
  task automatic cut_table_command(input int offset, input bit tunnel, input logic [1:0] command,
                                   output table_write entry);
    ahb_op_t op;
    ahb_op_t first;
    entry = null;
    fork
      begin
        bus_access(1'b1, ADDR_TABLE_CMD, 32'(command), HSIZE_WORD, 1'b0, 1'b1, op);
        entry = last_write;
        if (!tunnel) begin
          class_access_total++;
          if (!op.aborted && !op.resp)
            class_accesses++;
        end
      end
      begin
        wait (ahb_started);
        repeat (offset)
          @(negedge fabric_clk);
        fabric_reset_pulse(RESET_MIN_NS);
      end
    join

    // An access offered in the first cycle after the reset. After a read it is a core write whose
    // data ends in the write opcode, so a read still open in the core must not turn into a write.
    if (command == OP_WRITE) begin
      bus_access(1'b0, ADDR_DATA, 32'h0, HSIZE_WORD, 1'b1, 1'b1, first);
    end else begin
      if (GENEVE_PORT[1:0] != OP_WRITE)
        fail("bench: the CONFIG value after a cut read does not end in the write opcode");
      bus_access(1'b1, ADDR_CONFIG, 32'(GENEVE_PORT), HSIZE_WORD, 1'b1, 1'b1, first);
      reg_check(ADDR_DATA);
    end
    for (int i = 1; i < 8; i++)
      reg_check(ADDR_DATA + 12'(4 * i));
    reg_check(ADDR_TABLE_INDEX);
  endtask

  task automatic test_fabric_reset();
    ahb_op_t op;
    table_write entry;
    tunnel_entry_t next_entry;
    bring_up();
    setup_vteps();
    setup_classes();
    make_flows(24, 4);
    setup_pair();
    setup_toggle();
    strict_ready = 1;
    feeder_style = STYLE_BOTH;
    feeder_on = 1;
    fork
      feeder();
      begin
        idle_core(200);

        // alone in traffic
        stage_words({rng.wide(), rng.wide()}, 8);
        reg_write(ADDR_TABLE_INDEX, 32'h0000_1155);
        @(negedge fabric_clk);
        fabric_reset_pulse(RESET_MIN_NS);
        bus_access(1'b0, ADDR_STATUS, 32'h0, HSIZE_WORD, 1'b1, 1'b1, op);
        if (!op.rdata[0])
          fail("STATUS.READY is 0 after a fabric reset alone");
        for (int i = 0; i < 8; i++)
          reg_check(ADDR_DATA + 12'(4 * i));
        reg_check(ADDR_TABLE_INDEX);
        idle_core(100);

        // in each cycle of a class-table write
        for (int offset = 0; offset < 16; offset++) begin
          stage_words(256'(offset % 2 == 0 ? toggle_plain_entry : toggle_key_entry), 1);
          reg_write(ADDR_TABLE_INDEX, {18'h0, TABLE_CLASS, 3'b000, 9'(toggle_row)});
          cut_table_command(offset, 1'b0, OP_WRITE, entry);
          settle_class(entry, toggle_row);
        end

        // in each cycle of a tunnel-table write
        for (int offset = 0; offset < 16; offset++) begin
          next_entry = offset % 2 == 0 ? {pair_new.result, pair_new.key()} : {pair_old.result, pair_old.key()};
          stage_words(next_entry, 8);
          reg_write(ADDR_TABLE_INDEX, {18'h0, TABLE_WAY0, 3'b000, 9'(pair_slot)});
          cut_table_command(offset, 1'b1, OP_WRITE, entry);
          settle_tunnel(entry, 0, pair_slot);
        end

        // in each cycle of a class and a tunnel read, with other data staged so that a write would show
        for (int offset = 0; offset < 16; offset++)
          for (int tunnel = 0; tunnel < 2; tunnel++) begin
            stage_words({rng.wide(), rng.wide()}, 8);
            if (tunnel == 0)
              reg_write(ADDR_TABLE_INDEX, {18'h0, TABLE_CLASS, 3'b000, 9'(toggle_row)});
            else
              reg_write(ADDR_TABLE_INDEX, {18'h0, TABLE_WAY0, 3'b000, 9'(pair_slot)});
            cut_table_command(offset, tunnel == 1, OP_READ, entry);
            if (tunnel == 0)
              class_read_check(toggle_row);
            else
              tunnel_read_check(0, pair_slot);
          end
        idle_core(100);
        feeder_on = 0;
      end
    join
    drain();
    expect_result(toggle_first.result, "the toggled option as key");
    expect_result(toggle_later.result, "the toggled option as plain");
    if (over_depth_sent == 0)
      fail("no toggle packet carried more options than the walk takes");
    expect_result(pair_old.result, "the first key of the rewritten slot");
    expect_result(pair_new.result, "the second key of the rewritten slot");
    if (slot_cycles > 2 * class_access_total)
      fail($sformatf("s_tready dropped for %0d cycles, %0d class-table accesses explain %0d", slot_cycles,
                     class_access_total, 2 * class_access_total));
    check_counters();
  endtask

  // minimum resets across a crossing transfer
  task automatic normal_operation();
    tunnel_flow flow;
    packet_builder builder;
    reg_write(ADDR_CONFIG, 32'(GENEVE_PORT));
    reg_check(ADDR_CONFIG);
    reg_write(ADDR_VTEP, traffic.vtep_address[0][31:0]);
    reg_write(ADDR_VTEP + 12'h010, 32'h1);
    reg_check(ADDR_VTEP + 12'h010);
    flow = flows[0];
    builder = traffic.flow_builder(flow, 1'b1, 0);
    builder.build();
    traffic.send_bytes(builder.bytes, 64, 1, 0);
    drain();
  endtask

  task automatic test_reset_min();
    ahb_op_t op;
    ahb_op_t reference;
    int span;
    bit core_kind;
    bit fabric_kind;
    real reset_at;
    bit write;
    logic [31:0] value;
    table_write open_write;
    string kinds [3] = '{"core", "fabric", "both"};

    bring_up();
    traffic.vtep_address[0] = {96'h0, rng.word()};
    traffic.vtep_control[0] = 2'b01;
    flows.push_back(traffic.new_flow(1'b0, 0));
    flows[0].vtep = 0;
    flows[0].destination = traffic.vtep_address[0];
    normal_operation();

    // length of an undisturbed access
    bus_access(1'b1, ADDR_CONFIG, 32'(GENEVE_PORT), HSIZE_WORD, 1'b0, 1'b1, reference);
    span = reference.waits + 2;
    note($sformatf("a core register write waits %0d fabric cycles", reference.waits));

    for (int access = 0; access < 2; access++)
      for (int kind = 0; kind < 3; kind++)
        for (int offset = 0; offset <= span; offset++) begin
          write = access == 0;
          core_kind = kind != 1;
          fabric_kind = kind != 0;
          value = 32'(rng.word()) & 32'h0000_FFFF;
          reset_at = 0.0;
          fork
            bus_access(write, ADDR_CONFIG, value, HSIZE_WORD, 1'b0, 1'b1, op);
            begin
              wait (ahb_started);
              repeat (offset)
                @(negedge fabric_clk);
              reset_at = $realtime;
              fabric_release_aligned = 1;
              if (core_kind) begin
                core_rst_n = 1'b0;
                core_reset_time = $realtime;
              end
              if (fabric_kind)
                fabric_rst_n = 1'b0;
              #(RESET_MIN_NS);
              core_rst_n = 1'b1;
              fabric_rst_n = 1'b1;
            end
          join

          // the interrupted access
          open_write = last_write;
          if (fabric_kind && !op.aborted && op.end_time > reset_at)
            fail($sformatf("%s reset at offset %0d: the access was not cut off", kinds[kind], offset));
          if (op.aborted && write && !core_kind) begin
            logic [31:0] seen;
            bus_access(1'b0, ADDR_STATUS, 32'h0, HSIZE_WORD, 1'b1, 1'b1, reference);
            reg_read_raw(ADDR_CONFIG, seen);
            if (seen[15:0] != open_write.old_value[15:0] && seen[15:0] != value[15:0])
              fail($sformatf("fabric reset at offset %0d: CONFIG reads %04h, neither %04h nor %04h", offset,
                             seen[15:0], open_write.old_value[15:0], value[15:0]));
            model.settle(open_write, 256'(seen), $realtime);
          end else begin
            bus_access(1'b0, ADDR_STATUS, 32'h0, HSIZE_WORD, 1'b1, 1'b1, reference);
          end

          // a core reset clears CONFIG, the VTEP table and the counters
          if (core_kind) begin
            wait_ready();
            reg_check(ADDR_CONFIG);
            reg_check(ADDR_VTEP + 12'h010);
            reg_check(ADDR_COUNTER);
            reg_check(ADDR_COUNTER + 12'h004);
          end
          normal_operation();
        end
    check_counters();
  endtask

  // A refused access with the core reset falling delay_ns after its address phase. The reset can
  // clear the core side while the acknowledge is still crossing, and the answer must stay ERROR.
  task automatic cut_refused_access(input bit table_access, input real delay_ns, output ahb_op_t op);
    logic [31:0] status;
    fork
      if (table_access)
        bus_access(1'b1, ADDR_TABLE_CMD, 32'(OP_READ), HSIZE_WORD, 1'b0, 1'b1, op);
      else
        bus_access(1'b0, 12'h044, 32'h0, HSIZE_WORD, 1'b0, 1'b0, op);
      begin
        wait (ahb_started);
        #(delay_ns);
        core_rst_n = 1'b0;
        core_reset_time = $realtime;
        #(RESET_MIN_NS);
        core_rst_n = 1'b1;
      end
    join
    reg_read(ADDR_STATUS, status);
    wait_ready();
  endtask

  // core reset during a core access
  task automatic test_core_reset_access();
    ahb_op_t op;
    ahb_op_t after;
    ahb_op_t reference;
    int span;
    bit table_access;
    logic [31:0] status;
    int index;
    tunnel_entry_t held;
    tunnel_entry_t staged;
    logic [31:0] word;
    real delay;
    int before_end;
    int changed;
    int overwritten;
    int reloaded;
    string names [2] = '{"read of 044", "table 3 read"};

    bring_up();
    traffic.vtep_address[0] = {96'h0, rng.word()};
    flows.push_back(traffic.new_flow(1'b0, 0));
    flows[0].vtep = 0;
    flows[0].destination = traffic.vtep_address[0];
    normal_operation();

    stage_words({rng.wide(), rng.wide()}, 8);
    reg_write(ADDR_TABLE_INDEX, {18'h0, TABLE_WAY0, 3'b000, 9'd7});
    bus_access(1'b1, ADDR_TABLE_CMD, 32'(OP_WRITE), HSIZE_WORD, 1'b0, 1'b1, reference);
    span = reference.waits + 2;
    note($sformatf("a tunnel write waits %0d fabric cycles", reference.waits));

    for (int access = 0; access < 2; access++)
      for (int offset = 0; offset <= span; offset++) begin
        table_access = access == 0;
        index = rng.below(512);
        if (table_access) begin
          stage_words({rng.wide() | 128'h1, rng.wide()}, 8);
          reg_write(ADDR_TABLE_INDEX, {18'h0, TABLE_WAY1, 3'b000, 9'(index)});
        end
        fork
          begin
            if (table_access)
              bus_access(1'b1, ADDR_TABLE_CMD, 32'(OP_WRITE), HSIZE_WORD, 1'b0, 1'b1, op);
            else
              bus_access(1'b0, ADDR_COUNTER, 32'h0, HSIZE_WORD, 1'b0, 1'b0, op);

            // a new access straight after
            bus_access(1'b0, ADDR_CONFIG, 32'h0, HSIZE_WORD, 1'b0, 1'b1, after);
            bus_access(1'b0, ADDR_DATA + 12'h004, 32'h0, HSIZE_WORD, 1'b0, 1'b1, after);
          end
          begin
            wait (ahb_started);
            repeat (offset)
              @(negedge fabric_clk);
            core_rst_n = 1'b0;
            core_reset_time = $realtime;
            #(20.0);
            core_rst_n = 1'b1;
          end
        join
        reg_read(ADDR_STATUS, status);
        wait_ready();

        // tables swept, counters clear
        if (table_access)
          tunnel_read_check(1, index);
        reg_check(ADDR_COUNTER);
        reg_check(ADDR_COUNTER + 12'h004);
        reg_check(ADDR_CONFIG);
        normal_operation();
      end

    // refused accesses cut by a core reset
    // The table 3 read follows a good read of a known entry, which the core's result register keeps
    // through the reset, so an ERROR turned into OKAY would load that entry over the staged words.
    held = {rng.wide(), rng.wide()};
    tunnel_write(0, 5, held);
    tunnel_read_check(0, 5);
    reg_write(ADDR_TABLE_INDEX, {18'h0, 2'd3, 3'b000, 9'd5});
    if (!model.access_error(1'b0, 12'h044, HSIZE_WORD, 32'h0, 1'b1) ||
        !model.access_error(1'b1, ADDR_TABLE_CMD, HSIZE_WORD, 32'(OP_READ), 1'b1))
      fail("bench: the model does not refuse the accesses that the core reset cuts");

    for (int access = 0; access < 2; access++) begin
      before_end = 0;
      overwritten = 0;
      for (int step = 0; step < 49; step++) begin
        delay = 4.0 + 0.25 * step;
        if (access == 1) begin
          for (int i = 0; i < 8; i++)
            staged[32*i +: 32] = held[32*i +: 32] ^ (rng.word() | 32'h1);
          stage_words(staged, 8);
        end
        cut_refused_access(access == 1, delay, op);
        if (core_reset_time < op.end_time)
          before_end++;
        if (!op.resp)
          fail($sformatf("%s cut at %0.2f ns ended with OKAY", names[access], delay));

        // staging buffer untouched
        if (access == 1) begin
          changed = 0;
          reloaded = 0;
          for (int i = 0; i < 8; i++) begin
            reg_read_raw(ADDR_DATA + 12'(4 * i), word);
            if (word != staged[32*i +: 32])
              changed++;
            if (word == held[32*i +: 32])
              reloaded++;
          end
          if (changed > 0) begin
            overwritten++;
            fail($sformatf("table 3 read cut at %0.2f ns changed %0d of DATA0-DATA7, %0d to the entry read before",
                           delay, changed, reloaded));
          end
        end
      end
      note($sformatf("%s cut 49 times from 4.00 to %0.2f ns, %0d times before the transfer ended", names[access],
                     delay, before_end));
      if (overwritten > 0)
        note($sformatf("%s changed DATA0-DATA7 %0d times", names[access], overwritten));
      if (before_end == 0)
        fail($sformatf("bench: no core reset fell inside a refused %s", names[access]));
    end
    normal_operation();
    check_counters();
  endtask

  // AHB-Lite responses
  task automatic expect_error(input bit write, input logic [11:0] address, input logic [2:0] size,
                              input logic [31:0] data);
    ahb_op_t op;
    bus_access(write, address, data, size, 1'b0, 1'b1, op);
    if (!op.resp)
      fail($sformatf("%s %03h size %0d was not refused", write ? "write to" : "read of", address, size));
  endtask

  task automatic test_ahb();
    ahb_op_t op;
    logic [31:0] data;
    logic [11:0] unmapped [12] = '{12'h008, 12'h00C, 12'h038, 12'h03C, 12'h044, 12'h0FC, 12'h114, 12'h11C, 12'h270,
                                   12'h2FC, 12'h400, 12'hFFC};
    int waits_before;

    bring_up();
    traffic.vtep_address[0] = {96'h0, rng.word()};
    flows.push_back(traffic.new_flow(1'b0, 0));
    flows[0].vtep = 0;
    flows[0].destination = traffic.vtep_address[0];

    // fabric registers
    reg_check(ADDR_ID);
    reg_check(ADDR_STATUS);
    for (int i = 0; i < 8; i++)
      reg_write(ADDR_DATA + 12'(4 * i), rng.word());
    for (int i = 0; i < 8; i++)
      reg_check(ADDR_DATA + 12'(4 * i));
    reg_write(ADDR_TABLE_INDEX, 32'hFFFF_FFFF);
    reg_check(ADDR_TABLE_INDEX);
    reg_write(ADDR_TABLE_INDEX, rng.word());
    reg_check(ADDR_TABLE_INDEX);

    // read-only registers
    reg_write(ADDR_ID, rng.word());
    reg_check(ADDR_ID);
    reg_write(ADDR_STATUS, 32'h0);
    reg_check(ADDR_STATUS);
    send_flow(flows[0], 1'b0, 0, 0);
    drain();
    settle_quiet();
    reg_write(ADDR_COUNTER, rng.word());
    reg_write(ADDR_COUNTER + 12'h004, rng.word());
    reg_check(ADDR_COUNTER);
    reg_check(ADDR_COUNTER + 12'h004);
    reg_write(ADDR_TABLE_CMD, 32'(OP_HASH));
    reg_check(ADDR_TABLE_CMD);

    // core registers with wait states
    reg_write(ADDR_CONFIG, 32'h0001_1234);
    reg_check(ADDR_CONFIG);
    reg_write(ADDR_CONFIG, 32'(GENEVE_PORT));
    for (int i = 0; i < 8; i++) begin
      for (int w = 0; w < 4; w++)
        reg_write(ADDR_VTEP + 12'(32 * i + 4 * w), rng.word());
      reg_write(ADDR_VTEP + 12'(32 * i + 16), rng.word());
    end
    check_vteps();
    note($sformatf("core registers answered after at most %0d wait states", core_wait_max));

    // refused transfers, with no effect
    for (int s = 0; s < 8; s++)
      if (s != 2) begin
        expect_error(1'b1, ADDR_DATA, 3'(s), rng.word());
        expect_error(1'b0, ADDR_DATA + 12'h004, 3'(s), rng.word());
      end
    expect_error(1'b1, ADDR_CONFIG, 3'b001, rng.word());
    reg_check(ADDR_CONFIG);
    expect_error(1'b1, ADDR_DATA + 12'h005, HSIZE_WORD, rng.word());
    expect_error(1'b1, ADDR_DATA + 12'h006, HSIZE_WORD, rng.word());
    expect_error(1'b0, ADDR_CONFIG + 12'h002, HSIZE_WORD, rng.word());
    expect_error(1'b1, ADDR_VTEP + 12'h001, HSIZE_WORD, rng.word());
    reg_check(ADDR_DATA + 12'h004);
    foreach (unmapped[i]) begin
      expect_error(1'b1, unmapped[i], HSIZE_WORD, rng.word());
      expect_error(1'b0, unmapped[i], HSIZE_WORD, rng.word());
    end
    for (int i = 0; i < 8; i++)
      reg_check(ADDR_DATA + 12'(4 * i));

    // table commands that are refused
    stage_words({rng.wide(), rng.wide()}, 8);
    reg_write(ADDR_TABLE_INDEX, {18'h0, TABLE_WAY0, 3'b000, 9'd3});
    expect_error(1'b1, ADDR_TABLE_CMD, HSIZE_WORD, 32'hFFFF_FFF0);
    reg_write(ADDR_TABLE_INDEX, {18'h0, 2'd3, 3'b000, 9'd3});
    expect_error(1'b1, ADDR_TABLE_CMD, HSIZE_WORD, 32'(OP_WRITE));
    expect_error(1'b1, ADDR_TABLE_CMD, HSIZE_WORD, 32'(OP_READ));
    for (int i = 0; i < 8; i++)
      reg_check(ADDR_DATA + 12'(4 * i));
    tunnel_read_check(0, 3);
    hash_probe_check({rng.wide(), rng.wide()}, 2'd3);

    // IDLE and BUSY with the slave selected, and a transfer to another slave
    ahb_ops.delete();
    ahb_ops.push_back(make_op(1'b0, ADDR_ID, 32'h0, HSIZE_WORD, HTRANS_IDLE, 1'b1));
    ahb_ops.push_back(make_op(1'b1, ADDR_DATA, 32'hDEAD_BEEF, HSIZE_WORD, HTRANS_BUSY, 1'b1));
    ahb_ops.push_back(make_op(1'b1, ADDR_DATA, 32'hDEAD_BEEF, HSIZE_WORD, HTRANS_NONSEQ, 1'b0));
    ahb_ops.push_back(make_op(1'b1, ADDR_CONFIG, 32'h0000_BEEF, HSIZE_WORD, HTRANS_IDLE, 1'b1));
    run_sequence();
    foreach (ahb_ops[i])
      if (!ahb_ops[i].done || ahb_ops[i].resp || ahb_ops[i].waits != 0)
        fail($sformatf("IDLE, BUSY or unselected transfer %0d got %0d wait states, response %0d", i,
                       ahb_ops[i].waits, ahb_ops[i].resp));
    reg_check(ADDR_DATA);
    reg_check(ADDR_CONFIG);

    // back to back, fabric and core mixed
    ahb_ops.delete();
    for (int i = 0; i < 8; i++)
      ahb_ops.push_back(make_op(1'b1, ADDR_DATA + 12'(4 * i), 32'(i) * 32'h1111_1111, HSIZE_WORD, HTRANS_NONSEQ,
                                1'b1));
    ahb_ops.push_back(make_op(1'b1, ADDR_CONFIG, 32'h0000_17C2, HSIZE_WORD, HTRANS_NONSEQ, 1'b1));
    ahb_ops.push_back(make_op(1'b0, ADDR_CONFIG, 32'h0, HSIZE_WORD, HTRANS_NONSEQ, 1'b1));
    ahb_ops.push_back(make_op(1'b0, ADDR_DATA + 12'h008, 32'h0, HSIZE_WORD, HTRANS_NONSEQ, 1'b1));
    ahb_ops.push_back(make_op(1'b1, 12'h044, 32'h0, HSIZE_WORD, HTRANS_NONSEQ, 1'b1));
    ahb_ops.push_back(make_op(1'b0, ADDR_ID, 32'h0, HSIZE_WORD, HTRANS_NONSEQ, 1'b1));
    ahb_ops.push_back(make_op(1'b0, ADDR_DATA + 12'h01C, 32'h0, HSIZE_WORD, HTRANS_NONSEQ, 1'b1));
    run_sequence();
    for (int i = 0; i < 8; i++)
      if (ahb_ops[i].resp || ahb_ops[i].waits != 0)
        fail($sformatf("back-to-back write of DATA%0d: response %0d after %0d wait states", i, ahb_ops[i].resp,
                       ahb_ops[i].waits));
    if (ahb_ops[8].resp || ahb_ops[8].waits == 0 || ahb_ops[9].resp || ahb_ops[9].rdata[15:0] != 16'h17C2)
      fail("back-to-back CONFIG write and read went wrong");
    if (ahb_ops[10].rdata != 32'h2222_2222)
      fail($sformatf("back-to-back read of DATA2 gave %08h", ahb_ops[10].rdata));
    if (!ahb_ops[11].resp)
      fail("back-to-back write to an unmapped address was not refused");
    if (ahb_ops[12].resp || ahb_ops[12].rdata != ID_VALUE)
      fail("back-to-back read of ID after an ERROR went wrong");
    if (ahb_ops[13].rdata != 32'h7777_7777)
      fail($sformatf("back-to-back read of DATA7 gave %08h", ahb_ops[13].rdata));
    for (int i = 0; i < 8; i++)
      void'(model.write_register(ADDR_DATA + 12'(4 * i), 32'(i) * 32'h1111_1111, $realtime));
    entry_config(32'h0000_17C2);
    reg_write(ADDR_CONFIG, 32'(GENEVE_PORT));

    // while STATUS.READY is 0
    stage_words({rng.wide(), rng.wide()}, 8);
    fork
      core_reset_pulse(RESET_MIN_NS);
      begin
        wait (!core_rst_n);
        @(negedge fabric_clk);
        reg_check(ADDR_STATUS);
        expect_error(1'b0, ADDR_CONFIG, HSIZE_WORD, rng.word());
      end
    join
    expect_error(1'b1, ADDR_CONFIG, HSIZE_WORD, rng.word());
    expect_error(1'b0, ADDR_COUNTER, HSIZE_WORD, rng.word());
    expect_error(1'b1, ADDR_TABLE_CMD, HSIZE_WORD, rng.word());
    reg_check(ADDR_STATUS);
    reg_write(ADDR_DATA + 12'h00C, rng.word());
    for (int i = 0; i < 8; i++)
      reg_check(ADDR_DATA + 12'(4 * i));
    reg_check(ADDR_ID);
    wait_ready();
    reg_check(ADDR_CONFIG);
    normal_operation();
    check_counters();
  endtask

  // CONFIG value written by the engine directly, entered into the model as done
  function automatic void entry_config(logic [31:0] value);
    table_write entry = model.write_register(ADDR_CONFIG, value, $realtime);
    model.end_write(entry, $realtime);
  endfunction

  // each test in its own process, which keeps the generated functions small
  bit test_started;
  bit test_finished;

  initial begin : run_workload
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      test_finished = 1;
    end
  end

  initial begin : run_backpressure
    wait (test_started);
    if (test_name == "backpressure") begin
      test_backpressure();
      test_finished = 1;
    end
  end

  initial begin : run_malformed
    wait (test_started);
    if (test_name == "malformed") begin
      test_malformed();
      test_finished = 1;
    end
  end

  initial begin : run_tables
    wait (test_started);
    if (test_name == "tables") begin
      test_tables();
      test_finished = 1;
    end
  end

  initial begin : run_idle_start
    wait (test_started);
    if (test_name == "idle_start") begin
      test_idle_start();
      test_finished = 1;
    end
  end

  initial begin : run_one_beat
    wait (test_started);
    if (test_name == "one_beat") begin
      test_one_beat();
      test_finished = 1;
    end
  end

  initial begin : run_core_reset
    wait (test_started);
    if (test_name == "core_reset") begin
      test_core_reset();
      test_finished = 1;
    end
  end

  initial begin : run_fabric_reset
    wait (test_started);
    if (test_name == "fabric_reset") begin
      test_fabric_reset();
      test_finished = 1;
    end
  end

  initial begin : run_reset_min
    wait (test_started);
    if (test_name == "reset_min") begin
      test_reset_min();
      test_finished = 1;
    end
  end

  initial begin : run_core_reset_access
    wait (test_started);
    if (test_name == "core_reset_access") begin
      test_core_reset_access();
      test_finished = 1;
    end
  end

  initial begin : run_ahb
    wait (test_started);
    if (test_name == "ahb") begin
      test_ahb();
      test_finished = 1;
    end
  end

  // main
  initial begin : main
    longint seed;
    errors = 0;
    watchdog_ns = 0.0;
    clocks_on = 0;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    s_tvalid = 1'b0;
    s_tdata = '0;
    s_tlast = 1'b0;
    s_tuser = '0;
    desc_ready = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = HSIZE_WORD;
    ahb_hwdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    beat_loaded = 0;
    beat_gap = 0;
    beat_taken = 0;
    offered_cycles = 0;
    cut_armed = 0;
    core_cycle = 0;
    have_first = 0;
    serial = 0;
    accepted_count = 0;
    taken_count = 0;
    max_outstanding = 0;
    packets_total = 0;
    monitor_armed = 0;
    in_core_reset = 0;
    core_state = CORE_DOWN;
    core_resets_seen = 0;
    core_reset_time = 0.0;
    release_cycle = 0;
    prev_tvalid = 0;
    prev_one_beat = 0;
    prev_uncertain = 0;
    strict_ready = 0;
    exact_slots = 0;
    low_run = 0;
    slot_runs = 0;
    slot_cycles = 0;
    class_accesses = 0;
    class_access_total = 0;
    ready_low_cycle = 0;
    ready_percent = 100;
    ready_hold_low = 0;
    presenting = 0;
    shown = '0;
    last_take_cycle = 0;
    last_take_time = 0.0;
    latency_max = 0;
    latency_checked = 0;
    way1_hits = 0;
    rate_window = 0;
    rate_packets = 0;
    rate_first_cycle = 0;
    rate_last_cycle = 0;
    fabric_settled = 0;
    fabric_release_aligned = 0;
    ahb_started = 0;
    bus_request = 0;
    bus_done = 0;
    test_started = 0;
    test_finished = 0;
    last_write = null;
    core_wait_max = 0;
    feeder_on = 0;
    feeder_style = STYLE_MIX;
    toggle_row = 0;
    over_depth_sent = 0;
    pair_slot = 0;
    for (int way = 0; way < 2; way++)
      for (int i = 0; i < 512; i++)
        slot_taken[way][i] = 0;

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941176;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng = new(seed);
    ready_rng = new(seed + 1000);
    traffic = new(rng);
    model = new();
    watchdog_ns = 50000.0;
    clocks_on = 1;
    note($sformatf("test %s, seed %0d, core period %0.6f ns", test_name, seed, period_ns));

    if (!(test_name inside {"workload", "backpressure", "malformed", "tables", "idle_start", "one_beat", "core_reset",
                            "fabric_reset", "reset_min", "core_reset_access", "ahb"})) begin
      fail($sformatf("unknown test %s", test_name));
    end else begin
      test_started = 1;
      wait (test_finished);
    end

    if (expected.size() != 0)
      fail($sformatf("%0d descriptors never came", expected.size()));
    note($sformatf("%0d packets, %0d latencies checked, largest %0d cycles", packets_total, latency_checked,
                   latency_max));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
