// Four-state run of dmm_top: no control output may be unknown once both resets have been released
`timescale 1ns/1ps
module four_state_tb;

    localparam REQUESTS = 6;
    localparam CYCLES = 400;
    localparam OUTPUTS = 11;

    reg clk = 0;
    reg axi_clk = 0;
    reg rst_n = 0;
    reg axi_rst_n = 0;

    reg          req_valid = 0;
    reg  [383:0] req_data = 0;
    wire         req_ready;
    wire         resp_valid;
    reg          resp_ready = 0;
    wire [7:0]   resp_slot_valid;
    wire [255:0] resp_data;

    reg  [7:0]  s_axi_awaddr = 0;
    reg         s_axi_awvalid = 0;
    wire        s_axi_awready;
    reg  [31:0] s_axi_wdata = 0;
    reg  [3:0]  s_axi_wstrb = 0;
    reg         s_axi_wvalid = 0;
    wire        s_axi_wready;
    wire [1:0]  s_axi_bresp;
    wire        s_axi_bvalid;
    reg         s_axi_bready = 0;
    reg  [7:0]  s_axi_araddr = 0;
    reg         s_axi_arvalid = 0;
    wire        s_axi_arready;
    wire [31:0] s_axi_rdata;
    wire [1:0]  s_axi_rresp;
    wire        s_axi_rvalid;
    reg         s_axi_rready = 0;

    reg        scan_en = 0;
    reg  [7:0] scan_in = 0;
    wire [7:0] scan_out;

    dmm_top dut (.*);

    // clocks, edge-aligned
    always #0.5 clk = ~clk;
    always @(posedge clk) axi_clk <= ~axi_clk;

    // control outputs
    function automatic logic unknown(input integer index);
        case (index)
            0: unknown = $isunknown(req_ready);
            1: unknown = $isunknown(resp_valid);
            2: unknown = $isunknown(resp_slot_valid);
            3: unknown = $isunknown(s_axi_awready);
            4: unknown = $isunknown(s_axi_wready);
            5: unknown = $isunknown(s_axi_bvalid);
            6: unknown = $isunknown(s_axi_bresp);
            7: unknown = $isunknown(s_axi_arready);
            8: unknown = $isunknown(s_axi_rvalid);
            9: unknown = $isunknown(s_axi_rresp);
            10: unknown = $isunknown(scan_out);
            default: unknown = 1;
        endcase
    endfunction
    function automatic string label(input integer index);
        case (index)
            0: label = "req_ready";
            1: label = "resp_valid";
            2: label = "resp_slot_valid";
            3: label = "s_axi_awready";
            4: label = "s_axi_wready";
            5: label = "s_axi_bvalid";
            6: label = "s_axi_bresp";
            7: label = "s_axi_arready";
            8: label = "s_axi_rvalid";
            9: label = "s_axi_rresp";
            default: label = "scan_out";
        endcase
    endfunction

    integer unknown_cycles [OUTPUTS];
    integer first_unknown [OUTPUTS];
    integer cycle = 0;
    reg checking = 0;
    integer i;

    initial begin
        for (i = 0; i < OUTPUTS; i = i + 1) begin
            unknown_cycles[i] = 0;
            first_unknown[i] = -1;
        end
    end

    // Every check is made at the falling edge, half a cycle clear of the design's registers.
    always @(negedge clk) begin
        if (checking) begin
            for (i = 0; i < OUTPUTS; i = i + 1) begin
                if (unknown(i)) begin
                    if (first_unknown[i] < 0) first_unknown[i] = cycle;
                    unknown_cycles[i] = unknown_cycles[i] + 1;
                end
            end
            cycle = cycle + 1;
        end
    end

    // requests from the workload, resp_ready high two cycles in three
    reg [383:0] workload [0:REQUESTS-1];
    integer accepted = 0;
    integer beats = 0;
    integer records = 0;
    always @(negedge clk) resp_ready <= checking && (cycle % 3 != 0);
    always @(posedge clk) begin
        if (req_valid && req_ready === 1'b1) accepted <= accepted + 1;
        if (resp_valid === 1'b1 && resp_ready) begin
            beats <= beats + 1;
            records <= records + $countones(resp_slot_valid);
        end
    end

    integer axi_writes = 0;
    integer axi_reads = 0;
    task automatic axi_write(input [7:0] address, input [31:0] data);
        @(negedge axi_clk);
        s_axi_awaddr <= address;
        s_axi_awvalid <= 1;
        s_axi_wdata <= data;
        s_axi_wstrb <= 4'hf;
        s_axi_wvalid <= 1;
        s_axi_bready <= 1;
        fork
            begin
                do @(posedge axi_clk); while (s_axi_awready !== 1'b1);
                @(negedge axi_clk) s_axi_awvalid <= 0;
            end
            begin
                do @(posedge axi_clk); while (s_axi_wready !== 1'b1);
                @(negedge axi_clk) s_axi_wvalid <= 0;
            end
        join
        while (s_axi_bvalid !== 1'b1) @(posedge axi_clk);
        @(negedge axi_clk) s_axi_bready <= 0;
        axi_writes = axi_writes + 1;
    endtask

    task automatic axi_read(input [7:0] address);
        @(negedge axi_clk);
        s_axi_araddr <= address;
        s_axi_arvalid <= 1;
        s_axi_rready <= 1;
        do @(posedge axi_clk); while (s_axi_arready !== 1'b1);
        @(negedge axi_clk) s_axi_arvalid <= 0;
        while (s_axi_rvalid !== 1'b1) @(posedge axi_clk);
        @(negedge axi_clk) s_axi_rready <= 0;
        axi_reads = axi_reads + 1;
    endtask

    integer failures = 0;
    integer request;
    integer file;
    string line;
    initial begin
        // the first requests of the workload, past its header line
        file = $fopen("tests/cases/workload.req.hex", "r");
        request = 0;
        while (request < REQUESTS && file != 0 && !$feof(file)) begin
            if ($fgets(line, file) && line.substr(0, 1) != "//" && $sscanf(line, "%h", workload[request]) == 1) begin
                request = request + 1;
            end
        end
        if (request != REQUESTS) begin
            $display("FAIL workload         read %0d of %0d requests", request, REQUESTS);
            $finish;
        end

        // both resets together, released at a falling edge
        repeat (8) @(negedge clk);
        rst_n = 1;
        axi_rst_n = 1;
        checking = 1;

        fork
            begin
                for (request = 0; request < REQUESTS; request = request + 1) begin
                    @(negedge clk);
                    req_data <= workload[request];
                    req_valid <= 1;
                    do @(posedge clk); while (req_ready !== 1'b1);
                    @(negedge clk) req_valid <= 0;
                end
            end
            begin
                axi_write(8'h00, 32'd3);
                axi_read(8'h04);
                axi_read(8'h08);
            end
        join_none

        repeat (CYCLES) @(negedge clk);
        checking = 0;

        for (i = 0; i < OUTPUTS; i = i + 1) begin
            if (unknown_cycles[i] == 0) begin
                $display("PASS %-16s known in all %0d cycles", label(i), cycle);
            end else begin
                $display("FAIL %-16s unknown in %0d of %0d cycles, first in cycle %0d", label(i), unknown_cycles[i], cycle,
                         first_unknown[i]);
                failures = failures + 1;
            end
        end

        // The run must have carried traffic, or the outputs were never exercised.
        if (accepted == REQUESTS && beats > 0 && axi_writes == 1 && axi_reads == 2) begin
            $display("PASS traffic           %0d requests accepted, %0d response beats with %0d records, %0d AXI writes, %0d reads",
                     accepted, beats, records, axi_writes, axi_reads);
        end else begin
            $display("FAIL traffic           %0d of %0d requests accepted, %0d response beats, %0d of 1 AXI writes, %0d of 2 reads",
                     accepted, REQUESTS, beats, axi_writes, axi_reads);
            failures = failures + 1;
        end
        $display("four_state: %0s", failures ? "failed" : "all passed");
        $finish;
    end

endmodule
