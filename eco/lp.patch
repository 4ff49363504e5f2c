diff --git a/rtl/babbitt_dpd.sv b/rtl/babbitt_dpd.sv
index 48875e1..424b8de 100644
--- a/rtl/babbitt_dpd.sv
+++ b/rtl/babbitt_dpd.sv
@@ -193,10 +193,26 @@ module babbitt_dpd #(
     logic [31:0] energy;
     logic        int2fp_busy;
 
+    // The converter is clocked only while a lane result waits or is in its
+    // two stages. Its busy output covers both, so a result that drains
+    // after the run has ended is still written.
+    logic converter_clk;
+    logic converter_enable;
+
+    assign converter_enable = int2fp_busy;
+
+    clock_gate u_cg_int2fp (
+        .clk    (clk),
+        .en     (converter_enable),
+        .rst_n  (core_reset_n),
+        .scan_en(scan_en),
+        .gclk   (converter_clk)
+    );
+
     dpd_int2fp #(
         .LANES(LANES)
     ) u_int2fp (
-        .clk         (clk),
+        .clk         (converter_clk),
         .rst_n       (core_reset_n),
         .res_valid   (res_valid),
         .res_entry   (res_entry),
@@ -215,6 +231,10 @@ module babbitt_dpd #(
 
     assign front_idle = !basis_busy && lane_busy == '0 && !int2fp_busy;
 
+    // A waiting or converting result always sees its clock edge
+    converter_clock_open: assert property (@(posedge clk) disable iff (!core_reset_n)
+        (res_valid != '0 || int2fp_busy) |-> converter_enable || scan_en);
+
     // Solve
     logic        solve_go;
     logic        ident_go;
diff --git a/rtl/dpd_capture.sv b/rtl/dpd_capture.sv
index b05459e..dab83c8 100644
--- a/rtl/dpd_capture.sv
+++ b/rtl/dpd_capture.sv
@@ -109,39 +109,43 @@ module dpd_capture (
     assign ram_addr = write_word ? count[8:1] : rd_addr;
 
     sram_256x64 u_ram_x (
-        .clk  (clk),
-        .ce   (ram_ce),
-        .we   (write_word),
-        .addr (ram_addr),
-        .wdata({sample[31:0], even_sample[31:0]}),
-        .rdata(rd_x)
+        .clk    (clk),
+        .scan_en(scan_en),
+        .ce     (ram_ce),
+        .we     (write_word),
+        .addr   (ram_addr),
+        .wdata  ({sample[31:0], even_sample[31:0]}),
+        .rdata  (rd_x)
     );
 
     sram_256x64 u_ram_u (
-        .clk  (clk),
-        .ce   (ram_ce),
-        .we   (write_word),
-        .addr (ram_addr),
-        .wdata({sample[63:32], even_sample[63:32]}),
-        .rdata(rd_u)
+        .clk    (clk),
+        .scan_en(scan_en),
+        .ce     (ram_ce),
+        .we     (write_word),
+        .addr   (ram_addr),
+        .wdata  ({sample[63:32], even_sample[63:32]}),
+        .rdata  (rd_u)
     );
 
     sram_256x64 u_ram_v (
-        .clk  (clk),
-        .ce   (ram_ce),
-        .we   (write_word),
-        .addr (ram_addr),
-        .wdata({sample[95:64], even_sample[95:64]}),
-        .rdata(rd_v)
+        .clk    (clk),
+        .scan_en(scan_en),
+        .ce     (ram_ce),
+        .we     (write_word),
+        .addr   (ram_addr),
+        .wdata  ({sample[95:64], even_sample[95:64]}),
+        .rdata  (rd_v)
     );
 
     sram_256x64 u_ram_y (
-        .clk  (clk),
-        .ce   (ram_ce),
-        .we   (write_word),
-        .addr (ram_addr),
-        .wdata({sample[127:96], even_sample[127:96]}),
-        .rdata(rd_y)
+        .clk    (clk),
+        .scan_en(scan_en),
+        .ce     (ram_ce),
+        .we     (write_word),
+        .addr   (ram_addr),
+        .wdata  ({sample[127:96], even_sample[127:96]}),
+        .rdata  (rd_y)
     );
 
 endmodule
diff --git a/rtl/dpd_solve.sv b/rtl/dpd_solve.sv
index 0f448b2..13407f0 100644
--- a/rtl/dpd_solve.sv
+++ b/rtl/dpd_solve.sv
@@ -178,21 +178,23 @@ module dpd_solve (
     assign cr_data    = coef_rdata;
 
     sram_256x128 u_workspace (
-        .clk  (clk),
-        .ce   (ws_ce),
-        .we   (ws_we),
-        .addr (ws_addr),
-        .wdata(ws_wdata),
-        .rdata(ws_rdata)
+        .clk    (clk),
+        .scan_en(scan_en),
+        .ce     (ws_ce),
+        .we     (ws_we),
+        .addr   (ws_addr),
+        .wdata  (ws_wdata),
+        .rdata  (ws_rdata)
     );
 
     sram_128x64 u_coef_ram (
-        .clk  (clk),
-        .ce   (coef_ce),
-        .we   (coef_we),
-        .addr (coef_addr),
-        .wdata(coef_wdata),
-        .rdata(coef_rdata)
+        .clk    (clk),
+        .scan_en(scan_en),
+        .ce     (coef_ce),
+        .we     (coef_we),
+        .addr   (coef_addr),
+        .wdata  (coef_wdata),
+        .rdata  (coef_rdata)
     );
 
     // Sequencer state
diff --git a/rtl/sram_128x64.sv b/rtl/sram_128x64.sv
index 7c804a8..482bc86 100644
--- a/rtl/sram_128x64.sv
+++ b/rtl/sram_128x64.sv
@@ -1,6 +1,7 @@
-// Single-port 128 x 64 coefficient RAM
+// Single-port 128 x 64 coefficient RAM, clocked only in its access cycles
 module sram_128x64 (
     input  logic        clk,
+    input  logic        scan_en,
     input  logic        ce,
     input  logic        we,
     input  logic [6:0]  addr,
@@ -8,13 +9,34 @@ module sram_128x64 (
     output logic [63:0] rdata
 );
 
-    fakeram7_128x64 u_macro (
+    // Macro clock gate
+    //
+    // The macro has no reset, so the gate's reset input is tied off and
+    // its enable is ce alone. Scan shift opens the gate while ce is held
+    // low at the macro, so that a shift writes nothing.
+    logic ram_clk;
+    logic access_enable;
+
+    assign access_enable = ce;
+
+    clock_gate u_cg_ram (
         .clk    (clk),
-        .ce_in  (ce),
+        .en     (access_enable),
+        .rst_n  (1'b1),
+        .scan_en(scan_en),
+        .gclk   (ram_clk)
+    );
+
+    fakeram7_128x64 u_macro (
+        .clk    (ram_clk),
+        .ce_in  (ce & ~scan_en),
         .we_in  (we),
         .addr_in(addr),
         .wd_in  (wdata),
         .rd_out (rdata)
     );
 
+    // Every access sees its clock edge
+    ram_clock_open: assert property (@(posedge clk) ce |-> access_enable || scan_en);
+
 endmodule
diff --git a/rtl/sram_256x128.sv b/rtl/sram_256x128.sv
index 7cfad9b..51450df 100644
--- a/rtl/sram_256x128.sv
+++ b/rtl/sram_256x128.sv
@@ -1,6 +1,7 @@
-// Single-port 256 x 128 solve workspace
+// Single-port 256 x 128 solve workspace, clocked only in its access cycles
 module sram_256x128 (
     input  logic         clk,
+    input  logic         scan_en,
     input  logic         ce,
     input  logic         we,
     input  logic [7:0]   addr,
@@ -8,13 +9,34 @@ module sram_256x128 (
     output logic [127:0] rdata
 );
 
-    fakeram_256x128 u_macro (
+    // Macro clock gate
+    //
+    // The macro has no reset, so the gate's reset input is tied off and
+    // its enable is ce alone. Scan shift opens the gate while ce is held
+    // low at the macro, so that a shift writes nothing.
+    logic ram_clk;
+    logic access_enable;
+
+    assign access_enable = ce;
+
+    clock_gate u_cg_ram (
         .clk    (clk),
-        .ce_in  (ce),
+        .en     (access_enable),
+        .rst_n  (1'b1),
+        .scan_en(scan_en),
+        .gclk   (ram_clk)
+    );
+
+    fakeram_256x128 u_macro (
+        .clk    (ram_clk),
+        .ce_in  (ce & ~scan_en),
         .we_in  (we),
         .addr_in(addr),
         .wd_in  (wdata),
         .rd_out (rdata)
     );
 
+    // Every access sees its clock edge
+    ram_clock_open: assert property (@(posedge clk) ce |-> access_enable || scan_en);
+
 endmodule
diff --git a/rtl/sram_256x64.sv b/rtl/sram_256x64.sv
index 574f8b3..4ccb43a 100644
--- a/rtl/sram_256x64.sv
+++ b/rtl/sram_256x64.sv
@@ -1,6 +1,7 @@
-// Single-port 256 x 64 capture RAM
+// Single-port 256 x 64 capture RAM, clocked only in its access cycles
 module sram_256x64 (
     input  logic        clk,
+    input  logic        scan_en,
     input  logic        ce,
     input  logic        we,
     input  logic [7:0]  addr,
@@ -8,13 +9,34 @@ module sram_256x64 (
     output logic [63:0] rdata
 );
 
-    fakeram_256x64 u_macro (
+    // Macro clock gate
+    //
+    // The macro has no reset, so the gate's reset input is tied off and
+    // its enable is ce alone. Scan shift opens the gate while ce is held
+    // low at the macro, so that a shift writes nothing.
+    logic ram_clk;
+    logic access_enable;
+
+    assign access_enable = ce;
+
+    clock_gate u_cg_ram (
         .clk    (clk),
-        .ce_in  (ce),
+        .en     (access_enable),
+        .rst_n  (1'b1),
+        .scan_en(scan_en),
+        .gclk   (ram_clk)
+    );
+
+    fakeram_256x64 u_macro (
+        .clk    (ram_clk),
+        .ce_in  (ce & ~scan_en),
         .we_in  (we),
         .addr_in(addr),
         .wd_in  (wdata),
         .rd_out (rdata)
     );
 
+    // Every access sees its clock edge
+    ram_clock_open: assert property (@(posedge clk) ce |-> access_enable || scan_en);
+
 endmodule
