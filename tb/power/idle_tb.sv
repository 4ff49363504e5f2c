// IDLE testbench of babbitt_dpd: both resets, a configuration over the ring, then a quiet window
`timescale 1ns / 1ps

module idle_tb;

    // Register map
    localparam logic [4:0] ADDR_ID          = 5'h00;
    localparam logic [4:0] ADDR_DAMPING     = 5'h01;
    localparam logic [4:0] ADDR_STEP        = 5'h02;
    localparam logic [4:0] ADDR_THRESHOLD   = 5'h03;
    localparam logic [4:0] ADDR_ITER_LIMIT  = 5'h04;
    localparam logic [4:0] ADDR_SETTLE      = 5'h05;
    localparam logic [4:0] ADDR_CAP_TIMEOUT = 5'h06;
    localparam logic [4:0] ADDR_CONFIG      = 5'h07;
    localparam logic [4:0] ADDR_STATUS      = 5'h09;
    localparam logic [4:0] ADDR_ITERATIONS  = 5'h0A;
    localparam logic [4:0] ADDR_ENERGY      = 5'h0B;

    // Configuration: lambda 0.01, mu 0.5, threshold 0.001, branch 2 with
    // LOAD_IDENTITY, as software leaves it before a START
    logic [31:0] setting [1:7] = '{
        32'h3C23_D70A, 32'h3F00_0000, 32'h3A83_126F, 32'd8, 32'd1024, 32'd200000, 32'h0000_0006
    };

    // Ports
    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic [127:0] cap_data = '0;
    logic         cap_valid = 1'b0;
    logic         cap_start = 1'b0;
    logic         coef_valid;
    logic         coef_ready = 1'b1;
    logic [35:0]  coef_data;
    logic [1:0]   coef_branch;
    logic [3:0]   coef_index;
    logic         ring_clk = 1'b0;
    logic         ring_rst_n = 1'b0;
    logic [7:0]   ring_in_data = '0;
    logic         ring_in_valid = 1'b0;
    logic [7:0]   ring_out_data;
    logic         ring_out_valid;
    logic         scan_en = 1'b0;
    logic         test_mode = 1'b0;
    logic [8:0]   scan_in = '0;
    logic [8:0]   scan_out;

    babbitt_dpd dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .cap_data      (cap_data),
        .cap_valid     (cap_valid),
        .cap_start     (cap_start),
        .coef_valid    (coef_valid),
        .coef_ready    (coef_ready),
        .coef_data     (coef_data),
        .coef_branch   (coef_branch),
        .coef_index    (coef_index),
        .ring_clk      (ring_clk),
        .ring_rst_n    (ring_rst_n),
        .ring_in_data  (ring_in_data),
        .ring_in_valid (ring_in_valid),
        .ring_out_data (ring_out_data),
        .ring_out_valid(ring_out_valid),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    real         clk_period = 1.0;
    real         ring_period = 5.0;
    real         window_start_ns = 5000.25;
    real         window_ns = 20000.0;
    logic [31:0] id_expected = 32'hBD02_0003;

    int errors = 0;
    bit ring_live = 1'b0;
    bit core_live = 1'b0;
    bit in_window = 1'b0;

    function automatic void fail(input string reason);
        errors++;
        $error("IDLE FAIL %s at %0.3f ns", reason, $realtime);
    endfunction

    // Returned frames, collected between the rising edges that drive them
    logic [7:0] rx_bytes [0:63];
    logic [7:0] frame_bytes [0:63];
    int         rx_length = 0;
    int         frame_length = 0;
    int         frame_count = 0;

    always @(negedge ring_clk) begin
        if (ring_live && ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1) fail("ring_out_valid is unknown");
        if (ring_out_valid === 1'b1) begin
            if (in_window) fail("ring_out_valid high in the window");
            if (rx_length < 64) rx_bytes[rx_length] = ring_out_data;
            rx_length++;
        end else if (rx_length != 0) begin
            frame_bytes = rx_bytes;
            frame_length = rx_length;
            frame_count++;
            rx_length = 0;
        end
    end

    always @(negedge clk) begin
        if (core_live && coef_valid !== 1'b0) fail("coef_valid is not low");
    end

    // One register access through the first node (HOP 0). The frame comes
    // back two ring_clk cycles behind, with HOP lowered to FF and TAKEN set.
    task automatic ring_access(input bit write, input logic [4:0] address, input logic [31:0] data,
                               output logic [31:0] result);
        logic [7:0] frame [0:5];
        int         returned_before;

        frame = '{8'h00, {write, 2'b00, address}, data[7:0], data[15:8], data[23:16], data[31:24]};
        returned_before = frame_count;
        for (int i = 0; i < 6; i++) begin
            @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_data = frame[i];
        end
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data = 8'h00;
        repeat (8) begin
            if (frame_count != returned_before) break;
            @(negedge ring_clk);
        end

        result = 'x;
        if (frame_count != returned_before + 1) begin
            fail($sformatf("%0d frames returned for one to address %02h", frame_count - returned_before, address));
        end else if (frame_length != 6) begin
            fail($sformatf("frame to address %02h returned with %0d bytes", address, frame_length));
        end else begin
            if (frame_bytes[0] !== 8'hFF) fail($sformatf("HOP returned as %02h", frame_bytes[0]));
            if (frame_bytes[1] !== {write, 2'b10, address}) begin
                fail($sformatf("CMD returned as %02h, expected %02h", frame_bytes[1], {write, 2'b10, address}));
            end
            result = {frame_bytes[5], frame_bytes[4], frame_bytes[3], frame_bytes[2]};
            if (write && result !== data) fail($sformatf("write data of %02h returned changed", address));
        end
    endtask

    task automatic write_register(input logic [4:0] address, input logic [31:0] data);
        logic [31:0] unused;
        ring_access(1'b1, address, data, unused);
    endtask

    task automatic expect_register(input string name, input logic [4:0] address, input logic [31:0] expected);
        logic [31:0] value;
        ring_access(1'b0, address, 32'h0, value);
        if (value !== expected) fail($sformatf("%s reads %08h, expected %08h", name, value, expected));
        else $display("IDLE read %s %h", name, value);
    endtask

    initial begin
        if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.0;
        if (!$value$plusargs("ring_period_ns=%f", ring_period)) ring_period = 5.0;
        if (!$value$plusargs("window_start_ns=%f", window_start_ns)) window_start_ns = 5000.25;
        if (!$value$plusargs("window_ns=%f", window_ns)) window_ns = 20000.0;
        if (!$value$plusargs("id=%h", id_expected)) id_expected = 32'hBD02_0003;
        $display("IDLE clocks: clk %0.3f ns, ring_clk %0.3f ns", clk_period, ring_period);

        // The ring clock starts 1.1 ns late, so that with the default
        // periods no edge of either clock falls on a window boundary.
        fork
            forever #(clk_period / 2.0) clk = ~clk;
            begin
                #1.1;
                forever #(ring_period / 2.0) ring_clk = ~ring_clk;
            end
        join_none

        // Both resets, each released a quarter period after a falling edge
        // of its own clock
        repeat (24) @(negedge ring_clk);
        #(ring_period / 4.0);
        ring_rst_n = 1'b1;
        repeat (8) @(negedge clk);
        #(clk_period / 4.0);
        rst_n = 1'b1;
        repeat (4) @(negedge clk);
        core_live = 1'b1;
        repeat (8) @(negedge ring_clk);
        ring_live = 1'b1;
        if (ring_out_valid !== 1'b0) fail("ring_out_valid not low after the ring reset");

        for (int address = 1; address <= 7; address++) write_register(5'(address), setting[address]);
        expect_register("DAMPING", ADDR_DAMPING, setting[1]);
        expect_register("STEP", ADDR_STEP, setting[2]);
        expect_register("THRESHOLD", ADDR_THRESHOLD, setting[3]);
        expect_register("ITER_LIMIT", ADDR_ITER_LIMIT, setting[4]);
        expect_register("SETTLE", ADDR_SETTLE, setting[5]);
        expect_register("CAP_TIMEOUT", ADDR_CAP_TIMEOUT, setting[6]);
        expect_register("CONFIG", ADDR_CONFIG, setting[7]);
        expect_register("ID", ADDR_ID, id_expected);
        expect_register("STATUS", ADDR_STATUS, 32'h0);
        expect_register("ITERATIONS", ADDR_ITERATIONS, 32'h0);
        expect_register("ENERGY", ADDR_ENERGY, 32'h0);

        if ($realtime > window_start_ns) fail($sformatf("set-up ran past the window start at %0.3f ns", window_start_ns));
        #(window_start_ns - $realtime);
        in_window = 1'b1;
        $display("IDLE window from %0.3f ns to %0.3f ns", $realtime, $realtime + window_ns);
        #(window_ns);
        if (rx_length != 0) fail("a frame was returning at the end of the window");

        if (errors == 0) begin
            $display("IDLE PASS at %0.3f ns", $realtime);
            $finish;
        end
        $fatal(1, "IDLE FAIL %0d errors", errors);
    end

endmodule
