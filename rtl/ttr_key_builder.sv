// Key builder. We take the metadata word of the key option chosen by the class
// lookup, assemble the 192-bit lookup key and compute both 9-bit hashes, one
// step per cycle, so the key and hashes are ready for the tunnel read at the
// edge that ends cycle 19.
module ttr_key_builder
  import ttr_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic in_valid,
  input  logic in_valid_ahead,
  input  logic [31:0] in_handle,
  input  logic [15:0] in_length,
  input  logic [7:0] in_port,
  input  logic [1:0] in_kind,
  input  logic [2:0] in_cause,
  input  logic [127:0] in_src_addr,
  input  logic [23:0] in_vni,
  input  logic [2:0] in_vtep_index,
  input  logic [WALK_DEPTH-1:0] in_metadata_select,
  input  logic [WALK_DEPTH-1:0][31:0] in_opt_data,

  output logic out_valid,
  output logic out_valid_ahead,
  output logic [31:0] out_handle,
  output logic [15:0] out_length,
  output logic [7:0] out_port,
  output logic [1:0] out_kind,
  output logic [2:0] out_cause,
  output logic [191:0] out_key,
  output logic [8:0] out_hash0,
  output logic [8:0] out_hash1
);

  logic gated_clk;

  // valid chain
  logic valid_c17;
  logic valid_c18;
  logic valid_c19;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_c17 <= 1'b0;
      valid_c18 <= 1'b0;
      valid_c19 <= 1'b0;
    end else begin
      valid_c17 <= in_valid;
      valid_c18 <= valid_c17;
      valid_c19 <= valid_c18;
    end
  end

  // section clock gate
  ttr_clock_gate u_clock_gate (
    .clk(clk),
    .rst(rst),
    .enable_next(in_valid_ahead | in_valid | valid_c17),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // stage visible in cycle 17
  logic [31:0] handle_c17;
  logic [15:0] length_c17;
  logic [7:0] port_c17;
  logic [1:0] kind_c17;
  logic [2:0] cause_c17;
  logic [127:0] src_addr_c17;
  logic [23:0] vni_c17;
  logic [2:0] vtep_index_c17;
  logic [WALK_DEPTH-1:0] metadata_select_c17;
  logic [WALK_DEPTH-1:0][31:0] opt_data_c17;

  always_ff @(posedge gated_clk) begin
    handle_c17 <= in_handle;
    length_c17 <= in_length;
    port_c17 <= in_port;
    kind_c17 <= in_kind;
    cause_c17 <= in_cause;
    src_addr_c17 <= in_src_addr;
    vni_c17 <= in_vni;
    vtep_index_c17 <= in_vtep_index;
    metadata_select_c17 <= in_metadata_select;
    opt_data_c17 <= in_opt_data;
  end

  // metadata and key
  logic [31:0] metadata;

  always_comb begin
    metadata = 32'd0;
    for (int i = 0; i < WALK_DEPTH; i++) begin
      metadata = metadata | ({32{metadata_select_c17[i]}} & opt_data_c17[i]);
    end
  end

  // stage visible in cycle 18
  logic [31:0] handle_c18;
  logic [15:0] length_c18;
  logic [7:0] port_c18;
  logic [1:0] kind_c18;
  logic [2:0] cause_c18;
  logic [191:0] key_c18;

  always_ff @(posedge gated_clk) begin
    handle_c18 <= handle_c17;
    length_c18 <= length_c17;
    port_c18 <= port_c17;
    kind_c18 <= kind_c17;
    cause_c18 <= cause_c17;
    key_c18 <= {metadata, 4'd0, 1'b1, vtep_index_c17, vni_c17, src_addr_c17};
  end

  // stage visible in cycle 19
  logic [31:0] handle_c19;
  logic [15:0] length_c19;
  logic [7:0] port_c19;
  logic [1:0] kind_c19;
  logic [2:0] cause_c19;
  logic [191:0] key_c19;
  logic [8:0] hash0_c19;
  logic [8:0] hash1_c19;

  always_ff @(posedge gated_clk) begin
    handle_c19 <= handle_c18;
    length_c19 <= length_c18;
    port_c19 <= port_c18;
    kind_c19 <= kind_c18;
    cause_c19 <= cause_c18;
    key_c19 <= key_c18;
    hash0_c19 <= hash0(key_c18);
    hash1_c19 <= hash1(key_c18);
  end

  assign out_valid = valid_c19;
  assign out_valid_ahead = valid_c18;
  assign out_handle = handle_c19;
  assign out_length = length_c19;
  assign out_port = port_c19;
  assign out_kind = kind_c19;
  assign out_cause = cause_c19;
  assign out_key = key_c19;
  assign out_hash0 = hash0_c19;
  assign out_hash1 = hash1_c19;

endmodule
