// Scan shift through the eight chains of the stitched netlist
`timescale 1ns/10ps
module scan_shift_tb;

    localparam CHAINS = 8;
    localparam MAX_CYCLES = 16384;

    // Both clocks run at the tester's 10 ns, in phase. They start high, so that the first rising
    // edge comes after the first input has been driven.
    reg clk = 1;
    reg axi_clk = 1;
    always #5 clk = ~clk;
    always #5 axi_clk = ~axi_clk;

    reg              scan_en = 1;
    reg [CHAINS-1:0] scan_in;
    wire [CHAINS-1:0] scan_out;

    dmm_top dut (
        .clk(clk), .axi_clk(axi_clk), .rst_n(1'b0), .axi_rst_n(1'b0),
        .req_valid(1'b0), .req_ready(), .req_data(384'd0),
        .resp_valid(), .resp_ready(1'b0), .resp_slot_valid(), .resp_data(),
        .s_axi_awaddr(8'd0), .s_axi_awvalid(1'b0), .s_axi_awready(), .s_axi_wdata(32'd0), .s_axi_wstrb(4'd0),
        .s_axi_wvalid(1'b0), .s_axi_wready(), .s_axi_bresp(), .s_axi_bvalid(), .s_axi_bready(1'b0),
        .s_axi_araddr(8'd0), .s_axi_arvalid(1'b0), .s_axi_arready(), .s_axi_rdata(), .s_axi_rresp(),
        .s_axi_rvalid(), .s_axi_rready(1'b0),
        .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
    );

    reg [CHAINS-1:0] sent [0:MAX_CYCLES-1];
    reg [CHAINS-1:0] seen [0:MAX_CYCLES-1];
    integer cycles;
    integer seed = 1;
    integer chain, t, length, wrong, inverted, shortest, longest, failures, measured;

    initial begin
        if (!$value$plusargs("cycles=%d", cycles) || cycles < 1 || cycles > MAX_CYCLES) begin
            $display("FAIL cycles          +cycles must lie between 1 and %0d", MAX_CYCLES);
            $finish;
        end
        void'($value$plusargs("seed=%d", seed));

        // Each falling edge samples scan_out, then drives the next random bit into every chain.
        for (t = 0; t < cycles; t = t + 1) begin
            @(negedge clk);
            seen[t] = scan_out;
            scan_in = $random(seed);
            sent[t] = scan_in;
        end

        // The chains start unknown, so a chain's length is the number of cycles before scan_out is
        // known. From then on it must give the input back, inverted once for each flop.
        failures = 0;
        measured = 1;
        shortest = MAX_CYCLES;
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            length = -1;
            for (t = 0; t < cycles && length < 0; t = t + 1) begin
                if (seen[t][chain] === 1'b0 || seen[t][chain] === 1'b1) length = t;
            end
            if (length < 1) begin
                $display("FAIL chain_%0d          %0s", chain,
                         length < 0 ? "scan_out unknown in every cycle" : "scan_out known before the first shift");
                failures = failures + 1;
                measured = 0;
                continue;
            end
            wrong = 0;
            inverted = 0;
            for (t = length; t < cycles; t = t + 1) begin
                if (seen[t][chain] !== (sent[t - length][chain] ^ length[0])) wrong = wrong + 1;
                if (seen[t][chain] !== (sent[t - length][chain] ^ !length[0])) inverted = inverted + 1;
            end
            if (wrong == 0) begin
                $display("PASS chain_%0d          length %0d, %0d bits out %0s", chain, length, cycles - length,
                         length[0] ? "inverted" : "as shifted in");
            end else if (inverted == 0) begin
                $display("FAIL chain_%0d          length %0d, every bit has the wrong polarity", chain, length);
                failures = failures + 1;
            end else begin
                $display("FAIL chain_%0d          length %0d, %0d of %0d bits wrong", chain, length, wrong, cycles - length);
                failures = failures + 1;
            end
            if (length < shortest) shortest = length;
            if (length > longest) longest = length;
        end

        if (measured && longest - shortest <= 1) begin
            $display("PASS equal_lengths    %0d to %0d flops", shortest, longest);
        end else begin
            $display("FAIL equal_lengths    %0d to %0d flops%0s", shortest, longest, measured ? "" : ", not every chain measured");
            failures = failures + 1;
        end
        $display("scan_shift: %0s", failures ? "failed" : "simulation passed");
        $finish;
    end

endmodule
