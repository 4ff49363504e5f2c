// Scan shift of a gate netlist: random bits into every scan_in, scan_out recorded each cycle
module scan_shift_tb;

    logic         clk = 1'b0;
    logic         ring_clk = 1'b0;
    logic [8:0]   scan_in = '0;
    wire  [8:0]   scan_out;
    wire          coef_valid;
    wire  [35:0]  coef_data;
    wire  [1:0]   coef_branch;
    wire  [3:0]   coef_index;
    wire  [7:0]   ring_out_data;
    wire          ring_out_valid;

    // Shift mode: every clock gate open, resets straight from the ports
    babbitt_dpd dut (
        .clk           (clk),
        .rst_n         (1'b1),
        .cap_data      (128'd0),
        .cap_valid     (1'b0),
        .cap_start     (1'b0),
        .coef_valid    (coef_valid),
        .coef_ready    (1'b0),
        .coef_data     (coef_data),
        .coef_branch   (coef_branch),
        .coef_index    (coef_index),
        .ring_clk      (ring_clk),
        .ring_rst_n    (1'b1),
        .ring_in_data  (8'd0),
        .ring_in_valid (1'b0),
        .ring_out_data (ring_out_data),
        .ring_out_valid(ring_out_valid),
        .scan_en       (1'b1),
        .test_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // 100 MHz shift on both clocks, ring_clk a quarter period later so
    // that a flop on the wrong clock cannot pass for one on the right one
    always #5 clk = ~clk;

    initial begin
        #2.5;
        forever #5 ring_clk = ~ring_clk;
    end

    initial $display("SCAN clocks: clk 10.0 ns, ring_clk 10.0 ns starting 2.5 ns later");

    int cycles;
    bit core_done;
    bit ring_done;

    function automatic string bits(input logic [8:0] value, input int first, input int last);
        string text = "";
        for (int index = first; index <= last; index++) begin
            text = {text, $sformatf("%b", value[index])};
        end
        return text;
    endfunction

    // Each line gives the bits driven for the next rising edge and the
    // scan_out seen just before it, chain 0 first.
    initial begin
        if (!$value$plusargs("cycles=%d", cycles)) begin
            $fatal(1, "scan_shift_tb needs +cycles=N");
        end
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clk);
            scan_in[7:0] = 8'($urandom);
            $display("SHIFT clk %0d %s %s", cycle, bits(scan_in, 0, 7), bits(scan_out, 0, 7));
        end
        core_done = 1'b1;
    end

    initial begin
        @(posedge ring_clk);
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge ring_clk);
            scan_in[8] = 1'($urandom);
            $display("SHIFT ring_clk %0d %s %s", cycle, bits(scan_in, 8, 8), bits(scan_out, 8, 8));
        end
        ring_done = 1'b1;
    end

    initial begin
        wait (core_done && ring_done);
        $display("SHIFT done");
        $finish;
    end

endmodule
