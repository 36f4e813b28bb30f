// Compaction of the lanes' survivors into whole rows of the write set, and the response beat.
// In c7 the survivors bound for the queue are ranked, rotated by the set's tail into that set's
// sixteen-slot staging ring, and counted into the tail. A row of eight is written in c8 as soon as
// it is complete, and an end-of-pass marker writes the partial row one cycle later and commits the
// final count. Survivors at the level limit and coarse parents form the beat handed over in c8.
module dmm_compact (
    input          clk,
    input          rst,
    input          scan_en,

    input          lane0_valid,
    input  [31:0]  lane0_parent,
    input          lane0_coarse,
    input  [3:0]   lane0_survive,
    input  [127:0] lane0_children,
    input          lane0_at_limit,

    input          lane1_valid,
    input  [31:0]  lane1_parent,
    input          lane1_coarse,
    input  [3:0]   lane1_survive,
    input  [127:0] lane1_children,
    input          lane1_at_limit,

    input          side_cycle,
    input          side_set,
    input          side_end,
    input          side_end_set,

    input          clear_a,
    input          clear_b,

    output [10:0]  commit_words_a,
    output         commit_odd_a,
    output         commit_final_a,
    output [10:0]  commit_words_b,
    output         commit_odd_b,
    output         commit_final_b,
    output         pass_complete,

    output         write_a,
    output [7:0]   write_addr_a,
    output [255:0] write_data_a,
    output         write_b,
    output [7:0]   write_addr_b,
    output [255:0] write_data_b,

    output         resp_in_valid,
    output [255:0] resp_in_data,
    output [7:0]   resp_in_slots,

    output [1:0]   count_parents,
    output         overflow_event
);

    // A set holds 2,048 records. The room check runs in c6 on the registered tail, which may still
    // grow by eight from the lane cycle ahead, so lane 0 needs 12 free entries and lane 1 needs 16.
    localparam [11:0] ROOM_LANE0 = 12'd2036;
    localparam [11:0] ROOM_LANE1 = 12'd2032;

    integer i;
    integer s;
    genvar g;

    // c7 side band
    reg cycle;
    reg cycle_set;
    reg end_valid;
    reg end_set;
    reg fit0;
    reg fit1;

    // tails and commits
    reg [11:0] tail_a;
    reg [11:0] tail_b;
    reg [10:0] words_a;
    reg [10:0] words_b;
    reg        odd_a;
    reg        odd_b;
    reg        final_a;
    reg        final_b;

    // c8 row writes
    reg       row_a;
    reg       row_b;
    reg [7:0] row_addr_a;
    reg [7:0] row_addr_b;
    reg       row_half_a;
    reg       row_half_b;
    reg       end_a;
    reg       end_b;

    // room check, c6
    wire [11:0] tail_c6 = side_set ? tail_b : tail_a;

    always @(posedge clk) begin
        if (rst) begin
            cycle <= 1'b0;
            end_valid <= 1'b0;
        end else begin
            cycle <= side_cycle;
            end_valid <= side_end;
        end
        cycle_set <= side_set;
        end_set <= side_end_set;
        fit0 <= tail_c6 <= ROOM_LANE0;
        fit1 <= tail_c6 <= ROOM_LANE1;
    end

    // c7: survivors bound for the queue, coarse parents
    wire queue0 = lane0_valid & ~lane0_at_limit & (lane0_survive != 4'd0);
    wire queue1 = lane1_valid & ~lane1_at_limit & (lane1_survive != 4'd0);
    wire overflow0 = queue0 & ~fit0;
    wire overflow1 = queue1 & ~fit1;
    wire coarse0 = lane0_coarse | overflow0;
    wire coarse1 = lane1_coarse | overflow1;

    wire [7:0] keep = {lane1_survive & {4{~lane1_at_limit & fit1}}, lane0_survive & {4{~lane0_at_limit & fit0}}};

    // Below bit 12 a queued record is zero (kind candidate), so the rings keep bits 31:12 only.
    wire [19:0] record [0:7];

    generate
        for (g = 0; g < 4; g = g + 1) begin : records
            assign record[g] = lane0_children[32 * g + 12 +: 20];
            assign record[g + 4] = lane1_children[32 * g + 12 +: 20];
        end
    endgenerate

    // tail update, the one-cycle loop
    wire [3:0]  count = {3'd0, keep[0]} + {3'd0, keep[1]} + {3'd0, keep[2]} + {3'd0, keep[3]}
                      + {3'd0, keep[4]} + {3'd0, keep[5]} + {3'd0, keep[6]} + {3'd0, keep[7]};
    wire [11:0] tail = cycle_set ? tail_b : tail_a;
    wire [11:0] tail_next = tail + {8'd0, count};

    always @(posedge clk) begin
        if (rst | clear_a) begin
            tail_a <= 12'd0;
        end else if (cycle & ~cycle_set) begin
            tail_a <= tail_next;
        end

        if (rst | clear_b) begin
            tail_b <= 12'd0;
        end else if (cycle & cycle_set) begin
            tail_b <= tail_next;
        end
    end

    // Rank and rotate. The eight records of a lane cycle land on eight consecutive ring slots, so
    // their data is rotated modulo 8 and slots s and s + 8 share one bus, told apart by the loads.
    reg [2:0]  rank;
    reg [3:0]  destination;
    reg [15:0] slot_hit;
    reg [19:0] slot_data [0:7];

    always @* begin
        rank = 3'd0;
        for (s = 0; s < 16; s = s + 1) begin
            slot_hit[s] = 1'b0;
        end
        for (s = 0; s < 8; s = s + 1) begin
            slot_data[s] = 20'd0;
        end
        for (i = 0; i < 8; i = i + 1) begin
            destination = tail[3:0] + {1'b0, rank};
            for (s = 0; s < 16; s = s + 1) begin
                if (keep[i] && destination == s[3:0]) begin
                    slot_hit[s] = 1'b1;
                end
            end
            for (s = 0; s < 8; s = s + 1) begin
                if (keep[i] && destination[2:0] == s[2:0]) begin
                    slot_data[s] = slot_data[s] | record[i];
                end
            end
            rank = rank + {2'd0, keep[i]};
        end
    end

    wire [15:0] load_a = {16{cycle & ~cycle_set}} & slot_hit;
    wire [15:0] load_b = {16{cycle & cycle_set}} & slot_hit;

    // staging rings, one gate per slot
    wire [19:0] ring_a [0:15];
    wire [19:0] ring_b [0:15];

    generate
        for (g = 0; g < 16; g = g + 1) begin : ring
            wire       clock_a;
            wire       clock_b;
            reg [19:0] stored_a;
            reg [19:0] stored_b;

            dmm_clock_gate gate_a (
                .clk(clk),
                .enable(load_a[g] | rst),
                .scan_en(scan_en),
                .gated_clk(clock_a)
            );

            dmm_clock_gate gate_b (
                .clk(clk),
                .enable(load_b[g] | rst),
                .scan_en(scan_en),
                .gated_clk(clock_b)
            );

            always @(posedge clock_a) begin
                stored_a <= slot_data[g % 8];
            end

            always @(posedge clock_b) begin
                stored_b <= slot_data[g % 8];
            end

            assign ring_a[g] = stored_a;
            assign ring_b[g] = stored_b;
        end
    endgenerate

    // full rows in c8, partial rows one cycle after the last lane cycle
    wire [3:0] fill = {1'b0, tail[2:0]} + count;
    wire       full_row = cycle & fill[3];
    wire       partial_a = end_valid & ~end_set & (tail_a[2:0] != 3'd0);
    wire       partial_b = end_valid & end_set & (tail_b[2:0] != 3'd0);

    always @(posedge clk) begin
        if (rst) begin
            row_a <= 1'b0;
            row_b <= 1'b0;
            end_a <= 1'b0;
            end_b <= 1'b0;
        end else begin
            row_a <= (full_row & ~cycle_set) | partial_a;
            row_b <= (full_row & cycle_set) | partial_b;
            end_a <= end_valid & ~end_set;
            end_b <= end_valid & end_set;
        end

        if (end_valid & ~end_set) begin
            row_addr_a <= tail_a[10:3];
            row_half_a <= tail_a[3];
        end else begin
            row_addr_a <= tail[10:3];
            row_half_a <= tail[3];
        end

        if (end_valid & end_set) begin
            row_addr_b <= tail_b[10:3];
            row_half_b <= tail_b[3];
        end else begin
            row_addr_b <= tail[10:3];
            row_half_b <= tail[3];
        end
    end

    generate
        for (g = 0; g < 4; g = g + 1) begin : bank_data
            wire [19:0] low_a = row_half_a ? ring_a[2 * g + 8] : ring_a[2 * g];
            wire [19:0] high_a = row_half_a ? ring_a[2 * g + 9] : ring_a[2 * g + 1];
            wire [19:0] low_b = row_half_b ? ring_b[2 * g + 8] : ring_b[2 * g];
            wire [19:0] high_b = row_half_b ? ring_b[2 * g + 9] : ring_b[2 * g + 1];

            assign write_data_a[64 * g +: 64] = {high_a, 12'd0, low_a, 12'd0};
            assign write_data_b[64 * g +: 64] = {high_b, 12'd0, low_b, 12'd0};
        end
    endgenerate

    assign write_a = row_a;
    assign write_b = row_b;
    assign write_addr_a = row_addr_a;
    assign write_addr_b = row_addr_b;

    // Commits take effect once the row is in the banks, so a read may follow in the next cycle.
    // After a reset set A counts as an empty, final set, which the first pass reads.
    wire [8:0] rows_a = {1'b0, row_addr_a} + 9'd1;
    wire [8:0] rows_b = {1'b0, row_addr_b} + 9'd1;

    always @(posedge clk) begin
        if (rst | clear_a) begin
            words_a <= 11'd0;
            odd_a <= 1'b0;
            final_a <= rst;
        end else if (end_a) begin
            words_a <= tail_a[11:1] + {10'd0, tail_a[0]};
            odd_a <= tail_a[0];
            final_a <= 1'b1;
        end else if (row_a) begin
            words_a <= {rows_a, 2'd0};
        end

        if (rst | clear_b) begin
            words_b <= 11'd0;
            odd_b <= 1'b0;
            final_b <= 1'b0;
        end else if (end_b) begin
            words_b <= tail_b[11:1] + {10'd0, tail_b[0]};
            odd_b <= tail_b[0];
            final_b <= 1'b1;
        end else if (row_b) begin
            words_b <= {rows_b, 2'd0};
        end
    end

    assign commit_words_a = words_a;
    assign commit_odd_a = odd_a;
    assign commit_final_a = final_a;
    assign commit_words_b = words_b;
    assign commit_odd_b = odd_b;
    assign commit_final_b = final_b;
    assign pass_complete = end_a | end_b;

    // Response beat: lane 0 in slots 0 to 3, lane 1 in slots 4 to 7, a coarse parent in slot 0 or 4.
    // Only slots 0 and 4 can hold a coarse record, so they keep a kind bit beside bits 31:12.
    wire [3:0] limit0 = lane0_survive & {4{lane0_at_limit}};
    wire [3:0] limit1 = lane1_survive & {4{lane1_at_limit}};
    wire [7:0] beat_slots = {limit1[3:1], limit1[0] | coarse1, limit0[3:1], limit0[0] | coarse0};

    reg [19:0] beat_record [0:7];

    always @* begin
        for (i = 0; i < 8; i = i + 1) begin
            beat_record[i] = record[i];
        end
        if (coarse0) begin
            beat_record[0] = lane0_parent[31:12];
        end
        if (coarse1) begin
            beat_record[4] = lane1_parent[31:12];
        end
    end

    reg       beat_valid;
    reg [7:0] beat_valid_slots;
    reg       beat_coarse0;
    reg       beat_coarse1;

    always @(posedge clk) begin
        if (rst) begin
            beat_valid <= 1'b0;
            beat_valid_slots <= 8'd0;
        end else begin
            beat_valid <= cycle;
            beat_valid_slots <= {8{cycle}} & beat_slots;
        end
        beat_coarse0 <= coarse0;
        beat_coarse1 <= coarse1;
    end

    generate
        for (g = 0; g < 8; g = g + 1) begin : beat
            wire       gated_clk;
            reg [19:0] stored;

            dmm_clock_gate gate (
                .clk(clk),
                .enable(beat_slots[g] | rst),
                .scan_en(scan_en),
                .gated_clk(gated_clk)
            );

            always @(posedge gated_clk) begin
                stored <= beat_record[g];
            end

            if (g == 0) begin : lane0_first
                assign resp_in_data[31:0] = {stored, 1'b0, beat_coarse0, 10'd0};
            end else if (g == 4) begin : lane1_first
                assign resp_in_data[159:128] = {stored, 1'b0, beat_coarse1, 10'd0};
            end else begin : child
                assign resp_in_data[32 * g +: 32] = {stored, 12'd0};
            end
        end
    endgenerate

    assign resp_in_valid = beat_valid;
    assign resp_in_slots = beat_valid_slots;

    assign count_parents = {1'b0, lane0_valid} + {1'b0, lane1_valid};
    assign overflow_event = overflow0 | overflow1;

`ifdef DMM_ASSERTIONS
    // Fifteen records staged at the last lane cycle of a pass: the full row goes in c8, the end
    // marker follows one slot behind and its partial row goes in c9, before the final commit.
    reg fifteen_c8;
    reg fifteen_c9;
    reg fifteen_set_c8;
    reg fifteen_set_c9;

    always @(posedge clk) begin
        if (rst) begin
            fifteen_c8 <= 1'b0;
            fifteen_c9 <= 1'b0;
        end else begin
            fifteen_c8 <= cycle & (fill == 4'd15) & side_end & (side_end_set == cycle_set);
            fifteen_c9 <= fifteen_c8;
        end
        fifteen_set_c8 <= cycle_set;
        fifteen_set_c9 <= fifteen_set_c8;
    end

    always @(posedge clk) begin
        if (!rst) begin
            assert (tail_a <= 12'd2048);
            assert (tail_b <= 12'd2048);
            assert (!(cycle && end_valid && cycle_set == end_set));
            assert (!(fifteen_c8 && !(fifteen_set_c8 ? row_b : row_a)));
            assert (!(fifteen_c9 && !(fifteen_set_c9 ? (row_b && end_b && !final_b) : (row_a && end_a && !final_a))));
        end
    end
`endif

endmodule
