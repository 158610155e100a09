// Root clock gate with its enable register beside it
module ttr_clock_gate (
  input  logic clk,
  input  logic rst,
  input  logic enable_next,
  input  logic test_enable,
  output logic gated_clk
);

  // The enable is set during reset so that every gated register sees
  // clock edges while its synchronous reset is active.
  logic enable_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= 1'b1;
    end else begin
      enable_q <= enable_next;
    end
  end

  ICGx2_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(enable_q),
    .SE(test_enable),
    .GCLK(gated_clk)
  );

endmodule
