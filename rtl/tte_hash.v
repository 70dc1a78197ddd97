// Bank hashes

module tte_hash (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,
  input  wire         key_valid,
  input  wire         key_lookup,
  input  wire [155:0] key,
  input  wire [1:0]   key_tunnel_type,
  input  wire [7:0]   key_inner_offset,
  input  wire [7:0]   key_length,
  output reg          hash_valid,
  output reg          hash_lookup,
  output reg  [155:0] hash_key,
  output reg  [7:0]   hash_bank0,
  output reg  [7:0]   hash_bank1,
  output reg  [1:0]   hash_tunnel_type,
  output reg  [7:0]   hash_inner_offset,
  output reg  [7:0]   hash_length
);

  localparam KEY_BITS = 156;
  localparam BANK0_POLY = 8'h07;
  localparam BANK1_POLY = 8'h2F;

  // Select the key bits that flip one hash bit
  // The CRC starts from zero and is linear, so key bit i alone leaves POLY
  // advanced by the i key bits shifted in after it. A hash bit is the XOR
  // of every key bit whose remainder has that bit set.
  function [KEY_BITS-1:0] crc_taps;
    input [7:0] poly;
    input [2:0] hash_bit;
    reg [7:0] remainder;
    integer i;
    begin
      remainder = poly;
      for (i = 0; i < KEY_BITS; i = i + 1) begin
        crc_taps[i] = remainder[hash_bit];
        remainder = {remainder[6:0], 1'b0} ^ (remainder[7] ? poly : 8'h00);
      end
    end
  endfunction

  // Fold the key into both hashes
  wire [7:0] bank0_next;
  wire [7:0] bank1_next;

  genvar j;
  generate
    for (j = 0; j < 8; j = j + 1) begin : g_hash_bit
      localparam [2:0] HASH_BIT = j;
      localparam [KEY_BITS-1:0] BANK0_TAPS = crc_taps(BANK0_POLY, HASH_BIT);
      localparam [KEY_BITS-1:0] BANK1_TAPS = crc_taps(BANK1_POLY, HASH_BIT);
      assign bank0_next[j] = ^(key & BANK0_TAPS);
      assign bank1_next[j] = ^(key & BANK1_TAPS);
    end
  endgenerate

  // Hash stage
  wire hash_clk;

  tte_clock_gate u_hash_gate (
    .clk         (clk),
    .enable      (key_lookup),
    .test_enable (scan_en),
    .gated_clk   (hash_clk)
  );

  always @(posedge clk) begin
    if (reset) begin
      hash_valid <= 1'b0;
      hash_lookup <= 1'b0;
    end else begin
      hash_valid <= key_valid;
      hash_lookup <= key_lookup;
    end
  end

  always @(posedge hash_clk) begin
    hash_key <= key;
    hash_bank0 <= bank0_next;
    hash_bank1 <= bank1_next;
    hash_tunnel_type <= key_tunnel_type;
    hash_inner_offset <= key_inner_offset;
    hash_length <= key_length;
  end

endmodule
