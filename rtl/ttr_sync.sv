// Two-stage synchronizer for level signals
module ttr_sync #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic clk,
  input  logic rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      meta_q <= RESET_VALUE;
      q <= RESET_VALUE;
    end else begin
      meta_q <= d;
      q <= meta_q;
    end
  end

endmodule
