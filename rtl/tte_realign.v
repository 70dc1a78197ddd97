// Decision queue and realigner

module tte_realign (
  input  wire          clk,
  input  wire          reset,
  input  wire          scan_en,
  input  wire          decision_valid,
  input  wire          decision_terminated,
  input  wire [1:0]    decision_tunnel_type,
  input  wire [19:0]   decision_context,
  input  wire [7:0]    decision_inner_offset,
  input  wire [2:0]    prefetch_valid,
  input  wire [1535:0] prefetch_data,
  input  wire [2:0]    prefetch_last,
  input  wire [2:0]    prefetch_error,
  input  wire [20:0]   prefetch_count,
  output wire          prefetch_pop,
  input  wire          cls_tready,
  output wire [511:0]  cls_tdata,
  output wire [63:0]   cls_tkeep,
  output reg           cls_tlast,
  output wire [31:0]   cls_tuser,
  output wire          cls_tvalid,
  output reg           packet_released
);

  genvar i;

  // Decision queue
  // A word is cls_tuser[31:1]: inner offset, context, tunnel type, terminated.
  // Every decision is written at the write position, which moves on only
  // when the decision is not taken straight into the packet register.
  reg  [5:0]       queue_write;
  reg  [5:0]       queue_read;
  wire [32*31-1:0] queue_words;
  wire [30:0]      decision_word = {decision_inner_offset, decision_context, decision_tunnel_type, decision_terminated};
  wire             queue_empty = queue_write == queue_read;

  generate
    for (i = 0; i < 32; i = i + 1) begin : queue_entry
      localparam [4:0] INDEX = i;
      wire       entry_clk;
      reg [30:0] word;

      tte_clock_gate u_gate (
        .clk         (clk),
        .enable      (decision_valid & (queue_write[4:0] == INDEX)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        word <= decision_word;
      end

      assign queue_words[31*i +: 31] = word;
    end
  endgenerate

  // Read the oldest queued decision
  reg [30:0] queue_head;
  reg [5:0]  entry_index;

  always @* begin
    queue_head = 31'd0;
    for (entry_index = 6'd0; entry_index < 6'd32; entry_index = entry_index + 6'd1) begin
      queue_head = queue_head | ({31{queue_read[4:0] == entry_index[4:0]}} & queue_words[31*entry_index +: 31]);
    end
  end

  // Packet register
  // It holds the decision of the packet in progress, or of the next packet
  // before its first slot, so every slot reads its decision from flops.
  reg         packet_valid;
  reg         active;
  reg         output_done;
  reg  [30:0] packet_word;
  reg  [2:0]  packet_select;
  wire [1:0]  beat_skip = packet_word[30:29];
  wire [5:0]  byte_shift = packet_word[28:23];
  wire        skip_none = beat_skip == 2'd0;
  wire        skip_one = beat_skip == 2'd1;
  wire        shifting = byte_shift != 6'd0;

  // Flags of the first source beat
  wire       first_valid = skip_none ? prefetch_valid[0] : (skip_one ? prefetch_valid[1] : prefetch_valid[2]);
  wire       first_last = skip_none ? prefetch_last[0] : (skip_one ? prefetch_last[1] : prefetch_last[2]);
  wire       first_error = skip_none ? prefetch_error[0] : (skip_one ? prefetch_error[1] : prefetch_error[2]);

  // Flags of the second source beat
  // With two beats skipped the offset is 128 and no second beat is used.
  wire       second_valid = skip_none ? prefetch_valid[1] : prefetch_valid[2];
  wire       second_last = skip_none ? prefetch_last[1] : prefetch_last[2];
  wire       second_error = skip_none ? prefetch_error[1] : prefetch_error[2];
  wire [6:0] second_count = skip_none ? prefetch_count[13:7] : prefetch_count[20:14];

  // Decide whether a slot runs
  // Each slot pops one beat, so the realigner keeps the input's pace and a
  // strip leaves idle slots behind the last output beat. A beat past the
  // packet's last flag is never waited for.
  wire second_needed = ~output_done & shifting & ~first_last;
  wire beats_ready = prefetch_valid[0] & (output_done | (first_valid & (~second_needed | second_valid)));
  reg  skid_valid;
  wire advance = ~skid_valid;
  wire fire = advance & packet_valid & beats_ready;
  wire take = fire & ~active;
  wire produce = fire & ~output_done;
  wire packet_ends = fire & prefetch_last[0];

  // Refill the packet register from the queue, or straight from the input
  wire packet_free = ~packet_valid | packet_ends;
  wire load_queued = packet_free & ~queue_empty;
  wire load_direct = packet_free & queue_empty & decision_valid;
  wire packet_load = load_queued | load_direct;

  // Find the output beat's end and byte count
  // Every candidate count is formed from the flops before the beat select,
  // to keep the adders off the late select.
  wire       second_closes = second_needed & second_last & (second_count <= {1'b0, byte_shift});
  wire       output_last = first_last | second_closes;
  wire       output_error = output_last & (first_last ? first_error : second_error);
  wire [6:0] shift_count = {1'b0, byte_shift};
  wire [6:0] remainder0 = prefetch_count[6:0] - shift_count;
  wire [6:0] remainder1 = prefetch_count[13:7] - shift_count;
  wire [6:0] remainder2 = prefetch_count[20:14] - shift_count;
  wire [6:0] spill1 = 7'd64 + prefetch_count[13:7] - shift_count;
  wire [6:0] spill2 = 7'd64 + prefetch_count[20:14] - shift_count;
  wire [6:0] first_remainder = skip_none ? remainder0 : (skip_one ? remainder1 : remainder2);
  wire [6:0] second_spill = skip_none ? spill1 : spill2;
  wire [6:0] output_count = first_last ? first_remainder : (second_closes ? second_spill : 7'd64);

  assign prefetch_pop = fire;

  always @(posedge clk) begin
    if (reset) begin
      queue_write <= 6'd0;
      queue_read <= 6'd0;
      packet_valid <= 1'b0;
      active <= 1'b0;
      output_done <= 1'b0;
      packet_released <= 1'b0;
    end else begin
      queue_write <= queue_write + {5'd0, decision_valid & ~load_direct};
      queue_read <= queue_read + {5'd0, load_queued};
      packet_valid <= ~packet_free | packet_load;
      packet_released <= take;
      if (fire) begin
        active <= ~prefetch_last[0];
        output_done <= ~prefetch_last[0] & (output_done | output_last);
      end
    end
  end

  wire packet_clk;

  tte_clock_gate u_packet_gate (
    .clk         (clk),
    .enable      (packet_load),
    .test_enable (scan_en),
    .gated_clk   (packet_clk)
  );

  // Decode the beat select into its own flops
  // They drive a thousand multiplexer selects, which keeps that load off the
  // slot control.
  wire [30:0] next_word = load_queued ? queue_head : decision_word;

  always @(posedge packet_clk) begin
    packet_word <= next_word;
    packet_select <= {next_word[30], next_word[30:29] == 2'd1, next_word[30:29] == 2'd0};
  end

  // Select the two source beats
  wire [511:0] beat0 = prefetch_data[511:0];
  wire [511:0] beat1 = prefetch_data[1023:512];
  wire [511:0] beat2 = prefetch_data[1535:1024];
  wire [511:0] first_beat = ({512{packet_select[0]}} & beat0) | ({512{packet_select[1]}} & beat1) | ({512{packet_select[2]}} & beat2);
  wire [503:0] second_beat = packet_select[0] ? beat1[503:0] : beat2[503:0];

  // Shift by 32 and 16 bytes
  // The last byte of the second beat can never reach the output.
  wire [1015:0] pair = {second_beat, first_beat};
  wire [759:0]  shift32 = byte_shift[5] ? pair[1015:256] : pair[759:0];
  wire [631:0]  shift16 = byte_shift[4] ? shift32[759:128] : shift32[631:0];

  // Select stage
  reg         select_valid;
  reg [631:0] select_data;
  reg [3:0]   select_shift;
  reg         select_last;
  reg [6:0]   select_count;
  reg [31:0]  select_user;
  wire        select_clk;

  always @(posedge clk) begin
    if (reset) begin
      select_valid <= 1'b0;
    end else if (advance) begin
      select_valid <= produce;
    end
  end

  tte_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (produce),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always @(posedge select_clk) begin
    select_data <= shift16;
    select_shift <= byte_shift[3:0];
    select_last <= output_last;
    select_count <= output_count;
    select_user <= {packet_word, output_error};
  end

  // Shift by the remaining bytes
  wire [567:0] shift8 = select_shift[3] ? select_data[631:64] : select_data[567:0];
  wire [535:0] shift4 = select_shift[2] ? shift8[567:32] : shift8[535:0];
  wire [519:0] shift2 = select_shift[1] ? shift4[535:16] : shift4[519:0];
  wire [511:0] shift1 = select_shift[0] ? shift2[519:8] : shift2[511:0];

  // Expand the byte count to the keep
  reg [63:0] select_keep;
  reg [6:0]  lane;

  always @* begin
    for (lane = 7'd0; lane < 7'd64; lane = lane + 7'd1) begin
      select_keep[lane[5:0]] = lane < select_count;
    end
  end

  // Shift stage
  reg         shift_valid;
  reg [511:0] shift_data;
  reg [63:0]  shift_keep;
  reg         shift_last;
  reg [31:0]  shift_user;
  wire        shift_clk;

  always @(posedge clk) begin
    if (reset) begin
      shift_valid <= 1'b0;
    end else if (advance) begin
      shift_valid <= select_valid;
    end
  end

  tte_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (advance & select_valid),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always @(posedge shift_clk) begin
    shift_data <= shift1;
    shift_keep <= select_keep;
    shift_last <= select_last;
    shift_user <= select_user;
  end

  // Skid register
  // The stages above stall on the registered skid_valid, so cls_tready
  // reaches only the output gate and two control flops.
  // Hold the skid and output words inverted, so that the copy from the shift
  // stage and the output pins need no inverter per bit.
  reg  [511:0] skid_data_inverted;
  reg  [63:0]  skid_keep_inverted;
  reg          skid_last;
  reg  [31:0]  skid_user_inverted;
  wire         skid_clk;
  wire         stage_fire = shift_valid & advance;
  reg          valid_registered;

  // Hold the handshake off while the reset acts
  // The valid register clears one edge after the synchronized reset rises, so
  // without the gate the classifier could take a beat in that cycle.
  assign cls_tvalid = valid_registered & ~reset;

  wire         output_free = ~cls_tvalid | cls_tready;
  wire         output_load = output_free & (skid_valid | stage_fire);
  wire         skid_valid_next = ~output_free & (skid_valid | stage_fire);

  tte_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (stage_fire),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always @(posedge skid_clk) begin
    skid_data_inverted <= ~shift_data;
    skid_keep_inverted <= ~shift_keep;
    skid_last <= shift_last;
    skid_user_inverted <= ~shift_user;
  end

  wire [511:0] skid_data = ~skid_data_inverted;
  wire [63:0]  skid_keep = ~skid_keep_inverted;
  wire [31:0]  skid_user = ~skid_user_inverted;

  // Output registers
  reg  [511:0] output_data_inverted;
  reg  [63:0]  output_keep_inverted;
  reg  [31:0]  output_user_inverted;
  wire         output_clk;

  // Reset tlast with tvalid so that no control output is unknown after reset
  always @(posedge clk) begin
    if (reset) begin
      valid_registered <= 1'b0;
      cls_tlast <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      valid_registered <= ~output_free | skid_valid | stage_fire;
      skid_valid <= skid_valid_next;
      if (output_load) begin
        cls_tlast <= skid_valid ? skid_last : shift_last;
      end
    end
  end

  tte_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always @(posedge output_clk) begin
    output_data_inverted <= ~(skid_valid ? skid_data : shift_data);
    output_keep_inverted <= ~(skid_valid ? skid_keep : shift_keep);
    output_user_inverted <= ~(skid_valid ? skid_user : shift_user);
  end

  assign cls_tdata = ~output_data_inverted;
  assign cls_tkeep = ~output_keep_inverted;
  assign cls_tuser = ~output_user_inverted;

endmodule
