// Smoke bench of dmm_top against the model's leaf maps, for the control path and the top level
`timescale 1ns / 1ps

module top_smoke_tb #(
    parameter LANES = 2
);

    localparam RAYS = 4096;

    reg clk = 1'b0;
    reg axi_clk = 1'b0;
    reg rst_n = 1'b0;
    reg axi_rst_n = 1'b0;

    always #0.5 clk = ~clk;
    always #1.0 axi_clk = ~axi_clk;

    reg          req_valid = 1'b0;
    wire         req_ready;
    reg  [383:0] req_data = 384'd0;
    wire         resp_valid;
    reg          resp_ready = 1'b0;
    wire [7:0]   resp_slot_valid;
    wire [255:0] resp_data;
    wire [7:0]   scan_out;
    reg          awvalid = 1'b0;
    reg          wvalid = 1'b0;
    reg  [31:0]  wdata = 32'd0;
    wire         awready;
    wire         wready;
    wire [1:0]   bresp;
    wire         bvalid;
    wire         arready;
    wire [31:0]  rdata;
    wire [1:0]   rresp;
    wire         rvalid;

    dmm_top #(
        .LANES(LANES)
    ) dut (
        .clk(clk),
        .axi_clk(axi_clk),
        .rst_n(rst_n),
        .axi_rst_n(axi_rst_n),
        .req_valid(req_valid),
        .req_ready(req_ready),
        .req_data(req_data),
        .resp_valid(resp_valid),
        .resp_ready(resp_ready),
        .resp_slot_valid(resp_slot_valid),
        .resp_data(resp_data),
        .s_axi_awaddr(8'd0),
        .s_axi_awvalid(awvalid),
        .s_axi_awready(awready),
        .s_axi_wdata(wdata),
        .s_axi_wstrb(4'hf),
        .s_axi_wvalid(wvalid),
        .s_axi_wready(wready),
        .s_axi_bresp(bresp),
        .s_axi_bvalid(bvalid),
        .s_axi_bready(1'b1),
        .s_axi_araddr(8'd0),
        .s_axi_arvalid(1'b0),
        .s_axi_arready(arready),
        .s_axi_rdata(rdata),
        .s_axi_rresp(rresp),
        .s_axi_rvalid(rvalid),
        .s_axi_rready(1'b1),
        .scan_en(1'b0),
        .scan_in(8'd0),
        .scan_out(scan_out)
    );

    // case files
    reg [383:0]  requests [0:RAYS-1];
    reg [2047:0] expected [0:RAYS-1];
    reg [2047:0] found [0:RAYS-1];
    reg          widened [0:RAYS-1];
    integer      ray_count;
    integer      limit;
    integer      stall;
    integer      seed;
    integer      reset_at;

    // rays in flight per tag, oldest first
    integer queue [0:63][0:7];
    integer queue_count [0:63];

    integer sent = 0;
    integer finished = 0;
    integer errors = 0;
    integer cycle = 0;
    integer first_accept = 0;
    integer last_done = 0;
    integer parents = 0;
    integer coarse_records = 0;
    integer fifteen_cases = 0;
    reg     limit_written = 1'b0;
    reg     flushed = 1'b0;
    reg     reset_done = 1'b0;
    integer reset_left = 0;
    reg     release_pending = 1'b0;
    integer release_edges = 0;

    function automatic integer leaf_index(input integer level, input integer u, input integer v, input integer orient);
        leaf_index = (((v << level) + u) * 2) + orient;
    endfunction

    // Every leaf at the limit that descends from (level, u, v, orient) is marked.
    task automatic mark_descendants(input integer ray, input integer level, input integer u, input integer v, input integer orient);
        integer x;
        integer y;
        integer o;
        integer k;
        integer pu;
        integer pv;
        integer po;
        integer side;
        begin
            side = 1 << limit;
            for (y = 0; y < side; y = y + 1) begin
                for (x = 0; x < side; x = x + 1) begin
                    for (o = 0; o < 2; o = o + 1) begin
                        pu = x;
                        pv = y;
                        po = o;
                        for (k = limit; k > level; k = k - 1) begin
                            if (po == 0) begin
                                po = ((pu & 1) & (pv & 1)) ? 1 : 0;
                            end else begin
                                po = (((pu & 1) == 0) && ((pv & 1) == 0)) ? 0 : 1;
                            end
                            pu = pu >> 1;
                            pv = pv >> 1;
                        end
                        if (pu == u && pv == v && po == orient) begin
                            found[ray][leaf_index(limit, x, y, o)] = 1'b1;
                        end
                    end
                end
            end
        end
    endtask

    task automatic clear_bookkeeping;
        integer i;
        integer t;
        begin
            for (i = 0; i < RAYS; i = i + 1) begin
                found[i] = 2048'd0;
                widened[i] = 1'b0;
            end
            for (t = 0; t < 64; t = t + 1) begin
                queue_count[t] = 0;
            end
            sent = 0;
            finished = 0;
            parents = 0;
            coarse_records = 0;
        end
    endtask

    initial begin
        string case_name;
        string path;
        integer i;

        if (!$value$plusargs("case=%s", case_name)) begin
            $display("ERROR no +case");
            $finish;
        end
        if (!$value$plusargs("limit=%d", limit)) begin
            limit = 5;
        end
        if (!$value$plusargs("stall=%d", stall)) begin
            stall = 0;
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("reset_at=%d", reset_at)) begin
            reset_at = 0;
        end

        for (i = 0; i < RAYS; i = i + 1) begin
            requests[i] = {384{1'b1}};
        end
        clear_bookkeeping();
        if (!$value$plusargs("requests=%s", path)) begin
            $display("ERROR no +requests");
            $finish;
        end
        $readmemh(path, requests);
        if (!$value$plusargs("expected=%s", path)) begin
            $display("ERROR no +expected");
            $finish;
        end
        $readmemh(path, expected);
        ray_count = 0;
        while (ray_count < RAYS && requests[ray_count][383] == 1'b0) begin
            ray_count = ray_count + 1;
        end
        $display("case %s: %0d rays, limit %0d, stall mode %0d, LANES %0d", case_name, ray_count, limit, stall, LANES);
    end

    // resets, then the level limit over AXI
    initial begin
        repeat (8) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        axi_rst_n = 1'b1;
        release_pending = 1'b1;
        release_edges = 0;
        @(negedge axi_clk);
        awvalid = 1'b1;
        wvalid = 1'b1;
        wdata = limit;
    end

    always @(posedge axi_clk) begin
        if (awvalid && awready) begin
            awvalid <= 1'b0;
        end
        if (wvalid && wready) begin
            wvalid <= 1'b0;
        end
        if (bvalid) begin
            if (bresp != 2'd0) begin
                $display("ERROR LEVEL_LIMIT write refused");
                errors = errors + 1;
            end
            limit_written <= 1'b1;
        end
    end

    // A core reset in mid-traffic flushes every ray, so the case starts over once it ends. The ports
    // close on the edge after rst_n is sampled low, and with rst_n sampled high at edge e they open
    // at edge e + 3, the fourth edge after the one that raised rst_n.
    always @(posedge clk) begin
        if (release_pending) begin
            release_edges = release_edges + 1;
            if (req_ready) begin
                if (release_edges != 4) begin
                    $display("ERROR request port opened %0d edges after rst_n rose", release_edges);
                    errors = errors + 1;
                end
                release_pending = 1'b0;
            end else if (resp_valid) begin
                $display("ERROR response port open while the core is in reset");
                errors = errors + 1;
            end
        end
        if (reset_at != 0 && cycle == reset_at) begin
            rst_n <= 1'b0;
            reset_left = 6;
            $display("core reset at cycle %0d with %0d of %0d rays finished", cycle, finished, sent);
        end else if (reset_left > 0) begin
            if (reset_left < 6 && (req_ready || resp_valid)) begin
                $display("ERROR port open at cycle %0d after rst_n was sampled low", cycle);
                errors = errors + 1;
            end
            if (reset_left == 6) begin
                flushed <= 1'b1;
            end
            reset_left = reset_left - 1;
            if (reset_left == 0) begin
                rst_n <= 1'b1;
                release_pending = 1'b1;
                release_edges = 0;
                reset_done <= 1'b1;
                clear_bookkeeping();
            end
        end
    end

    // control outputs are never unknown once the reset has passed the tree
    always @(posedge clk) begin
        if (cycle > 12 && ^{req_ready, resp_valid, resp_slot_valid, awready, wready, bvalid, arready, rvalid} === 1'bx) begin
            $display("ERROR cycle %0d: unknown control output", cycle);
            errors = errors + 1;
        end
    end

    // requests in file order
    always @(posedge clk) begin
        if (req_valid && req_ready) begin
            integer tag;
            tag = req_data[357:352];
            queue[tag][queue_count[tag]] = sent;
            queue_count[tag] = queue_count[tag] + 1;
            if (sent == 0) begin
                first_accept = cycle;
            end
            sent = sent + 1;
            flushed <= 1'b0;
        end
        if (!rst_n) begin
            req_valid <= 1'b0;
        end else if (limit_written && (sent < ray_count) && (!req_valid || req_ready)) begin
            req_valid <= 1'b1;
            req_data <= requests[sent];
        end else if (req_valid && req_ready) begin
            req_valid <= 1'b0;
        end
    end

    // response back-pressure
    always @(posedge clk) begin
        case (stall)
            0: resp_ready <= 1'b1;
            1: resp_ready <= ($urandom(seed) % 2) == 0;
            default: resp_ready <= ((cycle / 400) % 3) != 1;
        endcase
        seed = seed + 1;
    end

    // responses
    always @(posedge clk) begin
        integer s;
        integer tag;
        integer ray;
        integer level;
        integer kind;
        integer u;
        integer v;
        integer orient;
        integer k;
        reg [31:0] record;

        cycle = cycle + 1;
        if (rst_n) begin
            parents = parents + dut.count_parents;
        end
`ifdef DMM_ASSERTIONS
        if (dut.compact.fifteen_c9) begin
            fifteen_cases = fifteen_cases + 1;
        end
