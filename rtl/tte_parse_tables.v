// Parse tables

module tte_parse_tables (
  input  wire               clk,
  input  wire               reset,
  input  wire               scan_en,
  input  wire               access_request,
  input  wire               access_write,
  input  wire [15:0]        access_address,
  input  wire [31:0]        access_write_data,
  input  wire               walker_busy,
  output wire               parse_enable,
  output wire [16*32-1:0]   profiles,
  output wire [6*8*64-1:0]  level_entries,
  output reg                parse_access_done,
  output reg  [31:0]        parse_access_read_data
);

  // Decode the address
  wire       control_select = access_address[15:2] == 14'h0040;
  wire       status_select = access_address[15:2] == 14'h0041;
  wire       profile_select = access_address[15:6] == 10'h008;
  wire       entry_range = access_address[15:9] == 7'h02;
  wire       entry_select = entry_range & (access_address[8:6] < 3'd6);
  wire [3:0] profile_index = access_address[5:2];
  wire [5:0] entry_index = access_address[8:3];
  wire       word_select = access_address[2];
  wire       owned = control_select | status_select | profile_select | entry_range;

  // Serve each request once
  reg  served;
  reg  control_enable;
  reg  write_refused;
  wire table_write = access_write & (profile_select | entry_select);
  wire pending = access_request & ~served & owned & ~reset;

  // Hold a table write until the last walk that read the tables has left, so every packet sees one program
  wire wait_for_walker = table_write & ~control_enable & walker_busy;
  wire complete = pending & ~wait_for_walker;
  wire refuse = complete & table_write & control_enable;
  wire table_update = complete & table_write & ~control_enable;

  always @(posedge clk) begin
    if (reset) begin
      served <= 1'b0;
    end else if (!access_request) begin
      served <= 1'b0;
    end else if (complete) begin
      served <= 1'b1;
    end
  end

  // Write CTRL and PARSE_STATUS
  always @(posedge clk) begin
    if (reset) begin
      control_enable <= 1'b0;
    end else if (complete & access_write & control_select) begin
      control_enable <= access_write_data[0];
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      write_refused <= 1'b0;
    end else if (refuse) begin
      write_refused <= 1'b1;
    end else if (complete & access_write & status_select & access_write_data[0]) begin
      write_refused <= 1'b0;
    end
  end

  assign parse_enable = control_enable;

  // Write the profiles
  // Each table word loads through its own clock gate and is held inverted,
  // so a bit needs neither a hold multiplexer nor an inverter at its output.
  wire [16*32-1:0] profile_inverted;

  genvar t;
  generate
    for (t = 0; t < 16; t = t + 1) begin : gen_profile
      wire       profile_clk;
      reg [31:0] word_inverted;

      tte_clock_gate u_gate (
        .clk         (clk),
        .enable      (reset | (table_update & profile_select & (profile_index == t))),
        .test_enable (scan_en),
        .gated_clk   (profile_clk)
      );

      always @(posedge profile_clk) begin
        word_inverted <= reset ? 32'hFFFFFFFF : ~access_write_data;
      end

      assign profile_inverted[32*t +: 32] = word_inverted;
    end
  endgenerate

  assign profiles = ~profile_inverted;

  // Write the level entries
  genvar i;
  generate
    for (i = 0; i < 48; i = i + 1) begin : gen_entry
      wire       match_clk;
      wire       type_clk;
      wire       valid_clk;
      reg [31:0] match_inverted;
      reg [11:0] type_inverted;
      reg        valid_inverted;
      wire       selected = table_update & entry_select & (entry_index == i);

      tte_clock_gate u_match_gate (
        .clk         (clk),
        .enable      (selected & ~word_select),
        .test_enable (scan_en),
        .gated_clk   (match_clk)
      );

      tte_clock_gate u_type_gate (
        .clk         (clk),
        .enable      (selected & word_select),
        .test_enable (scan_en),
        .gated_clk   (type_clk)
      );

      // Give VALID its own gate, since a reset clears it and leaves the type as it was
      tte_clock_gate u_valid_gate (
        .clk         (clk),
        .enable      (reset | (selected & word_select)),
        .test_enable (scan_en),
        .gated_clk   (valid_clk)
      );

      always @(posedge match_clk) begin
        match_inverted <= ~access_write_data;
      end

      always @(posedge type_clk) begin
        type_inverted <= ~access_write_data[11:0];
      end

      always @(posedge valid_clk) begin
        valid_inverted <= reset | ~access_write_data[31];
      end

      assign level_entries[64*i +: 64] = {~valid_inverted, 19'd0, ~type_inverted, ~match_inverted};
    end
  endgenerate

  // Read the addressed word
  reg [31:0] read_word;

  always @* begin
    read_word = 32'd0;
    if (control_select) begin
      read_word = {31'd0, control_enable};
    end else if (status_select) begin
      read_word = {31'd0, write_refused};
    end else if (profile_select) begin
      read_word = profiles[32*profile_index +: 32];
    end else if (entry_select) begin
      read_word = level_entries[64*entry_index + 32*word_select +: 32];
    end
  end

  // Answer on the access bus
  always @(posedge clk) begin
    if (reset) begin
      parse_access_done <= 1'b0;
    end else begin
      parse_access_done <= complete;
    end
  end

  always @(posedge clk) begin
    parse_access_read_data <= (complete & ~access_write) ? read_word : 32'd0;
  end

endmodule
