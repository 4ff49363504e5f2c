// Four-state reset check of a gate netlist: from all-X, both resets at their minimum lengths
module xstate_tb;

    localparam real RING_PERIOD = 5.0;
    localparam real RING_RESET_NS = 8.0 * RING_PERIOD;
    localparam int  TRANSFERS = 16;
    localparam int  DEADLINE_CYCLES = 20000;

    logic         clk = 1'b0;
    logic         ring_clk = 1'b0;
    logic         rst_n = 1'b1;
    logic         ring_rst_n = 1'b1;
    logic [7:0]   ring_in_data = '0;
    logic         ring_in_valid = 1'b0;
    wire  [7:0]   ring_out_data;
    wire          ring_out_valid;
    wire          coef_valid;
    wire  [35:0]  coef_data;
    wire  [1:0]   coef_branch;
    wire  [3:0]   coef_index;
    wire  [8:0]   scan_out;

    babbitt_dpd dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .cap_data      (128'd0),
        .cap_valid     (1'b0),
        .cap_start     (1'b0),
        .coef_valid    (coef_valid),
        .coef_ready    (1'b1),
        .coef_data     (coef_data),
        .coef_branch   (coef_branch),
        .coef_index    (coef_index),
        .ring_clk      (ring_clk),
        .ring_rst_n    (ring_rst_n),
        .ring_in_data  (ring_in_data),
        .ring_in_valid (ring_in_valid),
        .ring_out_data (ring_out_data),
        .ring_out_valid(ring_out_valid),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (9'd0),
        .scan_out      (scan_out)
    );

    // Core clock from +period_ns (default 1.0). The minimum rst_n is 32 clk
    // or 4 ring_clk cycles, whichever is longer.
    //
    // The simulator rounds each delay to 1 ps, so 0.8138 ns runs as two
    // half periods of 407 ps. The reset is counted in that clock, because
    // 32 periods of 0.8138 ns fall short of 32 cycles at 0.814 ns.
    real clk_period = 1.0;
    real half_period;
    real core_reset_ns;

    initial begin
        if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.0;
        if (clk_period <= 0.0) $fatal(1, "xstate_tb: +period_ns must be above 0");
        half_period = $floor(clk_period * 500.0 + 0.5) / 1000.0;
        core_reset_ns = (64.0 * half_period > 4.0 * RING_PERIOD) ? 64.0 * half_period : 4.0 * RING_PERIOD;
        $display("XSTATE clocks: clk %0.4f ns, ring_clk %0.4f ns, rst_n held %0.3f ns, ring_rst_n held %0.3f ns",
                 clk_period, RING_PERIOD, core_reset_ns, RING_RESET_NS);
        fork
            forever #(half_period) clk = ~clk;
            begin
                #(RING_PERIOD * 0.37);
                forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
            end
        join_none
    end

    // Edge counts from each reset's fall. From the third edge on, each
    // valid must be known, and the data beside it must be known while it
    // is high.
    int  failures = 0;
    bit  core_checked = 1'b0;
    bit  ring_checked = 1'b0;
    int  core_edges = 0;
    int  ring_edges = 0;
    int  core_in_reset = -1;
    int  ring_in_reset = -1;
    int  transfers = 0;
    int  ring_bytes = 0;
    int  coef_data_unknown = 0;
    int  ring_data_unknown = 0;
    logic [7:0] returned [0:5];

    function automatic void fail(input string reason);
        failures++;
        if (failures <= 10) begin
            $display("XSTATE FAIL at %0.3f ns: %s", $realtime, reason);
        end
    endfunction

    // Measured clk period
    realtime first_rise;
    realtime last_rise;
    longint  rises = 0;

    always @(posedge clk) begin
        if (core_in_reset >= 0) core_edges++;
        if (rises == 0) first_rise = $realtime;
        last_rise = $realtime;
        rises++;
    end

    always @(posedge ring_clk) begin
        if (ring_in_reset >= 0) ring_edges++;
    end

    // Core outputs, sampled between edges
    always @(negedge clk) begin
        if (core_in_reset >= 0 && core_edges >= 3) begin
            core_checked = 1'b1;
            if ($isunknown(coef_valid)) begin
                fail("coef_valid is unknown");
            end else if (coef_valid) begin
                if ($isunknown({coef_branch, coef_index, coef_data})) begin
                    fail($sformatf("coefficient offered with unknown bits: branch %b index %b data %h",
                                   coef_branch, coef_index, coef_data));
                end
                transfers++;
            end else if ($isunknown({coef_branch, coef_index, coef_data})) begin
                coef_data_unknown++;
            end
            if (!rst_n && coef_valid === 1'b1) begin
                fail("coef_valid is high in reset");
            end
        end
    end

    // Ring outputs
    always @(negedge ring_clk) begin
        if (ring_in_reset >= 0 && ring_edges >= 3) begin
            ring_checked = 1'b1;
            if ($isunknown(ring_out_valid)) begin
                fail("ring_out_valid is unknown");
            end else if (ring_out_valid) begin
                if ($isunknown(ring_out_data)) begin
                    fail($sformatf("ring byte %0d offered with unknown bits %b", ring_bytes, ring_out_data));
                end
                if (ring_bytes < 6) returned[ring_bytes] = ring_out_data;
                ring_bytes++;
            end else if ($isunknown(ring_out_data)) begin
                ring_data_unknown++;
            end
            if (!ring_rst_n && ring_out_valid === 1'b1) begin
                fail("ring_out_valid is high in reset");
            end
        end
    end

    // One six-byte frame to the node at HOP 0
    task automatic send_frame(input bit write, input logic [4:0] address, input logic [31:0] data);
        logic [7:0] frame [0:5];
        frame[0] = 8'd0;
        frame[1] = {write, 2'b00, address};
        frame[2] = data[7:0];
        frame[3] = data[15:8];
        frame[4] = data[23:16];
        frame[5] = data[31:24];
        for (int index = 0; index < 6; index++) begin
            @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_data = frame[index];
        end
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data = 8'd0;
        repeat (12) @(negedge ring_clk);
    endtask

    initial begin
        // Some edges of unknown state, then both resets fall together and
        // rise after their minimum lengths (interface description, Resets)
        repeat (3) @(negedge ring_clk);
        #(RING_PERIOD / 4.0);
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        core_in_reset = 0;
        ring_in_reset = 0;
        fork
            #(core_reset_ns) rst_n = 1'b1;
            #(RING_RESET_NS) ring_rst_n = 1'b1;
        join
        $display("XSTATE resets released: rst_n after %0.3f ns, ring_rst_n after %0.3f ns", core_reset_ns, RING_RESET_NS);

        // Quiet for a while, then read ID
        repeat (20) @(negedge ring_clk);
        send_frame(1'b0, 5'h00, 32'd0);
        if (ring_bytes != 6) begin
            fail($sformatf("the ID read returned %0d bytes, not 6", ring_bytes));
        end else begin
            $display("XSTATE ID read returned %02h %02h %02h%02h%02h%02h",
                     returned[0], returned[1], returned[5], returned[4], returned[3], returned[2]);
        end

        // Identity load on branch 2 (CONFIG, then START) raises coef_valid
        send_frame(1'b1, 5'h07, 32'h0000_0006);
        send_frame(1'b1, 5'h08, 32'h0000_0001);
        fork
            wait (transfers >= TRANSFERS);
            repeat (DEADLINE_CYCLES) @(negedge clk);
        join_any
        disable fork;
        if (transfers < TRANSFERS) begin
            fail($sformatf("%0d coefficients offered within %0d clk cycles of START, not %0d",
                           transfers, DEADLINE_CYCLES, TRANSFERS));
        end
        repeat (200) @(negedge clk);

        if (!core_checked || !ring_checked) fail("an output was never sampled");
        $display("XSTATE clk period seen %0.4f ns over %0d cycles", (last_rise - first_rise) / (rises - 1), rises - 1);
        $display("XSTATE checked %0d clk and %0d ring_clk edges from the third edge of each reset",
                 core_edges - 2, ring_edges - 2);
        $display("XSTATE %0d coefficients and %0d ring bytes offered, all known", transfers, ring_bytes);
        $display("XSTATE coefficient fields unknown with coef_valid low in %0d clk cycles (allowed)", coef_data_unknown);
        $display("XSTATE ring_out_data unknown with ring_out_valid low in %0d ring_clk cycles (allowed)", ring_data_unknown);
        // The verdict is read from the last line, so that a fault found
        // here is not taken for a stop of the simulator
        if (failures != 0) begin
            $display("XSTATE FAIL: %0d faults", failures);
        end else begin
            $display("XSTATE PASS");
        end
        $finish;
    end

endmodule
