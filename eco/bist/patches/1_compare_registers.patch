--- a/rtl/cbe_mbist.sv
+++ b/rtl/cbe_mbist.sv
@@ -2,7 +2,9 @@
 // {up w0} {up r0,w1} {up r1,w0} {down r0,w1} {down r1,w0} {down r0,w0}, one operation a cycle on the
 // same address in all macros, with all-zero or all-one data. Each read is compared at the capture
 // register two cycles after it issues, and a mismatch sets that macro's sticky fail bit. A_BIST_EN
-// changes only with idle cycles on both sides of it, as the SRAM requires.
+// changes only with idle cycles on both sides of it, as the SRAM requires. The comparison takes its
+// strobe and expected data from registers of its own, so that a stuck macro control cannot stop it, and
+// the BIST passes only if every one of the March's reads reached the fail bits.
 
 module cbe_mbist
   import cbe_pkg::*;
@@ -20,6 +22,7 @@
   output logic                             bist_ren,
   output logic [WORD_BITS-1:0]             bist_addr,
   output logic                             bist_data,
+  output logic                             compare_read,
   input  logic [SLOTS*CODEWORD_BITS-1:0]   code_a_data,
   input  logic [SLOTS*CODEWORD_BITS-1:0]   code_b_data,
   input  logic [COUNT_WORD_BITS-1:0]       count_a_data,
@@ -28,6 +31,8 @@
 
   localparam int MACROS = 2 * SLOTS + 2;
   localparam int LAST_ELEMENT = 5;
+  localparam int COMPARES = 5 * (1 << WORD_BITS);
+  localparam int COMPARE_COUNT_BITS = $clog2(COMPARES + 1);
 
   typedef enum logic [1:0] {
     IDLE,
@@ -49,6 +54,8 @@
   logic last_op_of_address;
   logic last_address;
 
+  logic compare_read_next;
+  logic compare_value;
   logic check_issued;
   logic check_captured;
   logic expected_issued;
@@ -56,6 +63,7 @@
   logic [CODEWORD_BITS-1:0] expected_code;
   logic [COUNT_WORD_BITS-1:0] expected_count;
   logic [MACROS-1:0] mismatch;
+  logic [COMPARE_COUNT_BITS-1:0] compare_count;
 
   // Current operation
   assign descending = element >= 3'd3;
@@ -147,6 +155,26 @@
     end
   end
 
+  // Compare registers
+  // compare_read has the next value of bist_ren, and synthesis would merge two such registers into one
+  // that drives both the macros and the comparison. It is a kit flop, which synthesis keeps apart.
+  assign compare_read_next = (state == MARCH) && !write_op;
+
+  sg13g2_dfrbpq_1 u_compare_read (
+    .CLK(clk),
+    .D(compare_read_next),
+    .RESET_B(rst_n),
+    .Q(compare_read)
+  );
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      compare_value <= 1'b0;
+    end else begin
+      compare_value <= read_value;
+    end
+  end
+
   // Expected data, aligned with the capture register
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -155,9 +183,9 @@
       expected_issued <= 1'b0;
       expected_captured <= 1'b0;
     end else begin
-      check_issued <= bist_men & bist_ren;
+      check_issued <= compare_read;
       check_captured <= check_issued;
-      expected_issued <= bist_data;
+      expected_issued <= compare_value;
       expected_captured <= expected_issued;
     end
   end
@@ -185,6 +213,18 @@
     end
   end
 
-  assign pass = done && (fail == '0);
+  // Comparisons made
+  // A stuck compare strobe would leave the fail bits clear, so the count of comparisons must also match.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      compare_count <= '0;
+    end else if (state == IDLE && start) begin
+      compare_count <= '0;
+    end else if (check_captured) begin
+      compare_count <= compare_count + 1'b1;
+    end
+  end
+
+  assign pass = done && (fail == '0) && (compare_count == COMPARE_COUNT_BITS'(COMPARES));
 
 endmodule
--- a/rtl/cbe_top.sv
+++ b/rtl/cbe_top.sv
@@ -419,7 +419,7 @@
   );
 
   // Read capture registers
-  assign bist_read = bist_men && bist_ren;
+  // The BIST strobe is the controller's compare register, never a macro pin's net.
 
   cbe_capture #(
     .WIDTH(CODEWORD_BITS)
@@ -554,6 +554,7 @@
     .bist_ren(bist_ren),
     .bist_addr(bist_addr),
     .bist_data(bist_data),
+    .compare_read(bist_read),
     .code_a_data(code_a_captured),
     .code_b_data(code_b_captured),
     .count_a_data(count_a_captured),
