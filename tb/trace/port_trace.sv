// Port trace of babbitt_dpd, bound into the top level beside the bench
//
// We sample every port but the clocks at each rising edge of clk and of
// ring_clk, with the value it held before the edge (input #1step), so that
// zero-delay glitches never show. Each change is written with the time of
// the edge in ps and the rising edges of each clock before it, which is the
// bench's own cycle count. +port_trace=FILE names the file.
module port_trace (
    input logic         clk,
    input logic         rst_n,
    input logic [127:0] cap_data,
    input logic         cap_valid,
    input logic         cap_start,
    input logic         coef_valid,
    input logic         coef_ready,
    input logic [35:0]  coef_data,
    input logic [1:0]   coef_branch,
    input logic [3:0]   coef_index,
    input logic         ring_clk,
    input logic         ring_rst_n,
    input logic [7:0]   ring_in_data,
    input logic         ring_in_valid,
    input logic [7:0]   ring_out_data,
    input logic         ring_out_valid,
    input logic         scan_en,
    input logic         test_mode,
    input logic [8:0]   scan_in,
    input logic [8:0]   scan_out
);
    timeunit 1ps;
    timeprecision 1ps;

    // Traced ports, in the order of the top level's port list
    localparam int PORTS = 18;
    localparam int WIDTH = 214;

    string names [PORTS] = '{"rst_n", "cap_data", "cap_valid", "cap_start", "coef_valid", "coef_ready",
                             "coef_data", "coef_branch", "coef_index", "ring_rst_n", "ring_in_data",
                             "ring_in_valid", "ring_out_data", "ring_out_valid", "scan_en", "test_mode",
                             "scan_in", "scan_out"};
    int widths [PORTS] = '{1, 128, 1, 1, 1, 1, 36, 2, 4, 1, 8, 1, 8, 1, 1, 1, 9, 9};
    bit outputs [PORTS] = '{0, 0, 0, 0, 1, 0, 1, 1, 1, 0, 0, 0, 1, 1, 0, 0, 0, 1};

    logic [WIDTH-1:0] ports;
    assign ports = {scan_out, scan_in, test_mode, scan_en, ring_out_valid, ring_out_data, ring_in_valid,
                    ring_in_data, ring_rst_n, coef_index, coef_branch, coef_data, coef_ready, coef_valid,
                    cap_start, cap_valid, cap_data, rst_n};

    clocking core_sample @(posedge clk);
        default input #1step;
        input ports;
    endclocking

    clocking ring_sample @(posedge ring_clk);
        default input #1step;
        input ports;
    endclocking

    int               file = 0;
    bit               written_any = 1'b0;
    logic [WIDTH-1:0] written;
    longint           clk_edges = 0;
    longint           ring_edges = 0;
    longint           clk_edge_time = -1;
    longint           ring_edge_time = -1;

    function automatic logic [WIDTH-1:0] field(input logic [WIDTH-1:0] value, input int index);
        int offset = 0;
        for (int i = 0; i < index; i++) offset += widths[i];
        return (value >> offset) & ((WIDTH'(1) << widths[index]) - 1);
    endfunction

    // A clock edge in this time step is not yet counted, whichever of the
    // two processes runs first
    function automatic longint edges_before(input longint edges, input longint edge_time);
        return (edge_time == longint'($time)) ? edges - 1 : edges;
    endfunction

    function automatic void record(input logic [WIDTH-1:0] value);
        longint clk_stamp;
        longint ring_stamp;
        if (file == 0 || (written_any && value == written)) return;
        clk_stamp = edges_before(clk_edges, clk_edge_time);
        ring_stamp = edges_before(ring_edges, ring_edge_time);
        for (int i = 0; i < PORTS; i++) begin
            if (!written_any || field(value, i) != field(written, i)) begin
                $fdisplay(file, "%0d %0d %0d %s %0h", $time, clk_stamp, ring_stamp, names[i], field(value, i));
            end
        end
        written = value;
        written_any = 1'b1;
    endfunction

    initial begin
        string path;
        string run;
        int    total = 0;
        foreach (widths[i]) total += widths[i];
        if (total != WIDTH) $fatal(1, "port trace: the port widths add up to %0d bits, not %0d", total, WIDTH);
        if ($value$plusargs("port_trace=%s", path)) begin
            file = $fopen(path, "w");
            if (file == 0) $fatal(1, "port trace: cannot write %s", path);
            if (!$value$plusargs("test=%s", run)) run = "workload";
            $fdisplay(file, "# port trace of babbitt_dpd: time_ps clk_cycle ring_cycle port value_hex");
            $fdisplay(file, "run %s", run);
            for (int i = 0; i < PORTS; i++) begin
                if (outputs[i]) $fdisplay(file, "port %s %0d out", names[i], widths[i]);
                else $fdisplay(file, "port %s %0d in", names[i], widths[i]);
            end
        end
    end

    always @(core_sample) begin
        clk_edges++;
        clk_edge_time = longint'($time);
        record(core_sample.ports);
    end

    always @(ring_sample) begin
        ring_edges++;
        ring_edge_time = longint'($time);
        record(ring_sample.ports);
    end

    // Values after the last edge, then the end mark that a whole trace has
    final begin
        if (file != 0) begin
            record(ports);
            $fdisplay(file, "end %0d %0d %0d", $time, clk_edges, ring_edges);
            $fclose(file);
        end
    end

endmodule

bind babbitt_dpd port_trace u_port_trace (.*);
