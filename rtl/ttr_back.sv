// Back half of the pipeline: class lookup, key builder, tunnel table, result, descriptor queue
module ttr_back
  import ttr_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst,
  input  logic scan_en,

  input  logic walk_valid,
  input  logic walk_valid_ahead,
  input  walk_t walk,

  output logic desc_valid,
  input  logic desc_ready,
  output logic [127:0] desc_data,
  output logic desc_pop,

  output logic slot_request,
  input  logic tbl_req,
  input  logic [1:0] tbl_op,
  input  logic [1:0] tbl_table,
  input  logic [8:0] tbl_index,
  input  logic [255:0] tbl_wdata,
  output logic tbl_done,
  output logic [255:0] tbl_rdata,

  input  logic sweep_active,
  input  logic [7:0] sweep_row,

  output logic cnt_desc,
  output logic [1:0] cnt_kind,
  output logic [2:0] cnt_cause,
  output logic cnt_dual_hit
);

  // class lookup to key builder
  logic class_valid;
  logic class_valid_ahead;
  logic [31:0] class_handle;
  logic [15:0] class_length;
  logic [7:0] class_port;
  logic [1:0] class_kind;
  logic [2:0] class_cause;
  logic [127:0] class_src_addr;
  logic [23:0] class_vni;
  logic [2:0] class_vtep_index;
  logic [WALK_DEPTH-1:0] class_metadata_select;
  logic [WALK_DEPTH-1:0][31:0] class_opt_data;
  logic class_tbl_done;
  logic [127:0] class_tbl_rdata;

  ttr_class_lookup u_class_lookup (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .walk_valid(walk_valid),
    .walk_valid_ahead(walk_valid_ahead),
    .walk(walk),
    .out_valid(class_valid),
    .out_valid_ahead(class_valid_ahead),
    .out_handle(class_handle),
    .out_length(class_length),
    .out_port(class_port),
    .out_kind(class_kind),
    .out_cause(class_cause),
    .out_src_addr(class_src_addr),
    .out_vni(class_vni),
    .out_vtep_index(class_vtep_index),
    .out_metadata_select(class_metadata_select),
    .out_opt_data(class_opt_data),
    .tbl_req(tbl_req),
    .tbl_op(tbl_op),
    .tbl_table(tbl_table),
    .tbl_row(tbl_index[7:0]),
    .tbl_wdata(tbl_wdata[31:0]),
    .tbl_done(class_tbl_done),
    .tbl_rdata(class_tbl_rdata),
    .slot_request(slot_request),
    .sweep_active(sweep_active),
    .sweep_row(sweep_row)
  );

  // key builder to tunnel table
  logic key_valid;
  logic key_valid_ahead;
  logic [31:0] key_handle;
  logic [15:0] key_length;
  logic [7:0] key_port;
  logic [1:0] key_kind;
  logic [2:0] key_cause;
  logic [191:0] key;
  logic [8:0] key_hash0;
  logic [8:0] key_hash1;

  ttr_key_builder u_key_builder (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .in_valid(class_valid),
    .in_valid_ahead(class_valid_ahead),
    .in_handle(class_handle),
    .in_length(class_length),
    .in_port(class_port),
    .in_kind(class_kind),
    .in_cause(class_cause),
    .in_src_addr(class_src_addr),
    .in_vni(class_vni),
    .in_vtep_index(class_vtep_index),
    .in_metadata_select(class_metadata_select),
    .in_opt_data(class_opt_data),
    .out_valid(key_valid),
    .out_valid_ahead(key_valid_ahead),
    .out_handle(key_handle),
    .out_length(key_length),
    .out_port(key_port),
    .out_kind(key_kind),
    .out_cause(key_cause),
    .out_key(key),
    .out_hash0(key_hash0),
    .out_hash1(key_hash1)
  );

  // tunnel table to result
  logic tunnel_gated_clk;
  logic tunnel_valid;
  logic [31:0] tunnel_handle;
  logic [15:0] tunnel_length;
  logic [7:0] tunnel_port;
  logic [1:0] tunnel_kind;
  logic [2:0] tunnel_cause;
  logic [23:0] tunnel_vni;
  logic [2:0] tunnel_vtep_index;
  logic tunnel_way;
  logic tunnel_dual_hit;
  logic [63:0] tunnel_result;
  logic tunnel_tbl_done;
  logic [255:0] tunnel_tbl_rdata;

  ttr_tunnel_table u_tunnel_table (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .gated_clk(tunnel_gated_clk),
    .in_valid(key_valid),
    .in_valid_ahead(key_valid_ahead),
    .in_handle(key_handle),
    .in_length(key_length),
    .in_port(key_port),
    .in_kind(key_kind),
    .in_cause(key_cause),
    .in_key(key),
    .in_hash0(key_hash0),
    .in_hash1(key_hash1),
    .out_valid(tunnel_valid),
    .out_handle(tunnel_handle),
    .out_length(tunnel_length),
    .out_port(tunnel_port),
    .out_kind(tunnel_kind),
    .out_cause(tunnel_cause),
    .out_vni(tunnel_vni),
    .out_vtep_index(tunnel_vtep_index),
    .out_way(tunnel_way),
    .out_dual_hit(tunnel_dual_hit),
    .out_result(tunnel_result),
    .tbl_req(tbl_req),
    .tbl_op(tbl_op),
    .tbl_table(tbl_table),
    .tbl_index(tbl_index),
    .tbl_wdata(tbl_wdata),
    .tbl_done(tunnel_tbl_done),
    .tbl_rdata(tunnel_tbl_rdata),
    .sweep_active(sweep_active),
    .sweep_row(sweep_row)
  );

  // result to descriptor queue
  logic result_valid;
  logic result_valid_ahead;
  logic [127:0] result_descriptor;

  ttr_result u_result (
    .clk(core_clk),
    .gated_clk(tunnel_gated_clk),
    .rst(core_rst),
    .in_valid(tunnel_valid),
    .in_handle(tunnel_handle),
    .in_length(tunnel_length),
    .in_port(tunnel_port),
    .in_kind(tunnel_kind),
    .in_cause(tunnel_cause),
    .in_vni(tunnel_vni),
    .in_vtep_index(tunnel_vtep_index),
    .in_way(tunnel_way),
    .in_dual_hit(tunnel_dual_hit),
    .in_result(tunnel_result),
    .out_valid(result_valid),
    .out_valid_ahead(result_valid_ahead),
    .out_descriptor(result_descriptor),
    .cnt_desc(cnt_desc),
    .cnt_kind(cnt_kind),
    .cnt_cause(cnt_cause),
    .cnt_dual_hit(cnt_dual_hit)
  );

  ttr_desc_fifo u_desc_fifo (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .in_valid(result_valid),
    .in_valid_ahead(result_valid_ahead),
    .in_data(result_descriptor),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .desc_pop(desc_pop)
  );

  // Each side drives zero outside its own done cycle.
  assign tbl_done = class_tbl_done | tunnel_tbl_done;
  assign tbl_rdata = {tunnel_tbl_rdata[255:128], tunnel_tbl_rdata[127:0] | class_tbl_rdata};

endmodule
