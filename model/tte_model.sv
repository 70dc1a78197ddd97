// Psaltery-TTE reference model

package tte_model_pkg;

  localparam int BEAT_BYTES = 64;
  localparam int STRIP_REACH = 128;

  localparam int KIND_IPV4 = 1;
  localparam int KIND_IPV6 = 2;
  localparam int KIND_VXLAN = 3;
  localparam int KIND_NVGRE = 5;
  localparam int KIND_INNER = 6;

  localparam bit [7:0] POLY_BANK0 = 8'h07;
  localparam bit [7:0] POLY_BANK1 = 8'h2F;

  // Core register addresses
  localparam bit [15:0] ADDR_CTRL = 16'h0100;
  localparam bit [15:0] ADDR_PARSE_STATUS = 16'h0104;
  localparam bit [15:0] ADDR_PACKETS = 16'h0110;
  localparam bit [15:0] ADDR_LOOKUPS = 16'h0114;
  localparam bit [15:0] ADDR_TERMINATED = 16'h0118;
  localparam bit [15:0] ADDR_OUT_OF_REACH = 16'h011C;
  localparam bit [15:0] ADDR_DISCARDED = 16'h0120;
  localparam bit [15:0] ADDR_TABLE_DATA0 = 16'h0140;
  localparam bit [15:0] ADDR_TABLE_ACCESS = 16'h0158;
  localparam bit [15:0] ADDR_PROFILE = 16'h0200;
  localparam bit [15:0] ADDR_ENTRY = 16'h0400;

  typedef struct {
    bit [511:0] data;
    bit [63:0]  keep;
    bit         last;
    bit [31:0]  user;
  } beat_t;

  typedef struct {
    bit       ip_found;
    bit       ipv6;
    int       ip_offset;
    bit       tunnel;
    bit [1:0] tunnel_type;
    int       tunnel_offset;
    int       inner_offset;
    int       levels;
  } walk_t;

  typedef struct {
    walk_t      walk;
    bit         looked_up;
    bit [155:0] key;
    bit [7:0]   hash0;
    bit [7:0]   hash1;
    bit         hit;
    bit         hit_bank;
    bit [19:0]  context_id;
    bit         terminated;
    bit         out_of_reach;
    bit [1:0]   tunnel_type;
    bit [7:0]   inner_offset;
  } decision_t;

  // One packet as bytes, in arrival order
  class tte_frame;
    byte unsigned bytes[$];
    bit           error;
    bit           complete;

    function new();
      bytes.delete();
      error = 0;
      complete = 0;
    endfunction
  endclass

  // Bit-serial CRC-8, bit 155 first, no final inversion
  function automatic bit [7:0] key_hash(bit [155:0] key, bit [7:0] poly);
    bit [7:0] hash;
    bit       feedback;
    hash = 8'h00;
    for (int i = 155; i >= 0; i--) begin
      feedback = hash[7] ^ key[i];
      hash = {hash[6:0], 1'b0};
      if (feedback) begin
        hash = hash ^ poly;
      end
    end
    return hash;
  endfunction

  function automatic bit [31:0] profile_word(int next_field, int length_field, int length_mask,
                                             int length_scale, int length_base, int kind);
    bit [31:0] word;
    word = 32'h0;
    word[5:0] = next_field[5:0];
    word[11:6] = length_field[5:0];
    word[19:12] = length_mask[7:0];
    word[21:20] = length_scale[1:0];
    word[28:22] = length_base[6:0];
    word[31:29] = kind[2:0];
    return word;
  endfunction

  function automatic bit [63:0] entry_words(int header_type, int type_mask, int value, int mask,
                                            int next_type);
    bit [31:0] word0;
    bit [31:0] word1;
    word0 = {mask[15:0], value[15:0]};
    word1 = 32'h0;
    word1[3:0] = header_type[3:0];
    word1[7:4] = type_mask[3:0];
    word1[11:8] = next_type[3:0];
    word1[31] = 1'b1;
    return {word1, word0};
  endfunction

  // Level-entry word 1 bits that read defined values before any write: VALID and the reserved bits
  localparam bit [31:0] ENTRY_DEFINED_BITS = 32'hFFFF_F000;

  class tte_model;
    int        header_bytes;
    bit        parse_enable;
    bit        write_refused;
    bit [31:0] profile[16];
    bit [31:0] entry_word[6][8][2];
    bit [31:0] entry_known[6][8][2];
    bit [31:0] table_data[6];
    bit [191:0] bank[2][256];

    function new(int window = 96);
      header_bytes = window;
      clear();
      power_up();
    endfunction

    // Mark the stored entry fields undefined, as at power-up
    function void power_up();
      for (int l = 0; l < 6; l++) begin
        for (int e = 0; e < 8; e++) begin
          entry_known[l][e][0] = 32'h0;
          entry_known[l][e][1] = ENTRY_DEFINED_BITS;
        end
      end
    endfunction

    // Return the state after a core reset
    function void clear();
      parse_enable = 0;
      write_refused = 0;
      for (int t = 0; t < 16; t++) begin
        profile[t] = 32'h0;
      end
      for (int l = 0; l < 6; l++) begin
        for (int e = 0; e < 8; e++) begin
          entry_word[l][e][0] = 32'h0;
          entry_word[l][e][1] = 32'h0;
        end
      end
      for (int w = 0; w < 6; w++) begin
        table_data[w] = 32'h0;
      end
      for (int b = 0; b < 2; b++) begin
        for (int i = 0; i < 256; i++) begin
          bank[b][i] = 192'h0;
        end
      end
    endfunction

    // Apply a core reset: level entries keep every field but VALID
    function void reset_core();
      bit [31:0] kept[6][8][2];
      kept = entry_word;
      clear();
      entry_word = kept;
      for (int l = 0; l < 6; l++) begin
        for (int e = 0; e < 8; e++) begin
          entry_word[l][e][1][31] = 1'b0;
        end
      end
    endfunction

    function tte_model copy();
      tte_model other;
      other = new(header_bytes);
      other.parse_enable = parse_enable;
      other.write_refused = write_refused;
      other.profile = profile;
      other.entry_word = entry_word;
      other.entry_known = entry_known;
      other.table_data = table_data;
      other.bank = bank;
      return other;
    endfunction

    // Load the parse program for every stated stack
    function void load_parse_program();
      int rule_type[12];
      int rule_type_mask[12];
      int rule_value[12];
      int rule_mask[12];
      int rule_next[12];
      int rule_first[12];
      int rule_last[12];
      int used;
      bit [63:0] words;

      profile[0] = profile_word(12, 0, 'h00, 0, 14, 0);
      profile[1] = profile_word(2, 0, 'h00, 0, 4, 0);
      profile[2] = profile_word(9, 0, 'h0F, 2, 0, 1);
      profile[3] = profile_word(6, 0, 'h00, 0, 40, 2);
      profile[4] = profile_word(2, 0, 'h00, 0, 8, 0);
      profile[5] = profile_word(0, 0, 'h00, 0, 0, 0);
      profile[6] = profile_word(0, 0, 'h00, 0, 8, 3);
      profile[10] = profile_word(2, 0, 'h3F, 2, 8, 4);
      profile[11] = profile_word(2, 0, 'h00, 0, 8, 5);
      profile[15] = profile_word(0, 0, 'h00, 0, 0, 6);

      rule_type = '{0, 0, 0, 0, 1, 2, 2, 4, 4, 5, 6, 10};
      rule_type_mask = '{'hF, 'hF, 'hE, 'hE, 'hF, 'hE, 'hE, 'hF, 'hF, 'hF, 'hF, 'hE};
      rule_value = '{'h8100, 'h88A8, 'h0800, 'h86DD, 'h8100, 'h1100, 'h2F00, 'h12B5, 'h17C1,
                     'h2000, 'h0800, 'h6558};
      rule_mask = '{'hFFFF, 'hFFFF, 'hFFFF, 'hFFFF, 'hFFFF, 'hFF00, 'hFF00, 'hFFFF, 'hFFFF,
                    'hF007, 'h0800, 'hFFFF};
      rule_next = '{1, 1, 2, 3, 1, 4, 5, 6, 10, 11, 15, 15};
      rule_first = '{0, 0, 0, 0, 1, 1, 1, 2, 2, 2, 3, 3};
      rule_last = '{0, 0, 2, 2, 1, 3, 3, 4, 4, 4, 5, 5};

      for (int l = 0; l < 6; l++) begin
        used = 0;
        for (int r = 0; r < 12; r++) begin
          if (l >= rule_first[r] && l <= rule_last[r]) begin
            words = entry_words(rule_type[r], rule_type_mask[r], rule_value[r], rule_mask[r],
                                rule_next[r]);
            entry_word[l][used][0] = words[31:0];
            entry_word[l][used][1] = words[63:32];
            used++;
          end
        end
      end
    endfunction

    function int window_bytes(int length);
      return (length < header_bytes) ? length : header_bytes;
    endfunction

    // Packet length as the window carries it
    function int length_code(int length);
      return (length <= 128) ? length : 255;
    endfunction

    function bit [7:0] window_byte(tte_frame frame, int index);
      return frame.bytes[index];
    endfunction

    // Walk the window with the parse program
    function walk_t walk(tte_frame frame, int length);
      walk_t     result;
      int        valid;
      bit        active;
      int        header_type;
      int        offset;
      bit [31:0] word;
      int        next_field;
      int        length_field;
      int        kind;
      bit        fields_inside;
      bit [15:0] field;
      bit [7:0]  length_byte;
      int        winner;
      bit [31:0] word0;
      bit [31:0] word1;
      bit        level_hit;
      int        header_length;
      int        next_offset;
      int        next_type;

      result = '{default: 0};
      valid = window_bytes(length);
      active = parse_enable;
      header_type = 0;
      offset = 0;

      for (int l = 0; l < 6 && active; l++) begin
        result.levels = l + 1;
        word = profile[header_type];
        next_field = offset + int'(word[5:0]);
        length_field = offset + int'(word[11:6]);
        kind = int'(word[31:29]);

        // Extract fields inside the valid bytes
        fields_inside = (next_field + 1 < valid) && (length_field < valid);
        field = 16'h0;
        length_byte = 8'h0;
        if (fields_inside) begin
          field = {window_byte(frame, next_field), window_byte(frame, next_field + 1)};
          length_byte = window_byte(frame, length_field);
        end

        // Match the level's entries, lowest index first
        winner = -1;
        for (int e = 0; e < 8; e++) begin
          word0 = entry_word[l][e][0];
          word1 = entry_word[l][e][1];
          if (winner < 0 && word1[31] && (((header_type[3:0] ^ word1[3:0]) & word1[7:4]) == 4'h0)
              && (((field ^ word0[15:0]) & word0[31:16]) == 16'h0)) begin
            winner = e;
          end
        end
        level_hit = fields_inside && (winner >= 0);

        header_length = int'(word[28:22]) + (int'(8'(length_byte & word[19:12])) << int'(word[21:20]));
        next_offset = offset + header_length;
        if (next_offset > 255) begin
          next_offset = 255;
        end

        // Record the outer IP header
        if ((kind == KIND_IPV4 || kind == KIND_IPV6) && !result.ip_found) begin
          result.ip_found = 1;
          result.ipv6 = (kind == KIND_IPV6);
          result.ip_offset = offset;
        end

        if (!level_hit) begin
          active = 0;
        end else begin
          next_type = int'(entry_word[l][winner][1][11:8]);
          if (kind >= KIND_VXLAN && kind <= KIND_NVGRE && int'(profile[next_type][31:29]) == KIND_INNER
              && result.ip_found) begin
            result.tunnel = 1;
            result.tunnel_type = 2'(kind - 2);
            result.tunnel_offset = offset;
            result.inner_offset = next_offset;
            active = 0;
          end else begin
            header_type = next_type;
            offset = next_offset;
          end
        end
      end
      return result;
    endfunction

    // Walk, build the key, look it up and apply the strip rule
    function decision_t decide(tte_frame frame, int length);
      decision_t  result;
      int         valid;
      int         destination_first;
      int         destination_bytes;
      int         vni_first;
      bit [191:0] entry0;
      bit [191:0] entry1;
      bit         hit0;
      bit         hit1;

      result = '{default: 0};
      result.walk = walk(frame, length);
      valid = window_bytes(length);
      if (!result.walk.tunnel) begin
        return result;
      end

      destination_first = result.walk.ip_offset + (result.walk.ipv6 ? 24 : 16);
      destination_bytes = result.walk.ipv6 ? 16 : 4;
      vni_first = result.walk.tunnel_offset + 4;
      if (destination_first + destination_bytes > valid || vni_first + 3 > valid) begin
        return result;
      end

      // Build the key
      result.looked_up = 1;
      for (int i = 0; i < destination_bytes; i++) begin
        result.key[8 * (destination_bytes - 1 - i) +: 8] = window_byte(frame, destination_first + i);
      end
      for (int i = 0; i < 3; i++) begin
        result.key[128 + 8 * (2 - i) +: 8] = window_byte(frame, vni_first + i);
      end
      result.key[153:152] = result.walk.tunnel_type;
      result.key[155] = result.walk.ipv6;

      // Read both banks
      result.hash0 = key_hash(result.key, POLY_BANK0);
      result.hash1 = key_hash(result.key, POLY_BANK1);
      entry0 = bank[0][result.hash0];
      entry1 = bank[1][result.hash1];
      hit0 = entry0[176] && (entry0[155:0] == result.key);
      hit1 = entry1[176] && (entry1[155:0] == result.key);
      result.hit = hit0 || hit1;
      result.hit_bank = !hit0;
      if (!result.hit) begin
        return result;
      end

      // Apply the strip rule
      if (result.walk.inner_offset <= STRIP_REACH && result.walk.inner_offset < length_code(length)) begin
        result.terminated = 1;
        result.context_id = hit0 ? entry0[175:156] : entry1[175:156];
        result.tunnel_type = result.walk.tunnel_type;
        result.inner_offset = 8'(result.walk.inner_offset);
      end else begin
        result.out_of_reach = 1;
      end
      return result;
    endfunction

    function int strip_bytes(decision_t decision);
      return decision.terminated ? int'(decision.inner_offset) : 0;
    endfunction

    function int output_beat_count(int length, decision_t decision);
      return (length - strip_bytes(decision) + BEAT_BYTES - 1) / BEAT_BYTES;
    endfunction

    function bit [31:0] packet_user(decision_t decision);
      if (!decision.terminated) begin
        return 32'h0;
      end
      return {decision.inner_offset, decision.context_id, decision.tunnel_type, 1'b1, 1'b0};
    endfunction

    // Build output beat k of a packet of the given length
    function beat_t output_beat(tte_frame frame, int length, decision_t decision, int k);
      beat_t result;
      int    first;
      int    count;
      first = strip_bytes(decision) + BEAT_BYTES * k;
      count = length - first;
      if (count > BEAT_BYTES) begin
        count = BEAT_BYTES;
      end
      result.data = 512'h0;
      result.keep = 64'h0;
      for (int i = 0; i < count; i++) begin
        result.data[8 * i +: 8] = frame.bytes[first + i];
        result.keep[i] = 1'b1;
      end
      result.last = (first + BEAT_BYTES >= length);
      result.user = packet_user(decision);
      result.user[0] = result.last && frame.error;
      return result;
    endfunction

    function bit [191:0] table_data_entry();
      return {table_data[5], table_data[4], table_data[3], table_data[2], table_data[1], table_data[0]};
    endfunction

    function bit is_profile(bit [15:0] address);
      return address >= ADDR_PROFILE && address < ADDR_PROFILE + 16'h0040;
    endfunction

    function bit is_entry(bit [15:0] address);
      return address >= ADDR_ENTRY && address < ADDR_ENTRY + 16'h0180;
    endfunction

    // Apply a register write to core state
    function void write_register(bit [15:0] address, bit [31:0] data);
      bit [15:0] word_address;
      int        level;
      int        entry;
      int        word;
      bit [191:0] value;
      word_address = {address[15:2], 2'b00};
      if (word_address == ADDR_CTRL) begin
        parse_enable = data[0];
      end else if (word_address == ADDR_PARSE_STATUS) begin
        if (data[0]) begin
          write_refused = 0;
        end
      end else if (word_address >= ADDR_TABLE_DATA0 && word_address < ADDR_TABLE_ACCESS) begin
        table_data[(int'(word_address) - int'(ADDR_TABLE_DATA0)) >> 2] = data;

        // Keep the reserved entry bits [191:177] at 0
        table_data[5][31:17] = 15'h0;
      end else if (word_address == ADDR_TABLE_ACCESS) begin
        if (data[16]) begin
          bank[data[8]][data[7:0]] = table_data_entry();
        end else begin
          value = bank[data[8]][data[7:0]];
          for (int w = 0; w < 6; w++) begin
            table_data[w] = value[32 * w +: 32];
          end
        end
      end else if (is_profile(word_address) || is_entry(word_address)) begin
        if (parse_enable) begin
          write_refused = 1;
        end else if (is_profile(word_address)) begin
          profile[(int'(word_address) - int'(ADDR_PROFILE)) >> 2] = data;
        end else begin
          locate_entry(word_address, level, entry, word);
          entry_word[level][entry][word] = (word == 1) ? (data & 32'h8000_0FFF) : data;
          entry_known[level][entry][word] = 32'hFFFF_FFFF;
        end
      end
    endfunction

    // Give the level, entry and word of a level-entry address
    function void locate_entry(bit [15:0] word_address, output int level, output int entry, output int word);
      int offset;
      offset = int'(word_address) - int'(ADDR_ENTRY);
      level = offset >> 6;
      entry = (offset >> 3) & 7;
      word = (offset >> 2) & 1;
    endfunction

    // Read a core register other than the counters
    function bit [31:0] read_register(bit [15:0] address);
      bit [15:0] word_address;
      int        level;
      int        entry;
      int        word;
      word_address = {address[15:2], 2'b00};
      if (word_address == ADDR_CTRL) begin
        return {31'h0, parse_enable};
      end else if (word_address == ADDR_PARSE_STATUS) begin
        return {31'h0, write_refused};
      end else if (word_address >= ADDR_TABLE_DATA0 && word_address < ADDR_TABLE_ACCESS) begin
        return table_data[(int'(word_address) - int'(ADDR_TABLE_DATA0)) >> 2];
      end else if (is_profile(word_address)) begin
        return profile[(int'(word_address) - int'(ADDR_PROFILE)) >> 2];
      end else if (is_entry(word_address)) begin
        locate_entry(word_address, level, entry, word);
        return entry_word[level][entry][word];
      end
      return 32'h0;
    endfunction

    // Bits of a core register that the model knows, the rest being undefined since power-up
    function bit [31:0] known_bits(bit [15:0] address);
      bit [15:0] word_address;
      int        level;
      int        entry;
      int        word;
      word_address = {address[15:2], 2'b00};
      if (!is_entry(word_address)) begin
        return 32'hFFFF_FFFF;
      end
      locate_entry(word_address, level, entry, word);
      return entry_known[level][entry][word];
    endfunction

    function bit entry_word_known(int level, int entry, int word);
      return entry_known[level][entry][word] == 32'hFFFF_FFFF;
    endfunction
  endclass

endpackage
