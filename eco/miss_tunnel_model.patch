diff -ru a/model/tte_model.sv b/model/tte_model.sv
--- a/model/tte_model.sv
+++ b/model/tte_model.sv
@@ -58,6 +58,7 @@
     bit         out_of_reach;
     bit [1:0]   tunnel_type;
     bit [7:0]   inner_offset;
+    bit         miss_tunnel;
   } decision_t;
 
   // One packet as bytes, in arrival order
@@ -120,6 +121,7 @@
   class tte_model;
     int        header_bytes;
     bit        parse_enable;
+    bit        miss_tunnel;
     bit        write_refused;
     bit [31:0] profile[16];
     bit [31:0] entry_word[6][8][2];
@@ -146,6 +148,7 @@
     // Return the state after a core reset
     function void clear();
       parse_enable = 0;
+      miss_tunnel = 0;
       write_refused = 0;
       for (int t = 0; t < 16; t++) begin
         profile[t] = 32'h0;
@@ -183,6 +186,7 @@
       tte_model other;
       other = new(header_bytes);
       other.parse_enable = parse_enable;
+      other.miss_tunnel = miss_tunnel;
       other.write_refused = write_refused;
       other.profile = profile;
       other.entry_word = entry_word;
@@ -354,6 +358,7 @@
       bit         hit1;
 
       result = '{default: 0};
+      result.miss_tunnel = miss_tunnel;
       result.walk = walk(frame, length);
       valid = window_bytes(length);
       if (!result.walk.tunnel) begin
@@ -368,7 +373,11 @@
       end
 
       // Build the key
+      // With MISS_TUNNEL set, a looked-up packet that is not terminated still reports its key's tunnel type
       result.looked_up = 1;
+      if (miss_tunnel) begin
+        result.tunnel_type = result.walk.tunnel_type;
+      end
       for (int i = 0; i < destination_bytes; i++) begin
         result.key[8 * (destination_bytes - 1 - i) +: 8] = window_byte(frame, destination_first + i);
       end
@@ -412,10 +421,7 @@
     endfunction
 
     function bit [31:0] packet_user(decision_t decision);
-      if (!decision.terminated) begin
-        return 32'h0;
-      end
-      return {decision.inner_offset, decision.context_id, decision.tunnel_type, 1'b1, 1'b0};
+      return {decision.inner_offset, decision.context_id, decision.tunnel_type, decision.terminated, 1'b0};
     endfunction
 
     // Build output beat k of a packet of the given length
@@ -462,6 +468,7 @@
       word_address = {address[15:2], 2'b00};
       if (word_address == ADDR_CTRL) begin
         parse_enable = data[0];
+        miss_tunnel = data[1];
       end else if (word_address == ADDR_PARSE_STATUS) begin
         if (data[0]) begin
           write_refused = 0;
@@ -510,7 +517,7 @@
       int        word;
       word_address = {address[15:2], 2'b00};
       if (word_address == ADDR_CTRL) begin
-        return {31'h0, parse_enable};
+        return {30'h0, miss_tunnel, parse_enable};
       end else if (word_address == ADDR_PARSE_STATUS) begin
         return {31'h0, write_refused};
       end else if (word_address >= ADDR_TABLE_DATA0 && word_address < ADDR_TABLE_ACCESS) begin
