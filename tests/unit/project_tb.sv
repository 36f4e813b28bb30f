// Projection testbench: ingest and projection against the rows of the reference model
`timescale 1ns/1ps

module project_tb;

    localparam MAXIMUM = 16384;

    reg clk = 1'b0;
    reg rst = 1'b1;
    reg scan_en = 1'b0;

    reg          req_valid = 1'b0;
    reg  [383:0] req_data = 384'd0;
    reg  [2:0]   level_limit = 3'd5;
    reg  [63:0]  tag_busy = 64'd0;
    reg          row_ready = 1'b0;

    wire         req_ready;
    wire         admit_valid;
    wire [5:0]   admit_tag;
    wire         start_ready;
    wire         offset_load;
    wire [33:0]  head_inverse;
    wire [33:0]  head_direction_u;
    wire [33:0]  head_direction_v;
    wire [47:0]  ray_origin_u;
    wire [47:0]  ray_origin_v;
    wire [23:0]  ray_line_u;
    wire [23:0]  ray_line_v;
    wire [33:0]  ray_slope;
    wire [33:0]  ray_height;
    wire         ray_conservative;
    wire [31:0]  ray_triangle;
    wire [5:0]   ray_tag;
    wire [2:0]   ray_level;
    wire [47:0]  offset_high;
    wire [47:0]  offset_low;
    wire         offset_out_of_range;
    wire         row_valid;
    wire [5:0]   row_tag;
    wire [255:0] row_data;
    wire         row_conservative_event;

    dmm_ingest ingest (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .req_valid(req_valid),
        .req_ready(req_ready),
        .req_data(req_data),
        .level_limit(level_limit),
        .tag_busy(tag_busy),
        .admit_valid(admit_valid),
        .admit_tag(admit_tag),
        .start_ready(start_ready),
        .offset_load(offset_load),
        .head_inverse(head_inverse),
        .head_direction_u(head_direction_u),
        .head_direction_v(head_direction_v),
        .ray_origin_u(ray_origin_u),
        .ray_origin_v(ray_origin_v),
        .ray_line_u(ray_line_u),
        .ray_line_v(ray_line_v),
        .ray_slope(ray_slope),
        .ray_height(ray_height),
        .ray_conservative(ray_conservative),
        .ray_triangle(ray_triangle),
        .ray_tag(ray_tag),
        .ray_level(ray_level),
        .offset_high(offset_high),
        .offset_low(offset_low),
        .offset_out_of_range(offset_out_of_range)
    );

    dmm_project project (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .start_ready(start_ready),
        .start(admit_valid),
        .offset_load(offset_load),
        .head_inverse(head_inverse),
        .head_direction_u(head_direction_u),
        .head_direction_v(head_direction_v),
        .ray_origin_u(ray_origin_u),
        .ray_origin_v(ray_origin_v),
        .ray_line_u(ray_line_u),
        .ray_line_v(ray_line_v),
        .ray_slope(ray_slope),
        .ray_height(ray_height),
        .ray_conservative(ray_conservative),
        .ray_triangle(ray_triangle),
        .ray_tag(ray_tag),
        .ray_level(ray_level),
        .offset_high(offset_high),
        .offset_low(offset_low),
        .offset_out_of_range(offset_out_of_range),
        .row_valid(row_valid),
        .row_ready(row_ready),
        .row_tag(row_tag),
        .row_data(row_data),
        .row_conservative_event(row_conservative_event)
    );

    always #0.5 clk = ~clk;

    // vectors
    reg [383:0] requests [0:MAXIMUM-1];
    reg [2:0]   limits [0:MAXIMUM-1];
    reg [255:0] rows [0:MAXIMUM-1];
    reg [5:0]   tags [0:MAXIMUM-1];
    integer     count;

    initial begin : load
        integer     file;
        integer     status;
        reg [3:0]   limit;
        reg [383:0] request;
        reg [7:0]   tag;
        reg [255:0] row;
        string      directory;
        if (!$value$plusargs("vectors=%s", directory)) begin
            $display("PROJECT TEST FAIL: no +vectors directory");
            $finish;
        end
        count = 0;
        file = $fopen({directory, "/requests.hex"}, "r");
        if (file == 0) begin
            $display("PROJECT TEST FAIL: cannot open %s/requests.hex", directory);
            $finish;
        end
        while ($fscanf(file, "%h %h\n", limit, request) == 2) begin
            requests[count] = request;
            limits[count] = limit[2:0];
            count = count + 1;
        end
        $fclose(file);
        file = $fopen({directory, "/rows.hex"}, "r");
        status = 0;
        while ($fscanf(file, "%h %h\n", tag, row) == 2) begin
            rows[status] = row;
            tags[status] = tag[5:0];
            status = status + 1;
        end
        $fclose(file);
        if (status != count || count == 0) begin
            $display("PROJECT TEST FAIL: %0d requests and %0d rows", count, status);
            $finish;
        end
    end

    // scoreboard
    integer sent = 0;
    integer accepted = 0;
    integer admitted = 0;
    integer compared = 0;
    integer errors = 0;
    integer cycle = 0;
    integer first_admit = 0;
    integer last_admit = -100;
    integer fast_admits = 0;
    integer fast_cycles = 0;
    integer latency = -1;
    integer conservative_events = 0;
    integer expected_conservative = 0;
    integer mode = 0;
    integer busy_delay [0:63];
    integer admit_cycle [0:MAXIMUM-1];
    integer resets = 0;
    integer flushed = 0;
    integer accepted_base = 0;
    integer holds = 0;

    task automatic fail(input string message);
        errors = errors + 1;
        if (errors <= 20)
            $display("error at cycle %0d: %s", cycle, message);
    endtask

    // Modes: 0 free flow, 1 random request gaps and row back-pressure,
    // 2 long back-pressure bursts, 3 tag stalls.
    function integer pick_mode(input integer index);
        pick_mode = (index / 500) % 4;
    endfunction

    integer i;

    initial begin
        for (i = 0; i < 64; i = i + 1)
            busy_delay[i] = -1;
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // requests and the level limit at the handshake
    always @(posedge clk) begin
        if (!rst && req_valid && req_ready) begin
            accepted = accepted + 1;
            sent = sent + 1;
            req_valid <= 1'b0;
        end
    end

    always @(negedge clk) begin
        if (!rst) begin
            mode = pick_mode(sent);
            if (!req_valid) begin
                if (sent < count && (mode == 0 || mode == 3 || ($urandom % 4) != 0)) begin
                    req_valid <= 1'b1;
                    req_data <= requests[sent];
                    level_limit <= limits[sent];
                end else begin
                    req_valid <= 1'b0;
                    level_limit <= $urandom % 8;
                end
            end
            case (mode)
                0: row_ready <= 1'b1;
                1: row_ready <= ($urandom % 3) != 0;
                2: row_ready <= ((cycle / 97) % 3) == 0;
                default: row_ready <= ($urandom % 8) != 0;
            endcase
        end
    end

    // tags: busy from admission to some cycles after the row leaves
    always @(posedge clk) begin
        if (!rst) begin
            if (admit_valid) begin
                if (tag_busy[admit_tag])
                    fail($sformatf("admitted busy tag %0d", admit_tag));
                if (admit_tag !== tags[accepted_base + admitted])
                    fail($sformatf("admitted tag %0d, expected %0d", admit_tag, tags[accepted_base + admitted]));
                if (cycle - last_admit < 7)
                    fail($sformatf("admissions %0d cycles apart", cycle - last_admit));
                if (mode == 0 && cycle - last_admit == 7)
                    fast_admits = fast_admits + 1;
                admit_cycle[accepted_base + admitted] = cycle;
                last_admit = cycle;
                admitted = admitted + 1;
                tag_busy[admit_tag] <= 1'b1;
            end
            for (i = 0; i < 64; i = i + 1) begin
                if (busy_delay[i] == 0) begin
                    tag_busy[i] <= 1'b0;
                    busy_delay[i] = -1;
                end else if (busy_delay[i] > 0) begin
                    busy_delay[i] = busy_delay[i] - 1;
                end
            end
            if (row_valid && row_ready)
                busy_delay[row_tag] = (pick_mode(sent) == 3) ? 5 + $urandom % 60 : 0;
        end
    end

    // rows in order
    always @(posedge clk) begin
        if (!rst && row_valid && row_ready) begin
            if (compared >= accepted) begin
                fail("row without a request");
            end else begin
                if (latency < 0)
                    latency = cycle - admit_cycle[accepted_base + compared];
                if (row_tag !== tags[accepted_base + compared] || row_data !== rows[accepted_base + compared]) begin
                    fail($sformatf("ray %0d tag %0d row %h, expected tag %0d row %h", accepted_base + compared,
                                   row_tag, row_data, tags[accepted_base + compared], rows[accepted_base + compared]));
                end
                if (rows[accepted_base + compared][159])
                    expected_conservative = expected_conservative + 1;
                compared = compared + 1;
            end
        end
        if (!rst && row_conservative_event)
            conservative_events = conservative_events + 1;
    end

    // control outputs are known outside reset, and holds are counted
    always @(posedge clk) begin
        if (!rst) begin
            if ((^{req_ready, admit_valid, start_ready, offset_load, row_valid, row_conservative_event}) === 1'bx)
                fail("unknown control output");
            if (!project.advance)
                holds = holds + 1;
        end
    end

    // reset in the middle of traffic, once
    initial begin
        repeat (5) @(posedge clk);
        rst <= 1'b0;
        wait (sent >= count / 2);
        repeat ($urandom % 13) @(posedge clk);
        rst <= 1'b1;
        @(posedge clk);
        if (req_ready !== 1'b0)
            fail("req_ready high in reset");
        flushed = accepted - compared;
        accepted_base = accepted_base + compared;
        sent = accepted_base;
        accepted = 0;
        admitted = 0;
        compared = 0;
        last_admit = -100;
        req_valid <= 1'b0;
        tag_busy <= 64'd0;
        for (i = 0; i < 64; i = i + 1)
            busy_delay[i] = -1;
        repeat (2) @(posedge clk);
        if (row_valid !== 1'b0)
            fail("row_valid high in reset");
        resets = resets + 1;
        rst <= 1'b0;
    end

    // end of run
    initial begin : finish
        wait (count > 0);
        wait (accepted_base + compared == count);
        repeat (40) @(posedge clk);
        if (row_valid)
            fail("row after the last request");
        if (conservative_events != expected_conservative)
            fail($sformatf("%0d conservative events for %0d conservative rows", conservative_events, expected_conservative));
        $display("rays compared %0d of %0d, flushed by reset %0d, admission to row_valid %0d cycles, back-to-back admissions %0d, hold cycles %0d",
                 accepted_base + compared, count, flushed, latency, fast_admits, holds);
        if (holds == 0)
            fail("the pipeline never held");
        if (errors == 0)
            $display("PROJECT TEST PASS");
        else
            $display("PROJECT TEST FAIL: %0d errors", errors);
        $finish;
    end

    initial begin
        #5000000;
        $display("PROJECT TEST FAIL: timeout, %0d of %0d rows", accepted_base + compared, count);
        $finish;
    end

endmodule
