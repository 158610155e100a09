// Geneve option walker: WALK_DEPTH stages, one option each, with the packet
// fields and the options found delayed to line up at the last stage. Only
// packets still headed for a lookup are walked. A walk that overruns Opt Len
// or still has words left after the last stage turns the packet into an
// OPTIONS exception and clears every option.
module ttr_walker (
  input  logic core_clk,
  input  logic core_rst,
  input  logic scan_en,

  input  logic in_valid_ahead,
  input  logic in_valid,
  input  logic [31:0] in_handle,
  input  logic [15:0] in_length,
  input  logic [7:0] in_port,
  input  logic [1:0] in_kind,
  input  logic [2:0] in_cause,
  input  logic [127:0] in_src_addr,
  input  logic [23:0] in_vni,
  input  logic [2:0] in_vtep_index,
  input  logic [4:0] in_opt_words,
  input  logic [21:2][31:0] in_window,

  output logic walk_valid,
  output logic walk_valid_ahead,
  output ttr_pkg::walk_t walk
);

  import ttr_pkg::*;

  localparam int DEPTH = WALK_DEPTH;

  typedef struct packed {
    logic [31:0] handle;
    logic [15:0] length;
    logic [7:0] port;
    logic [1:0] kind;
    logic [2:0] cause;
    logic [127:0] src_addr;
    logic [23:0] vni;
    logic [2:0] vtep_index;
  } packet_t;

  typedef struct packed {
    logic valid;
    logic [15:0] option_class;
    logic [7:0] option_type;
    logic has_data;
    logic [31:0] data;
  } option_t;

  logic gated_clk;
  logic [DEPTH-1:0] stage_valid;
  logic [DEPTH-1:0] stage_walking;
  logic [DEPTH-1:0] stage_fail;
  // the offset after the last stage has no reader
  /* verilator lint_off UNUSEDSIGNAL */
  logic [DEPTH-1:0][4:0] stage_offset;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [DEPTH-1:0][4:0] stage_left;
  logic [21:2][31:0] window [DEPTH];
  option_t stage_option [DEPTH];
  option_t last_option [DEPTH];
  packet_t packet [DEPTH + 1];

  // Each load is enabled from the valid one stage ahead of it, so the last
  // walk stage needs only the valid of stage DEPTH-3.
  ttr_clock_gate u_clock_gate (
    .clk(core_clk),
    .rst(core_rst),
    .enable_next(in_valid_ahead | in_valid | (|stage_valid[DEPTH-3:0])),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // option windows
  // Stage i can only reach words 2 + i and up, so we drop one word per stage.
  assign window[0] = in_window;

  for (genvar i = 1; i < DEPTH; i++) begin : g_window
    logic [21:2+i][31:0] window_q;

    always_ff @(posedge gated_clk) begin
      window_q <= window[i-1][21:2+i];
    end

    assign window[i] = {window_q, {(32*i){1'b0}}};
  end

  // walk stages
  for (genvar i = 0; i < DEPTH; i++) begin : g_stage
    logic valid;
    logic walking;
    logic fail;
    logic [4:0] offset;
    logic [4:0] left;
    // Icarus binds no port to a member of an array element, so the stage
    // fills its own struct.
    option_t option;

    if (i == 0) begin : g_first
      assign valid = in_valid;
      assign walking = in_kind == KIND_MISS;
      assign fail = 1'b0;
      assign offset = 5'd2;
      assign left = in_opt_words;
    end else begin : g_next
      assign valid = stage_valid[i-1];
      assign walking = stage_walking[i-1];
      assign fail = stage_fail[i-1];
      assign offset = stage_offset[i-1];
      assign left = stage_left[i-1];
    end

    ttr_walk_stage u_walk_stage (
      .core_clk(core_clk),
      .gated_clk(gated_clk),
      .core_rst(core_rst),
      .in_valid(valid),
      .in_walking(walking),
      .in_fail(fail),
      .in_offset(offset),
      .in_left(left),
      .window(window[i]),
      .out_valid(stage_valid[i]),
      .out_walking(stage_walking[i]),
      .out_fail(stage_fail[i]),
      .out_offset(stage_offset[i]),
      .out_left(stage_left[i]),
      .opt_valid(option.valid),
      .opt_class(option.option_class),
      .opt_type(option.option_type),
      .opt_has_data(option.has_data),
      .opt_data(option.data)
    );

    assign stage_option[i] = option;
  end

  // option delays to the last stage
  for (genvar i = 0; i < DEPTH; i++) begin : g_option_delay
    if (i == DEPTH - 1) begin : g_last
      assign last_option[i] = stage_option[i];
    end else begin : g_delay
      option_t delay_q [DEPTH-1-i];

      always_ff @(posedge gated_clk) begin
        delay_q[0] <= stage_option[i];
        for (int d = 1; d < DEPTH - 1 - i; d++) begin
          delay_q[d] <= delay_q[d-1];
        end
      end

      assign last_option[i] = delay_q[DEPTH-2-i];
    end
  end

  // packet fields delay
  // Members of an array element can't be driven one by one in Icarus either.
  packet_t packet_in;

  assign packet_in.handle = in_handle;
  assign packet_in.length = in_length;
  assign packet_in.port = in_port;
  assign packet_in.kind = in_kind;
  assign packet_in.cause = in_cause;
  assign packet_in.src_addr = in_src_addr;
  assign packet_in.vni = in_vni;
  assign packet_in.vtep_index = in_vtep_index;
  assign packet[0] = packet_in;

  for (genvar i = 1; i <= DEPTH; i++) begin : g_packet_delay
    packet_t packet_q;

    always_ff @(posedge gated_clk) begin
      packet_q <= packet[i-1];
    end

    assign packet[i] = packet_q;
  end

  // result
  // A walk still going after the last stage has options beyond WALK_DEPTH.
  logic options_fail;
  packet_t result;
  logic [DEPTH-1:0] opt_valid;
  logic [DEPTH-1:0][15:0] opt_class;
  logic [DEPTH-1:0][7:0] opt_type;
  logic [DEPTH-1:0] opt_has_data;
  logic [DEPTH-1:0][31:0] opt_data;

  assign options_fail = stage_fail[DEPTH-1] | (stage_walking[DEPTH-1] & (stage_left[DEPTH-1] != '0));
  assign result = packet[DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_result_option
    option_t option;

    assign option = last_option[i];
    assign opt_valid[i] = option.valid & ~options_fail;
    assign opt_class[i] = option.option_class;
    assign opt_type[i] = option.option_type;
    assign opt_has_data[i] = option.has_data;
    assign opt_data[i] = option.data;
  end

  always_comb begin
    walk.handle = result.handle;
    walk.length = result.length;
    walk.port = result.port;
    walk.kind = options_fail ? KIND_EXCEPTION : result.kind;
    walk.cause = options_fail ? CAUSE_OPTIONS : result.cause;
    walk.src_addr = result.src_addr;
    walk.vni = result.vni;
    walk.vtep_index = result.vtep_index;
    walk.opt_valid = opt_valid;
    walk.opt_class = opt_class;
    walk.opt_type = opt_type;
    walk.opt_has_data = opt_has_data;
    walk.opt_data = opt_data;
  end

  assign walk_valid = stage_valid[DEPTH-1];
  assign walk_valid_ahead = stage_valid[DEPTH-2];

endmodule
