// Delay buffer

module tte_delay_buffer (
  input  wire          clk,
  input  wire          reset,
  input  wire          scan_en,
  input  wire          beat_valid,
  input  wire [511:0]  beat_data,
  input  wire [9:0]    beat_flags,
  input  wire          prefetch_pop,
  output reg           buffer_ready,
  output wire [2:0]    prefetch_valid,
  output wire [1535:0] prefetch_data,
  output wire [2:0]    prefetch_last,
  output wire [2:0]    prefetch_error,
  output wire [20:0]   prefetch_count
);

  // Leave room for the words of beats already past mac_tready
  localparam [6:0] WORD_LIMIT = 7'd60;

  genvar i;

  // Alternate write and read slots
  reg write_slot;

  always @(posedge clk) begin
    if (reset) begin
      write_slot <= 1'b0;
    end else begin
      write_slot <= ~write_slot;
    end
  end

  // Stage a beat that arrives in a read slot
  reg         staged;
  reg [511:0] staged_data;
  reg [9:0]   staged_flags;
  wire        staged_clk;

  always @(posedge clk) begin
    if (reset) begin
      staged <= 1'b0;
    end else begin
      staged <= beat_valid & ~write_slot;
    end
  end

  tte_clock_gate u_staged_gate (
    .clk         (clk),
    .enable      (beat_valid & ~write_slot),
    .test_enable (scan_en),
    .gated_clk   (staged_clk)
  );

  always @(posedge staged_clk) begin
    staged_data <= beat_data;
    staged_flags <= beat_flags;
  end

  // Form the word
  // The older beat always goes in the lower half, so a half word holds its
  // beat there and the upper half is left undefined.
  wire         write_enable = write_slot & (staged | beat_valid);
  wire         write_half = ~(staged & beat_valid);
  wire [511:0] lower_data = staged ? staged_data : beat_data;
  wire [9:0]   lower_flags = staged ? staged_flags : beat_flags;

  // Word positions
  reg  [6:0] write_count;
  reg  [6:0] read_count;
  reg        read_pending;
  wire       read_enable = ~write_slot & (write_count != read_count);
  wire       memory_enable = write_enable | read_enable;
  wire [5:0] address = write_slot ? write_count[5:0] : read_count[5:0];

  // Buffer memories
  wire [511:0] read_lower;
  wire [511:0] read_upper;
  wire [20:0]  read_flags;

  tte_sram_64x256 u_data0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (memory_enable),
    .write      (write_slot),
    .address    (address),
    .write_data (lower_data[255:0]),
    .read_data  (read_lower[255:0])
  );

  tte_sram_64x256 u_data1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (memory_enable),
    .write      (write_slot),
    .address    (address),
    .write_data (lower_data[511:256]),
    .read_data  (read_lower[511:256])
  );

  tte_sram_64x256 u_data2 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (memory_enable),
    .write      (write_slot),
    .address    (address),
    .write_data (beat_data[255:0]),
    .read_data  (read_upper[255:0])
  );

  tte_sram_64x256 u_data3 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (memory_enable),
    .write      (write_slot),
    .address    (address),
    .write_data (beat_data[511:256]),
    .read_data  (read_upper[511:256])
  );

  tte_sram_64x21 u_flags (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (memory_enable),
    .write      (write_slot),
    .address    (address),
    .write_data ({write_half, beat_flags, lower_flags}),
    .read_data  (read_flags)
  );

  // Keep the first flags out of the prefetch
  wire [1:0] first_flags_unused = {read_flags[19], read_flags[9]};

  // Place the word read last cycle behind the beats that stay
  // A read that finds no room is dropped and the same word is read again in
  // the next read slot, because the memory output holds only until then.
  // Five entries keep three beats ahead of the realigner at full rate even
  // after a dropped read has moved the loads to the other cycle.
  reg  [4:0] entry_valid;
  wire       read_half = read_flags[20];

  function [4:0] free_position;
    input [4:0] kept;
    begin
      free_position = {kept[3:0], 1'b1} & ~kept;
    end
  endfunction

  function [4:0] word_loads;
    input [4:0] kept;
    input       pending;
    input       half;
    reg   [4:0] first;
    reg         room;
    begin
      first = free_position(kept);
      room = half ? ~kept[4] : ~kept[3];
      word_loads = {5{pending & room}} & (first | ({5{~half}} & {first[3:0], 1'b0}));
    end
  endfunction

  // Plan both outcomes of the pop, which comes late from the realigner
  wire [4:0] shifted_valid = {1'b0, entry_valid[4:1]};
  wire [4:0] loads_after_pop = word_loads(shifted_valid, read_pending, read_half);
  wire [4:0] loads_in_place = word_loads(entry_valid, read_pending, read_half);
  wire [4:0] load_word = prefetch_pop ? loads_after_pop : loads_in_place;
  wire [4:0] first_free = prefetch_pop ? free_position(shifted_valid) : free_position(entry_valid);
  wire [4:0] take_behind = {5{prefetch_pop}} & shifted_valid;
  wire [4:0] kept_valid = prefetch_pop ? shifted_valid : entry_valid;
  wire       accept = |load_word;

  always @(posedge clk) begin
    if (reset) begin
      write_count <= 7'd0;
      read_count <= 7'd0;
      read_pending <= 1'b0;
      entry_valid <= 5'd0;
      buffer_ready <= 1'b0;
    end else begin
      write_count <= write_count + {6'd0, write_enable};
      read_count <= read_count + {6'd0, accept};
      read_pending <= read_enable;
      entry_valid <= kept_valid | load_word;
      buffer_ready <= (write_count - read_count) <= WORD_LIMIT;
    end
  end

  // Prefetch entries
  wire [5*512-1:0] entry_data;
  wire [5*9-1:0]   entry_flags;

  generate
    for (i = 0; i < 5; i = i + 1) begin : prefetch_entry
      wire         entry_clk;
      reg  [511:0] data;
      reg  [8:0]   flags;

      tte_clock_gate u_gate (
        .clk         (clk),
        .enable      (take_behind[i] | load_word[i]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      // Select the source as if loading, since the gate decides whether to load
      // The head entry never takes an upper half, and the tail has no entry behind it.
      wire [511:0] word_data = (i == 0 || first_free[i]) ? read_lower : read_upper;
      wire [8:0]   word_flags = (i == 0 || first_free[i]) ? read_flags[8:0] : read_flags[18:10];

      if (i < 4) begin : shifting
        always @(posedge entry_clk) begin
          if (take_behind[i]) begin
            data <= entry_data[512*(i+1) +: 512];
            flags <= entry_flags[9*(i+1) +: 9];
          end else begin
            data <= word_data;
            flags <= word_flags;
          end
        end
      end else begin : tail
        always @(posedge entry_clk) begin
          data <= word_data;
          flags <= word_flags;
        end
      end

      assign entry_data[512*i +: 512] = data;
      assign entry_flags[9*i +: 9] = flags;
    end
  endgenerate

  // Present the three head entries
  assign prefetch_valid = entry_valid[2:0];
  assign prefetch_data = entry_data[1535:0];
  assign prefetch_last = {entry_flags[26], entry_flags[17], entry_flags[8]};
  assign prefetch_error = {entry_flags[25], entry_flags[16], entry_flags[7]};
  assign prefetch_count = {entry_flags[24:18], entry_flags[15:9], entry_flags[6:0]};

endmodule
