// Killarney-DMM top level. It holds the reset entry and the reset trees of both clocks, keeps every
// port closed while the logic behind it is in reset, and connects the units: ingest and projection,
// the ray stage, the sequencer with its eight queue banks, the lanes with their ray tables, the
// compaction, the response FIFO and the registers.
module dmm_top #(
    parameter LANES = 2
) (
    input          clk,
    input          axi_clk,
    input          rst_n,
    input          axi_rst_n,

    input          req_valid,
    output         req_ready,
    input  [383:0] req_data,

    output         resp_valid,
    input          resp_ready,
    output [7:0]   resp_slot_valid,
    output [255:0] resp_data,

    input  [7:0]   s_axi_awaddr,
    input          s_axi_awvalid,
    output         s_axi_awready,
    input  [31:0]  s_axi_wdata,
    input  [3:0]   s_axi_wstrb,
    input          s_axi_wvalid,
    output         s_axi_wready,
    output [1:0]   s_axi_bresp,
    output         s_axi_bvalid,
    input          s_axi_bready,
    input  [7:0]   s_axi_araddr,
    input          s_axi_arvalid,
    output         s_axi_arready,
    output [31:0]  s_axi_rdata,
    output [1:0]   s_axi_rresp,
    output         s_axi_rvalid,
    input          s_axi_rready,

    input          scan_en,
    input  [7:0]   scan_in,
    output [7:0]   scan_out
);

    genvar g;

    // core reset: entry, trunk, one leaf per unit
    reg reset_entry;
    reg reset_trunk;
    reg rst_ingest;
    reg rst_project;
    reg rst_ray_stage;
    reg rst_sequencer;
    reg rst_lane0;
    reg rst_compact;
    reg rst_resp;
    reg rst_counters;

    always @(posedge clk) begin
        reset_entry <= ~rst_n;
        reset_trunk <= reset_entry;
    end

    // The leaves carry the same value, so each is kept in its own process to stop synthesis from
    // merging them. Each leaf is then placed by the unit it drives.
    (* keep *)
    always @(posedge clk) begin
        rst_ingest <= reset_trunk;
    end

    (* keep *)
    always @(posedge clk) begin
        rst_project <= reset_trunk;
    end

    (* keep *)
    always @(posedge clk) begin
        rst_ray_stage <= reset_trunk;
    end

    (* keep *)
    always @(posedge clk) begin
        rst_sequencer <= reset_trunk;
    end

    (* keep *)
    always @(posedge clk) begin
        rst_lane0 <= reset_trunk;
    end

    (* keep *)
    always @(posedge clk) begin
        rst_compact <= reset_trunk;
    end

    (* keep *)
    always @(posedge clk) begin
        rst_resp <= reset_trunk;
    end

    (* keep *)
    always @(posedge clk) begin
        rst_counters <= reset_trunk;
    end

    // register reset, on axi_clk
    reg axi_reset_entry;
    reg axi_reset_trunk;
    reg axi_rst;

    always @(posedge axi_clk) begin
        axi_reset_entry <= ~axi_rst_n;
        axi_reset_trunk <= axi_reset_entry;
        axi_rst <= axi_reset_trunk;
    end

    // The leaves assert two cycles after the entry, so the ports are also closed while a reset is
    // still on its way down the tree. Each unit holds its own ports closed while its leaf is high.
    wire core_closed = reset_entry | reset_trunk;
    wire axi_closed = axi_reset_entry | axi_reset_trunk;

    // request port
    wire ingest_ready;
    wire request_valid = req_valid & ~core_closed;

    assign req_ready = ingest_ready & ~core_closed;

    // response port
    wire resp_out_valid;
    wire response_ready = resp_ready & ~core_closed;

    assign resp_valid = resp_out_valid & ~core_closed;

    // register port
    wire axi_awready;
    wire axi_wready;
    wire axi_bvalid;
    wire axi_arready;
    wire axi_rvalid;

    assign s_axi_awready = axi_awready & ~axi_closed;
    assign s_axi_wready = axi_wready & ~axi_closed;
    assign s_axi_bvalid = axi_bvalid & ~axi_closed;
    assign s_axi_arready = axi_arready & ~axi_closed;
    assign s_axi_rvalid = axi_rvalid & ~axi_closed;

    // Scan chains are stitched after placement.
    assign scan_out = 8'd0;

    // ingest and projection
    wire [2:0]   level_limit;
    wire [63:0]  tag_busy;
    wire         admit_valid;
    wire [5:0]   admit_tag;
    wire         admit_request;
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
    wire         row_ready;
    wire [5:0]   row_tag;
    wire [255:0] row_data;

    dmm_ingest ingest (
        .clk(clk),
        .rst(rst_ingest),
        .scan_en(scan_en),
        .req_valid(request_valid),
        .req_ready(ingest_ready),
        .req_data(req_data),
        .level_limit(level_limit),
        .tag_busy(tag_busy),
        .admit_valid(admit_valid),
        .admit_tag(admit_tag),
        .admit_request(admit_request),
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
        .rst(rst_project),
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
        .row_conservative_event()
    );

    // ray stage
    wire         root_ready;
    wire [5:0]   root_tag;
    wire [2:0]   root_limit;
    wire         root_conservative;
    wire         root_issue;
    wire [255:0] root_row;
    wire         table_write;
    wire [5:0]   table_write_tag;
    wire [255:0] table_write_data;
    wire         conservative_event;

    dmm_ray_stage ray_stage (
        .clk(clk),
        .rst(rst_ray_stage),
        .scan_en(scan_en),
        .row_valid(row_valid),
        .row_ready(row_ready),
        .row_tag(row_tag),
        .row_data(row_data),
        .root_ready(root_ready),
        .root_tag(root_tag),
        .root_limit(root_limit),
        .root_conservative(root_conservative),
        .root_issue(root_issue),
        .root_row(root_row),
        .table_write(table_write),
        .table_write_tag(table_write_tag),
        .table_write_data(table_write_data),
        .conservative_event(conservative_event)
    );

    // sequencer
    wire [63:0]  tag_release;
    wire         done_at_head;
    wire [63:0]  done_taken;
    wire [63:0]  done_pending;
    wire [6:0]   rays_in_flight;
    wire         busy;
    wire         credit;
    wire         issue;
    wire [7:0]   bank_read;
    wire [7:0]   read_addr;
    wire [511:0] bank_data;
    wire [10:0]  commit_words_a;
    wire         commit_odd_a;
    wire         commit_final_a;
    wire [10:0]  commit_words_b;
    wire         commit_odd_b;
    wire         commit_final_b;
    wire         write_a;
    wire         write_b;
    wire [7:0]   write_addr_a;
    wire [7:0]   write_addr_b;
    wire [255:0] write_data_a;
    wire [255:0] write_data_b;
    wire         pass_complete;
    wire         clear_a;
    wire         clear_b;
    wire         lane0_in_valid;
    wire [31:0]  lane0_in_record;
    wire         lane0_in_root;
    wire         lane_set;
    wire         lane1_in_valid;
    wire [31:0]  lane1_in_record;
    wire [5:0]   lane1_cached_tag;
    wire         lane1_cached_valid;
    wire         side_cycle;
    wire         side_set;
    wire         side_end;
    wire         side_end_set;

    dmm_sequencer #(
        .LANES(LANES)
    ) sequencer (
        .clk(clk),
        .rst(rst_sequencer),
        .scan_en(scan_en),
        .admit_valid(admit_valid),
        .admit_tag(admit_tag),
        .admit_request(admit_request),
        .tag_busy(tag_busy),
        .rays_in_flight(rays_in_flight),
        .busy(busy),
        .done_taken(done_taken),
        .tag_release(tag_release),
        .done_at_head(done_at_head),
        .done_pending(done_pending),
        .credit(credit),
        .issue(issue),
        .root_ready(root_ready),
        .root_tag(root_tag),
        .root_limit(root_limit),
        .root_conservative(root_conservative),
        .root_issue(root_issue),
        .bank_read(bank_read),
        .read_addr(read_addr),
        .bank_data(bank_data),
        .commit_words_a(commit_words_a),
        .commit_odd_a(commit_odd_a),
        .commit_final_a(commit_final_a),
        .commit_words_b(commit_words_b),
        .commit_odd_b(commit_odd_b),
        .commit_final_b(commit_final_b),
        .write_a(write_a),
        .write_b(write_b),
        .pass_complete(pass_complete),
        .clear_a(clear_a),
        .clear_b(clear_b),
        .lane0_valid(lane0_in_valid),
        .lane0_record(lane0_in_record),
        .lane0_root(lane0_in_root),
        .lane_set(lane_set),
        .lane1_valid(lane1_in_valid),
        .lane1_record(lane1_in_record),
        .lane1_cached_tag(lane1_cached_tag),
        .lane1_cached_valid(lane1_cached_valid),
        .side_cycle(side_cycle),
        .side_set(side_set),
        .side_end(side_end),
        .side_end_set(side_end_set)
    );

    // queue banks, set A in banks 0 to 3 and set B in banks 4 to 7
    generate
        for (g = 0; g < 4; g = g + 1) begin : bank
            dmm_queue_bank queue_a (
                .clk(clk),
                .read(bank_read[g]),
                .read_addr(read_addr),
                .read_data(bank_data[64 * g +: 64]),
                .write(write_a),
                .write_addr(write_addr_a),
                .write_data(write_data_a[64 * g +: 64])
            );

            dmm_queue_bank queue_b (
                .clk(clk),
                .read(bank_read[g + 4]),
                .read_addr(read_addr),
                .read_data(bank_data[64 * (g + 4) +: 64]),
                .write(write_b),
                .write_addr(write_addr_b),
                .write_data(write_data_b[64 * g +: 64])
            );
        end
    endgenerate

    // lane 0 and its ray table
    wire         lane0_out_valid;
    wire [31:0]  lane0_out_parent;
    wire         lane0_out_coarse;
    wire [3:0]   lane0_out_survive;
    wire [127:0] lane0_out_children;
    wire         lane0_out_at_limit;
    wire         lane0_table_read;
    wire [5:0]   lane0_table_addr;
    wire [255:0] lane0_table_data;

    dmm_lane #(
        .ROOT_BYPASS(1)
    ) lane0 (
        .clk(clk),
        .rst(rst_lane0),
        .scan_en(scan_en),
        .in_valid(lane0_in_valid),
        .in_record(lane0_in_record),
        .in_set(lane_set),
        .in_root(lane0_in_root),
        .in_root_row(root_row),
        .table_read(lane0_table_read),
        .table_addr(lane0_table_addr),
        .table_data(lane0_table_data),
        .write_valid(table_write),
        .write_tag(table_write_tag),
        .cached_tag(),
        .cached_valid(),
        .out_valid(lane0_out_valid),
        .out_set(),
        .out_parent(lane0_out_parent),
        .out_root(),
        .out_coarse(lane0_out_coarse),
        .out_survive(lane0_out_survive),
        .out_children(lane0_out_children),
        .out_at_limit(lane0_out_at_limit)
    );

    dmm_ray_table table0 (
        .clk(clk),
        .rst(rst_lane0),
        .read(lane0_table_read),
        .read_addr(lane0_table_addr),
        .read_data(lane0_table_data),
        .write(table_write),
        .write_addr(table_write_tag),
        .write_data(table_write_data)
    );

    // lane 1 and its ray table
    wire         lane1_out_valid;
    wire [31:0]  lane1_out_parent;
    wire         lane1_out_coarse;
    wire [3:0]   lane1_out_survive;
    wire [127:0] lane1_out_children;
    wire         lane1_out_at_limit;

    generate
        if (LANES > 1) begin : second_lane
            reg          rst_lane1;
            wire         table_read;
            wire [5:0]   table_addr;
            wire [255:0] table_data;

            (* keep *)
            always @(posedge clk) begin
                rst_lane1 <= reset_trunk;
            end

            dmm_lane #(
                .ROOT_BYPASS(0)
            ) lane1 (
                .clk(clk),
                .rst(rst_lane1),
                .scan_en(scan_en),
                .in_valid(lane1_in_valid),
                .in_record(lane1_in_record),
                .in_set(lane_set),
                .in_root(1'b0),
                .in_root_row(256'd0),
                .table_read(table_read),
                .table_addr(table_addr),
                .table_data(table_data),
                .write_valid(table_write),
                .write_tag(table_write_tag),
                .cached_tag(lane1_cached_tag),
                .cached_valid(lane1_cached_valid),
                .out_valid(lane1_out_valid),
                .out_set(),
                .out_parent(lane1_out_parent),
                .out_root(),
                .out_coarse(lane1_out_coarse),
                .out_survive(lane1_out_survive),
                .out_children(lane1_out_children),
                .out_at_limit(lane1_out_at_limit)
            );

            dmm_ray_table table1 (
                .clk(clk),
                .rst(rst_lane1),
                .read(table_read),
                .read_addr(table_addr),
                .read_data(table_data),
                .write(table_write),
                .write_addr(table_write_tag),
                .write_data(table_write_data)
            );
        end else begin : single_lane
            assign lane1_cached_tag = 6'd0;
            assign lane1_cached_valid = 1'b0;
            assign lane1_out_valid = 1'b0;
            assign lane1_out_parent = 32'd0;
            assign lane1_out_coarse = 1'b0;
            assign lane1_out_survive = 4'd0;
            assign lane1_out_children = 128'd0;
            assign lane1_out_at_limit = 1'b0;
        end
    endgenerate

    // compaction
    wire         resp_in_valid;
    wire [255:0] resp_in_data;
    wire [7:0]   resp_in_slots;
    wire [1:0]   count_parents;
    wire         overflow_event;

    dmm_compact compact (
        .clk(clk),
        .rst(rst_compact),
        .scan_en(scan_en),
        .lane0_valid(lane0_out_valid),
        .lane0_parent(lane0_out_parent),
        .lane0_coarse(lane0_out_coarse),
        .lane0_survive(lane0_out_survive),
        .lane0_children(lane0_out_children),
        .lane0_at_limit(lane0_out_at_limit),
        .lane1_valid(lane1_out_valid),
        .lane1_parent(lane1_out_parent),
        .lane1_coarse(lane1_out_coarse),
        .lane1_survive(lane1_out_survive),
        .lane1_children(lane1_out_children),
        .lane1_at_limit(lane1_out_at_limit),
        .side_cycle(side_cycle),
        .side_set(side_set),
        .side_end(side_end),
        .side_end_set(side_end_set),
        .clear_a(clear_a),
        .clear_b(clear_b),
        .commit_words_a(commit_words_a),
        .commit_odd_a(commit_odd_a),
        .commit_final_a(commit_final_a),
        .commit_words_b(commit_words_b),
        .commit_odd_b(commit_odd_b),
        .commit_final_b(commit_final_b),
        .pass_complete(pass_complete),
        .write_a(write_a),
        .write_addr_a(write_addr_a),
        .write_data_a(write_data_a),
        .write_b(write_b),
        .write_addr_b(write_addr_b),
        .write_data_b(write_data_b),
        .resp_in_valid(resp_in_valid),
        .resp_in_data(resp_in_data),
        .resp_in_slots(resp_in_slots),
        .count_parents(count_parents),
        .overflow_event(overflow_event)
    );

    // response
    wire [3:0] count_records;
    wire [3:0] count_coarse;

    dmm_resp resp (
        .clk(clk),
        .rst(rst_resp),
        .scan_en(scan_en),
        .in_valid(resp_in_valid),
        .in_data(resp_in_data),
        .in_slots(resp_in_slots),
        .issue(issue),
        .credit(credit),
        .done_pending(done_pending),
        .done_taken(done_taken),
        .tag_release(tag_release),
        .done_at_head(done_at_head),
        .resp_valid(resp_out_valid),
        .resp_ready(response_ready),
        .resp_data(resp_data),
        .resp_slot_valid(resp_slot_valid),
        .count_records(count_records),
        .count_coarse(count_coarse)
    );

    // registers
    dmm_regs regs (
        .clk(clk),
        .rst(rst_counters),
        .axi_clk(axi_clk),
        .axi_rst(axi_rst),
        .scan_en(scan_en),
        .s_axi_awaddr(s_axi_awaddr),
        .s_axi_awvalid(s_axi_awvalid & ~axi_closed),
        .s_axi_awready(axi_awready),
        .s_axi_wdata(s_axi_wdata),
        .s_axi_wstrb(s_axi_wstrb),
        .s_axi_wvalid(s_axi_wvalid & ~axi_closed),
        .s_axi_wready(axi_wready),
        .s_axi_bresp(s_axi_bresp),
        .s_axi_bvalid(axi_bvalid),
        .s_axi_bready(s_axi_bready & ~axi_closed),
        .s_axi_araddr(s_axi_araddr),
        .s_axi_arvalid(s_axi_arvalid & ~axi_closed),
        .s_axi_arready(axi_arready),
        .s_axi_rdata(s_axi_rdata),
        .s_axi_rresp(s_axi_rresp),
        .s_axi_rvalid(axi_rvalid),
        .s_axi_rready(s_axi_rready & ~axi_closed),
        .level_limit(level_limit),
        .count_accepted(req_valid & req_ready),
        .count_parents(count_parents),
        .count_records(count_records),
        .count_coarse(count_coarse),
        .count_conservative(conservative_event),
        .active(busy),
        .overflow_event(overflow_event),
        .conservative_event(conservative_event),
        .busy(busy),
        .rays_in_flight(rays_in_flight),
        .core_in_reset(rst_counters)
    );

endmodule
