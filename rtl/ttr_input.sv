// Stream input: we accept beats, check the framing and capture the first 128
// bytes of each packet with everything at and past its length read as zero.
// The ready register also paces the stream, so it holds the descriptor credit,
// the gap after a one-beat packet and the two-cycle slot for a class-table
// access. The clock gate here serves the parser as well.
module ttr_input (
  input  logic core_clk,
  input  logic core_rst,
  input  logic scan_en,

  input  logic s_tvalid,
  input  logic [511:0] s_tdata,
  input  logic s_tlast,
  // bits 63:57 are reserved
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] s_tuser,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic s_tready,

  input  logic core_ready,
  input  logic slot_request,
  input  logic desc_pop,
  output logic drop_beat,

  output logic gated_clk,
  output logic packet_valid,
  output logic [1023:96] packet_data,
  output logic [31:0] packet_handle,
  output logic [15:0] packet_length,
  output logic [7:0] packet_port,
  output logic packet_frame
);

  logic ready_q;
  logic ready_next;
  logic second_q;
  logic one_beat_q;
  logic valid_q;
  logic valid_next;
  logic drop_q;
  logic [4:0] credit_q;
  logic credit_ok;
  logic slot_pending_q;
  logic slot_hold_q;
  logic slot_start;

  logic accept;
  logic first;
  logic start;
  logic one_beat;
  logic ending;
  logic dropped;
  logic packet_end;

  logic [31:0] handle_q;
  logic [15:0] length_q;
  logic [7:0] port_q;
  logic frame_q;
  logic [511:96] low_q;
  logic [511:0] high_q;
  logic [511:96] low_keep;
  logic [511:0] high_keep;

  // beat classification
  assign accept = s_tvalid & ready_q;
  assign first = s_tuser[56];
  assign start = accept & ~second_q & first;
  assign one_beat = start & s_tlast;
  assign ending = accept & second_q;
  assign dropped = accept & (second_q ? first : ~first);
  assign packet_end = ending | one_beat;

  // A one-beat packet is handed on one cycle after its beat, in the gap
  // cycle, so both packet kinds reach the parser at the same distance from
  // their cycle 0.
  assign valid_next = ending | one_beat_q;

  // descriptor credit
  // The ready register decides one cycle ahead, so a beat accepted now
  // (which may end a packet) is counted against the queue as well.
  // desc_ready arrives late in the cycle, so desc_pop only selects between
  // two counts prepared without it.
  logic [4:0] credit_up;

  assign credit_up = credit_q + {4'd0, packet_end};

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      credit_q <= '0;
    end else begin
      credit_q <= desc_pop ? credit_up - 5'd1 : credit_up;
    end
  end

  assign credit_ok = accept ? (credit_q < 5'd15) : (credit_q < 5'd16);

  // class-table slot
  // The slot waits one cycle when it would fall on the gap after a one-beat
  // packet, because the gap alone does not separate the packet ends enough.
  assign slot_start = slot_pending_q & ~one_beat;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      slot_pending_q <= 1'b0;
      slot_hold_q <= 1'b0;
    end else begin
      slot_pending_q <= slot_request | (slot_pending_q & ~slot_start);
      slot_hold_q <= slot_start;
    end
  end

  // ready and framing state
  assign ready_next = s_tvalid & core_ready & credit_ok & ~one_beat & ~slot_start & ~slot_hold_q;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      ready_q <= 1'b0;
      second_q <= 1'b0;
      one_beat_q <= 1'b0;
      valid_q <= 1'b0;
      drop_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
      if (start & ~s_tlast) begin
        second_q <= 1'b1;
      end else if (ending) begin
        second_q <= 1'b0;
      end
      one_beat_q <= one_beat;
      valid_q <= valid_next;
      drop_q <= dropped;
    end
  end

  assign s_tready = ready_q & ~core_rst;
  assign drop_beat = drop_q;
  assign packet_valid = valid_q;

  // section clock gate
  ttr_clock_gate u_clock_gate (
    .clk(core_clk),
    .rst(core_rst),
    .enable_next(ready_next | valid_next | valid_q),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // byte masks
  // The first beat is masked with its own length, the second beat with the
  // stored one. Outside a packet the upper half is loaded with zeros, which
  // clears it for a one-beat packet.
  always_comb begin
    for (int n = 12; n < 64; n++) begin
      low_keep[8*n +: 8] = {8{s_tuser[47:32] > 16'(n)}};
    end
    for (int n = 0; n < 64; n++) begin
      high_keep[8*n +: 8] = {8{second_q & (length_q > 16'(64 + n))}};
    end
  end

  // capture
  // The loads depend only on registers, because s_tvalid arrives late and
  // would otherwise fan out to a thousand enables. Every load that is not an
  // accepted beat falls where nothing is pending, or where the parser takes
  // the packet on the same edge, or is overwritten before the packet ends.
  always_ff @(posedge gated_clk) begin
    if (ready_q & ~second_q) begin
      low_q <= s_tdata[511:96] & low_keep;
      handle_q <= s_tuser[31:0];
      length_q <= s_tuser[47:32];
      port_q <= s_tuser[55:48];
    end
    if (ready_q) begin
      high_q <= s_tdata & high_keep;
      if (second_q) begin
        frame_q <= first | ~s_tlast | (length_q <= 16'd64);
      end else begin
        frame_q <= s_tuser[47:32] > 16'd64;
      end
    end
  end

  assign packet_data = {high_q, low_q};
  assign packet_handle = handle_q;
  assign packet_length = length_q;
  assign packet_port = port_q;
  assign packet_frame = frame_q;

endmodule
