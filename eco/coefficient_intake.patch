--- a/rtl/coefficient_intake.sv
+++ b/rtl/coefficient_intake.sv
@@ -35,6 +35,7 @@
 );
 
   logic [4:0] main_in_flight;
+  logic error;
 
   // Input skid
   logic [63:0] skid_data [2];
@@ -46,9 +47,13 @@
   logic pop;
   logic [63:0] head;
   logic head_valid;
+  logic [1:0] skid_recovery;
+  logic head_recovery;
+  logic port_recovery;
 
   assign push = coeff_valid && coeff_ready;
   assign head = skid_data[skid_read];
+  assign head_recovery = skid_recovery[skid_read];
   assign head_valid = skid_count != 2'd0;
   assign skid_count_next = skid_count + {1'b0, push} - {1'b0, pop};
 
@@ -74,11 +79,21 @@
     end
   end
 
+  // Mark the recovery packet for the parser
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      skid_recovery <= 2'b00;
+    end else if (push) begin
+      skid_recovery[skid_write] <= port_recovery;
+    end
+  end
+
   // Decode the incoming beat
   logic [3:0] incoming_kind;
   shape_t incoming_shape;
   direction_t incoming_direction;
   logic incoming_config_legal;
+  logic incoming_recovery;
   logic incoming_header_legal;
   logic [8:0] incoming_beats;
 
@@ -88,9 +103,11 @@
   assign incoming_beats = 9'd4 << ({1'b0, array_width_log(incoming_shape)} + {1'b0, array_height_log(incoming_shape)});
 
   assign incoming_config_legal = (incoming_kind == KIND_CONFIG)
-                                 && (coeff_data[59:6] == '0)
+                                 && (coeff_data[58:6] == '0)
                                  && ((coeff_data[3:0] == 4'd8) || (coeff_data[3:0] == 4'd10));
 
+  assign incoming_recovery = incoming_config_legal && coeff_data[59];
+
   assign incoming_header_legal = (incoming_kind == KIND_HEADER)
                                  && (coeff_data[59:14] == '0)
                                  && (coeff_data[3:0] <= 4'd10)
@@ -105,14 +122,29 @@
   logic port_hold;
   logic port_leading;
   logic port_hold_next;
+  logic port_armed;
 
   assign port_leading = port_beats_left == 9'd0;
 
+  // Test for the recovery packet only from the second edge after status_error rises
+  // A registered sender commits the beats before that without having seen the error, so they are discarded untested.
+  assign port_recovery = push && port_error && port_armed && incoming_recovery;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      port_armed <= 1'b0;
+    end else begin
+      port_armed <= error && port_error && !port_recovery;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (reset) begin
       port_beats_left <= 9'd0;
       port_error <= 1'b0;
       port_hold <= 1'b0;
+    end else if (port_recovery) begin
+      port_error <= 1'b0;
     end else if (push && !port_error) begin
       if (!port_leading) begin
         port_beats_left <= port_beats_left - 9'd1;
@@ -158,7 +190,7 @@
   assign head_beats = 9'd4 << ({1'b0, array_width_log(head_shape)} + {1'b0, array_height_log(head_shape)});
 
   assign config_legal = (kind == KIND_CONFIG)
-                        && (head[59:6] == '0)
+                        && (head[58:6] == '0)
                         && ((head[3:0] == 4'd8) || (head[3:0] == 4'd10));
 
   assign header_legal = (kind == KIND_HEADER)
@@ -168,7 +200,6 @@
                         && ((head_direction == DIRECTION_NONE) || (head[5] && head[4]));
 
   // Parser state
-  logic error;
   logic config_bit_depth_10;
   logic config_clip;
   logic config_bypass;
@@ -181,6 +212,7 @@
 
   // Parse the head beat
   logic accept_config;
+  logic accept_recovery;
   logic accept_header;
   logic detect_error;
   logic load_main;
@@ -192,6 +224,7 @@
   always_comb begin
     pop = 1'b0;
     accept_config = 1'b0;
+    accept_recovery = 1'b0;
     accept_header = 1'b0;
     detect_error = 1'b0;
     load_main = 1'b0;
@@ -199,6 +232,7 @@
     if (head_valid) begin
       if (error) begin
         pop = 1'b1;
+        accept_recovery = head_recovery;
       end else if (beats_left == 9'd0) begin
         if (config_legal) begin
           accept_config = 1'b1;
@@ -232,16 +266,16 @@
       config_bit_depth_10 <= 1'b0;
       config_clip <= 1'b1;
       config_bypass <= 1'b0;
-    end else if (accept_config) begin
+    end else if (accept_config || accept_recovery) begin
       config_bit_depth_10 <= head[3:0] == 4'd10;
       config_clip <= head[4];
       config_bypass <= head[5];
     end
   end
 
-  // Sticky error
+  // Error until reset or the recovery packet
   always_ff @(posedge clk) begin
-    error <= core_rst_n && !reset && (error || detect_error);
+    error <= core_rst_n && !reset && ((error && !accept_recovery) || detect_error);
   end
 
   assign status_error = error;
