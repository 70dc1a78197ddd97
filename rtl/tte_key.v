// Lookup key extraction

module tte_key #(
  parameter HEADER_BYTES = 96
) (
  input  wire                      clk,
  input  wire                      reset,
  input  wire                      scan_en,
  input  wire                      walk_valid,
  input  wire [HEADER_BYTES*8-1:0] walk_window,
  input  wire [7:0]                walk_bytes,
  input  wire [7:0]                walk_length,
  input  wire                      walk_tunnel,
  input  wire                      walk_ipv6,
  input  wire [7:0]                walk_ip_offset,
  input  wire [1:0]                walk_tunnel_type,
  input  wire [7:0]                walk_tunnel_offset,
  input  wire [7:0]                walk_inner_offset,
  output reg                       key_valid,
  output reg                       key_lookup,
  output wire [155:0]              key,
  output wire [1:0]                key_tunnel_type,
  output wire [7:0]                key_inner_offset,
  output wire [7:0]                key_length
);

  localparam WINDOW_BITS = HEADER_BYTES * 8;

  // Locate the destination and the VNI
  // An IPv4 extraction starts 12 bytes before the address, so that the
  // address lands in the low word of the same 16-byte field as IPv6 uses.
  wire [8:0] destination_start = walk_ip_offset + (walk_ipv6 ? 9'd24 : 9'd4);
  wire [8:0] destination_end = walk_ip_offset + (walk_ipv6 ? 9'd40 : 9'd20);
  wire [8:0] vni_start = walk_tunnel_offset + 9'd4;
  wire [8:0] vni_end = walk_tunnel_offset + 9'd7;

  // Check the key bytes against the valid bytes
  wire destination_inside = destination_end <= {1'b0, walk_bytes};
  wire vni_inside = vni_end <= {1'b0, walk_bytes};
  wire extract_lookup_next = walk_valid & walk_tunnel & destination_inside & vni_inside;

  // Shift the fields down to byte 0
  wire [127:0]             destination_shifted;
  wire [WINDOW_BITS-129:0] destination_unused;
  wire [23:0]              vni_shifted;
  wire [WINDOW_BITS-25:0]  vni_unused;

  assign {destination_unused, destination_shifted} = walk_window >> {destination_start, 3'b000};
  assign {vni_unused, vni_shifted} = walk_window >> {vni_start, 3'b000};

  // Put the bytes in network order
  wire [127:0] destination_bytes;
  wire [23:0] vni_bytes;

  genvar k;
  generate
    for (k = 0; k < 16; k = k + 1) begin : g_destination_byte
      assign destination_bytes[127-8*k -: 8] = destination_shifted[8*k +: 8];
    end
    for (k = 0; k < 3; k = k + 1) begin : g_vni_byte
      assign vni_bytes[23-8*k -: 8] = vni_shifted[8*k +: 8];
    end
  endgenerate

  // Zero-extend an IPv4 address
  wire [127:0] destination_next = {destination_bytes[127:32] & {96{walk_ipv6}}, destination_bytes[31:0]};

  // Extract stage
  reg         extract_valid;
  reg         extract_lookup;
  reg [127:0] extract_destination;
  reg [23:0]  extract_vni;
  reg         extract_ipv6;
  reg [1:0]   extract_tunnel_type;
  reg [7:0]   extract_inner_offset;
  reg [7:0]   extract_length;

  wire extract_clk;

  tte_clock_gate u_extract_gate (
    .clk         (clk),
    .enable      (extract_lookup_next),
    .test_enable (scan_en),
    .gated_clk   (extract_clk)
  );

  always @(posedge clk) begin
    if (reset) begin
      extract_valid <= 1'b0;
      extract_lookup <= 1'b0;
    end else begin
      extract_valid <= walk_valid;
      extract_lookup <= extract_lookup_next;
    end
  end

  always @(posedge extract_clk) begin
    extract_destination <= destination_next;
    extract_vni <= vni_bytes;
    extract_ipv6 <= walk_ipv6;
    extract_tunnel_type <= walk_tunnel_type;
    extract_inner_offset <= walk_inner_offset;
    extract_length <= walk_length;
  end

  // Key stage
  // Hold the key stage inverted, so that copying the extract stage into it
  // and on into the hash stage needs no inverter per bit.
  reg  [155:0] key_inverted;
  reg  [1:0]   tunnel_type_inverted;
  reg  [7:0]   inner_offset_inverted;
  reg  [7:0]   length_inverted;
  wire         key_clk;

  tte_clock_gate u_key_gate (
    .clk         (clk),
    .enable      (extract_lookup),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  always @(posedge clk) begin
    if (reset) begin
      key_valid <= 1'b0;
      key_lookup <= 1'b0;
    end else begin
      key_valid <= extract_valid;
      key_lookup <= extract_lookup;
    end
  end

  always @(posedge key_clk) begin
    key_inverted <= ~{extract_ipv6, 1'b0, extract_tunnel_type, extract_vni, extract_destination};
    tunnel_type_inverted <= ~extract_tunnel_type;
    inner_offset_inverted <= ~extract_inner_offset;
    length_inverted <= ~extract_length;
  end

  assign key = ~key_inverted;
  assign key_tunnel_type = ~tunnel_type_inverted;
  assign key_inner_offset = ~inner_offset_inverted;
  assign key_length = ~length_inverted;

endmodule
