diff -ru a/rtl/psaltery_tte.v b/rtl/psaltery_tte.v
--- a/rtl/psaltery_tte.v
+++ b/rtl/psaltery_tte.v
@@ -94,6 +94,7 @@
 
   // Parse program
   wire                   parse_enable;
+  wire                   miss_tunnel;
   wire [16*32-1:0]       profiles;
   wire [6*8*64-1:0]      level_entries;
 
@@ -215,6 +216,7 @@
     .access_write_data      (access_write_data),
     .walker_busy            (walker_busy),
     .parse_enable           (parse_enable),
+    .miss_tunnel            (miss_tunnel),
     .profiles               (profiles),
     .level_entries          (level_entries),
     .parse_access_done      (parse_access_done),
@@ -284,6 +286,7 @@
     .access_write            (access_write),
     .access_address          (access_address),
     .access_write_data       (access_write_data),
+    .miss_tunnel             (miss_tunnel),
     .decision_valid          (decision_valid),
     .decision_terminated     (decision_terminated),
     .decision_tunnel_type    (decision_tunnel_type),
diff -ru a/rtl/tte_lookup.v b/rtl/tte_lookup.v
--- a/rtl/tte_lookup.v
+++ b/rtl/tte_lookup.v
@@ -16,6 +16,7 @@
   input  wire         access_write,
   input  wire [15:0]  access_address,
   input  wire [31:0]  access_write_data,
+  input  wire         miss_tunnel,
   output wire         decision_valid,
   output wire         decision_terminated,
   output wire [1:0]   decision_tunnel_type,
@@ -396,7 +397,10 @@
   // Form the decision
   assign decision_valid = compare_valid;
   assign decision_terminated = table_hit & compare_in_reach;
-  assign decision_tunnel_type = decision_terminated ? compare_tunnel_type : 2'd0;
+  // With MISS_TUNNEL set, a packet that was looked up and not terminated keeps its key's tunnel type
+  // (release 1.3); the bit is taken as the decision forms
+  wire   report_tunnel = decision_terminated | (compare_lookup & miss_tunnel);
+  assign decision_tunnel_type = report_tunnel ? compare_tunnel_type : 2'd0;
   assign decision_context = decision_terminated ? (bank0_hit ? bank0_context : bank1_context) : 20'd0;
   assign decision_inner_offset = decision_terminated ? compare_inner_offset : 8'd0;
 
diff -ru a/rtl/tte_parse_tables.v b/rtl/tte_parse_tables.v
--- a/rtl/tte_parse_tables.v
+++ b/rtl/tte_parse_tables.v
@@ -10,6 +10,7 @@
   input  wire [31:0]        access_write_data,
   input  wire               walker_busy,
   output wire               parse_enable,
+  output wire               miss_tunnel,
   output wire [16*32-1:0]   profiles,
   output wire [6*8*64-1:0]  level_entries,
   output reg                parse_access_done,
@@ -30,6 +31,7 @@
   // Serve each request once
   reg  served;
   reg  control_enable;
+  reg  control_miss_tunnel;
   reg  write_refused;
   wire table_write = access_write & (profile_select | entry_select);
   wire pending = access_request & ~served & owned & ~reset;
@@ -59,6 +61,15 @@
     end
   end
 
+  // CTRL[1] MISS_TUNNEL, written with PARSE_EN and cleared by the same core reset (release 1.3)
+  always @(posedge clk) begin
+    if (reset) begin
+      control_miss_tunnel <= 1'b0;
+    end else if (complete & access_write & control_select) begin
+      control_miss_tunnel <= access_write_data[1];
+    end
+  end
+
   always @(posedge clk) begin
     if (reset) begin
       write_refused <= 1'b0;
@@ -70,6 +81,7 @@
   end
 
   assign parse_enable = control_enable;
+  assign miss_tunnel = control_miss_tunnel;
 
   // Write the profiles
   // Each table word loads through its own clock gate and is held inverted,
@@ -155,7 +167,7 @@
   always @* begin
     read_word = 32'd0;
     if (control_select) begin
-      read_word = {31'd0, control_enable};
+      read_word = {30'd0, control_miss_tunnel, control_enable};
     end else if (status_select) begin
       read_word = {31'd0, write_refused};
     end else if (profile_select) begin
