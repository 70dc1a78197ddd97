// Register block

module tte_regs (
  input  wire        reg_clk,
  input  wire        reset,
  input  wire        reg_req,
  input  wire        reg_we,
  input  wire [15:0] reg_addr,
  input  wire [31:0] reg_wdata,
  input  wire        core_acknowledge,
  input  wire [31:0] core_read_data,
  input  wire        core_busy,
  output wire        reg_ack,
  output reg  [31:0] reg_rdata,
  output reg         core_request,
  output reg         core_write,
  output reg  [15:0] core_address,
  output reg  [31:0] core_write_data
);

  localparam [31:0] IDENTIFIER = 32'h54544501;

  wire acknowledge_synced;
  wire busy_synced;

  reg [31:0] scratch;
  reg        access_owned;
  reg        ack_registered;

  // Hold the acknowledge off while the reset acts
  // The acknowledge register clears one edge after the synchronized reset
  // rises, so without the gate an access could complete in that cycle.
  assign reg_ack = ack_registered & ~reset;

  // Synchronize the core levels
  tte_sync u_acknowledge_sync (
    .clk (reg_clk),
    .d   (core_acknowledge),
    .q   (acknowledge_synced)
  );

  tte_sync u_busy_sync (
    .clk (reg_clk),
    .d   (core_busy),
    .q   (busy_synced)
  );

  // Decode the access
  wire access_open = reg_req & ~reg_ack;
  wire select_id = reg_addr[15:2] == 14'd0;
  wire select_status = reg_addr[15:2] == 14'd1;
  wire select_scratch = reg_addr[15:2] == 14'd2;
  wire select_local = select_id | select_status | select_scratch;
  wire local_access = access_open & select_local;

  wire [31:0] local_read_data = ({32{select_id}} & IDENTIFIER)
                              | ({32{select_status}} & {31'd0, busy_synced})
                              | ({32{select_scratch}} & scratch);

  // Step the handshake
  wire core_idle = ~core_request & ~acknowledge_synced;
  wire core_launch = access_open & ~select_local & core_idle;
  wire core_complete = core_request & acknowledge_synced;
  wire core_answer = core_complete & access_owned & access_open;

  always @(posedge reg_clk) begin
    if (reset) begin
      core_request <= 1'b0;
    end else if (core_launch) begin
      core_request <= 1'b1;
    end else if (core_complete) begin
      core_request <= 1'b0;
    end
  end

  // Hold the core access while the request is up
  always @(posedge reg_clk) begin
    if (core_launch) begin
      core_write <= reg_we;
      core_address <= reg_addr;
      core_write_data <= reg_wdata;
    end
  end

  // Track whether the request in flight is still wanted
  // A request whose reg_req fell early still finishes its handshake, so its
  // acknowledge must not answer whichever access is presented next.
  always @(posedge reg_clk) begin
    if (reset) begin
      access_owned <= 1'b0;
    end else begin
      access_owned <= core_launch | (access_owned & access_open & ~select_local & ~core_complete);
    end
  end

  // Acknowledge the access
  always @(posedge reg_clk) begin
    if (reset) begin
      ack_registered <= 1'b0;
    end else begin
      ack_registered <= local_access | core_answer;
    end
  end

  always @(posedge reg_clk) begin
    if (core_answer) begin
      reg_rdata <= core_read_data;
    end else if (local_access) begin
      reg_rdata <= local_read_data;
    end
  end

  // Write the scratch register
  always @(posedge reg_clk) begin
    if (reset) begin
      scratch <= 32'd0;
    end else if (local_access & select_scratch & reg_we) begin
      scratch <= reg_wdata;
    end
  end

endmodule
