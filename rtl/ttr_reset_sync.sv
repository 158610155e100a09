// Reset synchronizer: asserts with the pin, releases after two clock edges
module ttr_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  // The cells have only QN. Stage 1 is cleared (QN = 0) by the pin and
  // loads QN = 1 on the first edge after release; stage 2 is preset (QN = 1)
  // by the pin and loads the inverse of stage 1, so its QN is the active-high
  // reset. Neither flop is a scan flop.
  logic stage1_qn;
  logic stage2_qn;

  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK(clk),
    .D(1'b0),
    .SETN(rst_n),
    .RESETN(1'b1),
    .QN(stage1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK(clk),
    .D(stage1_qn),
    .SETN(1'b1),
    .RESETN(rst_n),
    .QN(stage2_qn)
  );

  // tester drives the reset directly
  assign rst = test_mode ? ~rst_n : stage2_qn;

endmodule
