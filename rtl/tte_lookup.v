// Termination table lookup

module tte_lookup (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,
  input  wire         hash_valid,
  input  wire         hash_lookup,
  input  wire [155:0] hash_key,
  input  wire [7:0]   hash_bank0,
  input  wire [7:0]   hash_bank1,
  input  wire [1:0]   hash_tunnel_type,
  input  wire [7:0]   hash_inner_offset,
  input  wire [7:0]   hash_length,
  input  wire         access_request,
  input  wire         access_write,
  input  wire [15:0]  access_address,
  input  wire [31:0]  access_write_data,
  output wire         decision_valid,
  output wire         decision_terminated,
  output wire [1:0]   decision_tunnel_type,
  output wire [19:0]  decision_context,
  output wire [7:0]   decision_inner_offset,
  output reg          table_ready,
  output reg          lookup_access_done,
  output reg  [31:0]  lookup_access_read_data,
  output wire         lookup_event,
  output wire         terminated_event,
  output wire         out_of_reach_event
);

  localparam KEY_BITS = 156;
  localparam ENTRY_BITS = 177;
  localparam CHUNK_BITS = 32;
  localparam CHUNKS = 5;
  localparam PADDED_BITS = CHUNK_BITS * CHUNKS;
  localparam MAX_INNER_OFFSET = 8'd128;

  // Decode the access
  wire [1:0]  byte_lane_unused = access_address[1:0];
  wire        lookup_block_selected = access_address[15:5] == 11'h00A;
  wire [2:0]  register_index = access_address[4:2];
  wire        table_data_selected = lookup_block_selected & (register_index < 3'd6);
  wire        table_access_selected = lookup_block_selected & (register_index == 3'd6);
  wire        table_write = access_write_data[16];
  wire        table_bank = access_write_data[8];
  wire [7:0]  table_index = access_write_data[7:0];

  reg  access_served;
  reg  issue_table_read;
  reg  memory_table_read;
  reg  memory_table_bank;
  reg  clearing;
  reg  [7:0] clear_index;

  // Offer an access once, after the clear, with no table read in flight
  wire table_read_busy = issue_table_read | memory_table_read;
  wire access_open = access_request & ~access_served & ~table_read_busy & table_ready;

  // Serve registers at once, table accesses in a cycle with no lookup
  wire register_serve = access_open & (table_data_selected | (table_access_selected & ~access_write));
  wire table_data_write = register_serve & access_write & table_data_selected;
  wire table_issue = access_open & table_access_selected & access_write & ~hash_lookup;
  wire lookup_issue = hash_valid & hash_lookup & table_ready;

  // Complete a table write as it issues, a table read when its data is captured
  wire access_done_next = register_serve | (table_issue & table_write) | (memory_table_read & access_request);

  // Table data registers
  // Entry bits above VALID are reserved and read 0, so they are not stored.
  wire [191:0]            table_data;
  wire [ENTRY_BITS-1:0]   entry_read_data;

  assign table_data[191:ENTRY_BITS] = {(192-ENTRY_BITS){1'b0}};

  genvar w;
  generate
    for (w = 0; w < 6; w = w + 1) begin : g_table_word
      localparam LOW = 32 * w;
      localparam HIGH = (w == 5) ? ENTRY_BITS - 1 : 32 * w + 31;

      reg  [HIGH:LOW] word;
      wire            word_write = table_data_write & (register_index == w);
      wire            word_clk;

      tte_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (reset | word_write | memory_table_read),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always @(posedge word_clk) begin
        if (reset) begin
          word <= {(HIGH-LOW+1){1'b0}};
        end else if (memory_table_read) begin
          word <= entry_read_data[HIGH:LOW];
        end else begin
          word <= access_write_data[HIGH-LOW:0];
        end
      end

      assign table_data[HIGH:LOW] = word;
    end
  endgenerate

  // Return register reads
  reg [31:0] table_data_word;

  always @(*) begin
    case (register_index)
      3'd0: table_data_word = table_data[31:0];
      3'd1: table_data_word = table_data[63:32];
      3'd2: table_data_word = table_data[95:64];
      3'd3: table_data_word = table_data[127:96];
      3'd4: table_data_word = table_data[159:128];
      3'd5: table_data_word = table_data[191:160];
      default: table_data_word = 32'd0;
    endcase
  end

  always @(posedge clk) begin
    if (register_serve & ~access_write & table_data_selected) begin
      lookup_access_read_data <= table_data_word;
    end else begin
      lookup_access_read_data <= 32'd0;
    end
  end

  // Access handshake
  always @(posedge clk) begin
    if (reset) begin
      lookup_access_done <= 1'b0;
      access_served <= 1'b0;
    end else begin
      lookup_access_done <= access_done_next;
      access_served <= access_request & (access_served | access_done_next);
    end
  end

  // Sweep every index invalid after reset
  // The sweep writes the table data registers, which hold zero from reset
  // until the first access is served after table_ready.
  always @(posedge clk) begin
    if (reset) begin
      clearing <= 1'b1;
      clear_index <= 8'd0;
      table_ready <= 1'b0;
    end else begin
      if (clearing) begin
        clear_index <= clear_index + 8'd1;
      end
      if (clearing && clear_index == 8'd255) begin
        clearing <= 1'b0;
      end
      table_ready <= ~clearing;
    end
  end

  // Memory controls
  reg        bank0_enable;
  reg        bank1_enable;
  reg        memory_write;
  reg  [7:0] bank0_address;
  reg  [7:0] bank1_address;
  wire       address_load = clearing | lookup_issue | table_issue;
  wire       address_clk;

  tte_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (address_load),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always @(posedge clk) begin
    if (reset) begin
      bank0_enable <= 1'b0;
      bank1_enable <= 1'b0;
      memory_write <= 1'b0;
    end else begin
      bank0_enable <= clearing | lookup_issue | (table_issue & ~table_bank);
      bank1_enable <= clearing | lookup_issue | (table_issue & table_bank);
      memory_write <= clearing | (table_issue & table_write);
    end
  end

  always @(posedge address_clk) begin
    if (clearing) begin
      bank0_address <= clear_index;
      bank1_address <= clear_index;
    end else if (lookup_issue) begin
      bank0_address <= hash_bank0;
      bank1_address <= hash_bank1;
    end else begin
      bank0_address <= table_index;
      bank1_address <= table_index;
    end
  end

  // Issue stage
  reg                issue_valid;
  reg                issue_lookup;
  reg [KEY_BITS-1:0] issue_key_inverted;
  reg [1:0]          issue_tunnel_type;
  reg [7:0]          issue_inner_offset;
  reg                issue_in_reach;
  wire               issue_clk;

  // Apply the strip rule
  wire in_reach_next = (hash_inner_offset <= MAX_INNER_OFFSET) & (hash_inner_offset < hash_length);

  tte_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (lookup_issue),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
      issue_lookup <= 1'b0;
      issue_table_read <= 1'b0;
    end else begin
      issue_valid <= hash_valid;
      issue_lookup <= lookup_issue;
      issue_table_read <= table_issue & ~table_write;
    end
  end

  // Hold the issue key inverted, so that it passes from the hash stage to the
  // memory stage with no inverter per bit.
  always @(posedge issue_clk) begin
    issue_key_inverted <= ~hash_key;
    issue_tunnel_type <= hash_tunnel_type;
    issue_inner_offset <= hash_inner_offset;
    issue_in_reach <= in_reach_next;
  end

  // Termination banks
  wire [127:0] bank0_key_data;
  wire [63:0]  bank0_rest_data;
  wire [127:0] bank1_key_data;
  wire [63:0]  bank1_rest_data;

  tte_sram_256x128 u_bank0_key (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank0_enable),
    .write      (memory_write),
    .address    (bank0_address),
    .write_data (table_data[127:0]),
    .read_data  (bank0_key_data)
  );

  tte_sram_256x64 u_bank0_rest (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank0_enable),
    .write      (memory_write),
    .address    (bank0_address),
    .write_data (table_data[191:128]),
    .read_data  (bank0_rest_data)
  );

  tte_sram_256x128 u_bank1_key (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank1_enable),
    .write      (memory_write),
    .address    (bank1_address),
    .write_data (table_data[127:0]),
    .read_data  (bank1_key_data)
  );

  tte_sram_256x64 u_bank1_rest (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank1_enable),
    .write      (memory_write),
    .address    (bank1_address),
    .write_data (table_data[191:128]),
    .read_data  (bank1_rest_data)
  );

  // Select the entry for a table read
  wire [ENTRY_BITS-1:0] bank0_entry = {bank0_rest_data[ENTRY_BITS-129:0], bank0_key_data};
  wire [ENTRY_BITS-1:0] bank1_entry = {bank1_rest_data[ENTRY_BITS-129:0], bank1_key_data};
  wire [2*(192-ENTRY_BITS)-1:0] reserved_unused = {bank0_rest_data[63:ENTRY_BITS-128], bank1_rest_data[63:ENTRY_BITS-128]};

  assign entry_read_data = memory_table_bank ? bank1_entry : bank0_entry;

  // Memory stage
  reg                memory_valid;
  reg                memory_lookup;
  reg [KEY_BITS-1:0] memory_key;
  reg [1:0]          memory_tunnel_type;
  reg [7:0]          memory_inner_offset;
  reg                memory_in_reach;
  wire               memory_clk;

  tte_clock_gate u_memory_gate (
    .clk         (clk),
    .enable      (issue_lookup),
    .test_enable (scan_en),
    .gated_clk   (memory_clk)
  );

  always @(posedge clk) begin
    if (reset) begin
      memory_valid <= 1'b0;
      memory_lookup <= 1'b0;
      memory_table_read <= 1'b0;
      memory_table_bank <= 1'b0;
    end else begin
      memory_valid <= issue_valid;
      memory_lookup <= issue_lookup;
      memory_table_read <= issue_table_read;
      memory_table_bank <= bank1_enable;
    end
  end

  always @(posedge memory_clk) begin
    memory_key <= ~issue_key_inverted;
    memory_tunnel_type <= issue_tunnel_type;
    memory_inner_offset <= issue_inner_offset;
    memory_in_reach <= issue_in_reach;
  end

  // Compare each bank's key in chunks
  // The macro output arrives late in the cycle, so only chunk equality is
  // registered here and the chunks are combined after the register.
  wire [PADDED_BITS-1:0] padded_key = {{(PADDED_BITS-KEY_BITS){1'b0}}, memory_key};
  wire [PADDED_BITS-1:0] bank0_padded_key = {{(PADDED_BITS-KEY_BITS){1'b0}}, bank0_rest_data[27:0], bank0_key_data};
  wire [PADDED_BITS-1:0] bank1_padded_key = {{(PADDED_BITS-KEY_BITS){1'b0}}, bank1_rest_data[27:0], bank1_key_data};
  wire [CHUNKS-1:0]      bank0_match_next;
  wire [CHUNKS-1:0]      bank1_match_next;

  genvar c;
  generate
    for (c = 0; c < CHUNKS; c = c + 1) begin : g_chunk
      assign bank0_match_next[c] = bank0_padded_key[CHUNK_BITS*c +: CHUNK_BITS] == padded_key[CHUNK_BITS*c +: CHUNK_BITS];
      assign bank1_match_next[c] = bank1_padded_key[CHUNK_BITS*c +: CHUNK_BITS] == padded_key[CHUNK_BITS*c +: CHUNK_BITS];
    end
  endgenerate

  // Compare stage
  reg              compare_valid;
  reg              compare_lookup;
  reg [CHUNKS-1:0] bank0_match;
  reg [CHUNKS-1:0] bank1_match;
  reg              bank0_entry_valid;
  reg              bank1_entry_valid;
  reg [19:0]       bank0_context;
  reg [19:0]       bank1_context;
  reg [1:0]        compare_tunnel_type;
  reg [7:0]        compare_inner_offset;
  reg              compare_in_reach;
  wire             compare_clk;

  tte_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (memory_lookup),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always @(posedge clk) begin
    if (reset) begin
      compare_valid <= 1'b0;
      compare_lookup <= 1'b0;
    end else begin
      compare_valid <= memory_valid;
      compare_lookup <= memory_lookup;
    end
  end

  always @(posedge compare_clk) begin
    bank0_match <= bank0_match_next;
    bank1_match <= bank1_match_next;
    bank0_entry_valid <= bank0_rest_data[48];
    bank1_entry_valid <= bank1_rest_data[48];
    bank0_context <= bank0_rest_data[47:28];
    bank1_context <= bank1_rest_data[47:28];
    compare_tunnel_type <= memory_tunnel_type;
    compare_inner_offset <= memory_inner_offset;
    compare_in_reach <= memory_in_reach;
  end

  // Select the bank, bank 0 first
  wire bank0_hit = compare_lookup & bank0_entry_valid & (&bank0_match);
  wire bank1_hit = compare_lookup & bank1_entry_valid & (&bank1_match);
  wire table_hit = bank0_hit | bank1_hit;

  // Form the decision
  assign decision_valid = compare_valid;
  assign decision_terminated = table_hit & compare_in_reach;
  assign decision_tunnel_type = decision_terminated ? compare_tunnel_type : 2'd0;
  assign decision_context = decision_terminated ? (bank0_hit ? bank0_context : bank1_context) : 20'd0;
  assign decision_inner_offset = decision_terminated ? compare_inner_offset : 8'd0;

  // Count events
  assign lookup_event = compare_lookup;
  assign terminated_event = decision_terminated;
  assign out_of_reach_event = table_hit & ~compare_in_reach;

endmodule
