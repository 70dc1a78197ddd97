// Four-state start-up check

`timescale 1ns / 1ps

module four_state_tb;

  localparam real CORE_HALF_PERIOD_NS = 0.4705;
  localparam real REG_HALF_PERIOD_NS = 5.0;
  localparam int RESET_REG_CYCLES = 8;
  localparam int SETTLE_CYCLES = 4;
  localparam int RUN_CORE_CYCLES = 2000;
  localparam int ACK_TIMEOUT_CYCLES = 200;
  localparam int PACKET_BEATS = 3;
  localparam bit [63:0] LAST_KEEP = 64'h0000_0000_00FF_FFFF;
  localparam bit [31:0] ID_VALUE = 32'h5454_4501;
  localparam bit [15:0] CTRL_ADDRESS = 16'h0100;

  // Ports
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic [511:0] mac_tdata = 'x;
  logic [63:0]  mac_tkeep = '1;
  logic         mac_tlast = 1'b0;
  logic         mac_tuser = 1'b0;
  logic         mac_tvalid = 1'b0;
  wire          mac_tready;
  wire  [511:0] cls_tdata;
  wire  [63:0]  cls_tkeep;
  wire          cls_tlast;
  wire  [31:0]  cls_tuser;
  wire          cls_tvalid;
  logic         cls_tready = 1'b1;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [15:0]  reg_addr = 16'd0;
  logic [31:0]  reg_wdata = 'x;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = 16'd0;
  wire  [15:0]  scan_out;

  psaltery_tte dut (.*);

  always #(CORE_HALF_PERIOD_NS) core_clk = ~core_clk;
  always #(REG_HALF_PERIOD_NS) reg_clk = ~reg_clk;

  int errors = 0;
  bit reset_released = 1'b0;

  // Report one failure, up to a limit
  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("%t ERROR: %s", $realtime, message);
    end
  endtask

  // Start checking once each reset has had time to act
  int core_reset_edges = 0;
  int reg_reset_edges = 0;
  bit core_checking = 1'b0;
  bit reg_checking = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst_n && core_reset_edges < SETTLE_CYCLES) begin
      core_reset_edges++;
    end
    if (core_reset_edges == SETTLE_CYCLES && !core_checking) begin
      core_checking = 1'b1;
      $display("%t core outputs checked from here on", $realtime);
    end
  end

  always @(posedge reg_clk) begin
    if (!reg_rst_n && reg_reset_edges < SETTLE_CYCLES) begin
      reg_reset_edges++;
    end
    if (reg_reset_edges == SETTLE_CYCLES && !reg_checking) begin
      reg_checking = 1'b1;
      $display("%t register outputs checked from here on", $realtime);
    end
  end

  // Check the core_clk control outputs every cycle
  int core_cycles_checked = 0;

  always @(posedge core_clk) begin
    if (core_checking) begin
      core_cycles_checked++;
      if ($isunknown(mac_tready)) fail("mac_tready is unknown");
      if ($isunknown(cls_tvalid)) fail("cls_tvalid is unknown");
      if ($isunknown(cls_tlast)) fail("cls_tlast is unknown");
      if (!reset_released && mac_tready !== 1'b0) fail("mac_tready is not low in reset");
      if (!reset_released && cls_tvalid !== 1'b0) fail("cls_tvalid is not low in reset");
    end
  end

  // Check reg_ack every cycle: known, one cycle long, once per request
  // The bench lowers reg_req for at least one cycle between accesses.
  int reg_cycles_checked = 0;
  bit acknowledged = 1'b0;
  bit ack_before = 1'b0;
  int acks = 0;

  always @(posedge reg_clk) begin
    if (reg_checking) begin
      reg_cycles_checked++;
      if (!reg_req) acknowledged = 1'b0;
      if ($isunknown(reg_ack)) begin
        fail("reg_ack is unknown");
      end else if (reg_ack) begin
        acks++;
        if (!reg_req) fail("reg_ack is high while reg_req is low");
        if (ack_before) fail("reg_ack is high for two cycles");
        if (acknowledged) fail("reg_ack is high twice for one access");
        acknowledged = 1'b1;
      end
      ack_before = reg_ack === 1'b1;
    end
  end

`ifdef MISS_TUNNEL
  // Check MISS_TUNNEL every core cycle once the core reset has acted
  always @(posedge core_clk) begin
    if (core_checking && $isunknown(dut.u_parse_tables.control_miss_tunnel)) fail("MISS_TUNNEL is unknown");
  end

