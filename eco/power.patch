--- a/rtl/mre_count_bank.sv
+++ b/rtl/mre_count_bank.sv
@@ -121,6 +121,7 @@
 
   mre_sram_1r1w_128x64 u_sram (
     .clk(clk),
+    .test_enable(test_enable),
     .rd_en(request_valid),
     .rd_addr(request_row),
     .rd_data(read_data),
--- a/rtl/mre_group_table.sv
+++ b/rtl/mre_group_table.sv
@@ -3,6 +3,7 @@
 (
   input  logic clk,
   input  logic rst_n,
+  input  logic test_enable,
 
   input  logic ingress_valid,
   input  logic [DESC_W-1:0] ingress_desc,
@@ -80,6 +81,7 @@
 
   mre_sram_1rw_256x128 u_sram (
     .clk(clk),
+    .test_enable(test_enable),
     .en(table_enable),
     .we(table_write),
     .addr(table_row),
--- a/rtl/mre_port.sv
+++ b/rtl/mre_port.sv
@@ -96,8 +96,11 @@
 
   assign inject_done = issue_valid & inject_enable;
 
-  mre_sram_1r1w_128x64 u_replay (
+  mre_sram_1r1w_128x64 #(
+    .READ_GATE(1'b0)
+  ) u_replay (
     .clk    (clk),
+    .test_enable(test_enable),
     .rd_en  (read_enable),
     .rd_addr(read_row),
     .rd_data(read_code),
--- a/rtl/mre_sram_1r1w_128x64.sv
+++ b/rtl/mre_sram_1r1w_128x64.sv
@@ -1,5 +1,8 @@
-module mre_sram_1r1w_128x64 (
+module mre_sram_1r1w_128x64 #(
+  parameter bit READ_GATE = 1'b1
+) (
   input  logic        clk,
+  input  logic        test_enable,
   input  logic        rd_en,
   input  logic [6:0]  rd_addr,
   output logic [63:0] rd_data,
@@ -8,9 +11,33 @@
   input  logic [63:0] wr_data
 );
 
+  // The macro's clock pins draw power on every edge, so a port gets a clock only in the cycles that use
+  // it. An idle read port holds its data, as it does ungated. The replay buffers keep a free read clock,
+  // since their read inputs come from the ack_ pins and have no hold slack to give a gate's delay.
+  logic read_clk;
+  logic write_clk;
+
+  if (READ_GATE) begin : g_read_gate
+    mre_clock_gate u_read_gate (
+      .clk        (clk),
+      .enable     (rd_en),
+      .test_enable(test_enable),
+      .gated_clk  (read_clk)
+    );
+  end else begin : g_read_free
+    assign read_clk = clk;
+  end
+
+  mre_clock_gate u_write_gate (
+    .clk        (clk),
+    .enable     (wr_en),
+    .test_enable(test_enable),
+    .gated_clk  (write_clk)
+  );
+
   fakeregfile_128x64 u_macro (
-    .rclk     (clk),
-    .wclk     (clk),
+    .rclk     (read_clk),
+    .wclk     (write_clk),
     .ren_in   (rd_en),
     .raddr_in (rd_addr),
     .rdata_out(rd_data),
--- a/rtl/mre_sram_1rw_256x128.sv
+++ b/rtl/mre_sram_1rw_256x128.sv
@@ -1,5 +1,6 @@
 module mre_sram_1rw_256x128 (
   input  logic clk,
+  input  logic test_enable,
   input  logic en,
   input  logic we,
   input  logic [7:0] addr,
@@ -7,8 +8,18 @@
   output logic [127:0] rdata
 );
 
+  // clock only in the cycles that read or write; an idle cycle holds the last read
+  logic macro_clk;
+
+  mre_clock_gate u_gate (
+    .clk        (clk),
+    .enable     (en),
+    .test_enable(test_enable),
+    .gated_clk  (macro_clk)
+  );
+
   fakeram_256x128 u_macro (
-    .clk(clk),
+    .clk(macro_clk),
     .ce_in(en),
     .we_in(we),
     .addr_in(addr),
--- a/rtl/mre_top.sv
+++ b/rtl/mre_top.sv
@@ -144,6 +144,7 @@
   mre_group_table u_group_table (
     .clk(clk),
     .rst_n(core_rst_n),
+    .test_enable(test_enable),
     .ingress_valid(ingress_valid),
     .ingress_desc(ingress_desc),
     .in_ready(in_ready),
