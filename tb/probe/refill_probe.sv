// Refill window after each ring reset, bound into the top-level bench
module refill_probe;
    longint edges = 0;
    longint release_edge = -1;
    bit     core_reset_seen = 1'b0;
    bit     last_reset_n = 1'b0;
    int     alone [$];
    int     with_core [$];

    always @(posedge babbitt_dpd_tb.ring_clk) edges++;

    // Sampled between edges: the ring's reset leaves at the edge just
    // passed, and a status load takes place at the next edge
    always @(negedge babbitt_dpd_tb.ring_clk) begin
        if (babbitt_dpd_tb.dut.ring_reset_n && !last_reset_n) begin
            release_edge = edges;
            core_reset_seen = !babbitt_dpd_tb.dut.core_reset_n;
        end
        last_reset_n = babbitt_dpd_tb.dut.ring_reset_n;
        if (release_edge >= 0) begin
            if (!babbitt_dpd_tb.dut.core_reset_n) core_reset_seen = 1'b1;
            if (babbitt_dpd_tb.dut.status_valid && babbitt_dpd_tb.dut.ring_reset_n) begin
                if (core_reset_seen) with_core.push_back(int'(edges + 1 - release_edge));
                else alone.push_back(int'(edges + 1 - release_edge));
                release_edge = -1;
            end
        end
    end

    function automatic string summary(input int values [$]);
        int low, high;
        int counts [int];
        string text;
        if (values.size() == 0) return "none";
        low = values[0];
        high = values[0];
        foreach (values[index]) begin
            if (values[index] < low) low = values[index];
            if (values[index] > high) high = values[index];
            if (counts.exists(values[index])) counts[values[index]]++;
            else counts[values[index]] = 1;
        end
        text = $sformatf("%0d releases, %0d to %0d cycles (", values.size(), low, high);
        foreach (counts[value]) text = {text, $sformatf(" %0d:%0d", value, counts[value])};
        return {text, " )"};
    endfunction

    final begin
        $display("REFILL ring reset alone: %s", summary(alone));
        $display("REFILL core reset also seen: %s", summary(with_core));
    end
endmodule

bind babbitt_dpd_tb refill_probe u_refill_probe ();
