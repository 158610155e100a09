// Result stage: builds the descriptor and the counter events
module ttr_result
  import ttr_pkg::*;
(
  input  logic clk,
  input  logic gated_clk,
  input  logic rst,

  input  logic in_valid,
  input  logic [31:0] in_handle,
  input  logic [15:0] in_length,
  input  logic [7:0] in_port,
  input  logic [1:0] in_kind,
  input  logic [2:0] in_cause,
  input  logic [23:0] in_vni,
  input  logic [2:0] in_vtep_index,
  input  logic in_way,
  input  logic in_dual_hit,
  input  logic [63:0] in_result,

  output logic out_valid,
  output logic out_valid_ahead,
  output logic [127:0] out_descriptor,

  output logic cnt_desc,
  output logic [1:0] cnt_kind,
  output logic [2:0] cnt_cause,
  output logic cnt_dual_hit
);

  logic valid_c23;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_c23 <= 1'b0;
    end else begin
      valid_c23 <= in_valid;
    end
  end

  // result field by kind
  logic [63:0] result_field;

  always_comb begin
    case (in_kind)
      KIND_HIT: result_field = in_result;
      KIND_MISS: result_field = {37'd0, in_vtep_index, in_vni};
      default: result_field = 64'd0;
    endcase
  end

  logic [127:0] descriptor_c23;
  logic dual_hit_c23;

  always_ff @(posedge gated_clk) begin
    descriptor_c23 <= {result_field, 2'd0, in_way, in_cause, in_kind, in_port, in_length, in_handle};
    dual_hit_c23 <= in_dual_hit;
  end

  assign out_valid = valid_c23;
  assign out_valid_ahead = in_valid;
  assign out_descriptor = descriptor_c23;

  // A descriptor is counted as it enters the queue, at the end of this cycle.
  assign cnt_desc = valid_c23;
  assign cnt_kind = descriptor_c23[57:56];
  assign cnt_cause = descriptor_c23[60:58];
  assign cnt_dual_hit = dual_hit_c23;

endmodule