`endif
        if (resp_valid && resp_ready) begin
            for (s = 0; s < 8; s = s + 1) begin
                if (resp_slot_valid[s]) begin
                    record = resp_data[32 * s +: 32];
                    tag = record[31:26];
                    level = record[25:23];
                    orient = record[22];
                    u = record[21:17];
                    v = record[16:12];
                    kind = record[11:10];
                    if (flushed) begin
                        $display("ERROR cycle %0d: record %h of a flushed ray", cycle, record);
                        errors = errors + 1;
                    end else if (queue_count[tag] == 0) begin
                        $display("ERROR cycle %0d: record %h for tag %0d with no ray in flight", cycle, record, tag);
                        errors = errors + 1;
                    end else begin
                        ray = queue[tag][0];
                        if (kind == 2) begin
                            // A coarse record for a parent that did not fit stands for all its leaves,
                            // so such a ray is held to coverage of the model's map.
                            if (widened[ray] ? ((expected[ray] & ~found[ray]) != 2048'd0) : (found[ray] !== expected[ray])) begin
                                $display("ERROR ray %0d (tag %0d): leaf map differs from the model", ray, tag);
                                errors = errors + 1;
                            end
                            for (k = 0; k < 7; k = k + 1) begin
                                queue[tag][k] = queue[tag][k + 1];
                            end
                            queue_count[tag] = queue_count[tag] - 1;
                            finished = finished + 1;
                            last_done = cycle;
                        end else if (kind == 1) begin
                            coarse_records = coarse_records + 1;
                            widened[ray] = 1'b1;
                            mark_descendants(ray, level, u, v, orient);
                        end else if (level != limit) begin
                            $display("ERROR cycle %0d: candidate %h below the limit", cycle, record);
                            errors = errors + 1;
                        end else if (found[ray][leaf_index(limit, u, v, orient)]) begin
                            $display("ERROR cycle %0d: leaf %h sent twice", cycle, record);
                            errors = errors + 1;
                        end else begin
                            found[ray][leaf_index(limit, u, v, orient)] = 1'b1;
                        end
                    end
                end
            end
        end
    end

    initial begin
        integer limit_cycles;
        if (!$value$plusargs("cycles=%d", limit_cycles)) begin
            limit_cycles = 400000;
        end
        wait (ray_count > 0);
        while ((finished < ray_count || (reset_at != 0 && !reset_done)) && cycle < limit_cycles) begin
            @(posedge clk);
        end
        repeat (20) @(posedge clk);
        if (finished < ray_count) begin
            $display("ERROR timeout: %0d of %0d rays finished, %0d sent", finished, ray_count, sent);
            errors = errors + 1;
        end
        $display("rays %0d, coarse records %0d, parents %0d in %0d cycles, %0.3f parents per cycle",
                 finished, coarse_records, parents, last_done - first_accept,
                 parents * 1.0 / (last_done - first_accept + 1));
        $display("passes ending with fifteen records staged: %0d", fifteen_cases);
        if (errors == 0) begin
            $display("PASS top_smoke");
        end else begin
            $display("FAIL top_smoke: %0d errors", errors);
        end
        $finish;
    end

endmodule
