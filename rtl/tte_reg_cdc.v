// Register crossing, core half

module tte_reg_cdc (
  input  wire        clk,
  input  wire        reset,
  input  wire        handshake_reset,
  input  wire        table_ready,
  input  wire        core_request,
  input  wire        core_write,
  input  wire [15:0] core_address,
  input  wire [31:0] core_write_data,
  input  wire        parse_access_done,
  input  wire [31:0] parse_access_read_data,
  input  wire        lookup_access_done,
  input  wire [31:0] lookup_access_read_data,
  input  wire        packet_event,
  input  wire        discard_event,
  input  wire        lookup_event,
  input  wire        terminated_event,
  input  wire        out_of_reach_event,
  output reg         core_acknowledge,
  output reg  [31:0] core_read_data,
  output reg         core_busy,
  output wire        access_request,
  output reg         access_write,
  output reg  [15:0] access_address,
  output reg  [31:0] access_write_data
);

  wire request_synced;

  reg access_pending;

  reg packet_pulse;
  reg lookup_pulse;
  reg terminated_pulse;
  reg out_of_reach_pulse;
  reg discard_pulse;

  reg [31:0] packet_count;
  reg [31:0] lookup_count;
  reg [31:0] terminated_count;
  reg [31:0] out_of_reach_count;
  reg [31:0] discard_count;

  // Synchronize the request level
  tte_sync u_request_sync (
    .clk (clk),
    .d   (core_request),
    .q   (request_synced)
  );

  // Report the core state
  wire core_ready = ~reset & table_ready;

  always @(posedge clk) begin
    core_busy <= reset | ~table_ready;
  end

  // Decode the address owners
  wire [13:0] word_address = access_address[15:2];
  wire parse_select = (word_address == 14'h040)
                    | (word_address == 14'h041)
                    | (word_address[13:4] == 10'h008)
                    | (word_address[13:7] == 7'h02);
  wire lookup_select = (word_address[13:3] == 11'h00A) & (word_address[2:0] != 3'd7);
  wire local_select = ~parse_select & ~lookup_select;

  // Offer the held access while the core is ready
  assign access_request = access_pending & request_synced & core_ready;

  // Complete counter and unowned addresses here
  wire local_done = access_request & local_select;

  // Step the handshake
  // Only reg_rst_n resets these, so that an access which ran just before a
  // core reset keeps its acknowledge and does not run again.
  wire access_start = request_synced & ~access_pending & ~core_acknowledge;
  wire access_complete = access_pending & request_synced & (parse_access_done | lookup_access_done | local_done);

  always @(posedge clk) begin
    if (handshake_reset) begin
      access_pending <= 1'b0;
    end else if (access_start) begin
      access_pending <= 1'b1;
    end else if (access_complete | ~request_synced) begin
      access_pending <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (handshake_reset) begin
      core_acknowledge <= 1'b0;
    end else if (access_complete) begin
      core_acknowledge <= 1'b1;
    end else if (~request_synced) begin
      core_acknowledge <= 1'b0;
    end
  end

  // Capture the held access
  always @(posedge clk) begin
    if (access_start) begin
      access_write <= core_write;
      access_address <= core_address;
      access_write_data <= core_write_data;
    end
  end

  // Select the counter to read
  reg [31:0] local_read_data;

  always @(*) begin
    case (word_address)
      14'h044: local_read_data = packet_count;
      14'h045: local_read_data = lookup_count;
      14'h046: local_read_data = terminated_count;
      14'h047: local_read_data = out_of_reach_count;
      14'h048: local_read_data = discard_count;
      default: local_read_data = 32'd0;
    endcase
  end

  // Hold the read data for the register side
  always @(posedge clk) begin
    if (access_complete) begin
      core_read_data <= ({32{parse_access_done}} & parse_access_read_data)
                      | ({32{lookup_access_done}} & lookup_access_read_data)
                      | ({32{local_done}} & local_read_data);
    end
  end

  // Register the event pulses
  always @(posedge clk) begin
    if (reset) begin
      packet_pulse <= 1'b0;
      lookup_pulse <= 1'b0;
      terminated_pulse <= 1'b0;
      out_of_reach_pulse <= 1'b0;
      discard_pulse <= 1'b0;
    end else begin
      packet_pulse <= packet_event;
      lookup_pulse <= lookup_event;
      terminated_pulse <= terminated_event;
      out_of_reach_pulse <= out_of_reach_event;
      discard_pulse <= discard_event;
    end
  end

  // Count the events
  always @(posedge clk) begin
    if (reset) begin
      packet_count <= 32'd0;
    end else if (packet_pulse) begin
      packet_count <= packet_count + 32'd1;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      lookup_count <= 32'd0;
    end else if (lookup_pulse) begin
      lookup_count <= lookup_count + 32'd1;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      terminated_count <= 32'd0;
    end else if (terminated_pulse) begin
      terminated_count <= terminated_count + 32'd1;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      out_of_reach_count <= 32'd0;
    end else if (out_of_reach_pulse) begin
      out_of_reach_count <= out_of_reach_count + 32'd1;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      discard_count <= 32'd0;
    end else if (discard_pulse) begin
      discard_count <= discard_count + 32'd1;
    end
  end

endmodule
