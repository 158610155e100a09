// Front half of the pipeline: input, outer parser, shifter and option walker
module ttr_front (
  input  logic core_clk,
  input  logic core_rst,
  input  logic scan_en,

  input  logic s_tvalid,
  input  logic [511:0] s_tdata,
  input  logic s_tlast,
  input  logic [63:0] s_tuser,
  output logic s_tready,

  input  logic core_ready,
  input  logic slot_request,
  input  logic desc_pop,

  input  logic [15:0] udp_port,
  input  logic [7:0] vtep_valid,
  input  logic [7:0] vtep_ipv6,
  input  logic [1023:0] vtep_addr,

  output logic drop_beat,
  output logic walk_valid,
  output logic walk_valid_ahead,
  output ttr_pkg::walk_t walk
);

  // input to parser
  logic parser_clk;
  logic packet_valid;
  logic [1023:96] packet_data;
  logic [31:0] packet_handle;
  logic [15:0] packet_length;
  logic [7:0] packet_port;
  logic packet_frame;

  // parser to shifter
  logic parsed_valid_ahead;
  logic parsed_valid;
  logic [31:0] parsed_handle;
  logic [15:0] parsed_length;
  logic [7:0] parsed_port;
  logic [1:0] parsed_kind;
  logic [2:0] parsed_cause;
  logic [127:0] parsed_src_addr;
  logic [23:0] parsed_vni;
  logic [2:0] parsed_vtep_index;
  logic [4:0] parsed_opt_words;
  logic [3:0] parsed_shift;
  logic [19:0][31:0] parsed_tail;

  // shifter to walker
  logic shifted_valid_ahead;
  logic shifted_valid;
  logic [31:0] shifted_handle;
  logic [15:0] shifted_length;
  logic [7:0] shifted_port;
  logic [1:0] shifted_kind;
  logic [2:0] shifted_cause;
  logic [127:0] shifted_src_addr;
  logic [23:0] shifted_vni;
  logic [2:0] shifted_vtep_index;
  logic [4:0] shifted_opt_words;
  logic [21:2][31:0] shifted_window;

  ttr_input u_input (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .s_tvalid(s_tvalid),
    .s_tdata(s_tdata),
    .s_tlast(s_tlast),
    .s_tuser(s_tuser),
    .s_tready(s_tready),
    .core_ready(core_ready),
    .slot_request(slot_request),
    .desc_pop(desc_pop),
    .drop_beat(drop_beat),
    .gated_clk(parser_clk),
    .packet_valid(packet_valid),
    .packet_data(packet_data),
    .packet_handle(packet_handle),
    .packet_length(packet_length),
    .packet_port(packet_port),
    .packet_frame(packet_frame)
  );

  ttr_parser u_parser (
    .core_clk(core_clk),
    .gated_clk(parser_clk),
    .core_rst(core_rst),
    .in_valid(packet_valid),
    .in_data(packet_data),
    .in_handle(packet_handle),
    .in_length(packet_length),
    .in_port(packet_port),
    .in_frame(packet_frame),
    .udp_port(udp_port),
    .vtep_valid(vtep_valid),
    .vtep_ipv6(vtep_ipv6),
    .vtep_addr(vtep_addr),
    .valid_ahead(parsed_valid_ahead),
    .out_valid(parsed_valid),
    .out_handle(parsed_handle),
    .out_length(parsed_length),
    .out_port(parsed_port),
    .out_kind(parsed_kind),
    .out_cause(parsed_cause),
    .out_src_addr(parsed_src_addr),
    .out_vni(parsed_vni),
    .out_vtep_index(parsed_vtep_index),
    .out_opt_words(parsed_opt_words),
    .out_shift(parsed_shift),
    .out_tail(parsed_tail)
  );

  ttr_shifter u_shifter (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .in_valid_ahead(parsed_valid_ahead),
    .in_valid(parsed_valid),
    .in_handle(parsed_handle),
    .in_length(parsed_length),
    .in_port(parsed_port),
    .in_kind(parsed_kind),
    .in_cause(parsed_cause),
    .in_src_addr(parsed_src_addr),
    .in_vni(parsed_vni),
    .in_vtep_index(parsed_vtep_index),
    .in_opt_words(parsed_opt_words),
    .in_shift(parsed_shift),
    .in_tail(parsed_tail),
    .valid_ahead(shifted_valid_ahead),
    .out_valid(shifted_valid),
    .out_handle(shifted_handle),
    .out_length(shifted_length),
    .out_port(shifted_port),
    .out_kind(shifted_kind),
    .out_cause(shifted_cause),
    .out_src_addr(shifted_src_addr),
    .out_vni(shifted_vni),
    .out_vtep_index(shifted_vtep_index),
    .out_opt_words(shifted_opt_words),
    .out_window(shifted_window)
  );

  ttr_walker u_walker (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .in_valid_ahead(shifted_valid_ahead),
    .in_valid(shifted_valid),
    .in_handle(shifted_handle),
    .in_length(shifted_length),
    .in_port(shifted_port),
    .in_kind(shifted_kind),
    .in_cause(shifted_cause),
    .in_src_addr(shifted_src_addr),
    .in_vni(shifted_vni),
    .in_vtep_index(shifted_vtep_index),
    .in_opt_words(shifted_opt_words),
    .in_window(shifted_window),
    .walk_valid(walk_valid),
    .walk_valid_ahead(walk_valid_ahead),
    .walk(walk)
  );

endmodule
