--- a/design.json
+++ b/design.json
@@ -36,7 +36,7 @@
     "timescale": "1ns/1ps",
     "plusargs": ["+test=workload", "+test=pass0", "+test=pivot", "+test=nonfinite", "+test=params",
                  "+test=abort", "+test=ring", "+test=backpressure", "+test=reset_core", "+test=reset_ring",
-                 "+test=reset_both"]
+                 "+test=reset_both", "+test=coef_wait"]
   },
   "spec": "doc/specification.rst",
   "model": "model/dpd_model.py",
--- a/model/dpd_model.py
+++ b/model/dpd_model.py
@@ -44,6 +44,27 @@
     NONFINITE: "NONFINITE",
 }
 
+# ID and STATUS, interface version 3
+INTERFACE_VERSION = 3
+COMMAND_BUSY_BIT = 4
+MEASURED_BIT = 5
+COEF_WAIT_BIT = 6
+
+
+def id_value(lanes):
+    return 0xBD000000 | INTERFACE_VERSION << 16 | (lanes & 0xFF)
+
+
+def status_value(code, command_busy=False, measured=False, coef_wait=False):
+    return ((code & 0xF) | int(command_busy) << COMMAND_BUSY_BIT | int(measured) << MEASURED_BIT
+            | int(coef_wait) << COEF_WAIT_BIT)
+
+
+def coef_wait(coef_valid, coef_ready):
+    """COEF_WAIT carried by a status update loaded at the clk edge after
+    these port values: a coefficient offered and not taken."""
+    return bool(coef_valid and not coef_ready)
+
 COEF_MAX = 0x3FFFFF80
 COEF_MIN = 0xC0000000
 IDENTITY = tuple((fp32.ONE if i == 0 else fp32.POS_ZERO, fp32.POS_ZERO) for i in range(TERMS))
--- a/rtl/babbitt_dpd.sv
+++ b/rtl/babbitt_dpd.sv
@@ -295,6 +295,20 @@
         .send_done  (send_done)
     );
 
+    // COEF_WAIT source (interface version 3)
+    //
+    // 1 after a clk edge at which a coefficient was offered and not taken.
+    // The crossing takes it into STATUS bit 6 with the core's status word.
+    logic coef_wait_core;
+
+    always_ff @(posedge clk) begin
+        if (!core_reset_n) begin
+            coef_wait_core <= 1'b0;
+        end else begin
+            coef_wait_core <= coef_valid & ~coef_ready;
+        end
+    end
+
     // Sequencer
     logic         cmd_valid;
     logic [148:0] cmd_data;
@@ -336,7 +350,7 @@
     logic [148:0] cmd_word;
     logic         cmd_busy;
     logic         status_valid;
-    logic [76:0]  status_word;
+    logic [77:0]  status_word;
 
     dpd_ring #(
         .LANES(LANES)
@@ -367,7 +381,7 @@
         .rst_n       (core_reset_n),
         .cmd_valid   (cmd_valid),
         .cmd_data    (cmd_data),
-        .status_data (status_data)
+        .status_data ({coef_wait_core, status_data})
     );
 
 endmodule
--- a/rtl/dpd_cdc.sv
+++ b/rtl/dpd_cdc.sv
@@ -13,12 +13,12 @@
     input  logic [148:0] cmd_word,
     output logic         cmd_busy,
     output logic         status_valid,
-    output logic [76:0]  status_word,
+    output logic [77:0]  status_word,
     input  logic         clk,
     input  logic         rst_n,
     output logic         cmd_valid,
     output logic [148:0] cmd_data,
-    input  logic [76:0]  status_data
+    input  logic [77:0]  status_data
 );
 
     // Command, ring side
@@ -87,7 +87,7 @@
 
     // Status, core side
     logic        status_request;
-    logic [76:0] status_hold;
+    logic [77:0] status_hold;
     logic        status_ack_core;
     logic        status_load;
 
--- a/rtl/dpd_ring.sv
+++ b/rtl/dpd_ring.sv
@@ -20,7 +20,7 @@
     output logic [148:0] cmd_word,
     input  logic         cmd_busy,
     input  logic         status_valid,
-    input  logic [76:0]  status_word
+    input  logic [77:0]  status_word
 );
 
     localparam logic [4:0] ADDR_ID          = 5'h00;
@@ -37,7 +37,7 @@
     localparam logic [4:0] ADDR_ENERGY      = 5'h0B;
     localparam logic [4:0] ADDR_ENERGY_FIRST = 5'h0C;
 
-    localparam logic [31:0] ID_VALUE = {8'hBD, 8'h02, 8'h00, 8'(LANES)};
+    localparam logic [31:0] ID_VALUE = {8'hBD, 8'h03, 8'h00, 8'(LANES)};
 
     // Input register
     logic [7:0] in_data;
@@ -95,6 +95,7 @@
     logic [31:0] energy;
     logic [31:0] energy_first;
     logic        measured;
+    logic        coef_wait;
 
     // COMMAND_BUSY
     //
