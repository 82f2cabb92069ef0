diff -ru a/rtl/srs_list_update.sv b/rtl/srs_list_update.sv
--- a/rtl/srs_list_update.sv
+++ b/rtl/srs_list_update.sv
@@ -19,6 +19,7 @@
   input  logic [BIN_W-1:0]                 bin_index,
   input  logic [USER_W-1:0]                bin_user,
   input  logic [BP_W-1:0]                  noise_floor,
+  input  logic [1:0]                       margin,
 
   // decision
   output logic                             dec_insert,
@@ -84,6 +85,9 @@
   logic [NUM_TAPS-1:0]            insert_point;
   logic [NUM_TAPS-1:0]            take_new;
   logic [NUM_TAPS-1:0]            take_above;
+  logic [BP_W-1:0]                displace_step;
+  logic [BP_W+1:0]                displace_excess;
+  logic                           bin_enters;
 
   // The list is sorted, so stronger is a thermometer code that rises at the
   // insertion slot.
@@ -97,12 +101,33 @@
     take_above[0]   = 1'b0;
     for (int i = 1; i < NUM_TAPS; i++) begin
       insert_point[i] = stronger[i] & ~stronger[i-1];
-      take_above[i]   = bin_qualifies & stronger[i-1];
+      take_above[i]   = bin_enters & stronger[i-1];
     end
-    take_new = {NUM_TAPS{bin_qualifies}} & insert_point;
+    take_new = {NUM_TAPS{bin_enters}} & insert_point;
   end
 
   // ==========================================================================
+  // Displacement margin
+  // ==========================================================================
+
+  // A full list lets a bin in only above the last entry plus its margin,
+  // wherever the bin would be inserted, since the last entry falls out.
+  always_comb begin
+    case (margin)
+      2'd1:    displace_step = list_power[NUM_TAPS-1] >> 3;
+      2'd2:    displace_step = list_power[NUM_TAPS-1] >> 2;
+      2'd3:    displace_step = list_power[NUM_TAPS-1] >> 1;
+      default: displace_step = '0;
+    endcase
+  end
+
+  // The sum bin - last - step - 1 is negative unless the bin clears the
+  // margin. Its three terms add in one carry-save stage ahead of the sign.
+  assign displace_excess = {2'b00, bin_power} + {2'b11, ~list_power[NUM_TAPS-1]}
+                         + {2'b11, ~displace_step} + (BP_W+2)'(1);
+  assign bin_enters      = bin_qualifies & (~entry_live[NUM_TAPS-1] | ~displace_excess[BP_W+1]);
+
+  // ==========================================================================
   // List shift
   // ==========================================================================
 
@@ -166,7 +191,7 @@
       dec_parity <= 1'b0;
       parity     <= 1'b0;
     end else begin
-      dec_insert <= bin_qualifies & stronger[NUM_TAPS-1];
+      dec_insert <= bin_enters & stronger[NUM_TAPS-1];
       dec_slot   <= insert_slot;
       dec_parity <= parity;
       if (bin_closes) begin
diff -ru a/rtl/srs_tracker.sv b/rtl/srs_tracker.sv
--- a/rtl/srs_tracker.sv
+++ b/rtl/srs_tracker.sv
@@ -129,6 +129,7 @@
   logic [1:0]           smooth;
   logic [AGE_W-1:0]     max_age;
   logic                 merge_enable;
+  logic [1:0]           margin;
   logic [NUM_USERS-1:0] user_valid;
   logic                 merge_write;
   logic [USER_W-1:0]    merge_user;
@@ -148,6 +149,7 @@
     .smooth         (smooth),
     .max_age        (max_age),
     .merge_enable   (merge_enable),
+    .margin         (margin),
     .user_valid     (user_valid)
   );
 
@@ -178,6 +180,7 @@
     .bin_index     (bin_index),
     .bin_user      (bin_user),
     .noise_floor   (noise_floor),
+    .margin        (margin),
     .dec_insert    (dec_insert),
     .dec_slot      (dec_slot),
     .dec_parity    (dec_parity),
diff -ru a/rtl/srs_tracker_regs.sv b/rtl/srs_tracker_regs.sv
--- a/rtl/srs_tracker_regs.sv
+++ b/rtl/srs_tracker_regs.sv
@@ -25,6 +25,7 @@
   output logic [1:0]            smooth,
   output logic [AGE_W-1:0]      max_age,
   output logic                  merge_enable,
+  output logic [1:0]            margin,
   output logic [NUM_USERS-1:0]  user_valid
 );
 
@@ -75,12 +76,16 @@
       smooth       <= 2'd1;
       max_age      <= 3'd3;
       merge_enable <= 1'b1;
+      margin       <= 2'd0;
     end else if (write_now) begin
       case (request_addr)
         ADDR_NOISE_FLOOR: noise_floor  <= request_data[BP_W-1:0];
         ADDR_SMOOTH:      smooth       <= request_data[1:0];
         ADDR_MAX_AGE:     max_age      <= request_data[AGE_W-1:0];
-        ADDR_TRK_CTRL:    merge_enable <= request_data[0];
+        ADDR_TRK_CTRL: begin
+          merge_enable <= request_data[0];
+          margin       <= request_data[5:4];
+        end
         default:          ;
       endcase
     end
@@ -108,7 +113,10 @@
         ADDR_NOISE_FLOOR: read_value[BP_W-1:0]  = noise_floor;
         ADDR_SMOOTH:      read_value[1:0]       = smooth;
         ADDR_MAX_AGE:     read_value[AGE_W-1:0] = max_age;
-        ADDR_TRK_CTRL:    read_value[0]         = merge_enable;
+        ADDR_TRK_CTRL: begin
+          read_value[0]   = merge_enable;
+          read_value[5:4] = margin;
+        end
         ADDR_USER_VALID0: read_value            = user_valid[31:0];
         ADDR_USER_VALID1: read_value            = user_valid[63:32];
         default:          ;
