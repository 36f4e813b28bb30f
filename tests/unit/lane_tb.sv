// Lane testbench: replays the cycles written by lane_vectors.py and compares every result in order
`timescale 1ns/1ps

module lane_tb;

    parameter ROOT_BYPASS = 1;

    reg clk = 1'b0;
    reg rst = 1'b1;
    reg scan_en = 1'b0;

    reg         in_valid = 1'b0;
    reg [31:0]  in_record = 32'd0;
    reg         in_set = 1'b0;
    reg         in_root = 1'b0;
    reg [255:0] in_root_row = 256'd0;
    reg         write_valid = 1'b0;
    reg [5:0]   write_tag = 6'd0;
    reg [255:0] write_row = 256'd0;

    wire         table_read;
    wire [5:0]   table_addr;
    wire [255:0] table_data;
    wire [5:0]   cached_tag;
    wire         cached_valid;
    wire         out_valid;
    wire         out_set;
    wire [31:0]  out_parent;
    wire         out_root;
    wire         out_coarse;
    wire [3:0]   out_survive;
    wire [127:0] out_children;
    wire         out_at_limit;

    dmm_lane #(.ROOT_BYPASS(ROOT_BYPASS)) lane (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .in_valid(in_valid),
        .in_record(in_record),
        .in_set(in_set),
        .in_root(in_root),
        .in_root_row(in_root_row),
        .table_read(table_read),
        .table_addr(table_addr),
        .table_data(table_data),
        .write_valid(write_valid),
        .write_tag(write_tag),
        .cached_tag(cached_tag),
        .cached_valid(cached_valid),
        .out_valid(out_valid),
        .out_set(out_set),
        .out_parent(out_parent),
        .out_root(out_root),
        .out_coarse(out_coarse),
        .out_survive(out_survive),
        .out_children(out_children),
        .out_at_limit(out_at_limit)
    );

    dmm_ray_table ray_table (
        .clk(clk),
        .rst(rst),
        .read(table_read),
        .read_addr(table_addr),
        .read_data(table_data),
        .write(write_valid),
        .write_addr(write_tag),
        .write_data(write_row)
    );

    always #0.5 clk = ~clk;

    // stimulus line fields
    reg [31:0]  s_valid, s_set, s_root, s_write, s_checked, s_read, s_cached_valid;
    reg [31:0]  s_record, s_write_tag, s_cached_tag;
    reg [255:0] s_root_row, s_write_row;

    // expected line fields
    reg [31:0]  e_set, e_parent, e_root, e_coarse, e_survive, e_at_limit;
    reg [127:0] e_children;

    integer stimulus;
    integer expected;
    integer counts;
    integer total_cycles;
    integer total_results;
    integer results = 0;
    integer errors = 0;
    integer cycle;
    integer code;
    integer reads = 0;
    string  directory;

    task automatic fail(input string message);
        begin
            errors = errors + 1;
            if (errors <= 20) begin
                $display("ERROR cycle %0d: %s", cycle, message);
            end
        end
    endtask

    task automatic check_result;
        begin
            code = $fscanf(expected, "%h %h %h %h %h %h %h\n", e_set, e_parent, e_root, e_coarse, e_survive,
                           e_children, e_at_limit);
            if (code != 7) begin
                fail("result without an expected line");
            end else begin
                if (out_parent !== e_parent[31:0] || out_set !== e_set[0] || out_root !== e_root[0]
                    || out_coarse !== e_coarse[0] || out_survive !== e_survive[3:0]
                    || out_children !== e_children || out_at_limit !== e_at_limit[0]) begin
                    fail($sformatf("result %0d: got parent %08x set %0d root %0d coarse %0d survive %x limit %0d children %032x, expected parent %08x set %0d root %0d coarse %0d survive %x limit %0d children %032x",
                                   results, out_parent, out_set, out_root, out_coarse, out_survive, out_at_limit,
                                   out_children, e_parent[31:0], e_set[0], e_root[0], e_coarse[0], e_survive[3:0],
                                   e_at_limit[0], e_children));
                end
            end
            results = results + 1;
        end
    endtask

    initial begin
        if (!$value$plusargs("vectors=%s", directory)) begin
            directory = ".";
        end
        stimulus = $fopen({directory, "/stimulus.hex"}, "r");
        expected = $fopen({directory, "/expected.hex"}, "r");
        counts = $fopen({directory, "/counts.txt"}, "r");
        if (stimulus == 0 || expected == 0 || counts == 0) begin
            $display("LANE TEST FAIL: vectors not found in %s", directory);
            $finish;
        end
        code = $fscanf(counts, "%d %d", total_cycles, total_results);

        // reset, then the control outputs must be known
        repeat (4) @(negedge clk);
        rst = 1'b0;
        if (^{table_read, cached_valid, cached_tag, out_valid, out_set, out_root, out_coarse, out_survive,
              out_at_limit} === 1'bx) begin
            cycle = -1;
            fail("control output unknown after reset");
        end

        for (cycle = 0; cycle < total_cycles; cycle = cycle + 1) begin
            code = $fscanf(stimulus, "%h %h %h %h %h %h %h %h %h %h %h %h\n", s_valid, s_record, s_set, s_root,
                           s_root_row, s_write, s_write_tag, s_write_row, s_checked, s_read, s_cached_valid,
                           s_cached_tag);
            if (code != 12) begin
                fail("short stimulus file");
                cycle = total_cycles;
            end

            in_valid = s_valid[0];
            in_record = s_record;
            in_set = s_set[0];
            in_root = s_root[0];
            in_root_row = s_root_row;
            write_valid = s_write[0];
            write_tag = s_write_tag[5:0];
            write_row = s_write_row;

            if (s_checked[0]) begin
                if (table_read !== s_read[0]) begin
                    fail($sformatf("table_read %b, expected %b", table_read, s_read[0]));
                end
                if (cached_valid !== s_cached_valid[0] || (cached_valid && cached_tag !== s_cached_tag[5:0])) begin
                    fail($sformatf("cached %b/%0d, expected %b/%0d", cached_valid, cached_tag, s_cached_valid[0],
                                   s_cached_tag[5:0]));
                end
            end
            if (table_read && write_valid) begin
                fail("table read and write in one cycle");
            end
            reads = reads + table_read;
            if (out_valid === 1'b1) begin
                check_result();
            end else if (out_valid !== 1'b0) begin
                fail("out_valid unknown");
            end
            @(negedge clk);
        end

        if (results != total_results) begin
            cycle = total_cycles;
            fail($sformatf("%0d results, expected %0d", results, total_results));
        end
        if (errors == 0) begin
            $display("LANE TEST PASS: ROOT_BYPASS=%0d, %0d cycles, %0d parents, %0d table reads", ROOT_BYPASS,
                     total_cycles, results, reads);
        end else begin
            $display("LANE TEST FAIL: ROOT_BYPASS=%0d, %0d errors", ROOT_BYPASS, errors);
        end
        $finish;
    end

endmodule
