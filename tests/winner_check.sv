// Walker entry priority check

`timescale 1ns / 1ps

module tte_winner_check (
  input wire         clk,
  input wire         scan_en,
  input wire         extract_valid,
  input wire [7:0]   extract_match,
  input wire [511:0] entries,
  input wire [3:0]   next_type
);

  longint checks;
  longint later_wins;
  longint contested;
  longint faults;
  int     lowest;
  logic   [3:0] expected;
  logic   [3:0] joined;

  // Compare the loaded type with the lowest matching entry's own field
  // Sampled at the falling edge, because extract_valid, extract_match and the entries only move on the rising
  // edge, so these are the values that the result registers take at the next rising edge.
  always @(negedge clk) begin
    if (extract_valid === 1'b1 && scan_en === 1'b0 && (^extract_match) !== 1'bx) begin
      lowest = -1;
      joined = 4'd0;
      for (int e = 7; e >= 0; e--) begin
        if (extract_match[e]) begin
          lowest = e;
          joined = joined | entries[64*e+40 +: 4];
        end
      end
      expected = (lowest < 0) ? 4'd0 : entries[64*lowest+40 +: 4];

      // Skip cycles whose expected or loaded type is unknown
      if ((^expected) !== 1'bx && (^next_type) !== 1'bx) begin
        checks++;
        if (lowest > 0) begin
          later_wins++;
        end

        // Count the cycles that only the priority decides, where all matching types together give another type
        if (joined !== expected) begin
          contested++;
        end
        if (next_type !== expected) begin
          faults++;
          if (faults <= 3) begin
            $error("%m: next type %0d loaded where entry %0d wins with type %0d (matches %b)",
                   next_type, lowest, expected, extract_match);
          end
        end
      end
    end
  end

  final begin
    $display("winner check: %m: %0d checks, %0d won by an entry above 0, %0d decided by priority, %0d faults",
             checks, later_wins, contested, faults);
  end

endmodule

// Attach the check to every walker level
// It is bound from this file, outside the bench, because the bench also runs on flat netlists in which the
// walker levels and their signals no longer exist by name.
bind tte_walker_level tte_winner_check u_winner_check (
  .clk           (clk),
  .scan_en       (scan_en),
  .extract_valid (extract_valid),
  .extract_match (extract_match),
  .entries       (entries),
  .next_type     (next_type)
);
