// Kit cells that the RTL instantiates, for the activity run

module ICGx2_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic open_q;

  always_latch begin
    if (!CLK)
      open_q = ENA | SE;
  end

  assign GCLK = CLK & open_q;

endmodule

module DFFASRHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic CLK,
  input  logic D,
  input  logic RESETN,
  input  logic SETN
);

  // The Liberty state is QN itself: SETN low clears it, RESETN low presets it.
  logic state;

  always_ff @(posedge CLK or negedge SETN or negedge RESETN) begin
    if (!SETN)
      state <= 1'b0;
    else if (!RESETN)
      state <= 1'b1;
    else
      state <= ~D;
  end

  assign QN = state;

endmodule
