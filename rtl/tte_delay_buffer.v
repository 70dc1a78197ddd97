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

  // Stage a lone beat
  reg         staged;
  reg [511:0] staged_data;
  reg [9:0]   staged_flags;
  reg         drained;
  wire        staged_clk;

  // Write a pair, or a lone beat into an empty memory
  // A half word costs a whole read for one beat, so a lone beat waits for its
  // partner unless the reader has nothing else to read.
  wire write_enable = staged & (beat_valid | drained);
  wire write_half = ~beat_valid;
  wire stage_beat = beat_valid & ~staged;

  always @(posedge clk) begin
    if (reset) begin
      staged <= 1'b0;
    end else begin
      staged <= stage_beat | (staged & ~write_enable);
    end
  end

  tte_clock_gate u_staged_gate (
    .clk         (clk),
    .enable      (stage_beat),
    .test_enable (scan_en),
    .gated_clk   (staged_clk)
  );

  always @(posedge staged_clk) begin
    staged_data <= beat_data;
    staged_flags <= beat_flags;
  end

  // Word positions
  // Reads may follow each other, so that they catch up after a pause in the
  // input. While a read is pending, read_address is one word ahead of
  // read_count. When the prefetch drops the pending word, the read behind it
  // is dropped too and read_address falls back to read_count. A second read
  // in a row waits until the prefetch holds at most three beats, to save
  // power. The realigner needs three beats at the start of a packet stripped
  // in beat 1, so a lower bar costs one slot for each such packet.
  reg  [4:0] entry_valid;
  reg  [6:0] write_count;
  reg  [6:0] read_count;
  reg  [6:0] read_address;
  reg        read_pending;
  wire [6:0] stored_words = write_count - read_count;
  wire       read_enable = ~write_enable & (write_count != read_address) & ~(read_pending & entry_valid[3]);
  wire       memory_enable = write_enable | read_enable;
  wire [5:0] address = write_enable ? write_count[5:0] : read_address[5:0];

  // Buffer memories
  // The staged beat always takes the lower half and the arriving beat the
  // upper half, so a half word holds its beat in the lower half.
  wire [511:0] read_lower;
  wire [511:0] read_upper;
  wire [20:0]  read_flags;

  tte_sram_64x256 u_data0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (memory_enable),
    .write      (write_enable),
    .address    (address),
    .write_data (staged_data[255:0]),
    .read_data  (read_lower[255:0])
  );

  tte_sram_64x256 u_data1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (memory_enable),
    .write      (write_enable),
    .address    (address),
    .write_data (staged_data[511:256]),
    .read_data  (read_lower[511:256])
  );

  tte_sram_64x256 u_data2 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (memory_enable),
    .write      (write_enable),
    .address    (address),
    .write_data (beat_data[255:0]),
    .read_data  (read_upper[255:0])
  );

  tte_sram_64x256 u_data3 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (memory_enable),
    .write      (write_enable),
    .address    (address),
    .write_data (beat_data[511:256]),
    .read_data  (read_upper[511:256])
  );

  tte_sram_64x21 u_flags (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (memory_enable),
    .write      (write_enable),
    .address    (address),
    .write_data ({write_half, beat_flags, staged_flags}),
    .read_data  (read_flags)
  );

  // Keep the first flags out of the prefetch
  wire [1:0] first_flags_unused = {read_flags[19], read_flags[9]};

  // Place the word read last cycle behind the beats that stay
  // A word that finds no room is dropped and read again later, because the
  // memory output holds only until the next read. Five entries keep three
  // beats ahead of the realigner at full rate even after a dropped read.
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

  // Prepare the next read address for both outcomes of the load
  wire [6:0] address_kept = read_count + {6'd0, read_enable & ~read_pending};
  wire [6:0] address_moved = read_count + {6'd0, read_enable} + 7'd1;

  always @(posedge clk) begin
    if (reset) begin
      write_count <= 7'd0;
      read_count <= 7'd0;
      read_address <= 7'd0;
      read_pending <= 1'b0;
      drained <= 1'b1;
      entry_valid <= 5'd0;
      buffer_ready <= 1'b0;
    end else begin
      write_count <= write_count + {6'd0, write_enable};
      read_count <= read_count + {6'd0, accept};
      read_address <= accept ? address_moved : address_kept;
      read_pending <= read_enable & (~read_pending | accept);
      drained <= ~write_enable & (accept ? write_count == read_count + 7'd1 : write_count == read_count);
      entry_valid <= kept_valid | load_word;
      buffer_ready <= stored_words <= WORD_LIMIT;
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
