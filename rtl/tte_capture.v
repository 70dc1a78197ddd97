// Stream capture

module tte_capture #(
  parameter HEADER_BYTES = 96
) (
  input  wire                      clk,
  input  wire                      reset,
  input  wire                      scan_en,
  input  wire [511:0]              mac_tdata,
  input  wire [63:0]               mac_tkeep,
  input  wire                      mac_tlast,
  input  wire                      mac_tuser,
  input  wire                      mac_tvalid,
  output wire                      mac_tready,
  input  wire                      packet_released,
  input  wire                      buffer_ready,
  input  wire                      table_ready,
  output reg                       window_valid,
  output reg  [HEADER_BYTES*8-1:0] window_data,
  output reg  [7:0]                window_bytes,
  output reg  [7:0]                window_length,
  output reg                       beat_valid,
  output wire [511:0]              beat_data,
  output reg  [9:0]                beat_flags,
  output reg                       packet_event,
  output reg                       discard_event
);

  localparam SECOND_BITS = HEADER_BYTES * 8 - 512;
  localparam [7:0] WINDOW_SIZE = HEADER_BYTES[7:0];
  localparam [5:0] PACKET_LIMIT = 6'd30;

  // Track packets at the pins
  reg       in_packet;
  reg       at_second;
  reg       discarding;
  reg [5:0] packets_in_flight;
  reg       ready_registered;

  // Hold the handshake off while the reset acts
  // The ready register clears one edge after the synchronized reset rises, so
  // without the gate a beat offered in that cycle would be taken and lost.
  assign mac_tready = ready_registered & ~reset;

  wire accept = mac_tvalid & mac_tready;
  wire packet_start = accept & ~in_packet & ~discarding;

  always @(posedge clk) begin
    if (reset) begin
      in_packet <= 1'b0;
      at_second <= 1'b0;
      discarding <= 1'b1;
    end else if (accept) begin
      in_packet <= ~mac_tlast;
      at_second <= ~in_packet & ~mac_tlast;
      discarding <= discarding & ~mac_tlast;
    end
  end

  // Count packets not yet taken by the realigner
  // Keep two places back, because packets can start in this cycle and in
  // the next before the registered mac_tready falls.
  always @(posedge clk) begin
    if (reset) begin
      packets_in_flight <= 6'd0;
      ready_registered <= 1'b0;
    end else begin
      packets_in_flight <= packets_in_flight + {5'd0, packet_start} - {5'd0, packet_released};
      ready_registered <= table_ready & buffer_ready & (packets_in_flight <= PACKET_LIMIT);
    end
  end

  // Input registers
  reg         input_valid;
  reg         input_discard;
  reg         input_first;
  reg         input_second;
  reg         input_single;
  reg         input_last;
  reg         input_user;
  reg [63:0]  input_keep;
  reg [511:0] input_data;
  wire        input_clk;

  always @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
      input_discard <= 1'b0;
    end else begin
      input_valid <= accept & ~discarding;
      input_discard <= accept & discarding;
    end
  end

  tte_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always @(posedge input_clk) begin
    input_first <= ~in_packet;
    input_second <= at_second;
    input_single <= ~in_packet & mac_tlast;
    input_last <= mac_tlast;
    input_user <= mac_tuser;
    input_keep <= mac_tkeep;
    input_data <= mac_tdata;
  end

  // Count valid bytes from the contiguous keep
  wire [63:0] keep_end = input_keep & ~{1'b0, input_keep[63:1]};
  reg  [6:0]  input_count;
  reg  [6:0]  lane;

  always @* begin
    input_count = 7'd0;
    for (lane = 7'd0; lane < 7'd64; lane = lane + 7'd1) begin
      input_count = input_count | ({7{keep_end[lane[5:0]]}} & (lane + 7'd1));
    end
  end

  // Size the window
  wire       window_forms = input_valid & (input_second | input_single);
  wire [7:0] single_length = {1'b0, input_count};
  wire [7:0] double_length = single_length + 8'd64;
  wire [7:0] later_length = input_last ? double_length : 8'd255;
  wire [7:0] later_bytes = (input_last & (double_length < WINDOW_SIZE)) ? double_length : WINDOW_SIZE;

  // Pass events and valids
  always @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      window_valid <= 1'b0;
      packet_event <= 1'b0;
      discard_event <= 1'b0;
    end else begin
      beat_valid <= input_valid;
      window_valid <= window_forms;
      packet_event <= input_valid & input_first;
      discard_event <= input_discard;
    end
  end

  // Beat register
  // It also holds beat 0 of the current packet until beat 1 forms the window.
  // Hold the data inverted, so that copying the input register needs no inverter per bit.
  reg  [511:0] beat_inverted;
  wire         beat_clk;

  tte_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (input_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always @(posedge beat_clk) begin
    beat_inverted <= ~input_data;
    beat_flags <= {input_first, input_last, input_user & input_last, input_count};
  end

  assign beat_data = ~beat_inverted;

  // Window register
  wire window_clk;

  tte_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_forms),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always @(posedge window_clk) begin
    window_data[511:0] <= input_single ? input_data : beat_data;
    window_data[HEADER_BYTES*8-1:512] <= input_data[SECOND_BITS-1:0];
    window_length <= input_single ? single_length : later_length;
    window_bytes <= input_single ? single_length : later_bytes;
  end

endmodule
