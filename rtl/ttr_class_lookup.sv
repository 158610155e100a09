// Option class lookup. Every walked option of a packet to be looked up reads
// its row in one of four identical class table copies: options 0-3 at the edge
// that ends the walker's result cycle and options 4 and up one edge later, so a
// packet keeps the copies for two cycles. With WALK_DEPTH at 4 the second edge
// has no reads, but the stages stay as they are. We compare the stored class
// and type, flag an unknown critical option and pick the first key option for
// the key builder.
module ttr_class_lookup
  import ttr_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic walk_valid,
  input  logic walk_valid_ahead,
  input  walk_t walk,

  output logic out_valid,
  output logic out_valid_ahead,
  output logic [31:0] out_handle,
  output logic [15:0] out_length,
  output logic [7:0] out_port,
  output logic [1:0] out_kind,
  output logic [2:0] out_cause,
  output logic [127:0] out_src_addr,
  output logic [23:0] out_vni,
  output logic [2:0] out_vtep_index,
  output logic [WALK_DEPTH-1:0] out_metadata_select,
  output logic [WALK_DEPTH-1:0][31:0] out_opt_data,

  input  logic tbl_req,
  input  logic [1:0] tbl_op,
  input  logic [1:0] tbl_table,
  input  logic [7:0] tbl_row,
  input  logic [31:0] tbl_wdata,
  output logic tbl_done,
  output logic [127:0] tbl_rdata,
  output logic slot_request,

  input  logic sweep_active,
  input  logic [7:0] sweep_row
);

  localparam int COPIES = 4;
  localparam int LATE_OPTIONS = WALK_DEPTH - COPIES;

  logic gated_clk;

  // valid chain
  logic valid_c14;
  logic valid_c15;
  logic valid_c16;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_c14 <= 1'b0;
      valid_c15 <= 1'b0;
      valid_c16 <= 1'b0;
    end else begin
      valid_c14 <= walk_valid;
      valid_c15 <= valid_c14;
      valid_c16 <= valid_c15;
    end
  end

  // Sweep writes go out one cycle late so that the registered gate enable,
  // which sees sweep_active a cycle after it rises, is open for the first row.
  logic sweep_q;
  logic [7:0] sweep_row_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_q <= 1'b0;
    end else begin
      sweep_q <= sweep_active;
    end
  end

  always_ff @(posedge clk) begin
    sweep_row_q <= sweep_row;
  end

  // section clock gate
  ttr_clock_gate u_clock_gate (
    .clk(clk),
    .rst(rst),
    .enable_next(walk_valid_ahead | walk_valid | valid_c14 | tbl_req | sweep_active),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // table operation: ask for a slot, then wait for a cycle without reads
  logic accept;
  logic pending;
  logic free_cycle;
  logic access;
  logic access_write;

  assign accept = tbl_req & (tbl_table == TABLE_CLASS) & ~pending & ~tbl_done;
  assign free_cycle = ~walk_valid & ~valid_c14;
  assign access = pending & free_cycle;
  assign access_write = access & (tbl_op == OP_WRITE);

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      tbl_done <= 1'b0;
      slot_request <= 1'b0;
    end else begin
      pending <= accept | (pending & ~access);
      tbl_done <= access;
      slot_request <= accept;
    end
  end

  // The early option fields are copied out of the struct before they are
  // indexed with a loop variable, which Icarus does not accept on struct members.
  logic [COPIES-1:0] walk_opt_valid;
  logic [COPIES-1:0][15:0] walk_opt_class;
  logic [COPIES-1:0][7:0] walk_opt_type;

  assign walk_opt_valid = walk.opt_valid[COPIES-1:0];
  assign walk_opt_class = walk.opt_class[COPIES-1:0];
  assign walk_opt_type = walk.opt_type[COPIES-1:0];

  // stage visible in cycle 14
  logic [31:0] handle_c14;
  logic [15:0] length_c14;
  logic [7:0] port_c14;
  logic [1:0] kind_c14;
  logic [2:0] cause_c14;
  logic [127:0] src_addr_c14;
  logic [23:0] vni_c14;
  logic [2:0] vtep_index_c14;
  logic [WALK_DEPTH-1:0] opt_valid_c14;
  logic [WALK_DEPTH-1:0][15:0] opt_class_c14;
  logic [WALK_DEPTH-1:0][7:0] opt_type_c14;
  logic [WALK_DEPTH-1:0] has_data_c14;
  logic [WALK_DEPTH-1:0][31:0] opt_data_c14;

  always_ff @(posedge gated_clk) begin
    handle_c14 <= walk.handle;
    length_c14 <= walk.length;
    port_c14 <= walk.port;
    kind_c14 <= walk.kind;
    cause_c14 <= walk.cause;
    src_addr_c14 <= walk.src_addr;
    vni_c14 <= walk.vni;
    vtep_index_c14 <= walk.vtep_index;
    opt_valid_c14 <= walk.opt_valid;
    opt_class_c14 <= walk.opt_class;
    opt_type_c14 <= walk.opt_type;
    has_data_c14 <= walk.opt_has_data;
    opt_data_c14 <= walk.opt_data;
  end

  // copy ports
  logic walk_lookup;
  logic lookup_c14;
  logic [COPIES-1:0] low_read;
  logic [COPIES-1:0] high_read;
  logic [COPIES-1:0][7:0] low_row;
  logic [COPIES-1:0][7:0] high_row;
  logic [COPIES-1:0] copy_ce;
  logic copy_we;
  logic [COPIES-1:0][7:0] copy_addr;
  logic [31:0] copy_wdata;
  logic [COPIES-1:0][31:0] copy_rdata;

  assign walk_lookup = walk.kind == KIND_MISS;
  assign lookup_c14 = kind_c14 == KIND_MISS;
  assign copy_we = sweep_q | access_write;
  assign copy_wdata = sweep_q ? 32'd0 : tbl_wdata;

  for (genvar i = 0; i < COPIES; i++) begin : g_copy_read
    assign low_read[i] = walk_valid & walk_lookup & walk_opt_valid[i];
    assign low_row[i] = class_index(walk_opt_class[i], walk_opt_type[i]);

    // A copy without a late option keeps its early address, so the address
    // select below folds away.
    if (i < LATE_OPTIONS) begin : g_late
      assign high_read[i] = valid_c14 & lookup_c14 & opt_valid_c14[COPIES + i];
      assign high_row[i] = class_index(opt_class_c14[COPIES + i], opt_type_c14[COPIES + i]);
    end else begin : g_early_only
      assign high_read[i] = 1'b0;
      assign high_row[i] = low_row[i];
    end
  end

  always_comb begin
    for (int i = 0; i < COPIES; i++) begin
      copy_ce[i] = low_read[i] | high_read[i] | access | sweep_q;
      if (sweep_q) begin
        copy_addr[i] = sweep_row_q;
      end else if (access) begin
        copy_addr[i] = tbl_row;
      end else if (valid_c14) begin
        copy_addr[i] = high_row[i];
      end else begin
        copy_addr[i] = low_row[i];
      end
    end
  end

  ttr_sram_256x32 u_class_sram0 (
    .clk(gated_clk),
    .ce(copy_ce[0]),
    .we(copy_we),
    .addr(copy_addr[0]),
    .wdata(copy_wdata),
    .rdata(copy_rdata[0])
  );

  ttr_sram_256x32 u_class_sram1 (
    .clk(gated_clk),
    .ce(copy_ce[1]),
    .we(copy_we),
    .addr(copy_addr[1]),
    .wdata(copy_wdata),
    .rdata(copy_rdata[1])
  );

  ttr_sram_256x32 u_class_sram2 (
    .clk(gated_clk),
    .ce(copy_ce[2]),
    .we(copy_we),
    .addr(copy_addr[2]),
    .wdata(copy_wdata),
    .rdata(copy_rdata[2])
  );

  ttr_sram_256x32 u_class_sram3 (
    .clk(gated_clk),
    .ce(copy_ce[3]),
    .we(copy_we),
    .addr(copy_addr[3]),
    .wdata(copy_wdata),
    .rdata(copy_rdata[3])
  );

  // Read data is only defined in the cycle after the read, so the port is
  // forced to zero outside the done cycle.
  assign tbl_rdata = tbl_done ? copy_rdata : 128'd0;

  // entry compare
  logic [25:0] entry;
  logic [COPIES-1:0] low_known;
  logic [COPIES-1:0] low_key;
  logic [WALK_DEPTH-1:0] option_known;
  logic [WALK_DEPTH-1:0] option_key;

  // stage visible in cycle 15
  logic [31:0] handle_c15;
  logic [15:0] length_c15;
  logic [7:0] port_c15;
  logic [1:0] kind_c15;
  logic [2:0] cause_c15;
  logic [127:0] src_addr_c15;
  logic [23:0] vni_c15;
  logic [2:0] vtep_index_c15;
  logic lookup_c15;
  logic [WALK_DEPTH-1:0] opt_valid_c15;
  logic [WALK_DEPTH-1:0] critical_c15;
  logic [WALK_DEPTH-1:0] has_data_c15;
  logic [WALK_DEPTH-1:0][31:0] opt_data_c15;
  logic [COPIES-1:0] low_known_c15;
  logic [COPIES-1:0] low_key_c15;

  always_comb begin
    for (int i = 0; i < COPIES; i++) begin
      entry = 26'(copy_rdata[i]);
      low_known[i] = lookup_c14 & opt_valid_c14[i] & entry[24]
                   & (entry[23:0] == {opt_type_c14[i], opt_class_c14[i]});
      low_key[i] = entry[25];
    end
  end

  logic [WALK_DEPTH-1:0] critical_type;

  for (genvar i = 0; i < WALK_DEPTH; i++) begin : g_critical
    assign critical_type[i] = opt_type_c14[i][7];
  end

  always_ff @(posedge gated_clk) begin
    handle_c15 <= handle_c14;
    length_c15 <= length_c14;
    port_c15 <= port_c14;
    kind_c15 <= kind_c14;
    cause_c15 <= cause_c14;
    src_addr_c15 <= src_addr_c14;
    vni_c15 <= vni_c14;
    vtep_index_c15 <= vtep_index_c14;
    lookup_c15 <= lookup_c14;
    opt_valid_c15 <= opt_valid_c14;
    critical_c15 <= critical_type;
    has_data_c15 <= has_data_c14;
    opt_data_c15 <= opt_data_c14;
    low_known_c15 <= low_known;
    low_key_c15 <= low_key;
  end

  // late options, read and compared one cycle after the early ones
  if (WALK_DEPTH > COPIES) begin : g_late
    logic [LATE_OPTIONS-1:0][15:0] class_c15;
    logic [LATE_OPTIONS-1:0][7:0] type_c15;
    logic [25:0] late_entry;
    logic [LATE_OPTIONS-1:0] late_known;
    logic [LATE_OPTIONS-1:0] late_key;

    always_ff @(posedge gated_clk) begin
      class_c15 <= opt_class_c14[WALK_DEPTH-1:COPIES];
      type_c15 <= opt_type_c14[WALK_DEPTH-1:COPIES];
    end

    always_comb begin
      for (int i = 0; i < LATE_OPTIONS; i++) begin
        late_entry = 26'(copy_rdata[i]);
        late_known[i] = lookup_c15 & opt_valid_c15[COPIES + i] & late_entry[24]
                      & (late_entry[23:0] == {type_c15[i], class_c15[i]});
        late_key[i] = late_entry[25];
      end
    end

    assign option_known = {late_known, low_known_c15};
    assign option_key = {late_key, low_key_c15};
  end else begin : g_early_only
    assign option_known = low_known_c15;
    assign option_key = low_key_c15;
  end

  // stage visible in cycle 16
  logic [31:0] handle_c16;
  logic [15:0] length_c16;
  logic [7:0] port_c16;
  logic [1:0] kind_c16;
  logic [2:0] cause_c16;
  logic [127:0] src_addr_c16;
  logic [23:0] vni_c16;
  logic [2:0] vtep_index_c16;
  logic lookup_c16;
  logic [WALK_DEPTH-1:0] opt_valid_c16;
  logic [WALK_DEPTH-1:0] critical_c16;
  logic [WALK_DEPTH-1:0] has_data_c16;
  logic [WALK_DEPTH-1:0][31:0] opt_data_c16;
  logic [WALK_DEPTH-1:0] known_c16;
  logic [WALK_DEPTH-1:0] key_c16;

  always_ff @(posedge gated_clk) begin
    handle_c16 <= handle_c15;
    length_c16 <= length_c15;
    port_c16 <= port_c15;
    kind_c16 <= kind_c15;
    cause_c16 <= cause_c15;
    src_addr_c16 <= src_addr_c15;
    vni_c16 <= vni_c15;
    vtep_index_c16 <= vtep_index_c15;
    lookup_c16 <= lookup_c15;
    opt_valid_c16 <= opt_valid_c15;
    critical_c16 <= critical_c15;
    has_data_c16 <= has_data_c15;
    opt_data_c16 <= opt_data_c15;
    known_c16 <= option_known;
    key_c16 <= option_key;
  end

  // critical check and key option
  logic unknown_critical;
  logic [WALK_DEPTH-1:0] key_options;
  logic [WALK_DEPTH-1:0] first_key_option;

  assign unknown_critical = lookup_c16 & |(opt_valid_c16 & critical_c16 & ~known_c16);
  assign key_options = known_c16 & key_c16;
  assign first_key_option = key_options & (~key_options + 1'b1);

  assign out_valid = valid_c16;
  assign out_valid_ahead = valid_c15;
  assign out_handle = handle_c16;
  assign out_length = length_c16;
  assign out_port = port_c16;
  assign out_kind = unknown_critical ? KIND_EXCEPTION : kind_c16;
  assign out_cause = unknown_critical ? CAUSE_CRITICAL : cause_c16;
  assign out_src_addr = src_addr_c16;
  assign out_vni = vni_c16;
  assign out_vtep_index = vtep_index_c16;
  assign out_metadata_select = first_key_option & has_data_c16;
  assign out_opt_data = opt_data_c16;

  // copy conflicts
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int i = 0; i < COPIES; i++) begin
        assert (!(low_read[i] && high_read[i]));
        assert (!((low_read[i] || high_read[i]) && (access || sweep_q)));
      end
    end
  end

endmodule
