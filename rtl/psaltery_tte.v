// Psaltery tunnel termination engine

module psaltery_tte #(
  parameter HEADER_BYTES = 80
) (
  input  wire         core_clk,
  input  wire         core_rst_n,
  input  wire         reg_clk,
  input  wire         reg_rst_n,
  input  wire [511:0] mac_tdata,
  input  wire [63:0]  mac_tkeep,
  input  wire         mac_tlast,
  input  wire         mac_tuser,
  input  wire         mac_tvalid,
  output wire         mac_tready,
  output wire [511:0] cls_tdata,
  output wire [63:0]  cls_tkeep,
  output wire         cls_tlast,
  output wire [31:0]  cls_tuser,
  output wire         cls_tvalid,
  input  wire         cls_tready,
  input  wire         reg_req,
  input  wire         reg_we,
  input  wire [15:0]  reg_addr,
  input  wire [31:0]  reg_wdata,
  output wire         reg_ack,
  output wire [31:0]  reg_rdata,
  input  wire         scan_en,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out
);

  localparam WINDOW_BITS = HEADER_BYTES * 8;

  // Tie off the scan ports
  // The flow stitches the chains after placement and connects scan_out then.
  wire [15:0] scan_in_unused = scan_in;

  assign scan_out = 16'd0;

  // Synchronize the resets
  wire core_reset_n_synced;
  wire reg_reset_n_synced;
  wire reg_reset_n_core_synced;

  tte_sync u_core_reset_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_reset_n_synced)
  );

  tte_sync u_reg_reset_sync (
    .clk (reg_clk),
    .d   (reg_rst_n),
    .q   (reg_reset_n_synced)
  );

  tte_sync u_reg_reset_core_sync (
    .clk (core_clk),
    .d   (reg_rst_n),
    .q   (reg_reset_n_core_synced)
  );

  wire core_reset = ~core_reset_n_synced;
  wire reg_reset = ~reg_reset_n_synced;
  wire handshake_reset = ~reg_reset_n_core_synced;

  // Capture to walker and delay buffer
  wire                   window_valid;
  wire [WINDOW_BITS-1:0] window_data;
  wire [7:0]             window_bytes;
  wire [7:0]             window_length;
  wire                   beat_valid;
  wire [511:0]           beat_data;
  wire [9:0]             beat_flags;
  wire                   packet_event;
  wire                   discard_event;
  wire                   packet_released;
  wire                   buffer_ready;
  wire                   table_ready;

  // Walker to key
  wire                   walk_valid;
  wire [WINDOW_BITS-1:0] walk_window;
  wire [7:0]             walk_bytes;
  wire [7:0]             walk_length;
  wire                   walk_tunnel;
  wire                   walk_ipv6;
  wire [7:0]             walk_ip_offset;
  wire [1:0]             walk_tunnel_type;
  wire [7:0]             walk_tunnel_offset;
  wire [7:0]             walk_inner_offset;
  wire                   walker_busy;

  // Parse program
  wire                   parse_enable;
  wire [16*32-1:0]       profiles;
  wire [6*8*64-1:0]      level_entries;

  // Key to hash
  wire                   key_valid;
  wire                   key_lookup;
  wire [155:0]           key;
  wire [1:0]             key_tunnel_type;
  wire [7:0]             key_inner_offset;
  wire [7:0]             key_length;

  // Hash to lookup
  wire                   hash_valid;
  wire                   hash_lookup;
  wire [155:0]           hash_key;
  wire [7:0]             hash_bank0;
  wire [7:0]             hash_bank1;
  wire [1:0]             hash_tunnel_type;
  wire [7:0]             hash_inner_offset;
  wire [7:0]             hash_length;

  // Lookup to realigner
  wire                   decision_valid;
  wire                   decision_terminated;
  wire [1:0]             decision_tunnel_type;
  wire [19:0]            decision_context;
  wire [7:0]             decision_inner_offset;
  wire                   lookup_event;
  wire                   terminated_event;
  wire                   out_of_reach_event;

  // Delay buffer prefetch
  wire                   prefetch_pop;
  wire [2:0]             prefetch_valid;
  wire [1535:0]          prefetch_data;
  wire [2:0]             prefetch_last;
  wire [2:0]             prefetch_error;
  wire [20:0]            prefetch_count;

  // Register crossing and core access bus
  wire                   core_request;
  wire                   core_write;
  wire [15:0]            core_address;
  wire [31:0]            core_write_data;
  wire                   core_acknowledge;
  wire [31:0]            core_read_data;
  wire                   core_busy;
  wire                   access_request;
  wire                   access_write;
  wire [15:0]            access_address;
  wire [31:0]            access_write_data;
  wire                   parse_access_done;
  wire [31:0]            parse_access_read_data;
  wire                   lookup_access_done;
  wire [31:0]            lookup_access_read_data;

  // Capture
  tte_capture #(
    .HEADER_BYTES (HEADER_BYTES)
  ) u_capture (
    .clk             (core_clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .mac_tdata       (mac_tdata),
    .mac_tkeep       (mac_tkeep),
    .mac_tlast       (mac_tlast),
    .mac_tuser       (mac_tuser),
    .mac_tvalid      (mac_tvalid),
    .mac_tready      (mac_tready),
    .packet_released (packet_released),
    .buffer_ready    (buffer_ready),
    .table_ready     (table_ready),
    .window_valid    (window_valid),
    .window_data     (window_data),
    .window_bytes    (window_bytes),
    .window_length   (window_length),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_flags      (beat_flags),
    .packet_event    (packet_event),
    .discard_event   (discard_event)
  );

  // Walker
  tte_walker #(
    .HEADER_BYTES (HEADER_BYTES)
  ) u_walker (
    .clk                (core_clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .window_valid       (window_valid),
    .window_data        (window_data),
    .window_bytes       (window_bytes),
    .window_length      (window_length),
    .parse_enable       (parse_enable),
    .profiles           (profiles),
    .level_entries      (level_entries),
    .walk_valid         (walk_valid),
    .walk_window        (walk_window),
    .walk_bytes         (walk_bytes),
    .walk_length        (walk_length),
    .walk_tunnel        (walk_tunnel),
    .walk_ipv6          (walk_ipv6),
    .walk_ip_offset     (walk_ip_offset),
    .walk_tunnel_type   (walk_tunnel_type),
    .walk_tunnel_offset (walk_tunnel_offset),
    .walk_inner_offset  (walk_inner_offset),
    .walker_busy        (walker_busy)
  );

  // Parse tables
  tte_parse_tables u_parse_tables (
    .clk                    (core_clk),
    .reset                  (core_reset),
    .scan_en                (scan_en),
    .access_request         (access_request),
    .access_write           (access_write),
    .access_address         (access_address),
    .access_write_data      (access_write_data),
    .walker_busy            (walker_busy),
    .parse_enable           (parse_enable),
    .profiles               (profiles),
    .level_entries          (level_entries),
    .parse_access_done      (parse_access_done),
    .parse_access_read_data (parse_access_read_data)
  );

  // Key
  tte_key #(
    .HEADER_BYTES (HEADER_BYTES)
  ) u_key (
    .clk                (core_clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .walk_valid         (walk_valid),
    .walk_window        (walk_window),
    .walk_bytes         (walk_bytes),
    .walk_length        (walk_length),
    .walk_tunnel        (walk_tunnel),
    .walk_ipv6          (walk_ipv6),
    .walk_ip_offset     (walk_ip_offset),
    .walk_tunnel_type   (walk_tunnel_type),
    .walk_tunnel_offset (walk_tunnel_offset),
    .walk_inner_offset  (walk_inner_offset),
    .key_valid          (key_valid),
    .key_lookup         (key_lookup),
    .key                (key),
    .key_tunnel_type    (key_tunnel_type),
    .key_inner_offset   (key_inner_offset),
    .key_length         (key_length)
  );

  // Hash
  tte_hash u_hash (
    .clk               (core_clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .key_valid         (key_valid),
    .key_lookup        (key_lookup),
    .key               (key),
    .key_tunnel_type   (key_tunnel_type),
    .key_inner_offset  (key_inner_offset),
    .key_length        (key_length),
    .hash_valid        (hash_valid),
    .hash_lookup       (hash_lookup),
    .hash_key          (hash_key),
    .hash_bank0        (hash_bank0),
    .hash_bank1        (hash_bank1),
    .hash_tunnel_type  (hash_tunnel_type),
    .hash_inner_offset (hash_inner_offset),
    .hash_length       (hash_length)
  );

  // Lookup
  tte_lookup u_lookup (
    .clk                     (core_clk),
    .reset                   (core_reset),
    .scan_en                 (scan_en),
    .hash_valid              (hash_valid),
    .hash_lookup             (hash_lookup),
    .hash_key                (hash_key),
    .hash_bank0              (hash_bank0),
    .hash_bank1              (hash_bank1),
    .hash_tunnel_type        (hash_tunnel_type),
    .hash_inner_offset       (hash_inner_offset),
    .hash_length             (hash_length),
    .access_request          (access_request),
    .access_write            (access_write),
    .access_address          (access_address),
    .access_write_data       (access_write_data),
    .decision_valid          (decision_valid),
    .decision_terminated     (decision_terminated),
    .decision_tunnel_type    (decision_tunnel_type),
    .decision_context        (decision_context),
    .decision_inner_offset   (decision_inner_offset),
    .table_ready             (table_ready),
    .lookup_access_done      (lookup_access_done),
    .lookup_access_read_data (lookup_access_read_data),
    .lookup_event            (lookup_event),
    .terminated_event        (terminated_event),
    .out_of_reach_event      (out_of_reach_event)
  );

  // Delay buffer
  tte_delay_buffer u_delay_buffer (
    .clk            (core_clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_flags     (beat_flags),
    .prefetch_pop   (prefetch_pop),
    .buffer_ready   (buffer_ready),
    .prefetch_valid (prefetch_valid),
    .prefetch_data  (prefetch_data),
    .prefetch_last  (prefetch_last),
    .prefetch_error (prefetch_error),
    .prefetch_count (prefetch_count)
  );

  // Realigner
  tte_realign u_realign (
    .clk                   (core_clk),
    .reset                 (core_reset),
    .scan_en               (scan_en),
    .decision_valid        (decision_valid),
    .decision_terminated   (decision_terminated),
    .decision_tunnel_type  (decision_tunnel_type),
    .decision_context      (decision_context),
    .decision_inner_offset (decision_inner_offset),
    .prefetch_valid        (prefetch_valid),
    .prefetch_data         (prefetch_data),
    .prefetch_last         (prefetch_last),
    .prefetch_error        (prefetch_error),
    .prefetch_count        (prefetch_count),
    .prefetch_pop          (prefetch_pop),
    .cls_tready            (cls_tready),
    .cls_tdata             (cls_tdata),
    .cls_tkeep             (cls_tkeep),
    .cls_tlast             (cls_tlast),
    .cls_tuser             (cls_tuser),
    .cls_tvalid            (cls_tvalid),
    .packet_released       (packet_released)
  );

  // Register block
  tte_regs u_regs (
    .reg_clk          (reg_clk),
    .reset            (reg_reset),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .core_acknowledge (core_acknowledge),
    .core_read_data   (core_read_data),
    .core_busy        (core_busy),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .core_request     (core_request),
    .core_write       (core_write),
    .core_address     (core_address),
    .core_write_data  (core_write_data)
  );

  // Register crossing, core half
  tte_reg_cdc u_reg_cdc (
    .clk                     (core_clk),
    .reset                   (core_reset),
    .handshake_reset         (handshake_reset),
    .table_ready             (table_ready),
    .core_request            (core_request),
    .core_write              (core_write),
    .core_address            (core_address),
    .core_write_data         (core_write_data),
    .parse_access_done       (parse_access_done),
    .parse_access_read_data  (parse_access_read_data),
    .lookup_access_done      (lookup_access_done),
    .lookup_access_read_data (lookup_access_read_data),
    .packet_event            (packet_event),
    .discard_event           (discard_event),
    .lookup_event            (lookup_event),
    .terminated_event        (terminated_event),
    .out_of_reach_event      (out_of_reach_event),
    .core_acknowledge        (core_acknowledge),
    .core_read_data          (core_read_data),
    .core_busy               (core_busy),
    .access_request          (access_request),
    .access_write            (access_write),
    .access_address          (access_address),
    .access_write_data       (access_write_data)
  );

endmodule
