diff -ruN a/rtl/scm.sv b/rtl/scm.sv
--- a/rtl/scm.sv
+++ b/rtl/scm.sv
@@ -127,6 +127,8 @@
   logic        tx_copy_select;
   logic        coef_enable;
 
+  logic word_held;
+
   scm_regs u_regs (
     .clk             (clk),
     .rst             (rst),
@@ -161,7 +163,8 @@
     .tx_build_half   (tx_build_half),
     .rx_copy_select  (rx_copy_select),
     .tx_copy_select  (tx_copy_select),
-    .coef_enable     (coef_enable)
+    .coef_enable     (coef_enable),
+    .word_held       (word_held)
   );
 
   // POWER CONTROLLER
@@ -216,7 +219,8 @@
     .write_valid     (bank_write_valid),
     .write_bank      (bank_write_bank),
     .write_address   (bank_write_address),
-    .write_data      (bank_write_data)
+    .write_data      (bank_write_data),
+    .word_held       (word_held)
   );
 
   // GAIN BANKS
diff -ruN a/rtl/scm_gain_port.sv b/rtl/scm_gain_port.sv
--- a/rtl/scm_gain_port.sv
+++ b/rtl/scm_gain_port.sv
@@ -20,7 +20,9 @@
   output logic        write_valid,
   output logic [1:0]  write_bank,
   output logic [7:0]  write_address,
-  output logic [63:0] write_data
+  output logic [63:0] write_data,
+  // held word count
+  output logic        word_held
 );
 
   // INPUT REGISTER
@@ -112,6 +114,21 @@
     end
   end
 
+  // HELD WORDS
+  // A word in the input register is the candidate only in its first cycle, because it stays
+  // there only behind a busy holding register.
+  logic input_new;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      input_new <= 1'b0;
+      word_held <= 1'b0;
+    end else begin
+      input_new <= gain_ready && gain_valid;
+      word_held <= input_new && (waiting_valid || !grant);
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (gain_ready) begin
       input_addr <= gain_addr;
diff -ruN a/rtl/scm_pkg.sv b/rtl/scm_pkg.sv
--- a/rtl/scm_pkg.sv
+++ b/rtl/scm_pkg.sv
@@ -37,9 +37,10 @@
   localparam logic [11:0] REG_STATUS      = 12'h005;
   localparam logic [11:0] REG_ERROR       = 12'h006;
   localparam logic [11:0] REG_SWEEP_COUNT = 12'h007;
+  localparam logic [11:0] REG_HELD_WORDS  = 12'h008;
   localparam logic [3:0]  REG_RX_ROOTS    = 4'h8;      // address[11:8]
   localparam logic [3:0]  REG_TX_ROOTS    = 4'h9;
-  localparam logic [31:0] ID_VALUE = {16'h5343, 8'(COLUMNS), 8'h01};
+  localparam logic [31:0] ID_VALUE = {16'h5343, 8'(COLUMNS), 8'h02};
 
   // RING
   localparam int FRAME_BYTES = 7;
diff -ruN a/rtl/scm_regs.sv b/rtl/scm_regs.sv
--- a/rtl/scm_regs.sv
+++ b/rtl/scm_regs.sv
@@ -37,13 +37,16 @@
   output logic        tx_build_half,
   output logic        rx_copy_select,
   output logic        tx_copy_select,
-  output logic        coef_enable
+  output logic        coef_enable,
+  // gain port
+  input  logic        word_held
 );
 
   import scm_pkg::*;
 
   // DECODE
   logic       register_space;
+  logic       held_words;
   logic       rx_roots;
   logic       tx_roots;
   logic       unmapped;
@@ -51,9 +54,10 @@
   logic [1:0] root_slot;
 
   assign register_space = access_address[11:3] == 9'd0;
+  assign held_words = access_address == REG_HELD_WORDS;
   assign rx_roots = access_address[11:8] == REG_RX_ROOTS;
   assign tx_roots = access_address[11:8] == REG_TX_ROOTS;
-  assign unmapped = !register_space && !rx_roots && !tx_roots;
+  assign unmapped = !register_space && !held_words && !rx_roots && !tx_roots;
   assign register_index = access_address[2:0];
   assign root_slot = access_address[7:6];
 
@@ -71,6 +75,23 @@
   assign write_error = access_valid && access_write && register_space
                     && register_index == REG_ERROR[2:0];
 
+  // HELD WORDS
+  // A clear keeps the word counted at its own edge.
+  logic        write_held;
+  logic [15:0] held_count;
+
+  assign write_held = access_valid && access_write && held_words;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      held_count <= 16'd0;
+    end else if (write_held) begin
+      held_count <= {15'd0, word_held};
+    end else if (word_held && held_count != 16'hFFFF) begin
+      held_count <= held_count + 1'b1;
+    end
+  end
+
   // BOOKKEEPING
   logic [1:0]  drop_index;
   logic [12:0] weight;
@@ -237,7 +258,13 @@
   always_ff @(posedge clk) begin
     if (access_valid) begin
       response_done <= !refused && !bad_access;
-      response_data <= (access_write || !register_space) ? 32'd0 : read_value;
+      if (access_write || !(register_space || held_words)) begin
+        response_data <= 32'd0;
+      end else if (held_words) begin
+        response_data <= {16'd0, held_count};
+      end else begin
+        response_data <= read_value;
+      end
     end
   end
 
