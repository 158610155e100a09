// Tunnel table, a two-way hash table in eight 256x128 macros. A lookup reads
// the bank that hash bit 8 selects in each way, both halves, at the edge that
// ends cycle 19. Each half is compared with its part of the key next to its
// macros, and only a match bit per half and the 64-bit result words travel on.
// Table operations take any cycle in which no lookup reads.
module ttr_tunnel_table
  import ttr_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  output logic gated_clk,

  input  logic in_valid,
  input  logic in_valid_ahead,
  input  logic [31:0] in_handle,
  input  logic [15:0] in_length,
  input  logic [7:0] in_port,
  input  logic [1:0] in_kind,
  input  logic [2:0] in_cause,
  input  logic [191:0] in_key,
  input  logic [8:0] in_hash0,
  input  logic [8:0] in_hash1,

  output logic out_valid,
  output logic [31:0] out_handle,
  output logic [15:0] out_length,
  output logic [7:0] out_port,
  output logic [1:0] out_kind,
  output logic [2:0] out_cause,
  output logic [23:0] out_vni,
  output logic [2:0] out_vtep_index,
  output logic out_way,
  output logic out_dual_hit,
  output logic [63:0] out_result,

  input  logic tbl_req,
  input  logic [1:0] tbl_op,
  input  logic [1:0] tbl_table,
  input  logic [8:0] tbl_index,
  input  logic [255:0] tbl_wdata,
  output logic tbl_done,
  output logic [255:0] tbl_rdata,

  input  logic sweep_active,
  input  logic [7:0] sweep_row
);

  // valid chain
  logic valid_c20;
  logic valid_c21;
  logic valid_c22;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_c20 <= 1'b0;
      valid_c21 <= 1'b0;
      valid_c22 <= 1'b0;
    end else begin
      valid_c20 <= in_valid;
      valid_c21 <= valid_c20;
      valid_c22 <= valid_c21;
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

  // Section clock gate, shared with the result stage. The valid_c21 term
  // opens it for the result register.
  ttr_clock_gate u_clock_gate (
    .clk(clk),
    .rst(rst),
    .enable_next(in_valid_ahead | in_valid | valid_c20 | valid_c21 | tbl_req | sweep_active),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // table operation in a cycle without a lookup read
  logic lookup_read;
  logic accept;
  logic pending;
  logic access;
  logic access_way;
  logic access_bank;
  logic access_write;

  assign lookup_read = in_valid & (in_kind == KIND_MISS);
  assign accept = tbl_req & (tbl_table != TABLE_CLASS) & ~pending & ~tbl_done;
  assign access = pending & ~lookup_read;
  assign access_way = tbl_table == TABLE_WAY1;
  assign access_bank = tbl_index[8];
  assign access_write = access & (tbl_op == OP_WRITE);

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      tbl_done <= 1'b0;
    end else begin
      pending <= accept | (pending & ~access);
      tbl_done <= access;
    end
  end

  // macro ports, indexed [way][bank]
  logic [1:0][1:0] macro_ce;
  logic macro_we;
  logic [1:0][7:0] way_addr;
  logic [127:0] low_wdata;
  logic [127:0] high_wdata;
  logic [1:0][1:0][127:0] low_rdata;
  logic [1:0][1:0][127:0] high_rdata;
  logic [1:0][8:0] hash;

  assign hash[0] = in_hash0;
  assign hash[1] = in_hash1;
  assign macro_we = sweep_q | access_write;
  assign low_wdata = sweep_q ? 128'd0 : tbl_wdata[127:0];
  assign high_wdata = sweep_q ? 128'd0 : tbl_wdata[255:128];

  for (genvar way = 0; way < 2; way++) begin : g_port
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      assign macro_ce[way][bank] = sweep_q
                                 | (access & (access_way == 1'(way)) & (access_bank == 1'(bank)))
                                 | (lookup_read & (hash[way][8] == 1'(bank)));
    end

    assign way_addr[way] = sweep_q ? sweep_row_q : access ? tbl_index[7:0] : hash[way][7:0];
  end

  ttr_sram_256x128 u_way0_bank0_low (
    .clk(gated_clk),
    .ce(macro_ce[0][0]),
    .we(macro_we),
    .addr(way_addr[0]),
    .wdata(low_wdata),
    .rdata(low_rdata[0][0])
  );

  ttr_sram_256x128 u_way0_bank0_high (
    .clk(gated_clk),
    .ce(macro_ce[0][0]),
    .we(macro_we),
    .addr(way_addr[0]),
    .wdata(high_wdata),
    .rdata(high_rdata[0][0])
  );

  ttr_sram_256x128 u_way0_bank1_low (
    .clk(gated_clk),
    .ce(macro_ce[0][1]),
    .we(macro_we),
    .addr(way_addr[0]),
    .wdata(low_wdata),
    .rdata(low_rdata[0][1])
  );

  ttr_sram_256x128 u_way0_bank1_high (
    .clk(gated_clk),
    .ce(macro_ce[0][1]),
    .we(macro_we),
    .addr(way_addr[0]),
    .wdata(high_wdata),
    .rdata(high_rdata[0][1])
  );

  ttr_sram_256x128 u_way1_bank0_low (
    .clk(gated_clk),
    .ce(macro_ce[1][0]),
    .we(macro_we),
    .addr(way_addr[1]),
    .wdata(low_wdata),
    .rdata(low_rdata[1][0])
  );

  ttr_sram_256x128 u_way1_bank0_high (
    .clk(gated_clk),
    .ce(macro_ce[1][0]),
    .we(macro_we),
    .addr(way_addr[1]),
    .wdata(high_wdata),
    .rdata(high_rdata[1][0])
  );

  ttr_sram_256x128 u_way1_bank1_low (
    .clk(gated_clk),
    .ce(macro_ce[1][1]),
    .we(macro_we),
    .addr(way_addr[1]),
    .wdata(low_wdata),
    .rdata(low_rdata[1][1])
  );

  ttr_sram_256x128 u_way1_bank1_high (
    .clk(gated_clk),
    .ce(macro_ce[1][1]),
    .we(macro_we),
    .addr(way_addr[1]),
    .wdata(high_wdata),
    .rdata(high_rdata[1][1])
  );

  // Read data is only defined in the cycle after the read, so the port is
  // forced to zero outside the done cycle. tbl_table and tbl_index are still
  // held in that cycle.
  logic [127:0] entry_low;
  logic [127:0] entry_high;

  always_comb begin
    case ({access_way, access_bank})
      2'b00: entry_low = low_rdata[0][0];
      2'b01: entry_low = low_rdata[0][1];
      2'b10: entry_low = low_rdata[1][0];
      default: entry_low = low_rdata[1][1];
    endcase
    case ({access_way, access_bank})
      2'b00: entry_high = high_rdata[0][0];
      2'b01: entry_high = high_rdata[0][1];
      2'b10: entry_high = high_rdata[1][0];
      default: entry_high = high_rdata[1][1];
    endcase
  end

  assign tbl_rdata = tbl_done ? {entry_high, entry_low} : 256'd0;

  // stage visible in cycle 20
  logic [31:0] handle_c20;
  logic [15:0] length_c20;
  logic [7:0] port_c20;
  logic [1:0] kind_c20;
  logic [2:0] cause_c20;
  logic lookup_c20;
  logic [191:0] key_c20;
  logic [1:0] bank_c20;

  always_ff @(posedge gated_clk) begin
    handle_c20 <= in_handle;
    length_c20 <= in_length;
    port_c20 <= in_port;
    kind_c20 <= in_kind;
    cause_c20 <= in_cause;
    lookup_c20 <= in_kind == KIND_MISS;
    key_c20 <= in_key;
    bank_c20 <= {in_hash1[8], in_hash0[8]};
  end

  // steer and compare each half
  logic [1:0] low_match;
  logic [1:0] high_match;
  logic [1:0][63:0] result_word;
  logic [1:0][127:0] steered_low;
  logic [1:0][127:0] steered_high;

  for (genvar way = 0; way < 2; way++) begin : g_compare
    assign steered_low[way] = bank_c20[way] ? low_rdata[way][1] : low_rdata[way][0];
    assign steered_high[way] = bank_c20[way] ? high_rdata[way][1] : high_rdata[way][0];
    assign low_match[way] = lookup_c20 & (steered_low[way] == key_c20[127:0]);
    assign high_match[way] = lookup_c20 & (steered_high[way][63:0] == key_c20[191:128]);
    assign result_word[way] = steered_high[way][127:64];
  end

  // stage visible in cycle 21
  logic [31:0] handle_c21;
  logic [15:0] length_c21;
  logic [7:0] port_c21;
  logic [1:0] kind_c21;
  logic [2:0] cause_c21;
  logic lookup_c21;
  logic [23:0] vni_c21;
  logic [2:0] vtep_index_c21;
  logic [1:0] low_match_c21;
  logic [1:0] high_match_c21;
  logic [1:0][63:0] result_word_c21;

  always_ff @(posedge gated_clk) begin
    handle_c21 <= handle_c20;
    length_c21 <= length_c20;
    port_c21 <= port_c20;
    kind_c21 <= kind_c20;
    cause_c21 <= cause_c20;
    lookup_c21 <= lookup_c20;
    vni_c21 <= key_c20[151:128];
    vtep_index_c21 <= key_c20[154:152];
    low_match_c21 <= low_match;
    high_match_c21 <= high_match;
    result_word_c21 <= result_word;
  end

  // pick the hit, way 0 first
  logic [1:0] way_hit;
  logic [1:0] lookup_kind;

  assign way_hit = low_match_c21 & high_match_c21;
  assign lookup_kind = (way_hit != 2'b00) ? KIND_HIT : KIND_MISS;

  // stage visible in cycle 22
  logic [31:0] handle_c22;
  logic [15:0] length_c22;
  logic [7:0] port_c22;
  logic [1:0] kind_c22;
  logic [2:0] cause_c22;
  logic [23:0] vni_c22;
  logic [2:0] vtep_index_c22;
  logic way_c22;
  logic dual_hit_c22;
  logic [63:0] result_c22;

  always_ff @(posedge gated_clk) begin
    handle_c22 <= handle_c21;
    length_c22 <= length_c21;
    port_c22 <= port_c21;
    kind_c22 <= lookup_c21 ? lookup_kind : kind_c21;
    cause_c22 <= cause_c21;
    vni_c22 <= vni_c21;
    vtep_index_c22 <= vtep_index_c21;
    way_c22 <= way_hit == 2'b10;
    dual_hit_c22 <= way_hit == 2'b11;
    result_c22 <= way_hit[0] ? result_word_c21[0] : result_word_c21[1];
  end

  assign out_valid = valid_c22;
  assign out_handle = handle_c22;
  assign out_length = length_c22;
  assign out_port = port_c22;
  assign out_kind = kind_c22;
  assign out_cause = cause_c22;
  assign out_vni = vni_c22;
  assign out_vtep_index = vtep_index_c22;
  assign out_way = way_c22;
  assign out_dual_hit = dual_hit_c22;
  assign out_result = result_c22;

  // macro conflicts
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(lookup_read && (access || sweep_q)));
    end
  end

endmodule
