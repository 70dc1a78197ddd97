// Walker result gate check

`timescale 1ns / 1ps

module tte_result_gate_check (
  input wire clk,
  input wire scan_en,
  input wire extract_valid,
  input wire result_clock
);

  bit     clocked;
  bit     due;
  bit     due_known;
  bit     shifting;
  longint loads;
  longint results;
  longint faults;

  // Note each edge of the gated clock
  always @(posedge result_clock) begin
    clocked = 1'b1;
  end

  // Compare each edge with the result that the level took at it
  // The gate latches its enable while clk is low, and extract_valid only moves on the rising edge, so the value
  // seen at the falling edge is the one that the next rising edge acts on.
  always @(negedge clk) begin
    if (due_known && !shifting && scan_en === 1'b0) begin
      if (clocked != due) begin
        faults++;
      end

      // Report the first few faults of each level, and count the rest
      if (clocked && !due && faults <= 3) begin
        $error("%m: result registers clocked in a cycle with no result");
      end
      if (due && !clocked && faults <= 3) begin
        $error("%m: result taken without a clock on the result registers");
      end
      loads += clocked;
      results += due;
    end
    shifting = scan_en !== 1'b0;
    clocked = 1'b0;
    due = extract_valid === 1'b1;
    due_known = extract_valid === 1'b0 || extract_valid === 1'b1;
  end

  final begin
    $display("result gate check: %m: %0d loads for %0d results, %0d faults", loads, results, faults);
  end

endmodule

// Attach the check to every walker level
// It is bound from this file, outside the bench, because the bench also runs on flat netlists in which the
// walker levels and their signals no longer exist by name.
bind tte_walker_level tte_result_gate_check u_result_gate_check (
  .clk           (clk),
  .scan_en       (scan_en),
  .extract_valid (extract_valid),
  .result_clock  (result_clock)
);
