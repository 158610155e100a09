// Final select of the descriptor queue head. desc_ready arrives late from
// the forwarding stage, so it must pass exactly one gate per bit. Synthesis
// keeps this module apart until mapping, which stops the select from being
// merged with the logic that prepares its two inputs.
module ttr_head_select (
  input  logic select,
  input  logic [127:0] when_high,
  input  logic [127:0] when_low,
  output logic [127:0] result
);

  assign result = select ? when_high : when_low;

endmodule
