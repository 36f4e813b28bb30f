// Unit testbench of dmm_regs
`timescale 1ns/1ps

module regs_tb;

    localparam OKAY = 2'b00;
    localparam SLVERR = 2'b10;

    reg clk = 1'b0;
    reg axi_clk = 1'b0;
    reg rst = 1'b1;
    reg axi_rst = 1'b1;
    reg scan_en = 1'b0;

    reg  [7:0]  awaddr = 8'd0;
    reg         awvalid = 1'b0;
    wire        awready;
    reg  [31:0] wdata = 32'd0;
    reg  [3:0]  wstrb = 4'd0;
    reg         wvalid = 1'b0;
    wire        wready;
    wire [1:0]  bresp;
    wire        bvalid;
    reg         bready = 1'b0;
    reg  [7:0]  araddr = 8'd0;
    reg         arvalid = 1'b0;
    wire        arready;
    wire [31:0] rdata;
    wire [1:0]  rresp;
    wire        rvalid;
    reg         rready = 1'b0;

    wire [2:0]  level_limit;
    reg         count_accepted = 1'b0;
    reg  [1:0]  count_parents = 2'd0;
    reg  [3:0]  count_records = 4'd0;
    reg  [3:0]  count_coarse = 4'd0;
    reg         count_conservative = 1'b0;
    reg         active = 1'b0;
    reg         overflow_event = 1'b0;
    reg         conservative_event = 1'b0;
    reg         busy = 1'b0;
    reg  [6:0]  rays_in_flight = 7'd0;

    dmm_regs dut (
        .clk(clk),
        .rst(rst),
        .axi_clk(axi_clk),
        .axi_rst(axi_rst),
        .scan_en(scan_en),
        .s_axi_awaddr(awaddr),
        .s_axi_awvalid(awvalid),
        .s_axi_awready(awready),
        .s_axi_wdata(wdata),
        .s_axi_wstrb(wstrb),
        .s_axi_wvalid(wvalid),
        .s_axi_wready(wready),
        .s_axi_bresp(bresp),
        .s_axi_bvalid(bvalid),
        .s_axi_bready(bready),
        .s_axi_araddr(araddr),
        .s_axi_arvalid(arvalid),
        .s_axi_arready(arready),
        .s_axi_rdata(rdata),
        .s_axi_rresp(rresp),
        .s_axi_rvalid(rvalid),
        .s_axi_rready(rready),
        .level_limit(level_limit),
        .count_accepted(count_accepted),
        .count_parents(count_parents),
        .count_records(count_records),
        .count_coarse(count_coarse),
        .count_conservative(count_conservative),
        .active(active),
        .overflow_event(overflow_event),
        .conservative_event(conservative_event),
        .busy(busy),
        .rays_in_flight(rays_in_flight),
        .core_in_reset(rst)
    );

    // clk 1.0 ns and axi_clk 2.0 ns, rising together
    always #0.5 clk = ~clk;
    always #1.0 axi_clk = ~axi_clk;

    int errors = 0;
    int traffic = 0;

    task automatic fail(input string message);
        errors = errors + 1;
        if (errors < 30) begin
            $display("ERROR at %0t: %s", $time, message);
        end
    endtask

    // counter model, updated like the RTL so that a read sees the value before the edge
    reg [3:0]  event_model [0:5];
    reg [31:0] count_model [0:5];
    reg        overflow_model = 1'b0;
    reg        conservative_model = 1'b0;
    reg [2:0]  limit_model = 3'd5;

    always @(posedge clk) begin
        for (int c = 0; c < 6; c = c + 1) begin
            if (rst) begin
                event_model[c] <= 4'd0;
                count_model[c] <= 32'd0;
            end else begin
                count_model[c] <= count_model[c] + event_model[c];
            end
        end
        if (rst) begin
            overflow_model <= 1'b0;
            conservative_model <= 1'b0;
        end else begin
            event_model[0] <= count_accepted;
            event_model[1] <= count_parents;
            event_model[2] <= count_records;
            event_model[3] <= count_coarse;
            event_model[4] <= count_conservative;
            event_model[5] <= active;
            overflow_model <= overflow_model | overflow_event;
            conservative_model <= conservative_model | conservative_event;
        end
    end

    // random core activity
    always @(negedge clk) begin
        if (traffic) begin
            count_accepted = $urandom_range(1, 0);
            count_parents = $urandom_range(2, 0);
            count_records = $urandom_range(8, 0);
            count_coarse = $urandom_range(8, 0);
            count_conservative = ($urandom_range(9, 0) == 0);
            active = ($urandom_range(3, 0) != 0);
            overflow_event = ($urandom_range(499, 0) == 0);
            conservative_event = ($urandom_range(499, 0) == 0);
            busy = $urandom_range(1, 0);
            rays_in_flight = $urandom_range(64, 0);
        end else begin
            count_accepted = 1'b0;
            count_parents = 2'd0;
            count_records = 4'd0;
            count_coarse = 4'd0;
            count_conservative = 1'b0;
            active = 1'b0;
            overflow_event = 1'b0;
            conservative_event = 1'b0;
        end
    end

    // protocol checks on the AXI side
    reg        b_hold = 1'b0;
    reg [1:0]  b_value;
    reg        r_hold = 1'b0;
    reg [33:0] r_value;
    reg        was_in_reset = 1'b1;

    always @(posedge axi_clk) begin
        if (axi_rst) begin
            if (awready !== 1'b0 || wready !== 1'b0 || bvalid !== 1'b0 || arready !== 1'b0 || rvalid !== 1'b0) begin
                fail("AXI ready or valid high in reset");
            end
            b_hold = 1'b0;
            r_hold = 1'b0;
        end else begin
            if (awready === 1'bx || wready === 1'bx || bvalid === 1'bx || arready === 1'bx || rvalid === 1'bx) begin
                fail("unknown AXI control output");
            end
            if (was_in_reset && (awready !== 1'b1 || wready !== 1'b1 || arready !== 1'b1)) begin
                fail("not ready in the first cycle after reset");
            end
            if (b_hold && (!bvalid || bresp !== b_value)) fail("write response changed before acceptance");
            if (r_hold && (!rvalid || {rresp, rdata} !== r_value)) fail("read response changed before acceptance");
            b_hold = bvalid && !bready;
            b_value = bresp;
            r_hold = rvalid && !rready;
            r_value = {rresp, rdata};
        end
        was_in_reset = axi_rst;
    end

    // one write: address and data after their own delays, then the response after its own
    task automatic axi_write(input [7:0] address, input [31:0] data, input [3:0] strobe,
                             input int address_delay, input int data_delay, input int response_delay,
                             output [1:0] response);
        int address_done;
        int data_done;
        int waited;
        address_done = 0;
        data_done = 0;
        waited = 0;
        @(negedge axi_clk);
        for (int n = 0; n < 200 && !(address_done && data_done); n = n + 1) begin
            awvalid = !address_done && n >= address_delay;
            awaddr = awvalid ? address : $urandom;
            wvalid = !data_done && n >= data_delay;
            wdata = wvalid ? data : $urandom;
            wstrb = wvalid ? strobe : $urandom;
            bready = 1'b0;
            @(posedge axi_clk);
            if (awvalid && awready) address_done = 1;
            if (wvalid && wready) data_done = 1;
            if (bvalid) fail("write response before both channels");
            @(negedge axi_clk);
        end
        awvalid = 1'b0;
        wvalid = 1'b0;
        for (int n = 0; n < 200; n = n + 1) begin
            bready = n >= response_delay;
            @(posedge axi_clk);
            if (bvalid && bready) begin
                response = bresp;
                @(negedge axi_clk);
                bready = 1'b0;
                return;
            end
            @(negedge axi_clk);
        end
        fail("no write response");
        response = 2'bxx;
    endtask

    // one read; the model values are taken at the edge that accepts the address
    task automatic axi_read(input [7:0] address, input int response_delay,
                            output [31:0] data, output [1:0] response, output [31:0] expected);
        int address_done;
        address_done = 0;
        @(negedge axi_clk);
        for (int n = 0; n < 200 && !address_done; n = n + 1) begin
            arvalid = 1'b1;
            araddr = address;
            rready = 1'b0;
            @(posedge axi_clk);
            if (arready) begin
                address_done = 1;
                expected = model_value(address);
            end
            @(negedge axi_clk);
        end
        arvalid = 1'b0;
        araddr = $urandom;
        for (int n = 0; n < 200; n = n + 1) begin
            rready = n >= response_delay;
            @(posedge axi_clk);
            if (rvalid && rready) begin
                data = rdata;
                response = rresp;
                @(negedge axi_clk);
                rready = 1'b0;
                return;
            end
            @(negedge axi_clk);
        end
        fail("no read response");
    endtask

    function automatic [31:0] model_value(input [7:0] address);
        case (address[7:2])
            6'd0: model_value = {29'd0, limit_model};
            6'd1: model_value = {17'd0, rays_in_flight, 4'd0, conservative_model, overflow_model, rst, busy};
            6'd2, 6'd3, 6'd4, 6'd5, 6'd6, 6'd7: model_value = count_model[address[7:2] - 2];
            default: model_value = 32'd0;
        endcase
    endfunction

    task automatic check_write(input [7:0] address, input [31:0] data, input [3:0] strobe, input [1:0] response_expected);
        reg [1:0] response;
        axi_write(address, data, strobe, $urandom_range(3, 0), $urandom_range(3, 0), $urandom_range(3, 0), response);
        if (response !== response_expected) fail($sformatf("write 0x%02h <- 0x%08h strobe %b: response %b", address, data, strobe, response));
        if (response == OKAY && address[7:2] == 6'd0 && strobe[0]) limit_model = data[2:0];
    endtask

    task automatic check_read(input [7:0] address);
        reg [31:0] data;
        reg [1:0] response;
        reg [31:0] expected;
        axi_read(address, $urandom_range(3, 0), data, response, expected);
        if (response !== (address >= 8'h20 ? SLVERR : OKAY)) fail($sformatf("read 0x%02h: response %b", address, response));
        if (data !== expected) fail($sformatf("read 0x%02h: 0x%08h, expected 0x%08h", address, data, expected));
    endtask

    task automatic read_all();
        for (int a = 0; a < 8'h20; a = a + 4) begin
            check_read(a);
        end
    endtask

    initial begin
        int seed;
        reg [1:0] response;
        reg [31:0] data;
        reg [31:0] expected;

        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));

        // both resets, then a read in the first cycle after
        repeat (4) @(posedge axi_clk);
        @(negedge axi_clk);
        rst = 1'b0;
        axi_rst = 1'b0;
        check_read(8'h00);
        if (level_limit !== 3'd5) fail("level limit after reset");
        read_all();
        $display("reset values: done");

        // level limit
        for (int v = 1; v <= 5; v = v + 1) begin
            check_write(8'h00, v, 4'b0001, OKAY);
            check_read(8'h00);
            if (level_limit !== v) fail("level_limit output");
        end
        check_write(8'h00, 32'd3, 4'b1111, OKAY);
        check_write(8'h00, 32'd0, 4'b0001, SLVERR);
        check_write(8'h00, 32'd6, 4'b0001, SLVERR);
        check_write(8'h00, 32'd7, 4'b1111, SLVERR);
        check_read(8'h00);
        check_write(8'h00, 32'd1, 4'b1110, OKAY);
        check_write(8'h00, 32'd0, 4'b0000, OKAY);
        check_read(8'h00);
        if (level_limit !== 3'd3) fail("level limit changed by a refused write");
        check_write(8'h03, 32'hffff_fff2, 4'b0001, OKAY);
        check_read(8'h02);
        if (level_limit !== 3'd2) fail("level limit through an unaligned address");
        $display("level limit: done");

        // every other address refuses writes
        for (int a = 4; a < 256; a = a + 4) begin
            check_write(a, 32'h0000_0004, 4'b1111, SLVERR);
        end
        check_read(8'h00);
        for (int a = 8'h20; a < 256; a = a + 4) begin
            check_read(a);
        end
        check_read(8'hff);
        $display("SLVERR cases: done");

        // channel orders and stalled responses
        axi_write(8'h00, 32'd4, 4'b0001, 0, 5, 0, response);
        if (response !== OKAY) fail("address first");
        limit_model = 3'd4;
        axi_write(8'h00, 32'd1, 4'b0001, 6, 0, 0, response);
        if (response !== OKAY) fail("data first");
        limit_model = 3'd1;
        axi_write(8'h00, 32'd5, 4'b0001, 0, 0, 9, response);
        if (response !== OKAY) fail("together, response held");
        limit_model = 3'd5;
        axi_read(8'h00, 9, data, response, expected);
        if (data !== 32'd5 || response !== OKAY) fail("read held");
        $display("channel order: done");

        // counters and status under core traffic, read while they count
        traffic = 1;
        repeat (2000) begin
            check_read(8'h04 + 4 * $urandom_range(6, 0));
        end
        read_all();
        traffic = 0;
        repeat (4) @(posedge clk);
        read_all();
        $display("counters: done");

        // wrap of a counter
        @(negedge clk);
        dut.counter[5].count = 32'hffff_fff0;
        count_model[5] = 32'hffff_fff0;
        traffic = 1;
        repeat (40) @(posedge clk);
        traffic = 0;
        repeat (4) @(posedge clk);
        check_read(8'h1c);
        if (count_model[5] > 32'h0000_0020) fail("counter model did not wrap");
        $display("wrap: done");

        // writes and reads overlapped on the two channels
        fork
            check_write(8'h00, 32'd2, 4'b0001, OKAY);
            check_read(8'h08);
        join
        check_read(8'h00);

        // core reset alone, in mid-traffic, while AXI keeps answering
        traffic = 1;
        repeat (50) @(posedge clk);
        @(negedge clk);
        rst = 1'b1;
        fork
            begin
                repeat (5) check_read(8'h04);
            end
            begin
                repeat (12) @(negedge clk);
                rst = 1'b0;
            end
        join
        traffic = 0;
        if (level_limit !== limit_model) fail("core reset changed the level limit");
        read_all();
        // an increment in the first cycle after the core reset is counted
        traffic = 0;
        @(negedge clk);
        rst = 1'b1;
        repeat (3) @(negedge clk);
        rst = 1'b0;
        count_accepted = 1'b1;
        force count_accepted = 1'b1;
        @(negedge clk);
        release count_accepted;
        count_accepted = 1'b0;
        repeat (4) @(posedge clk);
        axi_read(8'h08, 0, data, response, expected);
        if (data !== 32'd1) fail($sformatf("increment in the first cycle after core reset: %0d", data));
        $display("core reset: done");

        // AXI reset alone, with a write response pending and counters running
        traffic = 1;
        check_write(8'h00, 32'd3, 4'b0001, OKAY);
        @(negedge axi_clk);
        awvalid = 1'b1;
        awaddr = 8'h00;
        wvalid = 1'b1;
        wdata = 32'd1;
        wstrb = 4'b0001;
        repeat (3) @(negedge axi_clk);
        awvalid = 1'b0;
        wvalid = 1'b0;
        axi_rst = 1'b1;
        #0.1;
        if (awready !== 1'b0 || wready !== 1'b0 || bvalid !== 1'b0 || arready !== 1'b0 || rvalid !== 1'b0) fail("AXI outputs in the first reset cycle");
        arvalid = 1'b1;
        araddr = 8'h00;
        repeat (3) @(negedge axi_clk);
        arvalid = 1'b0;
        axi_rst = 1'b0;
        limit_model = 3'd5;
        // a read in the first cycle after the AXI reset
        check_read(8'h00);
        if (level_limit !== 3'd5) fail("level limit after AXI reset");
        traffic = 0;
        repeat (4) @(posedge clk);
        read_all();
        // the counters kept their counts through the AXI reset
        if (count_model[5] == 32'd0) fail("counter model empty");
        // a write in the first cycle after the AXI reset
        @(negedge axi_clk);
        axi_rst = 1'b1;
        repeat (2) @(negedge axi_clk);
        axi_rst = 1'b0;
        awvalid = 1'b1;
        awaddr = 8'h00;
        wvalid = 1'b1;
        wdata = 32'd2;
        wstrb = 4'b0001;
        @(posedge axi_clk);
        if (!awready || !wready) fail("write not taken in the first cycle after AXI reset");
        @(negedge axi_clk);
        awvalid = 1'b0;
        wvalid = 1'b0;
        bready = 1'b1;
        repeat (3) @(negedge axi_clk);
        bready = 1'b0;
        limit_model = 3'd2;
        check_read(8'h00);
        $display("AXI reset: done");

        // both resets together
        @(negedge axi_clk);
        rst = 1'b1;
        axi_rst = 1'b1;
        repeat (3) @(negedge axi_clk);
        rst = 1'b0;
        axi_rst = 1'b0;
        limit_model = 3'd5;
        read_all();

        // random accesses with random delays
        traffic = 1;
        for (int n = 0; n < 1500; n = n + 1) begin
            reg [31:0] value;
            reg [3:0] strobe;
            value = $urandom;
            strobe = $urandom;
            case ($urandom_range(3, 0))
                0: check_write($urandom_range(3, 0), value, strobe, (strobe[0] && (value[2:0] == 3'd0 || value[2:0] > 3'd5)) ? SLVERR : OKAY);
                1: check_write(4 * $urandom_range(63, 1) + $urandom_range(3, 0), value, strobe, SLVERR);
                default: check_read($urandom_range(255, 0));
            endcase
        end
        $display("random accesses: done");

        if (errors == 0) begin
            $display("PASS regs_tb");
        end else begin
            $display("FAIL regs_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
