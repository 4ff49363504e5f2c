--- a/design.json
+++ b/design.json
@@ -1,11 +1,12 @@
 {
   "top": "babbitt_dpd",
   "files": [
-    "rtl/sram_256x64.sv",
+    "rtl/sram_256x256.sv",
     "rtl/sram_256x128.sv",
     "rtl/sram_128x64.sv",
     "rtl/clock_gate.sv",
     "rtl/sync_2ff.sv",
+    "rtl/reset_mux.sv",
     "rtl/reset_sync.sv",
     "rtl/dpd_capture.sv",
     "rtl/dpd_basis.sv",
@@ -29,7 +30,7 @@
   "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
   "bench": {
     "top": "babbitt_dpd_tb",
-    "files": ["tb/babbitt_dpd_tb.sv"],
+    "files": ["tb/babbitt_dpd_tb.sv", "tb/models/AO22x1_ASAP7_75t_R.sv"],
     "inc": [],
     "data": ["tests/cases"],
     "seconds": 40,
@@ -40,7 +41,7 @@
   },
   "spec": "doc/specification.rst",
   "model": "model/dpd_model.py",
-  "macros": ["fakeram_256x64", "fakeram_256x128", "fakeram7_128x64"],
+  "macros": ["fakeram7_256x256", "fakeram_256x128", "fakeram7_128x64"],
   "platform": "asap7",
   "flow": {"config": "flow/layout.mk", "sdc": ["constraints/func.sdc"]},
   "goal": {"figure": "bench_update_cycles", "claimed": null},
--- a/rtl/dpd_capture.sv
+++ b/rtl/dpd_capture.sv
@@ -1,8 +1,9 @@
-// Capture of 512 samples of the four streams into the capture RAMs.
+// Capture of 512 samples of the four streams into the capture RAM.
 // Samples are registered at the port. Once armed, the first sample with
 // cap_start begins a capture, and every valid sample after it is counted
 // until 512 are stored. An even sample waits in the pairing register and
-// is written with the odd one that follows as one 64-bit word per stream.
+// is written with the odd one that follows as one 256-bit word, which
+// holds 64 bits of each stream (x, u, v and y from bit 0).
 module dpd_capture (
     input  logic         clk,
     input  logic         rst_n,
@@ -100,52 +101,31 @@
         even_sample <= sample;
     end
 
-    // Capture RAMs. The sequencer never reads during a capture. Should both
+    // Capture RAM. The sequencer never reads during a capture. Should both
     // come at once, the write takes the port.
-    logic       ram_ce;
-    logic [7:0] ram_addr;
+    logic         ram_ce;
+    logic [7:0]   ram_addr;
+    logic [255:0] ram_word;
 
     assign ram_ce   = write_word | rd_en;
     assign ram_addr = write_word ? count[8:1] : rd_addr;
 
-    sram_256x64 u_ram_x (
+    sram_256x256 u_ram (
         .clk    (clk),
         .scan_en(scan_en),
         .ce     (ram_ce),
         .we     (write_word),
         .addr   (ram_addr),
-        .wdata  ({sample[31:0], even_sample[31:0]}),
-        .rdata  (rd_x)
+        .wdata  ({sample[127:96], even_sample[127:96],
+                  sample[95:64],  even_sample[95:64],
+                  sample[63:32],  even_sample[63:32],
+                  sample[31:0],   even_sample[31:0]}),
+        .rdata  (ram_word)
     );
 
-    sram_256x64 u_ram_u (
-        .clk    (clk),
-        .scan_en(scan_en),
-        .ce     (ram_ce),
-        .we     (write_word),
-        .addr   (ram_addr),
-        .wdata  ({sample[63:32], even_sample[63:32]}),
-        .rdata  (rd_u)
-    );
-
-    sram_256x64 u_ram_v (
-        .clk    (clk),
-        .scan_en(scan_en),
-        .ce     (ram_ce),
-        .we     (write_word),
-        .addr   (ram_addr),
-        .wdata  ({sample[95:64], even_sample[95:64]}),
-        .rdata  (rd_v)
-    );
-
-    sram_256x64 u_ram_y (
-        .clk    (clk),
-        .scan_en(scan_en),
-        .ce     (ram_ce),
-        .we     (write_word),
-        .addr   (ram_addr),
-        .wdata  ({sample[127:96], even_sample[127:96]}),
-        .rdata  (rd_y)
-    );
+    assign rd_x = ram_word[63:0];
+    assign rd_u = ram_word[127:64];
+    assign rd_v = ram_word[191:128];
+    assign rd_y = ram_word[255:192];
 
 endmodule
--- /dev/null
+++ b/rtl/macros/fakeram7_256x256.sv
@@ -0,0 +1,25 @@
+// Simulation model of the fakeram7_256x256 macro: whole-word writes, read before write
+module fakeram7_256x256 (
+    input  logic         clk,
+    input  logic         ce_in,
+    input  logic         we_in,
+    input  logic [7:0]   addr_in,
+    input  logic [255:0] wd_in,
+    output logic [255:0] rd_out
+);
+
+    logic [255:0] mem [256];
+
+    // A write replaces the word and returns the old one; rd_out holds
+    // while the macro is not enabled. The kit's own model ORs each write
+    // into the old word, which the macro does not do.
+    always_ff @(posedge clk) begin
+        if (ce_in) begin
+            rd_out <= mem[addr_in];
+            if (we_in) begin
+                mem[addr_in] <= wd_in;
+            end
+        end
+    end
+
+endmodule
--- /dev/null
+++ b/rtl/reset_mux.sv
@@ -0,0 +1,26 @@
+// Reset test multiplexer on the kit's AO22 cell
+module reset_mux (
+    input  logic test_mode,
+    input  logic port_n,
+    input  logic synced_n,
+    output logic rst_n
+);
+
+    // The cell is instantiated and kept because synthesis, left to build
+    // the multiplexer itself, may add the consensus term (port_n & synced_n).
+    // That term lets the reset port reach the domain past the synchronizer
+    // flops with test_mode low, where case analysis does not cut it.
+    logic normal_mode;
+
+    assign normal_mode = ~test_mode;
+
+    (* dont_touch = "true" *)
+    AO22x1_ASAP7_75t_R u_ao22 (
+        .A1(test_mode),
+        .A2(port_n),
+        .B1(normal_mode),
+        .B2(synced_n),
+        .Y (rst_n)
+    );
+
+endmodule
--- a/rtl/reset_sync.sv
+++ b/rtl/reset_sync.sv
@@ -22,7 +22,18 @@
     end
 
     // Scan test drives the reset straight from the port
-    assign rst_early_n = test_mode ? rst_in_n : sync;
-    assign rst_n       = test_mode ? rst_in_n : late;
+    reset_mux u_mux_early (
+        .test_mode(test_mode),
+        .port_n   (rst_in_n),
+        .synced_n (sync),
+        .rst_n    (rst_early_n)
+    );
+
+    reset_mux u_mux (
+        .test_mode(test_mode),
+        .port_n   (rst_in_n),
+        .synced_n (late),
+        .rst_n    (rst_n)
+    );
 
 endmodule
--- /dev/null
+++ b/rtl/sram_256x256.sv
@@ -0,0 +1,42 @@
+// Single-port 256 x 256 capture RAM, clocked only in its access cycles
+module sram_256x256 (
+    input  logic         clk,
+    input  logic         scan_en,
+    input  logic         ce,
+    input  logic         we,
+    input  logic [7:0]   addr,
+    input  logic [255:0] wdata,
+    output logic [255:0] rdata
+);
+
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
+        .clk    (clk),
+        .en     (access_enable),
+        .rst_n  (1'b1),
+        .scan_en(scan_en),
+        .gclk   (ram_clk)
+    );
+
+    fakeram7_256x256 u_macro (
+        .clk    (ram_clk),
+        .ce_in  (ce & ~scan_en),
+        .we_in  (we),
+        .addr_in(addr),
+        .wd_in  (wdata),
+        .rd_out (rdata)
+    );
+
+    // Every access sees its clock edge
+    ram_clock_open: assert property (@(posedge clk) ce |-> access_enable || scan_en);
+
+endmodule
--- /dev/null
+++ b/tb/models/AO22x1_ASAP7_75t_R.sv
@@ -0,0 +1,15 @@
+// Behavioural model of the kit's AO22 cell, for the bench and the unit benches
+//
+// The design file lists it with the bench's files, not the design's, so
+// that synthesis takes the cell from the Liberty.
+module AO22x1_ASAP7_75t_R (
+    input  logic A1,
+    input  logic A2,
+    input  logic B1,
+    input  logic B2,
+    output logic Y
+);
+
+    assign Y = (A1 & A2) | (B1 & B2);
+
+endmodule
--- a/tb/unit/control.f
+++ b/tb/unit/control.f
@@ -1,5 +1,7 @@
 ../../rtl/sync_2ff.sv
+../../rtl/reset_mux.sv
 ../../rtl/reset_sync.sv
+../models/AO22x1_ASAP7_75t_R.sv
 ../../rtl/dpd_ring.sv
 ../../rtl/dpd_cdc.sv
 ../../rtl/dpd_seq.sv
--- a/tb/unit/front.f
+++ b/tb/unit/front.f
@@ -1,6 +1,6 @@
 ../../rtl/clock_gate.sv
-../../rtl/sram_256x64.sv
-../../rtl/macros/fakeram_256x64.sv
+../../rtl/sram_256x256.sv
+../../rtl/macros/fakeram7_256x256.sv
 ../../rtl/dpd_capture.sv
 ../../rtl/dpd_basis.sv
 ../../rtl/dpd_lane.sv
