// Rivanna-TTR top level
module ttr (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic fabric_clk,
  input  logic fabric_rst_n,
  input  logic s_tvalid,
  output logic s_tready,
  input  logic [511:0] s_tdata,
  input  logic s_tlast,
  input  logic [63:0] s_tuser,
  output logic desc_valid,
  input  logic desc_ready,
  output logic [127:0] desc_data,
  input  logic ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hresp,
  input  logic test_mode,
  input  logic scan_en,
  // Chains are stitched into the netlist after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  import ttr_pkg::*;

  assign scan_out = '0;

  // resets
  logic core_rst;
  logic fabric_rst;

  ttr_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .rst(core_rst)
  );

  ttr_reset_sync u_fabric_reset (
    .clk(fabric_clk),
    .rst_n(fabric_rst_n),
    .test_mode(test_mode),
    .rst(fabric_rst)
  );

  // pipeline
  logic core_ready;
  logic slot_request;
  logic desc_pop;
  logic drop_beat;
  logic walk_valid;
  logic walk_valid_ahead;
  walk_t walk;
  logic [15:0] udp_port;
  logic [7:0] vtep_valid;
  logic [7:0] vtep_ipv6;
  logic [1023:0] vtep_addr;

  logic tbl_req;
  logic [1:0] tbl_op;
  logic [1:0] tbl_table;
  logic [8:0] tbl_index;
  logic [255:0] tbl_wdata;
  logic tbl_done;
  logic [255:0] tbl_rdata;
  logic sweep_active;
  logic [7:0] sweep_row;

  logic cnt_desc;
  logic [1:0] cnt_kind;
  logic [2:0] cnt_cause;
  logic cnt_dual_hit;

  ttr_front u_front (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .s_tvalid(s_tvalid),
    .s_tready(s_tready),
    .s_tdata(s_tdata),
    .s_tlast(s_tlast),
    .s_tuser(s_tuser),
    .core_ready(core_ready),
    .slot_request(slot_request),
    .desc_pop(desc_pop),
    .udp_port(udp_port),
    .vtep_valid(vtep_valid),
    .vtep_ipv6(vtep_ipv6),
    .vtep_addr(vtep_addr),
    .drop_beat(drop_beat),
    .walk_valid(walk_valid),
    .walk_valid_ahead(walk_valid_ahead),
    .walk(walk)
  );

  ttr_back u_back (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .walk_valid(walk_valid),
    .walk_valid_ahead(walk_valid_ahead),
    .walk(walk),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .desc_pop(desc_pop),
    .slot_request(slot_request),
    .tbl_req(tbl_req),
    .tbl_op(tbl_op),
    .tbl_table(tbl_table),
    .tbl_index(tbl_index),
    .tbl_wdata(tbl_wdata),
    .tbl_done(tbl_done),
    .tbl_rdata(tbl_rdata),
    .sweep_active(sweep_active),
    .sweep_row(sweep_row),
    .cnt_desc(cnt_desc),
    .cnt_kind(cnt_kind),
    .cnt_cause(cnt_cause),
    .cnt_dual_hit(cnt_dual_hit)
  );

  // register crossing
  logic req;
  logic req_write;
  logic [11:2] req_address;
  logic [31:0] req_wdata;
  logic [255:0] req_data;
  logic [8:0] req_row;
  logic [1:0] req_table;
  logic ack;
  logic ack_error;
  logic [31:0] ack_rdata;
  logic [255:0] result_data;

  ttr_ahb_slave u_ahb_slave (
    .clk(fabric_clk),
    .rst(fabric_rst),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .core_ready(core_ready),
    .req(req),
    .req_write(req_write),
    .req_address(req_address),
    .req_wdata(req_wdata),
    .req_data(req_data),
    .req_row(req_row),
    .req_table(req_table),
    .ack(ack),
    .ack_error(ack_error),
    .ack_rdata(ack_rdata),
    .ack_data(result_data)
  );

  // core registers and tables
  logic gated_clk;
  logic access_active;
  logic reg_write;
  logic reg_read;
  logic [11:2] reg_address;
  logic [31:0] reg_wdata;
  logic reg_mapped;
  logic [31:0] reg_rdata;
  logic table_start;
  logic [1:0] command_op;
  logic [1:0] command_table;
  logic [8:0] command_row;
  logic [255:0] command_data;
  logic command_error;
  logic table_done;

  ttr_core_access u_core_access (
    .clk(core_clk),
    .gated_clk(gated_clk),
    .rst(core_rst),
    .core_ready(core_ready),
    .req(req),
    .req_write(req_write),
    .req_address(req_address),
    .req_wdata(req_wdata),
    .req_data(req_data),
    .req_row(req_row),
    .req_table(req_table),
    .ack(ack),
    .ack_error(ack_error),
    .ack_rdata(ack_rdata),
    .access_active(access_active),
    .reg_write(reg_write),
    .reg_read(reg_read),
    .reg_address(reg_address),
    .reg_wdata(reg_wdata),
    .reg_mapped(reg_mapped),
    .reg_rdata(reg_rdata),
    .table_start(table_start),
    .command_op(command_op),
    .command_table(command_table),
    .command_row(command_row),
    .command_data(command_data),
    .command_error(command_error),
    .table_done(table_done)
  );

  ttr_regfile u_regfile (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .gated_clk(gated_clk),
    .access_active(access_active),
    .reg_write(reg_write),
    .reg_read(reg_read),
    .reg_address(reg_address),
    .reg_wdata(reg_wdata),
    .reg_mapped(reg_mapped),
    .reg_rdata(reg_rdata),
    .cnt_desc(cnt_desc),
    .cnt_kind(cnt_kind),
    .cnt_cause(cnt_cause),
    .cnt_dual_hit(cnt_dual_hit),
    .drop_beat(drop_beat),
    .udp_port(udp_port),
    .vtep_valid(vtep_valid),
    .vtep_ipv6(vtep_ipv6),
    .vtep_addr(vtep_addr)
  );

  ttr_table_engine u_table_engine (
    .clk(core_clk),
    .gated_clk(gated_clk),
    .rst(core_rst),
    .core_ready(core_ready),
    .sweep_active(sweep_active),
    .sweep_row(sweep_row),
    .table_start(table_start),
    .command_op(command_op),
    .command_table(command_table),
    .command_row(command_row),
    .command_data(command_data),
    .command_error(command_error),
    .table_done(table_done),
    .result_data(result_data),
    .tbl_req(tbl_req),
    .tbl_op(tbl_op),
    .tbl_table(tbl_table),
    .tbl_index(tbl_index),
    .tbl_wdata(tbl_wdata),
    .tbl_done(tbl_done),
    .tbl_rdata(tbl_rdata)
  );

endmodule
