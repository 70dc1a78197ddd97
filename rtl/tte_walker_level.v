// Walker level

module tte_walker_level #(
  parameter HEADER_BYTES = 96,
  parameter LEVEL = 0
) (
  input  wire                      clk,
  input  wire                      reset,
  input  wire                      scan_en,
  input  wire [16*32-1:0]          profiles,
  input  wire [8*64-1:0]           entries,
  input  wire                      in_valid,
  input  wire                      in_enabled,
  input  wire [HEADER_BYTES*8-1:0] in_window,
  input  wire [7:0]                in_bytes,
  input  wire [7:0]                in_length,
  input  wire                      in_active,
  input  wire [3:0]                in_type,
  input  wire [7:0]                in_offset,
  input  wire [8:0]                in_next_field_position,
  input  wire [8:0]                in_length_field_position,
  input  wire                      in_ip_recorded,
  input  wire                      in_ipv6,
  input  wire [7:0]                in_ip_offset,
  input  wire                      in_tunnel,
  input  wire [1:0]                in_tunnel_type,
  input  wire [7:0]                in_tunnel_offset,
  input  wire [7:0]                in_inner_offset,
  output reg                       out_valid,
  output reg                       out_enabled,
  output reg  [HEADER_BYTES*8-1:0] out_window,
  output reg  [7:0]                out_bytes,
  output reg  [7:0]                out_length,
  output reg                       out_active,
  output reg  [3:0]                out_type,
  output reg  [7:0]                out_offset,
  output reg  [8:0]                out_next_field_position,
  output reg  [8:0]                out_length_field_position,
  output reg                       out_ip_recorded,
  output reg                       out_ipv6,
  output reg  [7:0]                out_ip_offset,
  output reg                       out_tunnel,
  output reg  [1:0]                out_tunnel_type,
  output reg  [7:0]                out_tunnel_offset,
  output reg  [7:0]                out_inner_offset,
  output wire                      busy
);

  // Pad the window so that every 7-bit position can be read
  localparam PADDED_BYTES = 129;

  wire [PADDED_BYTES*8-1:0] padded_window = {{(PADDED_BYTES - HEADER_BYTES) * 8{1'b0}}, in_window};

  // Extract the next-header and length fields
  wire [15:0] next_slice = padded_window[8 * in_next_field_position[6:0] +: 16];
  wire [15:0] next_field = {next_slice[7:0], next_slice[15:8]};
  wire [7:0]  length_field = padded_window[8 * in_length_field_position[6:0] +: 8];

  // Check that both fields end below the valid byte count
  wire next_inside = ({1'b0, in_next_field_position} + 10'd2) <= {2'b00, in_bytes};
  wire length_inside = in_length_field_position < {1'b0, in_bytes};
  wire eligible = in_active & next_inside & length_inside;

  // Match the eight entries
  wire [7:0] match;

  genvar e;
  generate
    for (e = 0; e < 8; e = e + 1) begin : gen_entry
      wire [15:0] value = entries[64*e +: 16];
      wire [15:0] mask = entries[64*e+16 +: 16];
      wire [3:0]  entry_type = entries[64*e+32 +: 4];
      wire [3:0]  type_mask = entries[64*e+36 +: 4];
      wire        entry_valid = entries[64*e+63];
      wire        type_match = ~|((in_type ^ entry_type) & type_mask);
      wire        value_match = ~|((next_field ^ value) & mask);

      assign match[e] = entry_valid & type_match & value_match;
    end
  endgenerate

  // Register stage A
  reg  extract_valid;
  reg  extract_enabled;
  wire extract_clock;

  always @(posedge clk) begin
    if (reset) begin
      extract_valid <= 1'b0;
      extract_enabled <= 1'b0;
    end else begin
      extract_valid <= in_valid;
      extract_enabled <= in_valid & in_enabled;
    end
  end

  tte_clock_gate u_extract_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (extract_clock)
  );

  // Hold stage A inverted. The kit's flip-flops have only an inverted output,
  // so a register that copies the one before it would need an inverter per bit.
  localparam CARRIED_BITS = HEADER_BYTES * 8 + 34;

  wire [HEADER_BYTES*8-1:0] extract_window;
  wire [7:0]                extract_bytes;
  wire [7:0]                extract_length;
  wire                      extract_active;
  wire                      extract_eligible;
  wire [7:0]                extract_match;
  wire [7:0]                extract_length_field;
  reg  [CARRIED_BITS-1:0]   carried_inverted;

  always @(posedge extract_clock) begin
    carried_inverted <= ~{in_window, in_bytes, in_length, in_active, eligible, match, length_field};
  end

  assign {extract_window, extract_bytes, extract_length, extract_active, extract_eligible, extract_match,
          extract_length_field} = ~carried_inverted;

  // Carry the walk state and records
  wire [40:0] state = {in_type, in_offset, in_ip_recorded, in_ipv6, in_ip_offset, in_tunnel, in_tunnel_type,
                       in_tunnel_offset, in_inner_offset};
  wire [40:0] extract_state;
  wire [3:0]  extract_type;
  wire [7:0]  extract_offset;
  wire        extract_ip_recorded;
  wire        extract_ipv6;
  wire [7:0]  extract_ip_offset;
  wire        extract_tunnel;
  wire [1:0]  extract_tunnel_type;
  wire [7:0]  extract_tunnel_offset;
  wire [7:0]  extract_inner_offset;

  generate
    if (LEVEL == 0) begin : gen_start_state
      // Pass the first level's state through unregistered, because it is the constant start of every walk
      assign extract_state = state;
    end else begin : gen_state
      reg [40:0] state_inverted;

      always @(posedge extract_clock) begin
        state_inverted <= ~state;
      end

      assign extract_state = ~state_inverted;
    end
  endgenerate

  assign {extract_type, extract_offset, extract_ip_recorded, extract_ipv6, extract_ip_offset, extract_tunnel,
          extract_tunnel_type, extract_tunnel_offset, extract_inner_offset} = extract_state;

  // Read the profile of the current type
  wire [7:0] length_mask = profiles[32*extract_type+12 +: 8];
  wire [1:0] length_scale = profiles[32*extract_type+20 +: 2];
  wire [6:0] length_base = profiles[32*extract_type+22 +: 7];
  wire [2:0] kind = profiles[32*extract_type+29 +: 3];

  // Add the header length to the offset
  wire [11:0] scaled_length = {4'b0000, extract_length_field & length_mask} << length_scale;
  wire [11:0] offset_sum = {4'b0000, extract_offset} + {5'b00000, length_base} + scaled_length;
  wire [7:0]  next_offset = (|offset_sum[11:8]) ? 8'hFF : offset_sum[7:0];

  // Pick the lowest matching entry
  wire [7:0] winner;

  assign winner[0] = extract_match[0];

  generate
    for (e = 1; e < 8; e = e + 1) begin : gen_winner
      assign winner[e] = extract_match[e] & ~|extract_match[e-1:0];
    end
  endgenerate

  reg [3:0] next_type;
  integer index;

  always @* begin
    next_type = 4'd0;
    for (index = 0; index < 8; index = index + 1) begin
      next_type = next_type | ({4{winner[index]}} & entries[64*index+40 +: 4]);
    end
  end

  // Place the next level's fields from the unsaturated sum
  wire [5:0]  next_field_offset = profiles[32*next_type +: 6];
  wire [5:0]  length_field_offset = profiles[32*next_type+6 +: 6];
  wire [2:0]  next_kind = profiles[32*next_type+29 +: 3];
  wire [11:0] next_field_sum = offset_sum + {6'd0, next_field_offset};
  wire [11:0] length_field_sum = offset_sum + {6'd0, length_field_offset};
  wire        next_inner = next_kind == 3'd6;

  // Fold positions past byte 255 into bit 8, which no window reaches
  wire [8:0] next_field_position = {|next_field_sum[11:8], next_field_sum[7:0]};
  wire [8:0] length_field_position = {|length_field_sum[11:8], length_field_sum[7:0]};

  // Decide the records
  wire       hit = extract_eligible & (|extract_match);
  wire       ip_kind = (kind == 3'd1) | (kind == 3'd2);
  wire       tunnel_kind = (kind == 3'd3) | (kind == 3'd4) | (kind == 3'd5);
  wire       record_ip = extract_active & ip_kind & ~extract_ip_recorded;
  wire       record_tunnel = hit & tunnel_kind & next_inner & extract_ip_recorded;
  wire [1:0] tunnel_code = kind[1:0] - 2'd2;

  // Register stage B
  wire result_clock;

  always @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_enabled <= 1'b0;
    end else begin
      out_valid <= extract_valid;
      out_enabled <= extract_enabled;
    end
  end

  tte_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (extract_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clock)
  );

  always @(posedge result_clock) begin
    out_window <= extract_window;
    out_bytes <= extract_bytes;
    out_length <= extract_length;
    out_active <= hit & ~record_tunnel;
    out_type <= next_type;
    out_offset <= next_offset;
    out_next_field_position <= next_field_position;
    out_length_field_position <= length_field_position;
    out_ip_recorded <= extract_ip_recorded | record_ip;
    out_ipv6 <= record_ip ? (kind == 3'd2) : extract_ipv6;
    out_ip_offset <= record_ip ? extract_offset : extract_ip_offset;
    out_tunnel <= extract_tunnel | record_tunnel;
    out_tunnel_type <= record_tunnel ? tunnel_code : extract_tunnel_type;
    out_tunnel_offset <= record_tunnel ? extract_offset : extract_tunnel_offset;
    out_inner_offset <= record_tunnel ? next_offset : extract_inner_offset;
  end

  assign busy = extract_enabled | out_enabled;

endmodule