@@ -144,7 +145,7 @@
             ADDR_SETTLE:      read_value = {16'd0, settle};
             ADDR_CAP_TIMEOUT: read_value = {8'd0, cap_timeout};
             ADDR_CONFIG:      read_value = {29'd0, config_bits};
-            ADDR_STATUS:      read_value = {26'd0, measured, command_busy, status_code};
+            ADDR_STATUS:      read_value = {25'd0, coef_wait, measured, command_busy, status_code};
             ADDR_ITERATIONS:  read_value = {24'd0, iterations};
             ADDR_ENERGY:      read_value = energy;
             ADDR_ENERGY_FIRST: read_value = energy_first;
@@ -299,4 +300,15 @@
         end
     end
 
+    // COEF_WAIT, the ring's copy of the core's bit, loaded with STATUS
+    // from every status update and cleared by the ring's reset. Its own
+    // register, so that the released registers above keep their logic.
+    always_ff @(posedge ring_clk) begin
+        if (!rst_n) begin
+            coef_wait <= 1'b0;
+        end else if (status_valid) begin
+            coef_wait <= status_word[77];
+        end
+    end
+
 endmodule
--- a/tb/babbitt_dpd_tb.sv
+++ b/tb/babbitt_dpd_tb.sv
@@ -18,8 +18,11 @@
     localparam logic [4:0] ADDR_ENERGY      = 5'h0B;
     localparam logic [4:0] ADDR_ENERGY_FIRST = 5'h0C;
 
-    // ID without its lane count, interface version 2
-    localparam logic [23:0] ID_PREFIX = 24'hBD0200;
+    // ID without its lane count, interface version 3
+    localparam logic [23:0] ID_PREFIX = 24'hBD0300;
+
+    // STATUS bit 6, COEF_WAIT
+    localparam int COEF_WAIT_BIT = 6;
 
     // Status codes
     localparam logic [3:0] STATUS_IDLE      = 4'd0;
@@ -176,6 +179,50 @@
         clk_rise_time = $realtime;
     end
 
+    // COEF_WAIT history: how many clk edges in a row an offer has waited,
+    // or has not. The edges of a core reset and the three after it carry
+    // no status update, so they restart both counts.
+    int     waited_edges = 0;
+    int     idle_edges = 0;
+    int     release_edges = 0;
+    longint ring_release_clk = 0;
+
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            release_edges = 0;
+        end else if (release_edges < 4) begin
+            release_edges++;
+        end
+        if (release_edges < 4) begin
+            waited_edges = 0;
+            idle_edges = 0;
+        end else if (coef_valid === 1'b1 && coef_ready === 1'b0) begin
+            waited_edges++;
+            idle_edges = 0;
+        end else begin
+            idle_edges++;
+            waited_edges = 0;
+        end
+    end
+
+    // A STATUS read shows the offer at the clk edge before the last status
+    // update to reach the ring, an edge 4 ring_clk + 1 clk to 8 ring_clk +
+    // 7 clk periods before the node takes the read. Bit 6 is judged only
+    // when every edge over a longer stretch agrees, and a 1 after a ring
+    // reset only once the node is out of reset for that long as well.
+    // Returns -1 where either value may be read.
+    localparam int COEF_WAIT_MARGIN = 8;
+
+    int coef_wait_window = 0;
+    int ring_refresh_cycles = 0;
+
+    function automatic int coef_wait_expected();
+        if (waited_edges >= coef_wait_window && ring_rst_n
+                && cycle >= ring_release_clk + ring_refresh_cycles + coef_wait_window) return 1;
+        if (idle_edges >= coef_wait_window) return 0;
+        return -1;
+    endfunction
+
     always @(posedge ring_clk) begin
         ring_cycle = ring_cycle + 1;
         ring_rise_time = $realtime;
@@ -237,6 +284,7 @@
             ring_fall_cycle = ring_cycle;
         end else begin
             ring_rise_cycle = ring_cycle;
+            ring_release_clk = cycle;
         end
         if (trace) note($sformatf("ring_rst_n %s at ring cycle %0d", level ? "rises" : "falls", ring_cycle));
     endfunction
@@ -643,9 +691,21 @@
     logic [31:0] request_result = '0;
     bit         request_check = 1'b0;
     logic [31:0] request_expected = '0;
+    int         status_wait_expected = -1;
+    int         status_wait_edges = 0;
+    int         status_wait_falls = 0;
+
+    task automatic judge_coef_wait(input logic seen);
+        if (status_wait_falls != ring_fall_count || status_wait_expected < 0) return;
+        if (seen !== 1'(status_wait_expected)) begin
+            fail($sformatf("STATUS bit 6 (COEF_WAIT) reads %0d after %0d clk edges %s", seen, status_wait_edges,
+                           status_wait_expected == 1 ? "with an offer waiting" : "with no offer waiting"));
+        end
+    endtask
 
     always begin : ring_controller
         int count_before;
+        logic [31:0] compared;
         wait (ring_request);
         if (request_kind == FRAME_REGISTER) begin
             tx_bytes[0] = 8'h00;
@@ -660,6 +720,12 @@
             @(negedge ring_clk);
             ring_in_valid = 1'b1;
             ring_in_data = tx_bytes[i];
+            // The node takes the read value at the next edge
+            if (i == 2) begin
+                status_wait_expected = coef_wait_expected();
+                status_wait_edges = status_wait_expected == 1 ? waited_edges : idle_edges;
+                status_wait_falls = ring_fall_count;
+            end
             if (i == 0) begin
                 tx_first = ring_cycle + 1;
                 -> frame_started;
@@ -702,7 +768,13 @@
                 fail($sformatf("write data of %02h returned changed", request_address));
             end
             if ($isunknown(request_result)) fail($sformatf("read of %02h returned unknown bits", request_address));
-            if (request_check && request_result !== request_expected) begin
+            // Bit 6 of STATUS is judged on its own
+            compared = request_result;
+            if (!request_write && request_address == ADDR_STATUS) begin
+                judge_coef_wait(request_result[COEF_WAIT_BIT]);
+                compared[COEF_WAIT_BIT] = request_expected[COEF_WAIT_BIT];
+            end
+            if (request_check && compared !== request_expected) begin
                 fail($sformatf("register %02h reads %08h, expected %08h", request_address, request_result, request_expected));
             end
         end
@@ -756,16 +828,18 @@
         reg_access(1'b0, address, 32'b0, 1'b0, value);
     endtask
 
-    // MEASURED of the last STATUS read
+    // MEASURED and COEF_WAIT of the last STATUS read
     bit measured_flag = 1'b0;
+    bit coef_wait_flag = 1'b0;
 
     task automatic read_status(output logic [3:0] code, output logic busy_flag);
         logic [31:0] value;
         reg_read(ADDR_STATUS, value);
-        if (value[31:6] != 0) fail($sformatf("STATUS reads %08h, unused bits set", value));
+        if (value[31:7] != 0) fail($sformatf("STATUS reads %08h, unused bits set", value));
         code = value[3:0];
         busy_flag = value[4];
         measured_flag = value[5];
+        coef_wait_flag = value[COEF_WAIT_BIT];
     endtask
 
     task automatic expect_status(input logic [3:0] code, input bit measured);
@@ -870,7 +944,7 @@
     task automatic check_id();
         logic [31:0] id;
         reg_read(ADDR_ID, id);
-        if (id[31:8] != ID_PREFIX) fail($sformatf("ID reads %08h, expected version 2", id));
+        if (id[31:8] != ID_PREFIX) fail($sformatf("ID reads %08h, expected version 3", id));
         lanes = int'(id[7:0]);
         if (lanes < 1 || lanes > 3) stop($sformatf("ID gives %0d lanes", lanes));
         update_limit = ((153 + lanes - 1) / lanes) * 512 + 16000;
@@ -2410,6 +2484,331 @@
         converged_run(2'd0, 1'b1, 0, 64);
     endtask
 
+    // COEF_WAIT run
+
+    function automatic logic [31:0] status_value(input logic [3:0] code, input bit measured, input bit waiting);
+        return {25'b0, waiting, measured, 1'b0, code};
+    endfunction
+
+    task automatic expect_coef_wait(input logic expected, input string where);
+        logic [3:0] code;
+        logic       busy_flag;
+        read_status(code, busy_flag);
+        if (coef_wait_flag != expected) fail($sformatf("COEF_WAIT %0d %s, expected %0d", coef_wait_flag, where, expected));
+    endtask
+
+    // The first coefficient offered from here on
+    task automatic wait_offer(output longint offered);
+        longint deadline;
+        deadline = cycle + 4000;
+        while (coef_valid !== 1'b1) begin
+            if (cycle > deadline) stop("no coefficient offered");
+            @(negedge clk);
+        end
+        offered = cycle;
+    endtask
+
+    // STATUS reads in frames one idle cycle apart, kept in read_results
+    task automatic status_reads(input int count);
+        read_watch_address = ADDR_STATUS;
+        read_watch = 1'b1;
+        tx_bytes[0] = 8'h00;
+        tx_bytes[1] = {3'b000, ADDR_STATUS};
+        for (int j = 2; j < 6; j++) tx_bytes[j] = 8'($urandom);
+        repeat (count) ring_send(6);
+        ring_wait(6);
+        read_watch = 1'b0;
+    endtask
+
+    // Each read is one of the values, and the values come in their order,
+    // so that a read never mixes two status words
+    task automatic judge_status_reads(input string where, input logic [31:0] values [0:2], output int reached);
+        read_result_t result;
+        int index;
+        reached = 0;
+        while (read_results.size() != 0) begin
+            result = read_results.pop_front();
+            index = -1;
+            for (int i = 2; i >= reached; i--) begin
+                if (result.data == values[i]) index = i;
+            end
+            if (index < 0) begin
+                fail($sformatf("%s: STATUS reads %08h, expected %08h, %08h, %08h in that order", where, result.data,
+                               values[0], values[1], values[2]));
+            end else begin
+                reached = index;
+            end
+        end
+    endtask
+
+    // A START written in a raw frame, with STATUS reads right behind it
+    task automatic start_with_reads(input int count);
+        wait_command_free();
+        pulse_settle = run_settle;
+        command_cycle = cycle;
+        sets_at_command = sets_done;
+        read_results.delete();
+        tx_bytes[0] = 8'h00;
+        tx_bytes[1] = {1'b1, 2'b00, ADDR_COMMAND};
+        tx_bytes[2] = {6'b0, CMD_START};
+        tx_bytes[3] = 8'h00;
+        tx_bytes[4] = 8'h00;
+        tx_bytes[5] = 8'h00;
+        ring_send(6);
+        command_ring = ring_cycle;
+        status_reads(count);
+    endtask
+
+    // A write of one configuration register with its current value, and a
+    // STATUS read one idle cycle behind it, so that the read goes in before
+    // the next status update can reach the ring
+    task automatic write_with_status_read(input logic [4:0] address, output logic [31:0] status);
+        read_results.delete();
+        read_watch_address = ADDR_STATUS;
+        read_watch = 1'b1;
+        tx_bytes[0] = 8'h00;
+        tx_bytes[1] = {1'b1, 2'b00, address};
+        for (int j = 0; j < 4; j++) tx_bytes[2 + j] = config_written[address][8 * j +: 8];
+        ring_send(6);
+        tx_bytes[1] = {3'b000, ADDR_STATUS};
+        for (int j = 2; j < 6; j++) tx_bytes[j] = 8'($urandom);
+        ring_send(6);
+        ring_wait(6);
+        read_watch = 1'b0;
+        if (read_results.size() != 1) stop($sformatf("no STATUS read returned after a write to %02h", address));
+        status = read_results[0].data;
+    endtask
+
+    localparam int FULL_RATE_SETS = 16;
+
+    task automatic run_coef_wait();
+        longint     offered;
+        longint     set_edge;
+        longint     release_ring;
+        logic [3:0] code;
+        logic       busy_flag;
+        int         reached;
+        int         zero_reads;
+        logic [31:0] busy_waiting;
+        logic [31:0] busy_free;
+        logic [31:0] idle_free;
+        logic [31:0] aborted_free;
+
+        power_up(POWER_BOTH_LONG);
+        note($sformatf("COEF_WAIT judged after %0d clk cycles", coef_wait_window));
+        busy_waiting = status_value(STATUS_BUSY, 1'b0, 1'b1);
+        busy_free = status_value(STATUS_BUSY, 1'b0, 1'b0);
+        idle_free = status_value(STATUS_IDLE, 1'b0, 1'b0);
+        aborted_free = status_value(STATUS_ABORTED, 1'b0, 1'b0);
+
+        // ID of interface version 3
+        reg_expect(ADDR_ID, {24'hBD0300, 8'(lanes)});
+        ring_wait(STATUS_LAG);
+        expect_status(STATUS_IDLE, 1'b0);
+        expect_coef_wait(1'b0, "with the core idle");
+
+        // An offer held across many status updates
+        write_config(FP_ZERO, FP_ONE, FP_MAX, 8'd1, 16'd3000, 24'd0, 2'd1, 1'b1);
+        expect_identity(2'd1);
+        ready_mode = READY_LOW;
+        command(CMD_START);
+        wait_offer(offered);
+        wait_cycle(offered + coef_wait_window);
+        repeat (8) begin
+            read_status(code, busy_flag);
+            if (code != STATUS_BUSY || !coef_wait_flag) begin
+                fail($sformatf("held offer: STATUS %0d with COEF_WAIT %0d after %0d clk cycles of waiting",
+                               code, coef_wait_flag, cycle - offered));
+            end
+        end
+
+        // Register writes during the stall. Every writable register is
+        // written again with its value, first with clk running and then
+        // with clk stopped, where no later update can hide a cleared bit.
+        // A bit cleared with clk stopped stays cleared, so a pass ends at
+        // its first failure.
+        for (int stopped = 0; stopped < 2; stopped++) begin
+            string clock_state;
+            clock_state = stopped == 1 ? "stopped" : "running";
+            if (stopped == 1) begin
+                clk_running = 1'b0;
+                ring_wait(4);
+            end
+            for (int address = ADDR_DAMPING; address <= ADDR_CONFIG; address++) begin
+                logic [31:0] status;
+                write_with_status_read(5'(address), status);
+                if (status != busy_waiting) begin
+                    fail($sformatf("write to %02h during a stall with clk %s: STATUS reads %08h, expected %08h",
+                                   address, clock_state, status, busy_waiting));
+                    break;
+                end
+            end
+        end
+        clk_running = 1'b1;
+        check_config_kept();
+
+        // The transfers that end the wait clear it, and BUSY stays
+        read_results.delete();
+        ready_mode = READY_HIGH;
+        status_reads(8);
+        judge_status_reads("transfers after a held offer", '{busy_waiting, busy_free, busy_free}, reached);
+        if (reached == 0) fail("transfers after a held offer: COEF_WAIT never read 0");
+        wait_set(sets_at_command, cycle + 1000, set_edge);
+        wait_cycle(set_edge + coef_wait_window);
+        read_status(code, busy_flag);
+        if (code != STATUS_BUSY || coef_wait_flag) begin
+            fail($sformatf("transfers ended the wait: STATUS %0d with COEF_WAIT %0d %0d clk cycles after the 16th transfer",
+                           code, coef_wait_flag, cycle - set_edge));
+        end
+        command(CMD_ABORT);
+        expect_status_after_command(STATUS_ABORTED);
+        expect_coef_wait(1'b0, "after an ABORT in the settle count");
+
+        // Sets taken at full rate: coef_valid is high for 16 edges but no
+        // offer waits, so no read may show the bit
+        for (int i = 0; i < FULL_RATE_SETS; i++) begin
+            reg_write(ADDR_CONFIG, {29'b0, 1'b1, 2'(i)});
+            config_written[7] = {29'b0, 1'b1, 2'(i)};
+            expect_identity(2'(i));
+            start_with_reads(6);
+            while (read_results.size() != 0) begin
+                read_result_t result;
+                result = read_results.pop_front();
+                if (result.data[COEF_WAIT_BIT]) begin
+                    fail($sformatf("set %0d taken at full rate: STATUS reads %08h, COEF_WAIT with every offer taken",
+                                   i, result.data));
+                end
+            end
+            wait_set(sets_at_command, cycle + 4000, set_edge);
+            command(CMD_ABORT);
+            expect_status_after_command(STATUS_ABORTED);
+        end
+
+        // ABORT during a stall waits for the 16th transfer, and the bit
+        // stays up while the stall lasts
+        write_config(FP_ZERO, FP_ONE, FP_MAX, 8'd1, 16'd3000, 24'd0, 2'd2, 1'b1);
+        expect_identity(2'd2);
+        ready_mode = READY_RANDOM;
+        ready_percent = 30;
+        command(CMD_START);
+        while (expect_position < 5) @(negedge clk);
+        ready_mode = READY_LOW;
+        wait_offer(offered);
+        command(CMD_ABORT);
+        expect_status_after_command(STATUS_BUSY);
+        wait_cycle(offered + coef_wait_window);
+        expect_coef_wait(1'b1, "during a stall with an ABORT waiting");
+        clk_wait(300);
+        read_status(code, busy_flag);
+        if (code != STATUS_BUSY || !coef_wait_flag) begin
+            fail($sformatf("deferred ABORT: STATUS %0d with COEF_WAIT %0d after %0d clk cycles of stall",
+                           code, coef_wait_flag, cycle - offered));
+        end
+        read_results.delete();
+        ready_mode = READY_HIGH;
+        status_reads(8);
+        judge_status_reads("transfers after a deferred ABORT",
+                           '{busy_waiting, busy_free, aborted_free}, reached);
+        wait_set(sets_at_command, cycle + 1000, set_edge);
+        wait_cycle(set_edge + coef_wait_window);
+        read_status(code, busy_flag);
+        if (code != STATUS_ABORTED || coef_wait_flag) begin
+            fail($sformatf("deferred ABORT: STATUS %0d with COEF_WAIT %0d %0d clk cycles after the 16th transfer",
+                           code, coef_wait_flag, cycle - set_edge));
+        end
+
+        // Core reset during a stall. The ring keeps the last word, COEF_WAIT
+        // with it, until the first update after the release arrives. The
+        // reset is a little longer than the minimum so that a read always
+        // falls inside it.
+        write_config(FP_ZERO, FP_ONE, FP_MAX, 8'd1, 16'd3000, 24'd0, 2'd3, 1'b1);
+        expect_identity(2'd3);
+        ready_mode = READY_LOW;
+        command(CMD_START);
+        wait_offer(offered);
+        wait_cycle(offered + coef_wait_window);
+        expect_coef_wait(1'b1, "before a core reset during a stall");
+        read_results.delete();
+        release_ring = NEVER;
+        fork
+            begin
+                core_reset(core_min_ns + 4.0 * ring_period);
+                release_ring = ring_cycle;
+            end
+        join_none
+        while (rst_n) @(negedge ring_clk);
+        status_reads(4);
+        if (read_results.size() == 0) stop("no STATUS read during the core reset");
+        if (read_results[0].in_edge + 2 > release_ring) stop("the first STATUS read went in after the core reset");
+        if (read_results[0].data != busy_waiting) begin
+            fail($sformatf("core reset during a stall: STATUS reads %08h during the reset, expected %08h kept",
+                           read_results[0].data, busy_waiting));
+        end
+        judge_status_reads("core reset during a stall", '{busy_waiting, idle_free, idle_free}, reached);
+        expect_nothing();
+        ready_mode = READY_HIGH;
+        wait_cycle(core_rise_cycle + coef_wait_window);
+        read_status(code, busy_flag);
+        if (code != STATUS_IDLE || coef_wait_flag) begin
+            fail($sformatf("core reset during a stall: STATUS %0d with COEF_WAIT %0d %0d clk cycles after the release",
+                           code, coef_wait_flag, cycle - core_rise_cycle));
+        end
+
+        // Ring reset alone during a stall. With clk stopped no update can
+        // reach the ring, so the reset value shows; once clk runs again the
+        // bit comes back with the next update.
+        write_config(FP_ZERO, FP_ONE, FP_MAX, 8'd1, 16'd3000, 24'd0, 2'd0, 1'b1);
+        expect_identity(2'd0);
+        ready_mode = READY_LOW;
+        command(CMD_START);
+        wait_offer(offered);
+        wait_cycle(offered + coef_wait_window);
+        expect_coef_wait(1'b1, "before a ring reset during a stall");
+        clk_running = 1'b0;
+        ring_wait(4);
+        ring_reset(ring_min_ns);
+        wait_ring_release();
+        read_status(code, busy_flag);
+        if (code != STATUS_IDLE || coef_wait_flag) begin
+            fail($sformatf("ring reset during a stall: STATUS %0d with COEF_WAIT %0d before any update after the reset",
+                           code, coef_wait_flag));
+        end
+        read_results.delete();
+        clk_running = 1'b1;
+        status_reads(6);
+        judge_status_reads("ring reset during a stall", '{idle_free, busy_waiting, busy_waiting}, reached);
+        wait_cycle(ring_release_clk + ring_refresh_cycles + coef_wait_window);
+        read_status(code, busy_flag);
+        if (code != STATUS_BUSY || !coef_wait_flag) begin
+            fail($sformatf("ring reset during a stall: STATUS %0d with COEF_WAIT %0d %0d clk cycles after clk restarted",
+                           code, coef_wait_flag, cycle - ring_release_clk));
+        end
+
+        // The same with clk running: the read right after the release may
+        // already show the next update, so only its order is judged
+        ring_reset(ring_min_ns);
+        wait_ring_release();
+        read_results.delete();
+        status_reads(4);
+        zero_reads = 0;
+        foreach (read_results[i]) begin
+            if (read_results[i].data == 32'd0) zero_reads++;
+        end
+        judge_status_reads("ring reset with clk running", '{idle_free, busy_waiting, busy_waiting}, reached);
+        note($sformatf("ring reset with clk running: %0d of 4 reads before the first update", zero_reads));
+        wait_cycle(ring_release_clk + ring_refresh_cycles + coef_wait_window);
+        expect_coef_wait(1'b1, "after a ring reset while the stall lasts");
+
+        // The stall ends and the run is aborted in its settle count
+        ready_mode = READY_HIGH;
+        wait_set(sets_at_command, cycle + 1000, set_edge);
+        write_config(FP_ZERO, FP_ONE, FP_MAX, 8'd1, 16'd3000, 24'd0, 2'd0, 1'b0);
+        command(CMD_ABORT);
+        expect_status_after_command(STATUS_ABORTED);
+        expect_coef_wait(1'b0, "after the last stall");
+        reg_expect(ADDR_ID, {24'hBD0300, 8'(lanes)});
+    endtask
+
     // Watchdog
     task automatic start_watchdog(input real limit_us);
         fork
@@ -2439,10 +2838,12 @@
         if (!$value$plusargs("ring_period_ns=%f", ring_period)) ring_period = 4.99;
         core_min_ns = (32.0 * clk_period > 4.0 * ring_period) ? 32.0 * clk_period : 4.0 * ring_period;
         ring_min_ns = 8.0 * ring_period;
+        coef_wait_window = int'($ceil((8.0 * ring_period + 7.0 * clk_period) / clk_period)) + COEF_WAIT_MARGIN;
+        ring_refresh_cycles = int'($ceil(3.0 * ring_period / clk_period));
         start_clocks();
         case (run_name)
             "workload", "pass0", "pivot", "nonfinite", "params", "abort", "ring", "backpressure",
-            "reset_core", "reset_ring", "reset_both": started = 1'b1;
+            "reset_core", "reset_ring", "reset_both", "coef_wait": started = 1'b1;
             default: stop($sformatf("no run named %s", run_name));
         endcase
         start_watchdog(run_name == "workload" ? 400.0 : 300.0);
@@ -2536,5 +2937,13 @@
             finish_run();
         end
     end
+
+    initial begin : coef_wait_run
+        wait (started);
+        if (run_name == "coef_wait") begin
+            run_coef_wait();
+            finish_run();
+        end
+    end
 
 endmodule
--- a/tb/unit/dpd_cdc_tb.sv
+++ b/tb/unit/dpd_cdc_tb.sv
@@ -65,10 +65,10 @@
     logic [148:0] cmd_word = '0;
     logic         cmd_busy;
     logic         status_valid;
-    logic [76:0]  status_word;
+    logic [77:0]  status_word;
     logic         cmd_valid;
     logic [148:0] cmd_data;
-    logic [76:0]  status_data = '0;
+    logic [77:0]  status_data = '0;
 
     dpd_cdc u_cdc (
         .ring_clk    (ring_clk),
@@ -174,9 +174,10 @@
     int delivered = 0;
     int dropped = 0;
     int status_updates = 0;
+    int coef_wait_updates[2] = '{0, 0};
 
     // Status
-    bit      status_values[logic [76:0]];
+    bit      status_values[logic [77:0]];
     realtime last_status = 0;
 
     initial begin
@@ -184,7 +185,7 @@
         forever begin
             @(negedge clk);
             if ($urandom_range(0, 3) == 0) begin
-                status_data = {13'($urandom), $urandom, $urandom};
+                status_data = {14'($urandom), $urandom, $urandom};
                 status_values[status_data] = 1'b1;
             end
         end
@@ -194,6 +195,7 @@
         if (status_valid === 1'b1 && judged) begin
             last_status = $realtime;
             status_updates++;
+            if (!$isunknown(status_word[77])) coef_wait_updates[status_word[77]]++;
             if (!status_values.exists(status_word)) begin
                 fail($sformatf("status word %h was never presented", status_word));
             end
@@ -417,6 +419,11 @@
 
         $display("core reset sweep: %0d commands delivered, %0d dropped; %0d status updates",
                  delivered, dropped, status_updates);
+        // Bit 77, COEF_WAIT, crosses with the word
+        if (coef_wait_updates[0] == 0 || coef_wait_updates[1] == 0) begin
+            fail($sformatf("status bit 77 crossed %0d times as 0 and %0d times as 1", coef_wait_updates[0],
+                           coef_wait_updates[1]));
+        end
         if (errors == 0) begin
             $display("BENCH PASS");
         end else begin
--- a/tb/unit/dpd_ring_tb.sv
+++ b/tb/unit/dpd_ring_tb.sv
@@ -28,7 +28,7 @@
     logic [148:0] cmd_word;
     logic         cmd_busy = 1'b0;
     logic         status_valid = 1'b0;
-    logic [76:0]  status_word = '0;
+    logic [77:0]  status_word = '0;
 
     reset_sync u_rst_sync (
         .clk        (ring_clk),
@@ -75,7 +75,7 @@
             .cmd_word      (unused_word),
             .cmd_busy      (1'b0),
             .status_valid  (1'b0),
-            .status_word   (77'd0)
+            .status_word   (78'd0)
         );
     end
 
@@ -169,7 +169,7 @@
     end
 
     // Model of node 0
-    localparam logic [31:0] ID_VALUE = 32'hBD02_0002;
+    localparam logic [31:0] ID_VALUE = 32'hBD03_0002;
 
     logic [31:0] model_damping;
     logic [31:0] model_step;
@@ -183,6 +183,7 @@
     logic [31:0] model_energy;
     logic [31:0] model_energy_first;
     logic        model_measured;
+    logic        model_coef_wait;
     int          model_wait;
     logic [148:0] expected_words[$];
 
@@ -199,6 +200,7 @@
         model_energy      = 32'd0;
         model_energy_first = 32'd0;
         model_measured    = 1'b0;
+        model_coef_wait   = 1'b0;
         model_wait        = 0;
     endtask
 
@@ -208,8 +210,8 @@
         return cmd_busy || model_wait != 0;
     endfunction
 
-    function automatic void model_status(input logic [76:0] word);
-        {model_measured, model_energy_first, model_code, model_iterations, model_energy} = word;
+    function automatic void model_status(input logic [77:0] word);
+        {model_coef_wait, model_measured, model_energy_first, model_code, model_iterations, model_energy} = word;
         if (!cmd_busy && model_wait != 0) begin
             model_wait--;
         end
@@ -225,7 +227,7 @@
             5'h05:   return {16'd0, model_settle};
             5'h06:   return {8'd0, model_cap_timeout};
             5'h07:   return {29'd0, model_config};
-            5'h09:   return {26'd0, model_measured, model_busy(), model_code};
+            5'h09:   return {25'd0, model_coef_wait, model_measured, model_busy(), model_code};
             5'h0A:   return {24'd0, model_iterations};
             5'h0B:   return model_energy;
             5'h0C:   return model_energy_first;
@@ -361,13 +363,13 @@
         end
     endtask
 
-    task automatic update_status(input logic [76:0] word);
+    task automatic update_status(input logic [77:0] word);
         @(negedge ring_clk);
         status_valid = 1'b1;
         status_word  = word;
         @(negedge ring_clk);
         status_valid = 1'b0;
-        status_word  = 77'({$urandom, $urandom, $urandom});
+        status_word  = 78'({$urandom, $urandom, $urandom});
         model_status(word);
     endtask
 
@@ -451,15 +453,15 @@
         // COMMAND_BUSY after a command, through two status updates
         check_frame(read_frame(8'd0, 5'h09));
         check_frame(write_frame(8'd0, 5'h08, 32'h3));
-        update_status({1'b0, 32'd0, 4'd1, 8'd0, 32'd0});
+        update_status({1'b0, 1'b0, 32'd0, 4'd1, 8'd0, 32'd0});
         check_frame(read_frame(8'd0, 5'h09));
         check_frame(write_frame(8'd0, 5'h08, 32'h3));
-        update_status({1'b0, 32'd0, 4'd1, 8'd0, 32'd0});
+        update_status({1'b0, 1'b0, 32'd0, 4'd1, 8'd0, 32'd0});
         check_frame(read_frame(8'd0, 5'h09));
         check_frame(write_frame(8'd0, 5'h08, 32'h3));
         check_commands();
-        update_status({1'b0, 32'd0, 4'd4, 8'd0, 32'd0});
-        update_status({1'b0, 32'd0, 4'd1, 8'd0, 32'd0});
+        update_status({1'b0, 1'b0, 32'd0, 4'd4, 8'd0, 32'd0});
+        update_status({1'b0, 1'b0, 32'd0, 4'd1, 8'd0, 32'd0});
         check_frame(write_frame(8'd0, 5'h08, 32'h2));
         check_commands();
 
@@ -467,7 +469,7 @@
         // a COMMAND write is refused throughout, decided on the command byte
         cmd_busy = 1'b1;
         repeat (3) begin
-            update_status({1'b0, 32'd0, 4'd1, 8'd0, 32'd0});
+            update_status({1'b0, 1'b0, 32'd0, 4'd1, 8'd0, 32'd0});
         end
         check_frame(read_frame(8'd0, 5'h09));
         check_frame(write_frame(8'd0, 5'h08, 32'h1));
@@ -476,29 +478,33 @@
         cmd_busy = 1'b0;
         check_frame(read_frame(8'd0, 5'h09));
         check_frame(write_frame(8'd0, 5'h08, 32'h1));
-        update_status({1'b0, 32'd0, 4'd1, 8'd0, 32'd0});
-        update_status({1'b0, 32'd0, 4'd1, 8'd0, 32'd0});
+        update_status({1'b0, 1'b0, 32'd0, 4'd1, 8'd0, 32'd0});
+        update_status({1'b0, 1'b0, 32'd0, 4'd1, 8'd0, 32'd0});
         check_frame(read_frame(8'd0, 5'h09));
         check_frame(write_frame(8'd0, 5'h08, 32'h1));
         check_commands();
-        update_status({1'b0, 32'd0, 4'd1, 8'd0, 32'd0});
-        update_status({1'b0, 32'd0, 4'd1, 8'd0, 32'd0});
+        update_status({1'b0, 1'b0, 32'd0, 4'd1, 8'd0, 32'd0});
+        update_status({1'b0, 1'b0, 32'd0, 4'd1, 8'd0, 32'd0});
     endtask
 
     // Each field of the status word lands in its own register, and
-    // ENERGY_FIRST and MEASURED follow the word like the others
+    // ENERGY_FIRST, MEASURED and COEF_WAIT follow the word like the others
     task automatic test_status();
-        update_status({1'b1, 32'h4130_0000, 4'd1, 8'd3, 32'h4120_0000});
+        update_status({1'b1, 1'b1, 32'h4130_0000, 4'd1, 8'd3, 32'h4120_0000});
         check_frame(read_frame(8'd0, 5'h09));
         check_frame(read_frame(8'd0, 5'h0A));
         check_frame(read_frame(8'd0, 5'h0B));
         check_frame(read_frame(8'd0, 5'h0C));
-        update_status({1'b0, 32'h4130_0000, 4'd1, 8'd0, 32'h4120_0000});
+        update_status({1'b0, 1'b0, 32'h4130_0000, 4'd1, 8'd0, 32'h4120_0000});
         check_frame(read_frame(8'd0, 5'h09));
         check_frame(read_frame(8'd0, 5'h0C));
-        update_status({1'b1, 32'hFFFF_FFFF, 4'd9, 8'd255, 32'hFFFF_FFFF});
+        update_status({1'b1, 1'b1, 32'hFFFF_FFFF, 4'd9, 8'd255, 32'hFFFF_FFFF});
         read_all();
-        update_status({1'b0, 32'h0000_0000, 4'd2, 8'd1, 32'h3F00_0000});
+        update_status({1'b1, 1'b0, 32'h0000_0000, 4'd1, 8'd1, 32'h3F00_0000});
+        check_frame(read_frame(8'd0, 5'h09));
+        update_status({1'b0, 1'b1, 32'h0000_0000, 4'd1, 8'd1, 32'h3F00_0000});
+        check_frame(read_frame(8'd0, 5'h09));
+        update_status({1'b0, 1'b0, 32'h0000_0000, 4'd2, 8'd1, 32'h3F00_0000});
         read_all();
     endtask
 
@@ -510,14 +516,19 @@
         logic [31:0] old_value;
         logic [31:0] new_value;
         logic [31:0] returned;
-        logic [76:0] word;
+        logic [77:0] word;
         old_value = model_read(address);
-        new_value = ~old_value;
-        word = {model_measured, model_energy_first, model_code, model_iterations, model_energy};
-        if (address == 5'h0B) begin
-            word[31:0] = new_value;
+        word = {model_coef_wait, model_measured, model_energy_first, model_code, model_iterations, model_energy};
+        if (address == 5'h09) begin
+            new_value = old_value ^ 32'h40;
+            word[77] = ~model_coef_wait;
         end else begin
-            word[75:44] = new_value;
+            new_value = ~old_value;
+            if (address == 5'h0B) begin
+                word[31:0] = new_value;
+            end else begin
+                word[75:44] = new_value;
+            end
         end
         frame  = read_frame(8'd0, address);
         fork
@@ -571,7 +582,7 @@
             end
             cmd_busy = 1'($urandom_range(0, 3) == 0);
             if ($urandom_range(0, 7) == 0) begin
-                update_status(77'({$urandom, $urandom, $urandom}));
+                update_status(78'({$urandom, $urandom, $urandom}));
             end
             check_frame(frame);
         end
@@ -600,7 +611,7 @@
                 fail($sformatf("hop %0d returned with HOP %02x", hop, seen[0]));
             end
             if (hop < NODES) begin
-                if (seen[1] != 8'h40 || {seen[5], seen[4], seen[3], seen[2]} != {24'hBD0200, lanes[hop]}) begin
+                if (seen[1] != 8'h40 || {seen[5], seen[4], seen[3], seen[2]} != {24'hBD0300, lanes[hop]}) begin
                     fail($sformatf("hop %0d returned %s", hop, show(seen)));
                 end
             end else if (seen[1] != 8'h00 || {seen[5], seen[4], seen[3], seen[2]} != 32'd0) begin
@@ -715,6 +726,7 @@
         for (int delay = 0; delay < 8; delay++) begin
             test_read_during_update(5'h0B, delay);
             test_read_during_update(5'h0C, delay);
+            test_read_during_update(5'h09, delay);
         end
         test_gaps();
         test_chain();
