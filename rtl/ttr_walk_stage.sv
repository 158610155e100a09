// One step of the Geneve option walk. The stage reads the option header at
// the current word offset and the word after it, takes the option when it
// fits in the words left before the Opt Len end, and moves the offset past it.
module ttr_walk_stage (
  input  logic core_clk,
  input  logic gated_clk,
  input  logic core_rst,

  input  logic in_valid,
  input  logic in_walking,
  input  logic in_fail,
  input  logic [4:0] in_offset,
  input  logic [4:0] in_left,
  input  logic [21:2][31:0] window,

  output logic out_valid,
  output logic out_walking,
  output logic out_fail,
  output logic [4:0] out_offset,
  output logic [4:0] out_left,

  output logic opt_valid,
  output logic [15:0] opt_class,
  output logic [7:0] opt_type,
  output logic opt_has_data,
  output logic [31:0] opt_data
);

  logic [21:2][31:0] following;
  logic [15:0] option_class;
  logic [7:0] option_type;
  logic [4:0] option_length;
  logic [31:0] option_data;
  logic at_end;
  logic overrun;
  logic take;

  // word after each header, so both selects share the offset
  always_comb begin
    following[21] = '0;
    for (int w = 2; w < 21; w++) begin
      following[w] = window[w + 1];
    end
  end

  logic [31:0] header;
  assign header = window[in_offset];
  assign option_class = header[31:16];
  assign option_type = header[15:8];
  assign option_length = header[4:0];
  assign option_data = following[in_offset];

  // The option takes 1 + option_length words and must not pass the end.
  assign at_end = in_left == '0;
  assign overrun = option_length >= in_left;
  assign take = in_walking & ~at_end & ~overrun;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    out_walking <= take;
    out_fail <= in_fail | (in_walking & ~at_end & overrun);
    out_offset <= in_offset + 5'd1 + option_length;
    out_left <= in_left - 5'd1 - option_length;
    opt_valid <= take;
    opt_class <= option_class;
    opt_type <= option_type;
    opt_has_data <= option_length != '0;
    opt_data <= option_data;
  end

endmodule
