// Header walker

module tte_walker #(
  parameter HEADER_BYTES = 96
) (
  input  wire                      clk,
  input  wire                      reset,
  input  wire                      scan_en,
  input  wire                      window_valid,
  input  wire [HEADER_BYTES*8-1:0] window_data,
  input  wire [7:0]                window_bytes,
  input  wire [7:0]                window_length,
  input  wire                      parse_enable,
  input  wire [16*32-1:0]          profiles,
  input  wire [6*8*64-1:0]         level_entries,
  output wire                      walk_valid,
  output wire [HEADER_BYTES*8-1:0] walk_window,
  output wire [7:0]                walk_bytes,
  output wire [7:0]                walk_length,
  output wire                      walk_tunnel,
  output wire                      walk_ipv6,
  output wire [7:0]                walk_ip_offset,
  output wire [1:0]                walk_tunnel_type,
  output wire [7:0]                walk_tunnel_offset,
  output wire [7:0]                walk_inner_offset,
  output wire                      walker_busy
);

  // Walk state between levels
  wire                      level_valid                 [0:6];
  wire                      level_enabled               [0:6];
  wire [HEADER_BYTES*8-1:0] level_window                [0:6];
  wire [7:0]                level_bytes                 [0:6];
  wire [7:0]                level_length                [0:6];
  wire                      level_active                [0:6];
  wire [3:0]                level_type                  [0:6];
  wire [7:0]                level_offset                [0:6];
  wire [8:0]                level_next_field_position   [0:6];
  wire [8:0]                level_length_field_position [0:6];
  wire                      level_ip_recorded           [0:6];
  wire                      level_ipv6                  [0:6];
  wire [7:0]                level_ip_offset             [0:6];
  wire                      level_tunnel                [0:6];
  wire [1:0]                level_tunnel_type           [0:6];
  wire [7:0]                level_tunnel_offset         [0:6];
  wire [7:0]                level_inner_offset          [0:6];
  wire [5:0]                level_busy;

  // Start each packet at type 0 and offset 0 with no records
  assign level_valid[0] = window_valid;
  assign level_enabled[0] = parse_enable;
  assign level_window[0] = window_data;
  assign level_bytes[0] = window_bytes;
  assign level_length[0] = window_length;
  assign level_active[0] = parse_enable;
  assign level_type[0] = 4'd0;
  assign level_offset[0] = 8'd0;
  assign level_next_field_position[0] = {3'b000, profiles[5:0]};
  assign level_length_field_position[0] = {3'b000, profiles[11:6]};
  assign level_ip_recorded[0] = 1'b0;
  assign level_ipv6[0] = 1'b0;
  assign level_ip_offset[0] = 8'd0;
  assign level_tunnel[0] = 1'b0;
  assign level_tunnel_type[0] = 2'd0;
  assign level_tunnel_offset[0] = 8'd0;
  assign level_inner_offset[0] = 8'd0;

  // Walk level 0
  tte_walker_level #(
    .HEADER_BYTES (HEADER_BYTES),
    .LEVEL        (0)
  ) u_level0 (
    .clk                       (clk),
    .reset                     (reset),
    .scan_en                   (scan_en),
    .profiles                  (profiles),
    .entries                   (level_entries[512*0 +: 512]),
    .in_valid                  (level_valid[0]),
    .in_enabled                (level_enabled[0]),
    .in_window                 (level_window[0]),
    .in_bytes                  (level_bytes[0]),
    .in_length                 (level_length[0]),
    .in_active                 (level_active[0]),
    .in_type                   (level_type[0]),
    .in_offset                 (level_offset[0]),
    .in_next_field_position    (level_next_field_position[0]),
    .in_length_field_position  (level_length_field_position[0]),
    .in_ip_recorded            (level_ip_recorded[0]),
    .in_ipv6                   (level_ipv6[0]),
    .in_ip_offset              (level_ip_offset[0]),
    .in_tunnel                 (level_tunnel[0]),
    .in_tunnel_type            (level_tunnel_type[0]),
    .in_tunnel_offset          (level_tunnel_offset[0]),
    .in_inner_offset           (level_inner_offset[0]),
    .out_valid                 (level_valid[1]),
    .out_enabled               (level_enabled[1]),
    .out_window                (level_window[1]),
    .out_bytes                 (level_bytes[1]),
    .out_length                (level_length[1]),
    .out_active                (level_active[1]),
    .out_type                  (level_type[1]),
    .out_offset                (level_offset[1]),
    .out_next_field_position   (level_next_field_position[1]),
    .out_length_field_position (level_length_field_position[1]),
    .out_ip_recorded           (level_ip_recorded[1]),
    .out_ipv6                  (level_ipv6[1]),
    .out_ip_offset             (level_ip_offset[1]),
    .out_tunnel                (level_tunnel[1]),
    .out_tunnel_type           (level_tunnel_type[1]),
    .out_tunnel_offset         (level_tunnel_offset[1]),
    .out_inner_offset          (level_inner_offset[1]),
    .busy                      (level_busy[0])
  );

  // Walk level 1
  tte_walker_level #(
    .HEADER_BYTES (HEADER_BYTES),
    .LEVEL        (1)
  ) u_level1 (
    .clk                       (clk),
    .reset                     (reset),
    .scan_en                   (scan_en),
    .profiles                  (profiles),
    .entries                   (level_entries[512*1 +: 512]),
    .in_valid                  (level_valid[1]),
    .in_enabled                (level_enabled[1]),
    .in_window                 (level_window[1]),
    .in_bytes                  (level_bytes[1]),
    .in_length                 (level_length[1]),
    .in_active                 (level_active[1]),
    .in_type                   (level_type[1]),
    .in_offset                 (level_offset[1]),
    .in_next_field_position    (level_next_field_position[1]),
    .in_length_field_position  (level_length_field_position[1]),
    .in_ip_recorded            (level_ip_recorded[1]),
    .in_ipv6                   (level_ipv6[1]),
    .in_ip_offset              (level_ip_offset[1]),
    .in_tunnel                 (level_tunnel[1]),
    .in_tunnel_type            (level_tunnel_type[1]),
    .in_tunnel_offset          (level_tunnel_offset[1]),
    .in_inner_offset           (level_inner_offset[1]),
    .out_valid                 (level_valid[2]),
    .out_enabled               (level_enabled[2]),
    .out_window                (level_window[2]),
    .out_bytes                 (level_bytes[2]),
    .out_length                (level_length[2]),
    .out_active                (level_active[2]),
    .out_type                  (level_type[2]),
    .out_offset                (level_offset[2]),
    .out_next_field_position   (level_next_field_position[2]),
    .out_length_field_position (level_length_field_position[2]),
    .out_ip_recorded           (level_ip_recorded[2]),
    .out_ipv6                  (level_ipv6[2]),
    .out_ip_offset             (level_ip_offset[2]),
    .out_tunnel                (level_tunnel[2]),
    .out_tunnel_type           (level_tunnel_type[2]),
    .out_tunnel_offset         (level_tunnel_offset[2]),
    .out_inner_offset          (level_inner_offset[2]),
    .busy                      (level_busy[1])
  );

  // Walk level 2
  tte_walker_level #(
    .HEADER_BYTES (HEADER_BYTES),
    .LEVEL        (2)
  ) u_level2 (
    .clk                       (clk),
    .reset                     (reset),
    .scan_en                   (scan_en),
    .profiles                  (profiles),
    .entries                   (level_entries[512*2 +: 512]),
    .in_valid                  (level_valid[2]),
    .in_enabled                (level_enabled[2]),
    .in_window                 (level_window[2]),
    .in_bytes                  (level_bytes[2]),
    .in_length                 (level_length[2]),
    .in_active                 (level_active[2]),
    .in_type                   (level_type[2]),
    .in_offset                 (level_offset[2]),
    .in_next_field_position    (level_next_field_position[2]),
    .in_length_field_position  (level_length_field_position[2]),
    .in_ip_recorded            (level_ip_recorded[2]),
    .in_ipv6                   (level_ipv6[2]),
    .in_ip_offset              (level_ip_offset[2]),
    .in_tunnel                 (level_tunnel[2]),
    .in_tunnel_type            (level_tunnel_type[2]),
    .in_tunnel_offset          (level_tunnel_offset[2]),
    .in_inner_offset           (level_inner_offset[2]),
    .out_valid                 (level_valid[3]),
    .out_enabled               (level_enabled[3]),
    .out_window                (level_window[3]),
    .out_bytes                 (level_bytes[3]),
    .out_length                (level_length[3]),
    .out_active                (level_active[3]),
    .out_type                  (level_type[3]),
    .out_offset                (level_offset[3]),
    .out_next_field_position   (level_next_field_position[3]),
    .out_length_field_position (level_length_field_position[3]),
    .out_ip_recorded           (level_ip_recorded[3]),
    .out_ipv6                  (level_ipv6[3]),
    .out_ip_offset             (level_ip_offset[3]),
    .out_tunnel                (level_tunnel[3]),
    .out_tunnel_type           (level_tunnel_type[3]),
    .out_tunnel_offset         (level_tunnel_offset[3]),
    .out_inner_offset          (level_inner_offset[3]),
    .busy                      (level_busy[2])
  );

  // Walk level 3
  tte_walker_level #(
    .HEADER_BYTES (HEADER_BYTES),
    .LEVEL        (3)
  ) u_level3 (
    .clk                       (clk),
    .reset                     (reset),
    .scan_en                   (scan_en),
    .profiles                  (profiles),
    .entries                   (level_entries[512*3 +: 512]),
    .in_valid                  (level_valid[3]),
    .in_enabled                (level_enabled[3]),
    .in_window                 (level_window[3]),
    .in_bytes                  (level_bytes[3]),
    .in_length                 (level_length[3]),
    .in_active                 (level_active[3]),
    .in_type                   (level_type[3]),
    .in_offset                 (level_offset[3]),
    .in_next_field_position    (level_next_field_position[3]),
    .in_length_field_position  (level_length_field_position[3]),
    .in_ip_recorded            (level_ip_recorded[3]),
    .in_ipv6                   (level_ipv6[3]),
    .in_ip_offset              (level_ip_offset[3]),
    .in_tunnel                 (level_tunnel[3]),
    .in_tunnel_type            (level_tunnel_type[3]),
    .in_tunnel_offset          (level_tunnel_offset[3]),
    .in_inner_offset           (level_inner_offset[3]),
    .out_valid                 (level_valid[4]),
    .out_enabled               (level_enabled[4]),
    .out_window                (level_window[4]),
    .out_bytes                 (level_bytes[4]),
    .out_length                (level_length[4]),
    .out_active                (level_active[4]),
    .out_type                  (level_type[4]),
    .out_offset                (level_offset[4]),
    .out_next_field_position   (level_next_field_position[4]),
    .out_length_field_position (level_length_field_position[4]),
    .out_ip_recorded           (level_ip_recorded[4]),
    .out_ipv6                  (level_ipv6[4]),
    .out_ip_offset             (level_ip_offset[4]),
    .out_tunnel                (level_tunnel[4]),
    .out_tunnel_type           (level_tunnel_type[4]),
    .out_tunnel_offset         (level_tunnel_offset[4]),
    .out_inner_offset          (level_inner_offset[4]),
    .busy                      (level_busy[3])
  );

  // Walk level 4
  tte_walker_level #(
    .HEADER_BYTES (HEADER_BYTES),
    .LEVEL        (4)
  ) u_level4 (
    .clk                       (clk),
    .reset                     (reset),
    .scan_en                   (scan_en),
    .profiles                  (profiles),
    .entries                   (level_entries[512*4 +: 512]),
    .in_valid                  (level_valid[4]),
    .in_enabled                (level_enabled[4]),
    .in_window                 (level_window[4]),
    .in_bytes                  (level_bytes[4]),
    .in_length                 (level_length[4]),
    .in_active                 (level_active[4]),
    .in_type                   (level_type[4]),
    .in_offset                 (level_offset[4]),
    .in_next_field_position    (level_next_field_position[4]),
    .in_length_field_position  (level_length_field_position[4]),
    .in_ip_recorded            (level_ip_recorded[4]),
    .in_ipv6                   (level_ipv6[4]),
    .in_ip_offset              (level_ip_offset[4]),
    .in_tunnel                 (level_tunnel[4]),
    .in_tunnel_type            (level_tunnel_type[4]),
    .in_tunnel_offset          (level_tunnel_offset[4]),
    .in_inner_offset           (level_inner_offset[4]),
    .out_valid                 (level_valid[5]),
    .out_enabled               (level_enabled[5]),
    .out_window                (level_window[5]),
    .out_bytes                 (level_bytes[5]),
    .out_length                (level_length[5]),
    .out_active                (level_active[5]),
    .out_type                  (level_type[5]),
    .out_offset                (level_offset[5]),
    .out_next_field_position   (level_next_field_position[5]),
    .out_length_field_position (level_length_field_position[5]),
    .out_ip_recorded           (level_ip_recorded[5]),
    .out_ipv6                  (level_ipv6[5]),
    .out_ip_offset             (level_ip_offset[5]),
    .out_tunnel                (level_tunnel[5]),
    .out_tunnel_type           (level_tunnel_type[5]),
    .out_tunnel_offset         (level_tunnel_offset[5]),
    .out_inner_offset          (level_inner_offset[5]),
    .busy                      (level_busy[4])
  );

  // Walk level 5
  tte_walker_level #(
    .HEADER_BYTES (HEADER_BYTES),
    .LEVEL        (5)
  ) u_level5 (
    .clk                       (clk),
    .reset                     (reset),
    .scan_en                   (scan_en),
    .profiles                  (profiles),
    .entries                   (level_entries[512*5 +: 512]),
    .in_valid                  (level_valid[5]),
    .in_enabled                (level_enabled[5]),
    .in_window                 (level_window[5]),
    .in_bytes                  (level_bytes[5]),
    .in_length                 (level_length[5]),
    .in_active                 (level_active[5]),
    .in_type                   (level_type[5]),
    .in_offset                 (level_offset[5]),
    .in_next_field_position    (level_next_field_position[5]),
    .in_length_field_position  (level_length_field_position[5]),
    .in_ip_recorded            (level_ip_recorded[5]),
    .in_ipv6                   (level_ipv6[5]),
    .in_ip_offset              (level_ip_offset[5]),
    .in_tunnel                 (level_tunnel[5]),
    .in_tunnel_type            (level_tunnel_type[5]),
    .in_tunnel_offset          (level_tunnel_offset[5]),
    .in_inner_offset           (level_inner_offset[5]),
    .out_valid                 (level_valid[6]),
    .out_enabled               (level_enabled[6]),
    .out_window                (level_window[6]),
    .out_bytes                 (level_bytes[6]),
    .out_length                (level_length[6]),
    .out_active                (level_active[6]),
    .out_type                  (level_type[6]),
    .out_offset                (level_offset[6]),
    .out_next_field_position   (level_next_field_position[6]),
    .out_length_field_position (level_length_field_position[6]),
    .out_ip_recorded           (level_ip_recorded[6]),
    .out_ipv6                  (level_ipv6[6]),
    .out_ip_offset             (level_ip_offset[6]),
    .out_tunnel                (level_tunnel[6]),
    .out_tunnel_type           (level_tunnel_type[6]),
    .out_tunnel_offset         (level_tunnel_offset[6]),
    .out_inner_offset          (level_inner_offset[6]),
    .busy                      (level_busy[5])
  );

  // Drive the results of the last level
  assign walk_valid = level_valid[6];
  assign walk_window = level_window[6];
  assign walk_bytes = level_bytes[6];
  assign walk_length = level_length[6];
  assign walk_tunnel = level_tunnel[6];
  assign walk_ipv6 = level_ipv6[6];
  assign walk_ip_offset = level_ip_offset[6];
  assign walk_tunnel_type = level_tunnel_type[6];
  assign walk_tunnel_offset = level_tunnel_offset[6];
  assign walk_inner_offset = level_inner_offset[6];

  assign walker_busy = |level_busy;

endmodule
