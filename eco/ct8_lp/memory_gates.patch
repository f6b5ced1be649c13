diff -ru a/rtl/hpf_bloom_bank.sv b/rtl/hpf_bloom_bank.sv
--- a/rtl/hpf_bloom_bank.sv
+++ b/rtl/hpf_bloom_bank.sv
@@ -3,6 +3,7 @@
 (
   input  logic clk,
   input  logic rst,
+  input  logic scan_en,
   input  logic req_valid,
   input  logic [HASH_BITS-1:0] req_index,
   input  logic epoch_end,
@@ -84,6 +85,7 @@
     .BITS(BLOOM_WORD_BITS)
   ) u_sram (
     .clk(clk),
+    .scan_en(scan_en),
     .ce(port_ce_q),
     .we(port_we_q),
     .addr(port_addr_q),
diff -ru a/rtl/hpf_core.sv b/rtl/hpf_core.sv
--- a/rtl/hpf_core.sv
+++ b/rtl/hpf_core.sv
@@ -168,6 +168,7 @@
     hpf_bloom_bank u_bank (
       .clk(clk),
       .rst(rst),
+      .scan_en(scan_en),
       .req_valid(page_valid_q[1]),
       .req_index(index),
       .epoch_end(bloom_epoch),
@@ -188,6 +189,7 @@
     hpf_bloom_bank u_bank (
       .clk(clk),
       .rst(rst),
+      .scan_en(scan_en),
       .req_valid(page_valid_q[1]),
       .req_index(index),
       .epoch_end(bloom_epoch),
@@ -293,6 +295,7 @@
     hpf_ct_bank u_bank (
       .clk(clk),
       .rst(rst),
+      .scan_en(scan_en),
       .req_valid(ct_request_q[b]),
       .req_set(ct_set_q),
       .req_tag(ct_tag_q),
@@ -341,6 +344,7 @@
     .BITS(FIFO_BITS)
   ) u_promo_fifo (
     .clk(clk),
+    .scan_en(scan_en),
     .wen(fifo_write),
     .waddr(fifo_write_addr),
     .wdata(fifo_write_data),
diff -ru a/rtl/hpf_ct_bank.sv b/rtl/hpf_ct_bank.sv
--- a/rtl/hpf_ct_bank.sv
+++ b/rtl/hpf_ct_bank.sv
@@ -3,6 +3,7 @@
 (
   input  logic clk,
   input  logic rst,
+  input  logic scan_en,
   input  logic req_valid,
   input  logic [7:0] req_set,
   input  logic [TAG_BITS-1:0] req_tag,
@@ -169,6 +170,7 @@
     .BITS(CT_SET_BITS)
   ) u_sram (
     .clk(clk),
+    .scan_en(scan_en),
     .ce(port_ce_q),
     .we(port_we_q),
     .addr(port_addr_q),
diff -ru a/rtl/hpf_sram_2p.sv b/rtl/hpf_sram_2p.sv
--- a/rtl/hpf_sram_2p.sv
+++ b/rtl/hpf_sram_2p.sv
@@ -3,6 +3,7 @@
   parameter int unsigned BITS = 46
 ) (
   input  logic clk,
+  input  logic scan_en,
   input  logic wen,
   input  logic [$clog2(WORDS)-1:0] waddr,
   input  logic [BITS-1:0] wdata,
@@ -11,13 +12,31 @@
   output logic [BITS-1:0] rdata
 );
 
+  logic write_clk;
+  logic read_clk;
+
+  // each port sees only the edges on which it is enabled, and every edge in shift
+  hpf_clock_gate u_write_gate (
+    .clk(clk),
+    .enable(wen),
+    .scan_en(scan_en),
+    .gated_clk(write_clk)
+  );
+
+  hpf_clock_gate u_read_gate (
+    .clk(clk),
+    .enable(ren),
+    .scan_en(scan_en),
+    .gated_clk(read_clk)
+  );
+
   fakeregfile_32x46 u_macro (
-    .wclk(clk),
+    .wclk(write_clk),
     .wen_in(wen),
     .waddr_in(waddr),
     .wdata_in(wdata),
     .wmask_in({BITS{1'b1}}),
-    .rclk(clk),
+    .rclk(read_clk),
     .ren_in(ren),
     .raddr_in(raddr),
     .rdata_out(rdata)
diff -ru a/rtl/hpf_sram_sp.sv b/rtl/hpf_sram_sp.sv
--- a/rtl/hpf_sram_sp.sv
+++ b/rtl/hpf_sram_sp.sv
@@ -3,6 +3,7 @@
   parameter int unsigned BITS = 64
 ) (
   input  logic clk,
+  input  logic scan_en,
   input  logic ce,
   input  logic we,
   input  logic [$clog2(WORDS)-1:0] addr,
@@ -10,10 +11,20 @@
   output logic [BITS-1:0] rdata
 );
 
+  logic macro_clk;
+
+  // the macro sees only the edges on which it is enabled, and every edge in shift
+  hpf_clock_gate u_clock_gate (
+    .clk(clk),
+    .enable(ce),
+    .scan_en(scan_en),
+    .gated_clk(macro_clk)
+  );
+
   // both arms use one block name to keep the macro path the same at either width
   if (BITS == 128) begin : g_macro
     fakeram_256x128 u_macro (
-      .clk(clk),
+      .clk(macro_clk),
       .ce_in(ce),
       .we_in(we),
       .addr_in(addr),
@@ -22,7 +33,7 @@
     );
   end else begin : g_macro
     fakeram_256x64 u_macro (
-      .clk(clk),
+      .clk(macro_clk),
       .ce_in(ce),
       .we_in(we),
       .addr_in(addr),
