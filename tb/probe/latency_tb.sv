// Latency probe: times, in clock edges, what the documents give in cycles
//
// One node with LANES = 3, driven through its ports: ring frames on
// ring_in_*, random samples with cap_start in every cycle while a capture
// is wanted, and coef_ready high. The times are read from the node's own
// signals, so the probe runs on the RTL only. +scen=NAME picks one of the
// scenarios below, and each prints lines that begin with PROBE. A read of
// STATUS "taken" at a ring_clk edge returns the value sampled in the
// cycle before that edge, as the register ring does.
module latency_tb;
    real   clk_ns = 1.0;
    real   ring_ns = 5.0;
    real   ring_phase;
    string scen = "busy";
    int    trials = 8;
    int    maxdelay = 30000;

    logic         clk = 1'b0;
    logic         ring_clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         ring_rst_n = 1'b0;
    logic [127:0] cap_data = '0;
    logic         cap_valid = 1'b0;
    logic         cap_start = 1'b0;
    logic         coef_ready = 1'b1;
    logic [7:0]   ring_in_data = '0;
    logic         ring_in_valid = 1'b0;
    wire          coef_valid;
    wire  [35:0]  coef_data;
    wire  [1:0]   coef_branch;
    wire  [3:0]   coef_index;
    wire  [7:0]   ring_out_data;
    wire          ring_out_valid;
    wire  [8:0]   scan_out;

    babbitt_dpd #(.LANES(3)) dut (
        .clk, .rst_n, .cap_data, .cap_valid, .cap_start, .coef_valid, .coef_ready,
        .coef_data, .coef_branch, .coef_index, .ring_clk, .ring_rst_n, .ring_in_data,
        .ring_in_valid, .ring_out_data, .ring_out_valid, .scan_en(1'b0), .test_mode(1'b0),
        .scan_in(9'd0), .scan_out);

    // Clocks, with the ring's phase drawn from the seed
    initial begin
        void'($value$plusargs("clk_ns=%f", clk_ns));
        void'($value$plusargs("ring_ns=%f", ring_ns));
        void'($value$plusargs("scen=%s", scen));
        void'($value$plusargs("trials=%d", trials));
        void'($value$plusargs("maxdelay=%d", maxdelay));
        ring_phase = ($urandom % 1000) / 1000.0 * ring_ns;
    end

    initial begin
        #0.05;
        forever #(clk_ns / 2) clk = ~clk;
    end

    initial begin
        #(0.05 + ring_phase);
        forever #(ring_ns / 2) ring_clk = ~ring_clk;
    end

    longint cedge = 0;
    longint redge = 0;

    always @(posedge clk) cedge++;
    always @(posedge ring_clk) redge++;

    // Capture stream
    bit stream = 1'b0;

    always @(negedge clk) begin
        cap_valid <= stream;
        cap_start <= stream;
        cap_data  <= {$urandom, $urandom, $urandom, $urandom} & {4{32'h0fff0fff}};
    end

    // Ring frames, one byte a cycle and an idle cycle after; last_edge is
    // the ring_clk edge that samples the last byte
    task automatic send(input logic [7:0] bytes [$], output longint last_edge);
        foreach (bytes[i]) begin
            @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_data  = bytes[i];
        end
        last_edge = redge + 1;
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        repeat (12) @(negedge ring_clk);
    endtask

    task automatic write_reg(input logic [4:0] addr, input logic [31:0] data, output longint last_edge);
        logic [7:0] bytes [$];
        bytes = '{8'd0, {3'b100, addr}, data[7:0], data[15:8], data[23:16], data[31:24]};
        send(bytes, last_edge);
    endtask

    task automatic wr(input logic [4:0] addr, input logic [31:0] data);
        longint unused;
        write_reg(addr, data, unused);
    endtask

    // What a read of STATUS taken at each ring_clk edge returns
    typedef struct {
        longint      at;
        real         t;
        logic        busy;
        logic [3:0]  code;
        logic [31:0] energy;
    } view_t;

    view_t views [$];

    always @(negedge ring_clk) begin
        view_t v;
        v.at     = redge + 1;
        v.t      = $realtime + ring_ns / 2;
        v.busy   = dut.u_ring.command_busy;
        v.code   = dut.u_ring.status_code;
        v.energy = dut.u_ring.energy;
        views.push_back(v);
        if (views.size() > 400) void'(views.pop_front());
    end

    function automatic real view_time(input longint at);
        foreach (views[i]) if (views[i].at == at) return views[i].t;
        return -1.0;
    endfunction

    // Core events: the clk edge that made each one
    longint cmd_edge = -1;          // cmd_valid rises: the command reaches the core
    longint code_edge = -1;         // the status word's code changes
    longint energy_edge = -1;       // the status word's E changes
    longint offer_edge = -1;        // coef_valid rises
    longint xfer_edge = -1;         // a coefficient transfer
    longint begin_edge = -1;        // the port edge of a capture's first sample
    longint last_sample_edge = -1;  // the port edge of a capture's 512th sample
    longint pass_start_edge = -1;   // a pass is issued
    longint prepare_cycles = 0;     // cycles in PREPARE since the last command
    real    cmd_t;
    real    energy_t;
    logic [3:0]  last_code = '0;
    logic [31:0] last_e = '0;
    logic        last_offer = 1'b0;
    logic        last_cmd = 1'b0;

    always @(negedge clk) begin
        if (dut.u_seq.state == 4'd2) prepare_cycles++;
        if (dut.u_seq.pass_start) pass_start_edge = cedge;
        if (dut.u_seq.cmd_valid && !last_cmd) begin
            prepare_cycles = 0;
            cmd_edge = cedge;
            cmd_t = $realtime - clk_ns / 2;
        end
        last_cmd = dut.u_seq.cmd_valid;
        if (dut.status_data[43:40] != last_code) code_edge = cedge;
        last_code = dut.status_data[43:40];
        if (dut.status_data[31:0] != last_e) begin
            energy_edge = cedge;
            energy_t = $realtime - clk_ns / 2;
        end
        last_e = dut.status_data[31:0];
        if (coef_valid && !last_offer) offer_edge = cedge;
        last_offer = coef_valid;
        if (coef_valid && coef_ready) xfer_edge = cedge + 1;
        if (dut.u_capture.begin_capture) begin_edge = cedge;
        if (dut.u_capture.last_word) last_sample_edge = cedge;
    end

    localparam logic [3:0] PREPARE = 4'd2, PASSES = 4'd5, SEND = 4'd8;

    task automatic reset_both();
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        repeat (40) @(posedge clk);
        repeat (10) @(posedge ring_clk);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        repeat (10) @(posedge ring_clk);
    endtask

    task automatic wait_idle();
        do @(posedge clk); while (dut.u_seq.state != 4'd0);
        repeat (5) @(posedge ring_clk);
    endtask

    task automatic wait_capture();
        do @(posedge clk); while (begin_edge < cmd_edge);
    endtask

    // From the COMMAND frame's last byte: the first read with COMMAND_BUSY
    // clear after it was set, the code that read returns, whether any read
    // in the 40 edges returns BUSY, when the command reached the core, and
    // when the status word's code changed
    task automatic busy_report(input string tag, input longint l_edge);
        longint     first = -1;
        logic [3:0] code = '0;
        bit         saw_busy_code = 1'b0;
        bit         set_seen = 1'b0;
        repeat (40) @(negedge ring_clk);
        foreach (views[i]) begin
            if (views[i].at > l_edge && views[i].busy) set_seen = 1'b1;
            if (views[i].at > l_edge && set_seen && first < 0 && !views[i].busy) begin
                first = views[i].at;
                code = views[i].code;
            end
            if (views[i].at > l_edge && views[i].at <= l_edge + 40 && views[i].code == 4'd1) saw_busy_code = 1'b1;
        end
        $display("PROBE busy %s first_clear_read=%0d code_then=%0d busy_code_read=%0d cmd_after_last_byte_ns=%0.2f code_after_cmd=%0d",
                 tag, first - l_edge, code, saw_busy_code, cmd_t - view_time(l_edge), code_edge - cmd_edge);
    endtask

    longint l_edge;

    initial begin
        #1;
        reset_both();
        case (scen)
            // COMMAND_BUSY, command arrival and immediate outcomes
            "busy": begin
                wr(5'h05, 0);
                wr(5'h06, 1);
                wr(5'h07, 4);
                write_reg(5'h08, 1, l_edge);
                wait_idle();
                busy_report("identity_timeout", l_edge);
                $display("PROBE identity first_offer_after_cmd=%0d", offer_edge - cmd_edge);
                wr(5'h07, 0);
                for (int k = 0; k < trials; k++) begin
                    repeat ($urandom % 5) @(negedge ring_clk);
                    write_reg(5'h08, 1, l_edge);
                    wait_idle();
                    busy_report("timeout", l_edge);
                end
                wr(5'h05, 60000);
                for (int k = 0; k < trials; k++) begin
                    repeat ($urandom % 5) @(negedge ring_clk);
                    write_reg(5'h08, 1, l_edge);
                    busy_report("start", l_edge);
                    repeat ($urandom % 5) @(negedge ring_clk);
                    write_reg(5'h08, 2, l_edge);
                    busy_report("abort_at_once", l_edge);
                end
                wr(5'h04, 0);
                write_reg(5'h08, 1, l_edge);
                busy_report("refused_param", l_edge);
                wr(5'h04, 1);
                wr(5'h07, 1);
                write_reg(5'h08, 1, l_edge);
                busy_report("refused_uninit", l_edge);
                wr(5'h04, 0);
                write_reg(5'h08, 1, l_edge);
                busy_report("refused_both", l_edge);
            end

            // First capture edge against SETTLE, after a set and after a START
            "settle": begin
                automatic int settles [] = '{0, 1, 2, 7, 100};
                wr(5'h06, 0);
                foreach (settles[k]) begin
                    wr(5'h05, settles[k]);
                    wr(5'h07, 4);
                    stream = 1'b1;
                    write_reg(5'h08, 1, l_edge);
                    wait_capture();
                    $display("PROBE settle=%0d identity first_offer_after_cmd=%0d begin_after_last_transfer=%0d",
                             settles[k], offer_edge - cmd_edge, begin_edge - xfer_edge);
                    write_reg(5'h08, 2, l_edge);
                    wait_idle();
                    stream = 1'b0;
                    repeat (600) @(posedge clk);
                    wr(5'h07, 0);
                    stream = 1'b1;
                    write_reg(5'h08, 1, l_edge);
                    wait_capture();
                    $display("PROBE settle=%0d no_identity begin_after_cmd=%0d", settles[k], begin_edge - cmd_edge);
                    write_reg(5'h08, 2, l_edge);
                    wait_idle();
                    stream = 1'b0;
                    repeat (600) @(posedge clk);
                end
            end

            // CAP_TIMEOUT with a sample in every cycle
            "timeout": begin
                automatic int limits [] = '{511, 512, 513, 514};
                wr(5'h05, 5);
                wr(5'h07, 4);
                foreach (limits[k]) begin
                    wr(5'h06, limits[k]);
                    stream = 1'b1;
                    write_reg(5'h08, 1, l_edge);
                    wait_capture();
                    do @(posedge clk); while (dut.u_seq.state == 4'd4);
                    repeat (3) @(posedge clk);
                    $display("PROBE cap_timeout=%0d code=%0d passes=%0d", limits[k], dut.status_data[43:40],
                             dut.u_seq.state == PASSES);
                    write_reg(5'h08, 2, l_edge);
                    wait_idle();
                    stream = 1'b0;
                    repeat (1500) @(posedge clk);
                end
            end

            // TIMEOUT with no sample at all
            "tmo": begin
                automatic int limits [] = '{1, 2, 10, 100};
                wr(5'h05, 0);
                wr(5'h06, 1);
                wr(5'h07, 4);
                write_reg(5'h08, 1, l_edge);
                wait_idle();
                wr(5'h07, 0);
                wr(5'h05, 3);
                foreach (limits[k]) begin
                    wr(5'h06, limits[k]);
                    write_reg(5'h08, 1, l_edge);
                    wait_idle();
                    $display("PROBE settle=3 cap_timeout=%0d code=%0d code_after_cmd=%0d", limits[k],
                             dut.status_data[43:40], code_edge - cmd_edge);
                end
            end

            // Pass 0's E: status word and ENERGY at the ring
            "energy": begin
                wr(5'h05, 5);
                wr(5'h06, 0);
                wr(5'h07, 4);
                wr(5'h03, 32'h7f000000);
                for (int k = 0; k < trials; k++) begin
                    automatic bit found = 1'b0;
                    stream = 1'b1;
                    write_reg(5'h08, 1, l_edge);
                    do @(posedge clk); while (dut.u_seq.state != 4'd0);
                    stream = 1'b0;
                    repeat (20) @(negedge ring_clk);
                    foreach (views[i]) begin
                        if (!found && views[i].t > energy_t && views[i].energy == dut.status_data[31:0]) begin
                            found = 1'b1;
                            $display("PROBE energy word_after_512th=%0d code_after_512th=%0d first_read_after_word_ns=%0.2f",
                                     energy_edge - last_sample_edge, code_edge - last_sample_edge, views[i].t - energy_t);
                        end
                    end
                    repeat (2000) @(posedge clk);
                end
            end

            // A START as soon as a run has ended at pass 0
            "converge": begin
                wr(5'h05, 5);
                wr(5'h06, 0);
                wr(5'h07, 4);
                wr(5'h03, 32'h7f000000);
                for (int k = 0; k < trials; k++) begin
                    stream = 1'b1;
                    write_reg(5'h08, 1, l_edge);
                    do @(posedge clk); while (dut.u_seq.state != 4'd0);
                    stream = 1'b0;
                    write_reg(5'h08, 1, l_edge);
                    do @(posedge clk); while (dut.u_seq.state != SEND && dut.u_seq.state != 4'd0);
                    $display("PROBE drain converged cmd_after_pass_start=%0d prepare_cycles=%0d",
                             cmd_edge - pass_start_edge, prepare_cycles);
                    write_reg(5'h08, 2, l_edge);
                    wait_idle();
                    repeat (3000) @(posedge clk);
                end
            end

            // START with ABORT timed around a pass boundary
            "edge": begin
                int lat = 0;
                wr(5'h05, 5);
                wr(5'h06, 0);
                wr(5'h07, 4);
                wr(5'h03, 0);
                for (int k = 0; k < trials; k++) begin
                    longint q;
                    longint sent;
                    int target = 512 + (k % 24) - 12;
                    stream = 1'b1;
                    write_reg(5'h08, 1, l_edge);
                    do @(posedge clk); while (dut.u_seq.state != PASSES);
                    stream = 1'b0;
                    repeat (1200) @(posedge clk);
                    @(posedge dut.u_seq.pass_start);
                    q = cedge;
                    while (cedge < q + target - lat) @(posedge clk);
                    sent = cedge;
                    stream = 1'b1;
                    write_reg(5'h08, 3, l_edge);
                    wait (cedge > cmd_edge + 1);
                    if (lat == 0) lat = int'(cmd_edge - sent);
                    do @(posedge clk); while (dut.u_seq.state != SEND && dut.u_seq.state != 4'd0);
                    $display("PROBE drain abort last_pass_start_after_cmd=%0d prepare_cycles=%0d",
                             pass_start_edge - cmd_edge, prepare_cycles);
                    write_reg(5'h08, 2, l_edge);
                    wait_idle();
                    stream = 1'b0;
                    repeat (3000) @(posedge clk);
                end
            end

            // START with ABORT at a random point of a run
            "drain": begin
                wr(5'h05, 5);
                wr(5'h06, 0);
                wr(5'h07, 4);
                wr(5'h03, 0);
                for (int k = 0; k < trials; k++) begin
                    int delay = $urandom % maxdelay;
                    int state_then;
                    stream = 1'b1;
                    write_reg(5'h08, 1, l_edge);
                    do @(posedge clk); while (dut.u_seq.state != PASSES);
                    stream = 1'b0;
                    repeat (delay) @(posedge clk);
                    state_then = int'(dut.u_seq.state);
                    if (state_then != 0) begin
                        stream = 1'b1;
                        write_reg(5'h08, 3, l_edge);
                        wait (cedge > cmd_edge + 1);
                        do @(posedge clk); while (dut.u_seq.state != SEND && dut.u_seq.state != 4'd0);
                        $display("PROBE drain random state=%0d last_pass_start_after_cmd=%0d prepare_cycles=%0d",
                                 state_then, pass_start_edge - cmd_edge, prepare_cycles);
                    end
                    write_reg(5'h08, 2, l_edge);
                    wait_idle();
                    stream = 1'b0;
                    repeat (3000) @(posedge clk);
                end
            end

            default: $fatal(1, "unknown scenario %s", scen);
        endcase
        $display("PROBE end %s", scen);
        $finish;
    end
endmodule