`endif
  // Run one register access and return its read data
  task automatic access(input bit write, input bit [15:0] address, output bit [31:0] read_data);
    int waited = 0;
    @(posedge reg_clk);
    reg_req <= 1'b1;
    reg_we <= write;
    reg_addr <= address;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT_CYCLES);
    read_data = reg_rdata;
    if (!write && address == CTRL_ADDRESS && $isunknown(reg_rdata)) fail($sformatf("CTRL reads 0b%b", reg_rdata));
    reg_req <= 1'b0;
    reg_we <= 1'b0;
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for address 0x%04h after %0d cycles", address, waited));
    end else begin
      $display("%t %s 0x%04h acknowledged after %0d cycles", $realtime, write ? "write" : "read", address, waited);
    end
  endtask

  // Drive packets with unknown bytes and known controls
  int beats_in = 0;
  int beats_out = 0;
  int packets_out = 0;
  int beat_index = 0;
  int core_cycle = 0;

  always @(posedge core_clk) begin
    core_cycle++;
    if (mac_tvalid && mac_tready === 1'b1) begin
      beats_in++;
      beat_index = mac_tlast ? 0 : beat_index + 1;
    end
    if (cls_tvalid === 1'b1 && cls_tready) begin
      beats_out++;
      if (cls_tlast === 1'b1) packets_out++;
    end
    if (reset_released) begin
      mac_tvalid <= (core_cycle % 7) != 3;
      mac_tlast <= beat_index == PACKET_BEATS - 1;
      mac_tkeep <= beat_index == PACKET_BEATS - 1 ? LAST_KEEP : '1;
      cls_tready <= (core_cycle % 11) != 5;
    end
  end

  // Apply both resets with the clocks running, then release them
  bit [31:0] read_data;

  initial begin
    $timeformat(-9, 1, " ns", 10);
    $display("%t both resets low, clocks running", $realtime);
    repeat (RESET_REG_CYCLES) @(posedge reg_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reset_released = 1'b1;
    $display("%t both resets released", $realtime);

    // Access the register block and the core
    access(1'b0, 16'h0000, read_data);
    if (read_data !== ID_VALUE) fail($sformatf("ID reads 0x%08h", read_data));
    access(1'b0, 16'h0004, read_data);
    access(1'b1, 16'h0008, read_data);
    repeat (10) @(posedge reg_clk);
    access(1'b0, 16'h0110, read_data);
    access(1'b0, CTRL_ADDRESS, read_data);
    repeat (10) @(posedge reg_clk);
    access(1'b0, 16'h0008, read_data);

    // Let traffic run to the end
    wait (core_cycle >= RUN_CORE_CYCLES);
    $display("%t %0d core and %0d register cycles checked, %0d beats in, %0d beats and %0d packets out, %0d acknowledges",
             $realtime, core_cycles_checked, reg_cycles_checked, beats_in, beats_out, packets_out, acks);
    if (packets_out == 0) fail("no packet left on cls_, so cls_tlast was never exercised");
    if (acks != 6) fail($sformatf("%0d acknowledges for 6 accesses", acks));
    if (errors > 0) begin
      $display("four-state check: FAIL (%0d errors)", errors);
      $fatal(1, "four-state check failed");
    end
    $display("four-state check: PASS");
    $finish;
  end

  // Report progress
  always @(posedge core_clk) begin
    if (core_cycle % 500 == 0 && core_cycle > 0) begin
      $display("%t core cycle %0d: %0d beats in, %0d beats out, %0d errors", $realtime, core_cycle, beats_in, beats_out, errors);
    end
  end

endmodule
