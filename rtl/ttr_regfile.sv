// Core register file: CONFIG, the VTEP table and the 64-bit counters.
// Everything here runs on one gated clock, opened a cycle ahead by a pending
// register access or by a counter event, which is registered once on the
// free clock for that reason. Every low-word read loads the one shared
// high-word capture register.
module ttr_regfile (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  output logic gated_clk,

  input  logic access_active,
  input  logic reg_write,
  input  logic reg_read,
  input  logic [11:2] reg_address,
  input  logic [31:0] reg_wdata,
  output logic reg_mapped,
  output logic [31:0] reg_rdata,

  input  logic cnt_desc,
  input  logic [1:0] cnt_kind,
  input  logic [2:0] cnt_cause,
  input  logic cnt_dual_hit,
  input  logic drop_beat,

  output logic [15:0] udp_port,
  output logic [7:0] vtep_valid,
  output logic [7:0] vtep_ipv6,
  output logic [1023:0] vtep_addr
);

  import ttr_pkg::*;

  localparam int COUNTERS = 14;
  localparam int CNT_PACKETS = 0;
  localparam int CNT_KIND_BASE = 1;
  localparam int CNT_DUAL_HIT = 5;
  localparam int CNT_DROPPED = 6;
  localparam int CNT_CAUSE_BASE = 6;

  localparam logic [11:2] ADDR_CONFIG = 10'h010;
  localparam logic [15:0] DEFAULT_PORT = 16'd6081;

  // counter events
  logic [COUNTERS-1:0] events;
  logic [COUNTERS-1:0] increment;

  always_comb begin
    events = '0;
    events[CNT_PACKETS] = cnt_desc;
    events[CNT_KIND_BASE + int'(cnt_kind)] = cnt_desc;
    events[CNT_DUAL_HIT] = cnt_desc & cnt_dual_hit;
    events[CNT_DROPPED] = drop_beat;
    if (cnt_cause != CAUSE_NONE) begin
      events[CNT_CAUSE_BASE + int'(cnt_cause)] = cnt_desc;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      increment <= '0;
    end else begin
      increment <= events;
    end
  end

  ttr_clock_gate u_clock_gate (
    .clk(clk),
    .rst(rst),
    .enable_next(access_active | cnt_desc | drop_beat),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // address decode
  logic select_config;
  logic select_vtep;
  logic select_counter;
  logic [2:0] vtep_entry;
  logic [2:0] vtep_word;
  logic [4:0] counter_number;
  logic counter_high;

  assign vtep_entry = reg_address[7:5];
  assign vtep_word = reg_address[4:2];
  assign counter_number = reg_address[7:3];
  assign counter_high = reg_address[2];

  assign select_config = reg_address == ADDR_CONFIG;
  assign select_vtep = (reg_address[11:8] == 4'h1) & (vtep_word <= 3'd4);
  assign select_counter = (reg_address[11:8] == 4'h2) & (counter_number < 5'(COUNTERS));
  assign reg_mapped = select_config | select_vtep | select_counter;

  // configuration and VTEP table
  logic [15:0] port;
  logic [1023:0] address;
  logic [7:0] valid;
  logic [7:0] ipv6;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      port <= DEFAULT_PORT;
      address <= '0;
      valid <= '0;
      ipv6 <= '0;
    end else if (reg_write) begin
      if (select_config) begin
        port <= reg_wdata[15:0];
      end
      if (select_vtep) begin
        if (vtep_word == 3'd4) begin
          valid[vtep_entry] <= reg_wdata[0];
          ipv6[vtep_entry] <= reg_wdata[1];
        end else begin
          for (int entry = 0; entry < 8; entry++) begin
            for (int word = 0; word < 4; word++) begin
              if (vtep_entry == 3'(entry) && vtep_word == 3'(word)) begin
                address[128*entry + 32*word +: 32] <= reg_wdata;
              end
            end
          end
        end
      end
    end
  end

  assign udp_port = port;
  assign vtep_valid = valid;
  assign vtep_ipv6 = ipv6;
  assign vtep_addr = address;

  // counters
  logic [COUNTERS-1:0][63:0] count;
  logic [31:0] high_capture;
  logic capture_low;
  logic [COUNTERS-1:0][31:0] count_high;
  logic [COUNTERS-1:0][31:0] count_low;
  for (genvar n = 0; n < COUNTERS; n++) begin : g_split
    assign count_high[n] = count[n][63:32];
    assign count_low[n] = count[n][31:0];
  end

  assign capture_low = reg_read & select_counter & ~counter_high;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      count <= '0;
      high_capture <= '0;
    end else begin
      for (int n = 0; n < COUNTERS; n++) begin
        if (increment[n]) begin
          count[n] <= count[n] + 64'd1;
        end
      end
      if (capture_low) begin
        high_capture <= count_high[counter_number[3:0]];
      end
    end
  end

  // read data, zero outside the decoded registers
  always_comb begin
    reg_rdata = '0;
    if (select_config) begin
      reg_rdata = {16'b0, port};
    end
    if (select_vtep) begin
      if (vtep_word == 3'd4) begin
        reg_rdata = {30'b0, ipv6[vtep_entry], valid[vtep_entry]};
      end else begin
        reg_rdata = address[128*vtep_entry + 32*vtep_word +: 32];
      end
    end
    if (select_counter) begin
      reg_rdata = counter_high ? high_capture : count_low[counter_number[3:0]];
    end
  end

endmodule
