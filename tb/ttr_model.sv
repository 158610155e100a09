// Rivanna-TTR reference model: expected descriptors, registers, tables and counters
package ttr_model_pkg;

  // design figures
  localparam int WALK_DEPTH = 4;
  localparam int QUEUE_DEPTH = 16;
  localparam int SWEEP_CYCLES = 256;
  localparam int LATENCY_TWO_BEAT = 20;
  localparam int LATENCY_ONE_BEAT = 21;
  localparam int LATENCY_LIMIT = 26;
  localparam logic [31:0] ID_VALUE = 32'h5454_5201;
  localparam logic [15:0] GENEVE_PORT = 16'd6081;

  // descriptor kinds
  localparam logic [1:0] KIND_HIT = 2'd0;
  localparam logic [1:0] KIND_MISS = 2'd1;
  localparam logic [1:0] KIND_NON_TUNNEL = 2'd2;
  localparam logic [1:0] KIND_EXCEPTION = 2'd3;

  // exception causes
  localparam logic [2:0] CAUSE_NONE = 3'd0;
  localparam logic [2:0] CAUSE_FRAME = 3'd1;
  localparam logic [2:0] CAUSE_TRUNC = 3'd2;
  localparam logic [2:0] CAUSE_IPHDR = 3'd3;
  localparam logic [2:0] CAUSE_VERSION = 3'd4;
  localparam logic [2:0] CAUSE_VTEP = 3'd5;
  localparam logic [2:0] CAUSE_OPTIONS = 3'd6;
  localparam logic [2:0] CAUSE_CRITICAL = 3'd7;

  // counters
  localparam int COUNTERS = 14;
  localparam int COUNT_PACKETS = 0;
  localparam int COUNT_HIT = 1;
  localparam int COUNT_MISS = 2;
  localparam int COUNT_NON_TUNNEL = 3;
  localparam int COUNT_EXCEPTION = 4;
  localparam int COUNT_DUAL_HIT = 5;
  localparam int COUNT_DROPPED_BEATS = 6;
  localparam int COUNT_EXC_FRAME = 7;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_DATA = 12'h010;
  localparam logic [11:0] ADDR_TABLE_INDEX = 12'h030;
  localparam logic [11:0] ADDR_TABLE_CMD = 12'h034;
  localparam logic [11:0] ADDR_CONFIG = 12'h040;
  localparam logic [11:0] ADDR_VTEP = 12'h100;
  localparam logic [11:0] ADDR_COUNTER = 12'h200;

  localparam int SPACE_UNMAPPED = 0;
  localparam int SPACE_FABRIC = 1;
  localparam int SPACE_CORE = 2;

  // table commands
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [1:0] OP_HASH = 2'd3;
  localparam logic [1:0] TABLE_CLASS = 2'd0;
  localparam logic [1:0] TABLE_WAY0 = 2'd1;
  localparam logic [1:0] TABLE_WAY1 = 2'd2;

  // targets of software writes that lookups see
  localparam int TARGET_CONFIG = 0;
  localparam int TARGET_VTEP = 1;
  localparam int TARGET_CLASS = 2;
  localparam int TARGET_TUNNEL = 3;

  typedef logic [1023:0] header_t;
  typedef logic [191:0] key_t;
  typedef logic [255:0] tunnel_entry_t;

  typedef struct packed {
    logic dual_hit;
    logic [127:0] descriptor;
  } outcome_t;

  function automatic logic [7:0] class_row(logic [15:0] option_class, logic [7:0] option_type);
    return option_class[15:8] ^ option_class[7:0] ^ option_type;
  endfunction

  function automatic logic [31:0] class_entry(logic [15:0] option_class, logic [7:0] option_type, bit valid, bit key,
                                              logic [5:0] spare);
    return {spare, key, valid, option_type, option_class};
  endfunction

  // register decode
  function automatic int register_space(logic [11:0] address);
    if (address[1:0] != 2'b00)
      return SPACE_UNMAPPED;
    if (address == ADDR_ID || address == ADDR_STATUS)
      return SPACE_FABRIC;
    if (address >= ADDR_DATA && address <= ADDR_TABLE_INDEX)
      return SPACE_FABRIC;
    if (address == ADDR_TABLE_CMD || address == ADDR_CONFIG)
      return SPACE_CORE;
    if (address >= ADDR_VTEP && address < ADDR_COUNTER && address[4:0] <= 5'h10)
      return SPACE_CORE;
    if (address >= ADDR_COUNTER && address < ADDR_COUNTER + 12'(8 * COUNTERS))
      return SPACE_CORE;
    return SPACE_UNMAPPED;
  endfunction

  // one accepted packet as the core sees it
  class packet_record;
    header_t bytes;
    logic [31:0] handle;
    logic [15:0] length;
    logic [7:0] port;
    bit frame_error;
    bit one_beat;
    bit timed;
    longint accept_cycle;
    real accept_time;
    int serial;
  endclass

  // software-visible tables
  class ttr_tables;
    logic [31:0] class_rows [256];
    tunnel_entry_t tunnel [2][512];
    logic [31:0] vtep_words [40];
    logic [31:0] config_word;

    function new();
      reset();
    endfunction

    function void reset();
      foreach (class_rows[i])
        class_rows[i] = '0;
      for (int way = 0; way < 2; way++)
        for (int i = 0; i < 512; i++)
          tunnel[way][i] = '0;
      foreach (vtep_words[i])
        vtep_words[i] = '0;
      config_word = 32'(GENEVE_PORT);
    endfunction

    function logic [255:0] get(int target, int index);
      case (target)
        TARGET_CONFIG: return 256'(config_word);
        TARGET_VTEP: return 256'(vtep_words[index]);
        TARGET_CLASS: return 256'(class_rows[index]);
        default: return tunnel[index / 512][index % 512];
      endcase
    endfunction

    function void set(int target, int index, logic [255:0] value);
      case (target)
        TARGET_CONFIG: config_word = value[31:0];
        TARGET_VTEP: vtep_words[index] = value[31:0];
        TARGET_CLASS: class_rows[index] = value[31:0];
        default: tunnel[index / 512][index % 512] = value;
      endcase
    endfunction
  endclass

  // a software write, from its address phase to its completion
  class table_write;
    int target;
    int index;
    logic [255:0] value;
    logic [255:0] old_value;
    real start_time;
    real end_time;
    bit ended;
    bit uncertain;
  endclass

  // tables as one packet sees them
  class ttr_view;
    ttr_tables base;
    table_write applied [$];

    function new(ttr_tables base);
      this.base = base;
    endfunction

    function logic [255:0] get(int target, int index);
      for (int i = applied.size() - 1; i >= 0; i--)
        if (applied[i].target == target && applied[i].index == index)
          return applied[i].value;
      return base.get(target, index);
    endfunction

    function logic [31:0] class_row_value(int row);
      logic [255:0] value = get(TARGET_CLASS, row);
      return value[31:0];
    endfunction

    function tunnel_entry_t tunnel_entry(int way, int index);
      return get(TARGET_TUNNEL, way * 512 + index);
    endfunction

    function logic [31:0] vtep_word(int entry, int word);
      logic [255:0] value = get(TARGET_VTEP, entry * 5 + word);
      return value[31:0];
    endfunction

    function logic [15:0] udp_port();
      logic [255:0] value = get(TARGET_CONFIG, 0);
      return value[15:0];
    endfunction
  endclass

  // parsing, outcome, key and hashes
  class ttr_rules;

    // byte access
    static function logic [7:0] byte_at(header_t bytes, int index);
      if (index < 0 || index > 127)
        return 8'h00;
      return bytes[8*index +: 8];
    endfunction

    static function logic [15:0] half_at(header_t bytes, int index);
      return {byte_at(bytes, index), byte_at(bytes, index + 1)};
    endfunction

    static function logic [31:0] word_at(header_t bytes, int index);
      return {half_at(bytes, index), half_at(bytes, index + 2)};
    endfunction

    static function logic [127:0] address_at(header_t bytes, int index);
      return {word_at(bytes, index), word_at(bytes, index + 4), word_at(bytes, index + 8), word_at(bytes, index + 12)};
    endfunction

    static function header_t clip(header_t bytes, int length);
      header_t clipped = bytes;
      for (int i = 0; i < 128; i++)
        if (i >= length)
          clipped[8*i +: 8] = 8'h00;
      return clipped;
    endfunction

    // hashes
    static function logic [8:0] rotl9(logic [8:0] value, int places);
      logic [17:0] shifted = {9'b0, value} << places;
      return shifted[8:0] | shifted[17:9];
    endfunction

    static function logic [8:0] key_chunk(key_t key, int k);
      if (k == 21)
        return {6'b0, key[191:189]};
      return key[9*k +: 9];
    endfunction

    static function logic [8:0] hash0(key_t key);
      logic [8:0] h = '0;
      for (int k = 0; k < 22; k++)
        h ^= key_chunk(key, k);
      return h;
    endfunction

    static function logic [8:0] hash1(key_t key);
      logic [8:0] h = '0;
      for (int k = 0; k < 22; k++)
        h ^= rotl9(key_chunk(key, k), (k % 8) + 1);
      return h;
    endfunction

    static function bit bad_next_header(logic [7:0] next_header);
      case (next_header)
        8'd0, 8'd43, 8'd44, 8'd51, 8'd60, 8'd135, 8'd139, 8'd140, 8'd253, 8'd254: return 1;
        default: return 0;
      endcase
    endfunction

    static function logic [127:0] make_descriptor(packet_record packet, logic [1:0] kind, logic [2:0] cause, logic way,
                                                     logic [63:0] result);
      return {result, 2'b00, way, cause, kind, packet.port, packet.length, packet.handle};
    endfunction

    static function outcome_t exception(packet_record packet, logic [2:0] cause);
      outcome_t outcome;
      outcome.dual_hit = 0;
      outcome.descriptor = make_descriptor(packet, KIND_EXCEPTION, cause, 1'b0, 64'h0);
      return outcome;
    endfunction

    static function bit vtep_matches(ttr_view view, int entry, bit ipv6, logic [127:0] destination);
      logic [31:0] control = view.vtep_word(entry, 4);
      logic [127:0] address = {view.vtep_word(entry, 3), view.vtep_word(entry, 2), view.vtep_word(entry, 1),
                               view.vtep_word(entry, 0)};
      if (!control[0] || control[1] != ipv6)
        return 0;
      if (ipv6)
        return address == destination;
      return address[31:0] == destination[31:0];
    endfunction

    // packet outcome
    static function outcome_t predict(packet_record packet, ttr_view view);
      outcome_t outcome;
      header_t b;
      int length;
      int l3;
      int l4;
      int g;
      logic [15:0] ethertype;
      bit ipv4;
      bit ipv6;
      bit udp;
      bit port_match;
      bit truncated;
      logic [7:0] first_ip_byte;
      logic [3:0] version;
      logic [3:0] ihl;
      logic [7:0] protocol;
      logic [7:0] fragment_byte;
      logic [7:0] geneve_byte;
      logic [127:0] source;
      logic [127:0] destination;
      int vtep;
      int walk_end;
      int offset;
      int size;
      int taken;
      bit walk_ok;
      bit walk_done;
      logic [7:0] length_byte;
      logic [15:0] option_class [WALK_DEPTH];
      logic [7:0] option_type [WALK_DEPTH];
      logic [31:0] option_data [WALK_DEPTH];
      logic [31:0] row;
      logic [31:0] metadata;
      bit metadata_found;
      logic [23:0] vni;
      key_t key;
      logic [8:0] h0;
      logic [8:0] h1;
      tunnel_entry_t entry0;
      tunnel_entry_t entry1;
      bit hit0;
      bit hit1;

      outcome.dual_hit = 0;
      if (packet.frame_error)
        return exception(packet, CAUSE_FRAME);

      length = int'(packet.length);
      b = clip(packet.bytes, length);

      // layer 2 and up to two tags
      l3 = 14;
      ethertype = half_at(b, 12);
      for (int tag = 0; tag < 2; tag++)
        if (ethertype == 16'h8100 || ethertype == 16'h88A8) begin
          ethertype = half_at(b, l3 + 2);
          l3 += 4;
        end
      ipv4 = ethertype == 16'h0800;
      ipv6 = ethertype == 16'h86DD;

      // layer 3 and 4 fields
      first_ip_byte = byte_at(b, l3);
      version = first_ip_byte[7:4];
      ihl = first_ip_byte[3:0];
      l4 = 0;
      protocol = 8'h00;
      if (ipv4) begin
        l4 = l3 + 4 * int'(ihl);
        protocol = byte_at(b, l3 + 9);
      end else if (ipv6) begin
        l4 = l3 + 40;
        protocol = byte_at(b, l3 + 6);
      end
      g = l4 + 8;
      udp = (ipv4 || ipv6) && protocol == 8'd17;
      port_match = udp && half_at(b, l4 + 2) == view.udp_port();

      // TRUNC
      truncated = length < l3;
      if (ipv4 && (length < l3 + 20 || (ihl >= 5 && length < l4)))
        truncated = 1;
      if (ipv6 && length < l3 + 40)
        truncated = 1;
      if (udp && length < l4 + 8)
        truncated = 1;
      if (port_match && length < g + 8)
        truncated = 1;
      if (truncated)
        return exception(packet, CAUSE_TRUNC);

      // IPHDR
      if (ipv4) begin
        fragment_byte = byte_at(b, l3 + 6);
        if (version != 4'd4 || ihl < 4'd5 || fragment_byte[5] || {fragment_byte[4:0], byte_at(b, l3 + 7)} != 13'd0)
          return exception(packet, CAUSE_IPHDR);
      end
      if (ipv6 && (version != 4'd6 || bad_next_header(protocol)))
        return exception(packet, CAUSE_IPHDR);

      // NON_TUNNEL covers other ethertypes, protocols and ports
      if (!port_match) begin
        outcome.descriptor = make_descriptor(packet, KIND_NON_TUNNEL, CAUSE_NONE, 1'b0, 64'h0);
        return outcome;
      end

      // VERSION
      geneve_byte = byte_at(b, g);
      if (geneve_byte[7:6] != 2'b00)
        return exception(packet, CAUSE_VERSION);

      // VTEP, lowest matching entry
      if (ipv6) begin
        source = address_at(b, l3 + 8);
        destination = address_at(b, l3 + 24);
      end else begin
        source = {96'h0, word_at(b, l3 + 12)};
        destination = {96'h0, word_at(b, l3 + 16)};
      end
      vtep = -1;
      for (int i = 7; i >= 0; i--)
        if (vtep_matches(view, i, ipv6, destination))
          vtep = i;
      if (vtep < 0)
        return exception(packet, CAUSE_VTEP);

      // option walk
      walk_end = 8 + 4 * int'(geneve_byte[5:0]);
      offset = 8;
      taken = 0;
      walk_ok = 1;
      walk_done = 0;
      while (walk_ok && !walk_done) begin
        if (offset == walk_end) begin
          walk_done = 1;
        end else if (taken == WALK_DEPTH) begin
          walk_ok = 0;
        end else begin
          length_byte = byte_at(b, g + offset + 3);
          size = 4 + 4 * int'(length_byte[4:0]);
          if (offset + size > walk_end || g + offset + size > 128 || g + offset + size > length) begin
            walk_ok = 0;
          end else begin
            option_class[taken] = half_at(b, g + offset);
            option_type[taken] = byte_at(b, g + offset + 2);
            option_data[taken] = length_byte[4:0] != 5'd0 ? word_at(b, g + offset + 4) : 32'h0;
            taken++;
            offset += size;
          end
        end
      end
      if (!walk_ok)
        return exception(packet, CAUSE_OPTIONS);

      // class lookups, CRITICAL and metadata
      metadata = 32'h0;
      metadata_found = 0;
      for (int i = 0; i < taken; i++) begin
        bit known;
        row = view.class_row_value(int'(class_row(option_class[i], option_type[i])));
        known = row[24] && row[15:0] == option_class[i] && row[23:16] == option_type[i];
        if (option_type[i][7] && !known)
          return exception(packet, CAUSE_CRITICAL);
        if (known && row[25] && !metadata_found) begin
          metadata = option_data[i];
          metadata_found = 1;
        end
      end

      // key and tunnel lookup
      vni = {byte_at(b, g + 4), byte_at(b, g + 5), byte_at(b, g + 6)};
      key = {metadata, 4'b0000, 1'b1, 3'(vtep), vni, source};
      h0 = hash0(key);
      h1 = hash1(key);
      entry0 = view.tunnel_entry(0, int'(h0));
      entry1 = view.tunnel_entry(1, int'(h1));
      hit0 = entry0[191:0] == key;
      hit1 = entry1[191:0] == key;
      if (hit0) begin
        outcome.dual_hit = hit1;
        outcome.descriptor = make_descriptor(packet, KIND_HIT, CAUSE_NONE, 1'b0, entry0[255:192]);
      end else if (hit1) begin
        outcome.descriptor = make_descriptor(packet, KIND_HIT, CAUSE_NONE, 1'b1, entry1[255:192]);
      end else begin
        outcome.descriptor = make_descriptor(packet, KIND_MISS, CAUSE_NONE, 1'b0, {37'h0, key[154:128]});
      end
      return outcome;
    endfunction
  endclass

  // key of a packet that reaches the lookup, for the tests
  function automatic key_t flow_key(bit ipv6, logic [127:0] source, int vtep, logic [23:0] vni, logic [31:0] metadata);
    return {metadata, 4'b0000, 1'b1, 3'(vtep), vni, ipv6 ? source : {96'h0, source[31:0]}};
  endfunction

  // block state and its software interface
  class ttr_model;
    ttr_tables base;
    table_write log [$];
    logic [31:0] staging [8];
    bit staging_known [8];
    logic [31:0] table_index;
    bit index_known;
    longint unsigned counts [COUNTERS];
    longint unsigned dual_hit_open;
    logic [31:0] captured_high;
    outcome_t choices [$];

    function new();
      base = new();
      foreach (staging[i]) begin
        staging[i] = '0;
        staging_known[i] = 0;
      end
      table_index = '0;
      index_known = 0;
      core_reset();
    endfunction

    function void core_reset();
      base.reset();
      log.delete();
      foreach (counts[i])
        counts[i] = 0;
      dual_hit_open = 0;
    endfunction

    function ttr_view software_view();
      ttr_view view = new(base);
      foreach (log[i])
        view.applied.push_back(log[i]);
      return view;
    endfunction

    function table_write start_write(int target, int index, logic [255:0] value, real start_time);
      table_write write = new();
      ttr_view view = software_view();
      write.target = target;
      write.index = index;
      write.value = value;
      write.old_value = view.get(target, index);
      write.start_time = start_time;
      write.end_time = 0.0;
      write.ended = 0;
      write.uncertain = 0;
      log.push_back(write);
      return write;
    endfunction

    function void drop_write(table_write write);
      for (int i = 0; i < log.size(); i++)
        if (log[i] == write) begin
          log.delete(i);
          return;
        end
    endfunction

    function void end_write(table_write write, real end_time);
      write.ended = 1;
      write.end_time = end_time;
    endfunction

    // the write was cut off by a fabric reset and was done whole or not at all
    function void leave_open(table_write write);
      write.uncertain = 1;
    endfunction

    function void settle(table_write write, logic [255:0] seen, real end_time);
      write.value = seen;
      write.uncertain = 0;
      write.ended = 1;
      write.end_time = end_time;
    endfunction

    // writes that every packet accepted after the horizon sees
    function void fold(real horizon);
      while (log.size() > 0 && log[0].ended && log[0].end_time < horizon) begin
        base.set(log[0].target, log[0].index, log[0].value);
        void'(log.pop_front());
      end
    endfunction

    // All outcomes the packet may have. A write counts as done for packets accepted after it
    // completed, and as not done for a packet shown before the write started. Each table sees its
    // writes in order, but the tables are read at different stages, so each one is cut on its own.
    function void outcomes(packet_record packet, real shown_time);
      table_write sure [$];
      table_write open_config [$];
      table_write open_vtep [$];
      table_write open_class [$];
      table_write open_tunnel [$];
      ttr_view view;
      outcome_t outcome;
      bit seen;

      foreach (log[i]) begin
        if (log[i].ended && log[i].end_time < packet.accept_time)
          sure.push_back(log[i]);
        else if (log[i].start_time <= shown_time)
          case (log[i].target)
            TARGET_CONFIG: open_config.push_back(log[i]);
            TARGET_VTEP: open_vtep.push_back(log[i]);
            TARGET_CLASS: open_class.push_back(log[i]);
            default: open_tunnel.push_back(log[i]);
          endcase
      end

      choices.delete();
      for (int a = 0; a <= open_config.size(); a++)
        for (int b = 0; b <= open_vtep.size(); b++)
          for (int c = 0; c <= open_class.size(); c++)
            for (int d = 0; d <= open_tunnel.size(); d++) begin
              view = new(base);
              foreach (sure[i])
                view.applied.push_back(sure[i]);
              for (int i = 0; i < a; i++)
                view.applied.push_back(open_config[i]);
              for (int i = 0; i < b; i++)
                view.applied.push_back(open_vtep[i]);
              for (int i = 0; i < c; i++)
                view.applied.push_back(open_class[i]);
              for (int i = 0; i < d; i++)
                view.applied.push_back(open_tunnel[i]);
              outcome = ttr_rules::predict(packet, view);
              seen = 0;
              foreach (choices[i])
                if (choices[i] == outcome)
                  seen = 1;
              if (!seen)
                choices.push_back(outcome);
            end
    endfunction

    // descriptor of a crafted packet with the tables as software sees them
    function logic [127:0] classify(header_t bytes, int length, bit one_beat);
      packet_record packet = new();
      outcome_t outcome;
      packet.bytes = one_beat ? {512'h0, bytes[511:0]} : bytes;
      packet.length = 16'(length);
      packet.frame_error = one_beat ? length > 64 : length <= 64;
      packet.handle = '0;
      packet.port = '0;
      outcome = ttr_rules::predict(packet, software_view());
      return outcome.descriptor;
    endfunction

    // counters
    function void count_descriptor(logic [127:0] descriptor, bit dual_sure, bit dual_possible);
      logic [1:0] kind = descriptor[57:56];
      logic [2:0] cause = descriptor[60:58];
      counts[COUNT_PACKETS]++;
      counts[COUNT_HIT + int'(kind)]++;
      if (kind == KIND_EXCEPTION && cause != CAUSE_NONE)
        counts[COUNT_EXC_FRAME + int'(cause) - 1]++;
      if (dual_sure)
        counts[COUNT_DUAL_HIT]++;
      else if (dual_possible)
        dual_hit_open++;
    endfunction

    function void count_dropped_beat();
      counts[COUNT_DROPPED_BEATS]++;
    endfunction

    // registers
    function bit access_error(bit write, logic [11:0] address, logic [2:0] size, logic [31:0] data, bit core_ready);
      int space = register_space(address);
      if (size != 3'b010 || space == SPACE_UNMAPPED)
        return 1;
      if (space == SPACE_CORE && !core_ready)
        return 1;
      if (write && address == ADDR_TABLE_CMD) begin
        if (data[1:0] == 2'd0)
          return 1;
        if (table_index[13:12] == 2'd3 && data[1:0] != OP_HASH)
          return 1;
      end
      return 0;
    endfunction

    // value and compared bits of a read
    function void expect_read(logic [11:0] address, bit core_ready, output logic [31:0] value, output logic [31:0] mask);
      ttr_view view = software_view();
      int entry;
      int word;
      logic [255:0] item;
      value = '0;
      mask = '1;
      if (address == ADDR_ID) begin
        value = ID_VALUE;
      end else if (address == ADDR_STATUS) begin
        value = 32'(core_ready);
        mask = 32'h1;
      end else if (address >= ADDR_DATA && address < ADDR_TABLE_INDEX) begin
        value = staging[(address - ADDR_DATA) >> 2];
        if (!staging_known[(address - ADDR_DATA) >> 2])
          mask = '0;
      end else if (address == ADDR_TABLE_INDEX) begin
        value = table_index & 32'h0000_31FF;
        if (!index_known)
          mask = '0;
      end else if (address == ADDR_TABLE_CMD) begin
        value = '0;
      end else if (address == ADDR_CONFIG) begin
        item = view.get(TARGET_CONFIG, 0);
        value = item[31:0];
        mask = 32'h0000_FFFF;
      end else if (address >= ADDR_VTEP && address < ADDR_COUNTER) begin
        entry = (address - ADDR_VTEP) >> 5;
        word = (address[4:0]) >> 2;
        value = view.vtep_word(entry, word);
        if (word == 4)
          mask = 32'h3;
      end else if (address >= ADDR_COUNTER) begin
        entry = (address - ADDR_COUNTER) >> 3;
        if (address[2]) begin
          value = captured_high;
        end else begin
          value = counts[entry][31:0];
          captured_high = counts[entry][63:32];
        end
      end
    endfunction

    // Record a write at its address phase. Core writes that lookups use go to the log and come back
    // here for their completion, other effects apply at once.
    function table_write write_register(logic [11:0] address, logic [31:0] data, real start_time);
      int index;
      if (address >= ADDR_DATA && address < ADDR_TABLE_INDEX) begin
        staging[(address - ADDR_DATA) >> 2] = data;
        staging_known[(address - ADDR_DATA) >> 2] = 1;
        return null;
      end
      if (address == ADDR_TABLE_INDEX) begin
        table_index = data;
        index_known = 1;
        return null;
      end
      if (address == ADDR_CONFIG)
        return start_write(TARGET_CONFIG, 0, 256'(data), start_time);
      if (address >= ADDR_VTEP && address < ADDR_COUNTER) begin
        index = ((address - ADDR_VTEP) >> 5) * 5 + (address[4:0] >> 2);
        return start_write(TARGET_VTEP, index, 256'(data), start_time);
      end
      if (address == ADDR_TABLE_CMD)
        return table_command(data[1:0], start_time);
      return null;
    endfunction

    function table_write table_command(logic [1:0] op, real start_time);
      logic [1:0] selected = table_index[13:12];
      int row = int'(table_index[7:0]);
      int index = int'(table_index[8:0]);
      ttr_view view = software_view();
      tunnel_entry_t entry;
      key_t key;
      logic [31:0] value;
      case (op)
        OP_WRITE: begin
          if (selected == TABLE_CLASS)
            return start_write(TARGET_CLASS, row, 256'(staging[0]), start_time);
          entry = {staging[7], staging[6], staging[5], staging[4], staging[3], staging[2], staging[1], staging[0]};
          return start_write(TARGET_TUNNEL, (int'(selected) - 1) * 512 + index, entry, start_time);
        end
        OP_READ: begin
          if (selected == TABLE_CLASS) begin
            value = view.class_row_value(row);
            for (int i = 0; i < 4; i++)
              staging[i] = value;
            for (int i = 4; i < 8; i++)
              staging[i] = '0;
          end else begin
            entry = view.tunnel_entry(int'(selected) - 1, index);
            for (int i = 0; i < 8; i++)
              staging[i] = entry[32*i +: 32];
          end
          foreach (staging_known[i])
            staging_known[i] = 1;
        end
        OP_HASH: begin
          key = {staging[5], staging[4], staging[3], staging[2], staging[1], staging[0]};
          staging[6] = '0;
          staging[7] = {7'b0, ttr_rules::hash1(key), 7'b0, ttr_rules::hash0(key)};
          staging_known[6] = 1;
          staging_known[7] = 1;
        end
        default: ;
      endcase
      return null;
    endfunction

    // a table read or probe whose outcome is not known
    function void forget_staging();
      foreach (staging_known[i])
        staging_known[i] = 0;
    endfunction
  endclass

endpackage
