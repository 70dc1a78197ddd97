// Scan shift check of the netlist

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real HALF_PERIOD_NS = 5.0;
  localparam int EXTRA_CYCLES = 300;
  localparam int SEARCH_WINDOW = 128;

  // Ports
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b1;
  logic [511:0] mac_tdata = '0;
  logic [63:0]  mac_tkeep = '0;
  logic         mac_tlast = 1'b0;
  logic         mac_tuser = 1'b0;
  logic         mac_tvalid = 1'b0;
  wire          mac_tready;
  wire  [511:0] cls_tdata;
  wire  [63:0]  cls_tkeep;
  wire          cls_tlast;
  wire  [31:0]  cls_tuser;
  wire          cls_tvalid;
  logic         cls_tready = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  psaltery_tte dut (.*);

  // Run both clocks at the scan shift rate
  always #(HALF_PERIOD_NS) core_clk = ~core_clk;
  always #(HALF_PERIOD_NS) reg_clk = ~reg_clk;

  int length [CHAINS];
  bit inverted [CHAINS];
  bit sent [CHAINS][$];
  logic seen [CHAINS][$];
  bit [15:0] lfsr [CHAINS];
  int cycles;

  // Step a 16-bit Fibonacci LFSR (taps 16, 14, 13, 11)
  function automatic bit [15:0] step(input bit [15:0] value);
    return {value[14:0], value[15] ^ value[13] ^ value[12] ^ value[10]};
  endfunction

  // Find the delay and polarity at which a chain's output follows its input
  function automatic string search(input int chain);
    for (int delay = 1; delay + SEARCH_WINDOW <= cycles; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit match = 1'b1;
        for (int t = cycles - SEARCH_WINDOW; t < cycles && match; t++) begin
          match = seen[chain][t] === (sent[chain][t - delay] ^ polarity[0]);
        end
        if (match) return $sformatf("the input appears after %0d cycles%s", delay, polarity ? ", inverted" : "");
      end
    end
    return "the input never appears";
  endfunction

  int longest = 0;
  int failures = 0;

  initial begin
    $timeformat(-9, 1, " ns", 10);

    // Read the chain lengths traced from the netlist
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), length[chain]) || length[chain] <= 0) begin
        $display("scan shift check: FAIL, no length for chain %0d", chain);
        $fatal(1, "missing chain length");
      end
      if (!$value$plusargs($sformatf("chain_inverted%0d=%%d", chain), value)) value = 0;
      inverted[chain] = value != 0;
      if (length[chain] > longest) longest = length[chain];
      lfsr[chain] = 16'hACE1 ^ (16'h1F35 * (chain + 1));
    end
    cycles = longest + EXTRA_CYCLES;
    $display("shifting %0d cycles with scan_en high, longest chain %0d flops", cycles, longest);

    // Shift a different pseudo-random sequence into each chain
    // Inputs change and outputs are sampled on the falling edge, half a cycle from the shifting edge.
    for (int t = 0; t < cycles; t++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain].push_back(scan_out[chain]);
        sent[chain].push_back(lfsr[chain][0]);
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = step(lfsr[chain]);
      end
      if (t % 250 == 0) $display("%t cycle %0d of %0d", $realtime, t, cycles);
    end

    // Compare each output with its input, delayed by the chain length
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int mismatches = 0;
      automatic int first = -1;
      for (int t = length[chain]; t < cycles; t++) begin
        if (seen[chain][t] !== (sent[chain][t - length[chain]] ^ inverted[chain])) begin
          mismatches++;
          if (first < 0) first = t;
        end
      end
      if (mismatches == 0) begin
        $display("chain %2d: %4d flops, %0d bits out as shifted in%s: pass", chain, length[chain],
                 cycles - length[chain], inverted[chain] ? " (inverted)" : "");
      end else begin
        failures++;
        $display("chain %2d: %4d flops, %0d of %0d bits wrong, first at cycle %0d, %s: FAIL", chain, length[chain],
                 mismatches, cycles - length[chain], first, search(chain));
      end
    end

    if (failures > 0) begin
      $display("scan shift check: FAIL, %0d of %0d chains", failures, CHAINS);
      $fatal(1, "scan shift check failed");
    end
    $display("scan shift check: PASS, %0d chains", CHAINS);
    $finish;
  end

endmodule
