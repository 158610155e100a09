// Byte shifter: moves the Geneve options to a fixed place so the walker can
// address them in words from the Geneve header. Geneve starts at byte 42 + 4k
// (k = 0 to 12), so the shift is whole words. The first stage shifts by
// 4*k[3:2] words and the second by k[1:0].
module ttr_shifter (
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
  input  logic [3:0] in_shift,
  input  logic [19:0][31:0] in_tail,

  output logic valid_ahead,
  output logic out_valid,
  output logic [31:0] out_handle,
  output logic [15:0] out_length,
  output logic [7:0] out_port,
  output logic [1:0] out_kind,
  output logic [2:0] out_cause,
  output logic [127:0] out_src_addr,
  output logic [23:0] out_vni,
  output logic [2:0] out_vtep_index,
  output logic [4:0] out_opt_words,
  output logic [21:2][31:0] out_window
);

  logic gated_clk;
  logic valid_1_q;
  logic valid_2_q;

  // valid chain
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      valid_1_q <= 1'b0;
      valid_2_q <= 1'b0;
    end else begin
      valid_1_q <= in_valid;
      valid_2_q <= valid_1_q;
    end
  end

  ttr_clock_gate u_clock_gate (
    .clk(core_clk),
    .rst(core_rst),
    .enable_next(in_valid_ahead | in_valid),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // stage 1: coarse shift
  logic [19:0][31:0] coarse;
  logic [19:0][31:0] coarse_q;
  logic [1:0] fine_shift_q;
  logic [31:0] handle_1_q;
  logic [15:0] length_1_q;
  logic [7:0] port_1_q;
  logic [1:0] kind_1_q;
  logic [2:0] cause_1_q;
  logic [127:0] src_addr_1_q;
  logic [23:0] vni_1_q;
  logic [2:0] vtep_index_1_q;
  logic [4:0] opt_words_1_q;

  always_comb begin
    for (int m = 0; m < 20; m++) begin
      coarse[m] = '0;
      for (int q = 0; q < 4; q++) begin
        if (in_shift[3:2] == 2'(q) && m + 4*q < 20) begin
          coarse[m] = in_tail[m + 4*q];
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    coarse_q <= coarse;
    fine_shift_q <= in_shift[1:0];
    handle_1_q <= in_handle;
    length_1_q <= in_length;
    port_1_q <= in_port;
    kind_1_q <= in_kind;
    cause_1_q <= in_cause;
    src_addr_1_q <= in_src_addr;
    vni_1_q <= in_vni;
    vtep_index_1_q <= in_vtep_index;
    opt_words_1_q <= in_opt_words;
  end

  // stage 2: fine shift, word 2 is the first option word
  logic [21:2][31:0] window;
  logic [21:2][31:0] window_q;
  logic [31:0] handle_2_q;
  logic [15:0] length_2_q;
  logic [7:0] port_2_q;
  logic [1:0] kind_2_q;
  logic [2:0] cause_2_q;
  logic [127:0] src_addr_2_q;
  logic [23:0] vni_2_q;
  logic [2:0] vtep_index_2_q;
  logic [4:0] opt_words_2_q;

  always_comb begin
    for (int w = 2; w < 22; w++) begin
      window[w] = '0;
      for (int f = 0; f < 4; f++) begin
        if (fine_shift_q == 2'(f) && w - 2 + f < 20) begin
          window[w] = coarse_q[w - 2 + f];
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    window_q <= window;
    handle_2_q <= handle_1_q;
    length_2_q <= length_1_q;
    port_2_q <= port_1_q;
    kind_2_q <= kind_1_q;
    cause_2_q <= cause_1_q;
    src_addr_2_q <= src_addr_1_q;
    vni_2_q <= vni_1_q;
    vtep_index_2_q <= vtep_index_1_q;
    opt_words_2_q <= opt_words_1_q;
  end

  assign valid_ahead = valid_1_q;
  assign out_valid = valid_2_q;
  assign out_handle = handle_2_q;
  assign out_length = length_2_q;
  assign out_port = port_2_q;
  assign out_kind = kind_2_q;
  assign out_cause = cause_2_q;
  assign out_src_addr = src_addr_2_q;
  assign out_vni = vni_2_q;
  assign out_vtep_index = vtep_index_2_q;
  assign out_opt_words = opt_words_2_q;
  assign out_window = window_q;

endmodule
