// Shared types, codes and hash functions
package ttr_pkg;

  localparam int WALK_DEPTH = 4;

  // descriptor kinds
  localparam logic [1:0] KIND_HIT = 2'd0;
  localparam logic [1:0] KIND_MISS = 2'd1;
  localparam logic [1:0] KIND_NON_TUNNEL = 2'd2;
  localparam logic [1:0] KIND_EXCEPTION = 2'd3;

  // exception causes, lowest code wins
  localparam logic [2:0] CAUSE_NONE = 3'd0;
  localparam logic [2:0] CAUSE_FRAME = 3'd1;
  localparam logic [2:0] CAUSE_TRUNC = 3'd2;
  localparam logic [2:0] CAUSE_IPHDR = 3'd3;
  localparam logic [2:0] CAUSE_VERSION = 3'd4;
  localparam logic [2:0] CAUSE_VTEP = 3'd5;
  localparam logic [2:0] CAUSE_OPTIONS = 3'd6;
  localparam logic [2:0] CAUSE_CRITICAL = 3'd7;

  // table selects of TABLE_INDEX[13:12]
  localparam logic [1:0] TABLE_CLASS = 2'd0;
  localparam logic [1:0] TABLE_WAY0 = 2'd1;
  localparam logic [1:0] TABLE_WAY1 = 2'd2;

  // table operations of TABLE_CMD[1:0]
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [1:0] OP_PROBE = 2'd3;

  // walker result, handed from the walker to the class lookup
  typedef struct packed {
    logic [31:0] handle;
    logic [15:0] length;
    logic [7:0] port;
    logic [1:0] kind;
    logic [2:0] cause;
    logic [127:0] src_addr;
    logic [23:0] vni;
    logic [2:0] vtep_index;
    logic [WALK_DEPTH-1:0] opt_valid;
    logic [WALK_DEPTH-1:0][15:0] opt_class;
    logic [WALK_DEPTH-1:0][7:0] opt_type;
    logic [WALK_DEPTH-1:0] opt_has_data;
    logic [WALK_DEPTH-1:0][31:0] opt_data;
  } walk_t;

  function automatic logic [8:0] rotl9(input logic [8:0] value, input int places);
    return (value << places) | (value >> (9 - places));
  endfunction

  // way 0 hash: XOR of the 9-bit chunks
  function automatic logic [8:0] hash0(input logic [191:0] key);
    logic [197:0] padded;
    logic [8:0] sum;
    padded = {6'b0, key};
    sum = '0;
    for (int k = 0; k < 22; k++) begin
      sum = sum ^ padded[9*k +: 9];
    end
    return sum;
  endfunction

  // way 1 hash: each chunk rotated by (k mod 8) + 1 first
  function automatic logic [8:0] hash1(input logic [191:0] key);
    logic [197:0] padded;
    logic [8:0] sum;
    padded = {6'b0, key};
    sum = '0;
    for (int k = 0; k < 22; k++) begin
      sum = sum ^ rotl9(padded[9*k +: 9], (k % 8) + 1);
    end
    return sum;
  endfunction

  function automatic logic [7:0] class_index(input logic [15:0] option_class, input logic [7:0] option_type);
    return option_class[15:8] ^ option_class[7:0] ^ option_type;
  endfunction

endpackage
