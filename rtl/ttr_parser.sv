// Outer header parser in two stages. The first stage finds the VLAN tags,
// lines up the IP header and works out the UDP offset and every length check
// that depends on it. The second stage reads the UDP port and the Geneve base
// header, checks the IP header, matches the VTEP table and hands the bytes
// from the first Geneve option word on to the shifter.
module ttr_parser (
  input  logic core_clk,
  input  logic gated_clk,
  input  logic core_rst,

  input  logic in_valid,
  input  logic [1023:96] in_data,
  input  logic [31:0] in_handle,
  input  logic [15:0] in_length,
  input  logic [7:0] in_port,
  input  logic in_frame,

  input  logic [15:0] udp_port,
  input  logic [7:0] vtep_valid,
  input  logic [7:0] vtep_ipv6,
  input  logic [1023:0] vtep_addr,

  output logic valid_ahead,
  output logic out_valid,
  output logic [31:0] out_handle,
  output logic [15:0] out_length,
  output logic [7:0] out_port,
  output logic [1:0] out_kind,
  output logic [2:0] out_cause,
  output logic [127:0] out_src_addr,
  output logic [23:0] out_vni,
  output logic [2:0] out_vtep_index,
  output logic [4:0] out_opt_words,
  output logic [3:0] out_shift,
  output logic [19:0][31:0] out_tail
);

  import ttr_pkg::*;

  function automatic logic is_vlan(input logic [15:0] ethertype);
    return (ethertype == 16'h8100) | (ethertype == 16'h88A8);
  endfunction

  // stage A: layout

  // byte 15, the second byte of an untagged IP header, has no reader
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:12][7:0] bytes;
  /* verilator lint_on UNUSEDSIGNAL */
  logic vlan_first;
  logic vlan_second;
  logic [2:0] tag_sel;
  logic [2:0] ipv4_t;
  logic [2:0] ipv6_t;
  logic [2:0][4:0] l4_word_t;
  logic [2:0] short_ip_t;
  logic [2:0] short_udp_t;
  logic [2:0] short_geneve_t;
  logic [2:0][7:0] ip_first_t;
  logic [2:0][39:6][7:0] ip_rest_t;
  logic below_128;
  logic [4:0] end_word;

  assign bytes = in_data;

  // length below 4*m + 2 bytes; every threshold here has that form
  function automatic logic below(input logic [15:0] length, input logic [4:0] m);
    return (length[15:7] == '0) & (length[6:0] < {m, 2'b10});
  endfunction

  assign vlan_first = is_vlan({bytes[12], bytes[13]});
  assign vlan_second = is_vlan({bytes[16], bytes[17]});
  assign tag_sel[0] = ~vlan_first;
  assign tag_sel[1] = vlan_first & ~vlan_second;
  assign tag_sel[2] = vlan_first & vlan_second;

  // one candidate per tag count, l3 = 14 + 4t
  // Offsets are kept in 4-byte words from byte 2, so l4 = 4*l4_word + 2.
  for (genvar t = 0; t < 3; t++) begin : g_tag
    logic [15:0] ethertype;
    logic [3:0] ihl;

    assign ethertype = {bytes[12 + 4*t], bytes[13 + 4*t]};
    assign ihl = bytes[14 + 4*t][3:0];
    assign ipv4_t[t] = ethertype == 16'h0800;
    assign ipv6_t[t] = ethertype == 16'h86DD;
    assign l4_word_t[t] = ipv4_t[t] ? 5'd3 + 5'(t) + {1'b0, ihl} : 5'd13 + 5'(t);
    assign short_ip_t[t] = below(in_length, 5'd3 + 5'(t))
                         | (ipv4_t[t] & below(in_length, 5'd8 + 5'(t)))
                         | (ipv4_t[t] & (ihl >= 4'd5) & below(in_length, l4_word_t[t]))
                         | (ipv6_t[t] & below(in_length, 5'd13 + 5'(t)));
    assign short_udp_t[t] = below(in_length, l4_word_t[t] + 5'd2);
    assign short_geneve_t[t] = below(in_length, l4_word_t[t] + 5'd4);
    assign ip_first_t[t] = bytes[14 + 4*t];
    assign ip_rest_t[t] = bytes[14 + 4*t + 39 : 14 + 4*t + 6];
  end

  // Geneve bytes that fit below byte 128, in words from g
  assign below_128 = in_length[15:7] == '0;

  always_comb begin
    if (~below_128) begin
      end_word = 5'd29;
    end else if (in_length[6:0] < 7'd10) begin
      end_word = '0;
    end else begin
      end_word = 5'((in_length[6:0] - 7'd10) >> 2);
    end
  end

  logic valid_a;
  logic ipv4_a;
  logic ipv6_a;
  logic [4:0] l4_word_a;
  logic short_ip_a;
  logic short_udp_a;
  logic short_geneve_a;
  logic [4:0] end_word_a;
  logic [7:0] ip_first_a;
  logic [39:6][7:0] ip_rest_a;
  logic [127:16][7:0] raw_a;
  logic [31:0] handle_a;
  logic [15:0] length_a;
  logic [7:0] port_a;
  logic frame_a;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      valid_a <= 1'b0;
    end else begin
      valid_a <= in_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    ipv4_a <= |(tag_sel & ipv4_t);
    ipv6_a <= |(tag_sel & ipv6_t);
    l4_word_a <= '0;
    short_ip_a <= 1'b0;
    short_udp_a <= 1'b0;
    short_geneve_a <= 1'b0;
    ip_first_a <= '0;
    ip_rest_a <= '0;
    for (int t = 0; t < 3; t++) begin
      if (tag_sel[t]) begin
        l4_word_a <= l4_word_t[t];
        short_ip_a <= short_ip_t[t];
        short_udp_a <= short_udp_t[t];
        short_geneve_a <= short_geneve_t[t];
        ip_first_a <= ip_first_t[t];
        ip_rest_a <= ip_rest_t[t];
      end
    end
    end_word_a <= end_word;
    raw_a <= bytes[127:16];
    handle_a <= in_handle;
    length_a <= in_length;
    port_a <= in_port;
    frame_a <= in_frame;
  end

  // stage B: decode

  logic [31:3][31:0] words;
  logic [29:1][31:0] words_from_geneve;
  logic [28:0][31:0] words_from_vni;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] udp_word;
  logic [31:0] geneve_word;
  logic [31:0] vni_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0] version;
  logic [3:0] ihl;
  logic [7:0] protocol;
  logic ipv4_bad;
  logic ipv6_bad;
  logic udp;
  logic tunnel;
  logic [15:0] dest_port;
  logic [7:0] geneve_first;
  logic [31:0] src4;
  logic [31:0] dst4;
  logic [127:0] src6;
  logic [127:0] dst6;
  logic [7:0] vtep_match;
  logic [2:0] vtep_index;
  logic [6:0] option_room;

  // big-endian words from byte 2 + 4m
  for (genvar m = 3; m < 32; m++) begin : g_word
    for (genvar b = 0; b < 4; b++) begin : g_byte
      if (2 + 4*m + b >= 16 && 2 + 4*m + b < 128) begin : g_held
        assign words[m][31 - 8*b -: 8] = raw_a[2 + 4*m + b];
      end else begin : g_outside
        assign words[m][31 - 8*b -: 8] = '0;
      end
    end
  end

  // re-indexed views, so the selects below use l4_word without an adder
  assign words_from_geneve = words;
  assign words_from_vni = words;

  // Icarus takes no part select after a variable index, so the word is
  // selected first.
  assign udp_word = words[l4_word_a];
  assign geneve_word = words_from_geneve[l4_word_a];
  assign vni_word = words_from_vni[l4_word_a];

  assign dest_port = udp_word[15:0];
  assign geneve_first = geneve_word[31:24];

  // IP header checks
  assign version = ip_first_a[7:4];
  assign ihl = ip_first_a[3:0];
  assign protocol = ipv4_a ? ip_rest_a[9] : ip_rest_a[6];

  assign ipv4_bad = (version != 4'd4)
                  | (ihl < 4'd5)
                  | ip_rest_a[6][5]
                  | ({ip_rest_a[6][4:0], ip_rest_a[7]} != '0);

  always_comb begin
    case (ip_rest_a[6])
      8'd0, 8'd43, 8'd44, 8'd51, 8'd60, 8'd135, 8'd139, 8'd140, 8'd253, 8'd254: ipv6_bad = 1'b1;
      default: ipv6_bad = version != 4'd6;
    endcase
  end

  assign udp = (ipv4_a | ipv6_a) & (protocol == 8'd17);
  assign tunnel = udp & (dest_port == udp_port);

  // addresses, first wire byte most significant
  assign src4 = {ip_rest_a[12], ip_rest_a[13], ip_rest_a[14], ip_rest_a[15]};
  assign dst4 = {ip_rest_a[16], ip_rest_a[17], ip_rest_a[18], ip_rest_a[19]};

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      src6[127 - 8*j -: 8] = ip_rest_a[8 + j];
      dst6[127 - 8*j -: 8] = ip_rest_a[24 + j];
    end
  end

  // VTEP match, lowest entry wins
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (ipv6_a) begin
        vtep_match[i] = vtep_valid[i] & vtep_ipv6[i] & (vtep_addr[128*i +: 128] == dst6);
      end else begin
        vtep_match[i] = vtep_valid[i] & ~vtep_ipv6[i] & (vtep_addr[128*i +: 32] == dst4);
      end
    end
    vtep_index = '0;
    for (int i = 7; i >= 0; i--) begin
      if (vtep_match[i]) begin
        vtep_index = 3'(i);
      end
    end
  end

  // Options must end by byte 128 and by the packet length. With
  // g = 4*l4_word + 10 that leaves end_word - l4_word words from g, and the
  // options start two words in.
  assign option_room = {2'b0, end_word_a} - {2'b0, l4_word_a} - 7'd2;

  logic valid_b;
  logic frame_b;
  logic short_b;
  logic ip_bad_b;
  logic non_tunnel_b;
  logic version_b;
  logic vtep_hit_b;
  logic options_b;
  logic [2:0] vtep_index_b;
  logic [4:0] opt_words_b;
  logic [3:0] shift_b;
  logic [127:0] src_addr_b;
  logic [23:0] vni_b;
  logic [19:0][31:0] tail_b;
  logic [31:0] handle_b;
  logic [15:0] length_b;
  logic [7:0] port_b;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      valid_b <= 1'b0;
    end else begin
      valid_b <= valid_a;
    end
  end

  always_ff @(posedge gated_clk) begin
    frame_b <= frame_a;
    short_b <= short_ip_a | (udp & short_udp_a) | (tunnel & short_geneve_a);
    ip_bad_b <= (ipv4_a & ipv4_bad) | (ipv6_a & ipv6_bad);
    non_tunnel_b <= ~tunnel;
    version_b <= geneve_first[7:6] != 2'd0;
    vtep_hit_b <= |vtep_match;
    vtep_index_b <= vtep_index;
    options_b <= option_room[6] | ({1'b0, geneve_first[5:0]} > option_room);
    opt_words_b <= geneve_first[4:0];
    shift_b <= l4_word_a[3:0] + 4'd8;
    src_addr_b <= ipv6_a ? src6 : {96'd0, src4};
    vni_b <= vni_word[31:8];
    tail_b <= words[31:12];
    handle_b <= handle_a;
    length_b <= length_a;
    port_b <= port_a;
  end

  // outcome so far, by priority
  always_comb begin
    out_kind = KIND_EXCEPTION;
    if (frame_b) begin
      out_cause = CAUSE_FRAME;
    end else if (short_b) begin
      out_cause = CAUSE_TRUNC;
    end else if (ip_bad_b) begin
      out_cause = CAUSE_IPHDR;
    end else if (non_tunnel_b) begin
      out_kind = KIND_NON_TUNNEL;
      out_cause = CAUSE_NONE;
    end else if (version_b) begin
      out_cause = CAUSE_VERSION;
    end else if (~vtep_hit_b) begin
      out_cause = CAUSE_VTEP;
    end else if (options_b) begin
      out_cause = CAUSE_OPTIONS;
    end else begin
      out_kind = KIND_MISS;
      out_cause = CAUSE_NONE;
    end
  end

  assign valid_ahead = valid_a;
  assign out_valid = valid_b;
  assign out_handle = handle_b;
  assign out_length = length_b;
  assign out_port = port_b;
  assign out_src_addr = src_addr_b;
  assign out_vni = vni_b;
  assign out_vtep_index = vtep_index_b;
  assign out_opt_words = opt_words_b;
  assign out_shift = shift_b;
  assign out_tail = tail_b;

endmodule
