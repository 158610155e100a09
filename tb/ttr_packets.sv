// Packet builders and random numbers for the Rivanna-TTR bench
package ttr_packet_pkg;
  import ttr_model_pkg::*;

  // xorshift64*, so that every run repeats from its seed alone
  class ttr_random;
    local longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'h1;
    endfunction

    function longint unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int bound);
      longint unsigned value = next();
      if (bound <= 1)
        return 0;
      return int'((value >> 16) % longint'(bound));
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [31:0] word();
      longint unsigned value = next();
      return value[63:32];
    endfunction

    function logic [127:0] wide();
      return {word(), word(), word(), word()};
    endfunction

    function logic [511:0] beat();
      logic [511:0] value;
      for (int i = 0; i < 16; i++)
        value[32*i +: 32] = word();
      return value;
    endfunction
  endclass

  class geneve_option;
    logic [15:0] option_class;
    logic [7:0] option_type;
    int words;
    logic [2:0] spare;
    logic [31:0] data [$];

    function new(logic [15:0] option_class, logic [7:0] option_type, int words);
      this.option_class = option_class;
      this.option_type = option_type;
      this.words = words;
      this.spare = 3'b000;
    endfunction

    function int size();
      return 4 + 4 * words;
    endfunction
  endclass

  // Ethernet, up to three tags, IPv4 or IPv6, UDP, Geneve and options. Bytes not written by a
  // header keep the random fill, which stands for payload and for junk past the length.
  class packet_builder;
    ttr_random rng;
    int tags;
    logic [15:0] tag_type [3];
    int ethertype;
    bit ipv6;
    logic [3:0] ip_version;
    int ihl;
    logic [7:0] protocol;
    bit more_fragments;
    bit dont_fragment;
    logic [12:0] fragment_offset;
    logic [127:0] source;
    logic [127:0] destination;
    logic [15:0] udp_port;
    logic [1:0] geneve_version;
    int opt_len;
    logic [23:0] vni;
    geneve_option options [$];

    header_t bytes;
    int l3;
    int l4;
    int g;
    int header_length;

    function new(ttr_random rng);
      this.rng = rng;
      tags = 0;
      foreach (tag_type[i])
        tag_type[i] = rng.chance(50) ? 16'h8100 : 16'h88A8;
      ethertype = -1;
      ipv6 = 0;
      ip_version = 4'd0;
      ihl = 5;
      protocol = 8'd17;
      more_fragments = 0;
      dont_fragment = rng.chance(50);
      fragment_offset = '0;
      source = rng.wide();
      destination = rng.wide();
      udp_port = GENEVE_PORT;
      geneve_version = 2'd0;
      opt_len = -1;
      vni = rng.word();
    endfunction

    function void add_option(geneve_option option);
      options.push_back(option);
    endfunction

    function int options_size();
      int total = 0;
      foreach (options[i])
        total += options[i].size();
      return total;
    endfunction

    local function void put(int index, logic [7:0] value);
      if (index >= 0 && index < 128)
        bytes[8*index +: 8] = value;
    endfunction

    local function void put16(int index, logic [15:0] value);
      put(index, value[15:8]);
      put(index + 1, value[7:0]);
    endfunction

    local function void put32(int index, logic [31:0] value);
      put16(index, value[31:16]);
      put16(index + 2, value[15:0]);
    endfunction

    function void build();
      int offset;
      int words;
      logic [7:0] flags;
      for (int i = 0; i < 32; i++)
        bytes[32*i +: 32] = rng.word();

      // Ethernet and tags
      offset = 12;
      for (int i = 0; i < tags; i++) begin
        put16(offset, tag_type[i]);
        put16(offset + 2, 16'(rng.word()));
        offset += 4;
      end
      if (ethertype >= 0)
        put16(offset, 16'(ethertype));
      else
        put16(offset, ipv6 ? 16'h86DD : 16'h0800);
      l3 = offset + 2;

      // IP
      if (!ipv6) begin
        put(l3, {ip_version == 0 ? 4'd4 : ip_version, 4'(ihl)});
        flags = {1'b0, dont_fragment, more_fragments, fragment_offset[12:8]};
        put(l3 + 6, flags);
        put(l3 + 7, fragment_offset[7:0]);
        put(l3 + 9, protocol);
        put32(l3 + 12, source[31:0]);
        put32(l3 + 16, destination[31:0]);
        l4 = l3 + 4 * ihl;
      end else begin
        put(l3, {ip_version == 0 ? 4'd6 : ip_version, 4'(rng.word())});
        put(l3 + 6, protocol);
        for (int i = 0; i < 4; i++) begin
          put32(l3 + 8 + 4 * i, source[127 - 32*i -: 32]);
          put32(l3 + 24 + 4 * i, destination[127 - 32*i -: 32]);
        end
        l4 = l3 + 40;
      end

      // UDP and Geneve
      put16(l4 + 2, udp_port);
      g = l4 + 8;
      words = opt_len >= 0 ? opt_len : options_size() / 4;
      put(g, {geneve_version, 6'(words)});
      put(g + 1, {2'(rng.word()), 6'b0});
      put16(g + 2, 16'h6558);
      put(g + 4, vni[23:16]);
      put(g + 5, vni[15:8]);
      put(g + 6, vni[7:0]);
      put(g + 7, 8'h00);

      // options
      offset = g + 8;
      foreach (options[i]) begin
        put16(offset, options[i].option_class);
        put(offset + 2, options[i].option_type);
        put(offset + 3, {options[i].spare, 5'(options[i].words)});
        for (int w = 0; w < options[i].words; w++)
          put32(offset + 4 + 4 * w, w < options[i].data.size() ? options[i].data[w] : rng.word());
        offset += options[i].size();
      end
      header_length = offset;
    endfunction
  endclass

  // one stream beat as the driver offers it
  typedef struct {
    logic [511:0] data;
    logic [63:0] user;
    logic last;
    int gap;
  } beat_t;

  function automatic logic [63:0] first_user(logic [31:0] handle, logic [15:0] length, logic [7:0] port,
                                             logic [6:0] spare);
    return {spare, 1'b1, port, length, handle};
  endfunction

  // a second beat carries junk where the first beat has handle, length and port
  function automatic logic [63:0] second_user(ttr_random rng);
    logic [63:0] user = {rng.word(), rng.word()};
    user[56] = 1'b0;
    return user;
  endfunction

  // a tunnel as the tests know it
  class tunnel_flow;
    bit ipv6;
    logic [127:0] source;
    logic [127:0] destination;
    int vtep;
    logic [23:0] vni;
    logic [31:0] metadata;
    int key_option;
    bit empty_key;
    logic [63:0] result;
    int way;

    function key_t key();
      return flow_key(ipv6, source, vtep, vni, metadata);
    endfunction
  endclass

  typedef struct {
    logic [15:0] option_class;
    logic [7:0] option_type;
    bit key;
  } known_option_t;

  // packets for the tests: known options, VTEPs and flows
  class traffic_source;
    ttr_random rng;
    known_option_t known [$];
    bit row_taken [256];
    logic [127:0] vtep_address [8];
    logic [1:0] vtep_control [8];
    logic [15:0] geneve_port;
    logic [15:0] toggle_class;
    logic [7:0] toggle_type;
    beat_t beats [$];

    function new(ttr_random rng);
      this.rng = rng;
      geneve_port = GENEVE_PORT;
      toggle_class = '0;
      toggle_type = '0;
      foreach (vtep_address[i]) begin
        vtep_address[i] = '0;
        vtep_control[i] = '0;
      end
      clear_options();
    endfunction

    // beats for the stream driver
    function void send_bytes(header_t bytes, int length, bit one_beat, int gap);
      beat_t beat;
      beat.data = bytes[511:0];
      beat.user = first_user(rng.word(), 16'(length), 8'(rng.word()), 7'(rng.word()));
      beat.last = one_beat;
      beat.gap = gap;
      beats.push_back(beat);
      if (!one_beat) begin
        beat.data = bytes[1023:512];
        beat.user = second_user(rng);
        beat.last = 1'b1;
        beat.gap = 0;
        beats.push_back(beat);
      end
    endfunction

    function void send_raw_beat(logic [511:0] data, bit first, bit last, int gap);
      beat_t beat;
      beat.data = data;
      beat.user = first ? first_user(rng.word(), 16'(rng.between(65, 1500)), 8'(rng.word()), 7'(rng.word()))
                        : second_user(rng);
      beat.last = last;
      beat.gap = gap;
      beats.push_back(beat);
    endfunction

    function void clear_options();
      known.delete();
      foreach (row_taken[i])
        row_taken[i] = 0;
    endfunction

    function bit pair_known(logic [15:0] option_class, logic [7:0] option_type);
      foreach (known[i])
        if (known[i].option_class == option_class && known[i].option_type == option_type)
          return 1;
      return option_class == toggle_class && option_type == toggle_type;
    endfunction

    function int free_row_class(bit critical, output logic [15:0] option_class, output logic [7:0] option_type);
      int row;
      do begin
        option_class = rng.word();
        option_type = {critical, 7'(rng.word())};
        row = int'(class_row(option_class, option_type));
      end while (row_taken[row]);
      row_taken[row] = 1;
      return row;
    endfunction

    function int pick_key_option();
      int index;
      do
        index = rng.below(known.size());
      while (!known[index].key);
      return index;
    endfunction

    function int pick_plain_option();
      int index;
      do
        index = rng.below(known.size());
      while (known[index].key);
      return index;
    endfunction

    function tunnel_flow new_flow(bit ipv6, int key_mode);
      tunnel_flow flow = new();
      int ipv4_vteps [3] = '{0, 3, 7};
      flow.ipv6 = ipv6;
      flow.vtep = ipv6 ? (rng.chance(50) ? 1 : 5) : ipv4_vteps[rng.below(3)];
      flow.destination = vtep_address[flow.vtep];
      flow.source = ipv6 ? rng.wide() : {96'h0, rng.word()};
      flow.vni = rng.word();
      flow.key_option = -1;
      flow.empty_key = 0;
      flow.metadata = '0;
      if (key_mode == 1) begin
        flow.key_option = pick_key_option();
        flow.metadata = rng.word() | 32'h8000_0000;
      end else if (key_mode == 2) begin
        flow.key_option = pick_key_option();
        flow.empty_key = 1;
      end
      flow.result = {rng.word(), rng.word()};
      flow.way = -1;
      return flow;
    endfunction

    function tunnel_flow copy_flow(tunnel_flow flow);
      tunnel_flow twin = new();
      twin.ipv6 = flow.ipv6;
      twin.source = flow.source;
      twin.destination = flow.destination;
      twin.vtep = flow.vtep;
      twin.vni = flow.vni;
      twin.metadata = flow.metadata;
      twin.key_option = flow.key_option;
      twin.empty_key = flow.empty_key;
      twin.result = flow.result;
      twin.way = -1;
      return twin;
    endfunction

    function geneve_option known_option(int index, int words);
      geneve_option option = new(known[index].option_class, known[index].option_type, words);
      option.spare = 3'(rng.word());
      return option;
    endfunction

    // either a class/type with a free row, or one that folds onto a known row and differs from it
    function geneve_option unknown_option(bit critical, int words);
      geneve_option option;
      logic [15:0] option_class;
      logic [7:0] option_type;
      int target;
      do begin
        option_class = rng.word();
        option_type = {critical, 7'(rng.word())};
        if (known.size() > 0 && rng.chance(40)) begin
          target = int'(class_row(known[rng.below(known.size())].option_class,
                                  known[rng.below(known.size())].option_type));
          option_class[7:0] = 8'(target) ^ option_type ^ option_class[15:8];
        end
      end while (pair_known(option_class, option_type));
      option = new(option_class, option_type, words);
      option.spare = 3'(rng.word());
      return option;
    endfunction

    function bit have_known(bit key);
      foreach (known[i])
        if (known[i].key == key)
          return 1;
      return 0;
    endfunction

    function geneve_option neutral_option(int words);
      if (have_known(1'b0) && rng.chance(50))
        return known_option(pick_plain_option(), words);
      return unknown_option(1'b0, words);
    endfunction

    function geneve_option later_option(int words);
      int pick = rng.below(100);
      if (pick < 35 && have_known(1'b1))
        return known_option(pick_key_option(), words);
      return neutral_option(words);
    endfunction

    // options for a flow: neutral ones before its key option, anything non-critical-unknown after it
    function void fill_options(packet_builder builder, tunnel_flow flow, int count, int budget);
      int key_size;
      int spare;
      int key_position;
      int words;
      geneve_option option;
      key_size = flow.key_option < 0 ? 0 : (flow.empty_key ? 4 : 8);
      if (key_size > 0 && count == 0)
        count = 1;
      while (count > 0 && key_size + 4 * (count - (key_size > 0 ? 1 : 0)) > budget)
        count--;
      if (key_size > budget)
        return;
      spare = budget - key_size - 4 * (count - (key_size > 0 ? 1 : 0));
      key_position = key_size > 0 ? rng.below(count) : -1;
      for (int i = 0; i < count; i++) begin
        words = rng.chance(20) ? rng.below(spare / 4 + 1) : rng.below(3);
        while (4 * words > spare)
          words--;
        spare -= 4 * words;
        if (i == key_position) begin
          option = known_option(flow.key_option, flow.empty_key ? 0 : 1 + words);
          if (!flow.empty_key)
            option.data.push_back(flow.metadata);
        end else if (i < key_position || key_position < 0) begin
          option = neutral_option(words);
        end else begin
          option = later_option(words);
        end
        builder.add_option(option);
      end
    endfunction

    function packet_builder flow_builder(tunnel_flow flow, bit one_beat, int count);
      packet_builder builder = new(rng);
      int l3;
      int g;
      builder.ipv6 = flow.ipv6;
      builder.source = flow.source;
      builder.destination = flow.destination;
      builder.vni = flow.vni;
      builder.udp_port = geneve_port;
      if (one_beat)
        builder.tags = flow.key_option >= 0 && !flow.empty_key ? rng.below(2) : rng.below(3);
      else
        builder.tags = rng.below(3);
      builder.ihl = !flow.ipv6 && !one_beat && rng.chance(20) ? rng.between(6, 10) : 5;
      l3 = 14 + 4 * builder.tags;
      g = (flow.ipv6 ? l3 + 40 : l3 + 4 * builder.ihl) + 8;
      fill_options(builder, flow, count, (one_beat ? 64 : 128) - (g + 8));
      return builder;
    endfunction

    // exceptions and non-tunnel packets made from a flow packet
    function void mutate(packet_builder builder, int kind);
      int victim;
      geneve_option option;
      case (kind)
        0: builder.udp_port = geneve_port + 16'd1;
        1: builder.protocol = rng.chance(50) ? 8'd6 : 8'd1;
        2: builder.ethertype = 16'h0806;
        3: begin
          if (builder.options.size() > 0) begin
            victim = rng.below(builder.options.size());
            option = unknown_option(1'b1, builder.options[victim].words);
            builder.options[victim].option_class = option.option_class;
            builder.options[victim].option_type = option.option_type;
          end else begin
            builder.geneve_version = 2'd1;
          end
        end
        4: builder.destination = rng.wide();
        5: builder.geneve_version = 2'(rng.between(1, 3));
        6: builder.destination = builder.ipv6 ? {96'(rng.wide()), vtep_address[0][31:0]} : vtep_address[2];
        default: builder.destination = builder.ipv6 ? vtep_address[0] : vtep_address[4];
      endcase
    endfunction

    function int frame_length(packet_builder builder, bit one_beat);
      if (one_beat)
        return rng.between(builder.header_length, 64);
      return rng.between(builder.header_length > 65 ? builder.header_length : 65, rng.chance(10) ? 65535 : 1518);
    endfunction

    function packet_builder case_builder(tunnel_flow flow);
      packet_builder builder = flow_builder(flow, 1'b0, 0);
      builder.tags = 0;
      builder.ihl = 5;
      return builder;
    endfunction
  endclass

endpackage
