// Parse table access count check

`timescale 1ns / 1ps

module tte_served_check (
  input wire clk,
  input wire scan_en,
  input wire access_request,
  input wire access_write,
  input wire owned,
  input wire complete,
  input wire parse_access_done
);

  bit     open;
  bit     owned_access;
  int     completions_now;
  int     pulses_now;
  longint accesses;
  longint completions;
  longint writes;
  longint pulses;
  longint unserved;
  longint faults;

  // Count the completions and done pulses of each request
  // A request lasts from the rise of access_request to the first cycle in which it is seen low, so that the done
  // pulse of a completion in its last high cycle still counts. The core half drops the request after every
  // completion and raises it again only after a round trip through reg_clk, so two requests never meet there.
  // Sampled at the falling edge, because every input moves only on the rising edge.
  always @(negedge clk) begin
    if (scan_en !== 1'b0) begin
      open = 1'b0;
    end else begin
      if (access_request === 1'b1 && !open) begin
        open = 1'b1;
        owned_access = owned === 1'b1;
        completions_now = 0;
        pulses_now = 0;
        accesses += owned_access;
      end

      if (open && complete === 1'b1) begin
        completions++;
        completions_now++;
        writes += access_write === 1'b1;
        if (completions_now == 2) begin
          faults++;
          if (faults <= 3) begin
            $error("%m: %s completed again while access_request stayed high",
                   (access_write === 1'b1) ? "write" : "read");
          end
        end
      end

      if (parse_access_done === 1'b1) begin
        pulses++;
        pulses_now++;
        if (!open) begin
          faults++;
          if (faults <= 3) begin
            $error("%m: parse_access_done pulsed outside a request");
          end
        end else if (pulses_now == 2) begin
          faults++;
          if (faults <= 3) begin
            $error("%m: parse_access_done pulsed twice for one request");
          end
        end
      end

      // Close the request once it is seen low
      // A request that falls with no completion is not a fault, because the core half holds an access through a
      // core reset and the table clear, and drops it on a register reset. These are counted only.
      if (open && access_request !== 1'b1) begin
        if (owned_access && completions_now == 0) begin
          unserved++;
        end
        open = 1'b0;
      end
    end
  end

  final begin
    $display("served check: %m: %0d requests to the parse tables, %0d completions (%0d writes), %0d done pulses, %0d requests fell unserved, %0d faults",
             accesses, completions, writes, pulses, unserved, faults);
  end

endmodule

// Attach the check to the parse tables
// It is bound from this file, outside the bench, because the bench also runs on flat netlists in which the
// parse tables and their signals no longer exist by name.
bind tte_parse_tables tte_served_check u_served_check (
  .clk               (clk),
  .scan_en           (scan_en),
  .access_request    (access_request),
  .access_write      (access_write),
  .owned             (owned),
  .complete          (complete),
  .parse_access_done (parse_access_done)
);
