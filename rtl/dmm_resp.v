// Response FIFO of twelve beats, with the issue credits and the done-record packing.
// A lane cycle takes a credit when it issues in c0 and hands it back with its beat in c8, and credit
// stays high only while the stored beats plus the credits taken stay below twelve. Done records are
// staged one cycle ahead (the lowest pending tag of each tag mod 8 class, lowest tag first) and fill
// the free slots of the incoming beat, or form a beat of their own when an entry is free beyond every
// credit, including one that may be taken in the same cycle. The head beat sits in the output register
// and the other eleven entries form a ring.
module dmm_resp (
    input          clk,
    input          rst,
    input          scan_en,

    input          in_valid,
    input  [255:0] in_data,
    input  [7:0]   in_slots,

    input          issue,
    output         credit,

    input  [63:0]  done_pending,
    output [63:0]  done_taken,
    output [63:0]  tag_release,
    output         done_at_head,

    output         resp_valid,
    input          resp_ready,
    output [255:0] resp_data,
    output [7:0]   resp_slot_valid,

    output [3:0]   count_records,
    output [3:0]   count_coarse
);

    localparam RING = 11;
    localparam BEATS = 12;

    integer r;
    integer s;
    integer k;
    genvar i;

    // credit state
    reg [3:0] reserved;
    reg       credit_reg;
    reg       room_reg;

    // staged done tags, one per tag mod 8 class
    reg [7:0]  stage_valid;
    reg [23:0] stage_high;
    reg [23:0] stage_rank;

    // output register and ring
    reg         out_valid;
    reg [255:0] out_data;
    reg [7:0]   out_slots;
    reg [RING-1:0] head;
    reg [RING-1:0] tail;
    reg [3:0]   ring_count;
    wire [263:0] ring_data [0:RING-1];

    // staging of the next done tags
    reg [63:0] staged_mask;
    reg [63:0] available;
    reg [7:0]  next_valid;
    reg [23:0] next_high;
    reg [23:0] next_rank;
    reg [2:0]  rank_sum;

    always @* begin
        for (r = 0; r < 8; r = r + 1) begin
            for (k = 0; k < 8; k = k + 1) begin
                staged_mask[8 * k + r] = stage_valid[r] & (stage_high[3 * r +: 3] == k[2:0]);
            end
        end
        available = done_pending & ~staged_mask;
    end

    // The tags staged now are kept out of the next stage, because they may be placed this cycle
    // while their pending bits are still set. A tag not placed comes back one cycle later.
    always @* begin
        for (r = 0; r < 8; r = r + 1) begin
            next_valid[r] = 1'b0;
            next_high[3 * r +: 3] = 3'd0;
            for (k = 7; k >= 0; k = k - 1) begin
                if (available[8 * k + r]) begin
                    next_valid[r] = 1'b1;
                    next_high[3 * r +: 3] = k[2:0];
                end
            end
        end

        for (r = 0; r < 8; r = r + 1) begin
            rank_sum = 3'd0;
            for (k = 0; k < 8; k = k + 1) begin
                if (next_valid[k] && {next_high[3 * k +: 3], k[2:0]} < {next_high[3 * r +: 3], r[2:0]}) begin
                    rank_sum = rank_sum + 3'd1;
                end
            end
            next_rank[3 * r +: 3] = rank_sum;
        end
    end

    // With no tag pending or staged the next stage is all zeros, and so is the stage. A reset loads
    // the stage from the pending bits of the cycle before the sequencer's reset took effect, so
    // the gate also opens in the cycle after a reset to clear what it took.
    reg  reset_last;
    wire stage_clock;

    always @(posedge clk) begin
        reset_last <= rst;
    end

    dmm_clock_gate stage_gate (
        .clk(clk),
        .enable((|done_pending) | (|stage_valid) | rst | reset_last),
        .scan_en(scan_en),
        .gated_clk(stage_clock)
    );

    always @(posedge stage_clock) begin
        if (rst) begin
            stage_valid <= 8'd0;
        end else begin
            stage_valid <= next_valid;
        end
        stage_high <= next_high;
        stage_rank <= next_rank;
    end

    // slot packing
    reg [7:0]  free;
    reg [23:0] free_rank;
    reg [2:0]  free_sum;
    reg [63:0] match;
    reg [7:0]  slot_done;
    reg [47:0] slot_tag;
    reg [5:0]  staged_tag;
    reg [7:0]  taken;
    reg [63:0] taken_tags;
    wire       place = ~rst & (in_valid | room_reg);

    always @* begin
        free_sum = 3'd0;
        for (s = 0; s < 8; s = s + 1) begin
            free[s] = ~(in_valid & in_slots[s]);
            free_rank[3 * s +: 3] = free_sum;
            free_sum = free_sum + {2'd0, free[s]};
        end

        for (s = 0; s < 8; s = s + 1) begin
            for (r = 0; r < 8; r = r + 1) begin
                match[8 * s + r] = place & free[s] & stage_valid[r] & (stage_rank[3 * r +: 3] == free_rank[3 * s +: 3]);
            end
        end

        for (s = 0; s < 8; s = s + 1) begin
            slot_done[s] = |match[8 * s +: 8];
            slot_tag[6 * s +: 6] = 6'd0;
            for (r = 0; r < 8; r = r + 1) begin
                staged_tag = {stage_high[3 * r +: 3], r[2:0]};
                slot_tag[6 * s +: 6] = slot_tag[6 * s +: 6] | ({6{match[8 * s + r]}} & staged_tag);
            end
        end

        for (r = 0; r < 8; r = r + 1) begin
            taken[r] = 1'b0;
            for (s = 0; s < 8; s = s + 1) begin
                taken[r] = taken[r] | match[8 * s + r];
            end
            for (k = 0; k < 8; k = k + 1) begin
                taken_tags[8 * k + r] = taken[r] & (stage_high[3 * r +: 3] == k[2:0]);
            end
        end
    end

    assign done_taken = taken_tags;

    // beat to be written
    reg [255:0] beat_data;
    reg [7:0]   beat_slots;

    always @* begin
        for (s = 0; s < 8; s = s + 1) begin
            if (slot_done[s]) begin
                beat_data[32 * s +: 32] = {slot_tag[6 * s +: 6], 14'd0, 2'd2, 10'd0};
            end else begin
                beat_data[32 * s +: 32] = in_data[32 * s +: 32];
            end
        end
        beat_slots = ({8{in_valid}} & in_slots) | slot_done;
    end

    wire write = ~rst & (|beat_slots);
    wire pop = out_valid & resp_ready & ~rst;
    wire ring_empty = ring_count == 4'd0;
    wire out_free = ~out_valid | pop;
    wire ring_read = out_free & ~ring_empty;
    wire bypass = out_free & ring_empty & write;
    wire ring_write = write & ~bypass;

    // credits
    wire       credit_back = ~rst & in_valid & ~write;
    wire       done_only = write & ~in_valid;
    reg  [3:0] reserved_next;

    always @* begin
        reserved_next = reserved + {3'd0, issue} + {3'd0, done_only} - {3'd0, credit_back} - {3'd0, pop};
    end

    // With done records waiting, the last entry is kept from the lane cycles. Otherwise a response
    // that is slower than the lanes would keep the FIFO at twelve and the done records would wait
    // behind full beats. This is also what makes room_reg safe at eleven: a tag staged for the next
    // cycle was pending in this one, so no lane cycle can take that entry at the same time.
    wire credit_next = (reserved_next < BEATS - 1) | ((reserved_next == BEATS - 1) & ~(|done_pending));

    always @(posedge clk) begin
        if (rst) begin
            reserved <= 4'd0;
            credit_reg <= 1'b1;
            room_reg <= 1'b1;
        end else begin
            reserved <= reserved_next;
            credit_reg <= credit_next;
            room_reg <= reserved_next < BEATS;
        end
    end

    assign credit = credit_reg & ~rst;

    // ring pointers
    always @(posedge clk) begin
        if (rst) begin
            head <= {{(RING - 1){1'b0}}, 1'b1};
            tail <= {{(RING - 1){1'b0}}, 1'b1};
            ring_count <= 4'd0;
        end else begin
            if (ring_read) begin
                head <= {head[RING-2:0], head[RING-1]};
            end
            if (ring_write) begin
                tail <= {tail[RING-2:0], tail[RING-1]};
            end
            ring_count <= ring_count + {3'd0, ring_write} - {3'd0, ring_read};
        end
    end

    // ring entries
    generate
        for (i = 0; i < RING; i = i + 1) begin : entry
            wire       gated_clk;
            reg [263:0] stored;

            dmm_clock_gate gate (
                .clk(clk),
                .enable((ring_write & tail[i]) | rst),
                .scan_en(scan_en),
                .gated_clk(gated_clk)
            );

            always @(posedge gated_clk) begin
                stored <= {beat_slots, beat_data};
            end

            assign ring_data[i] = stored;
        end
    endgenerate

    reg [263:0] ring_head;

    always @* begin
        ring_head = 264'd0;
        for (k = 0; k < RING; k = k + 1) begin
            ring_head = ring_head | ({264{head[k]}} & ring_data[k]);
        end
    end

    // output register
    wire out_load = ring_read | bypass;
    wire out_gated_clk;

    dmm_clock_gate out_gate (
        .clk(clk),
        .enable(out_load | rst),
        .scan_en(scan_en),
        .gated_clk(out_gated_clk)
    );

    always @(posedge out_gated_clk) begin
        if (rst) begin
            out_slots <= 8'd0;
        end else if (ring_empty) begin
            out_slots <= beat_slots;
        end else begin
            out_slots <= ring_head[263:256];
        end

        if (ring_empty) begin
            out_data <= beat_data;
        end else begin
            out_data <= ring_head[255:0];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
        end else if (out_free) begin
            out_valid <= ~ring_empty | write;
        end
    end

    assign resp_valid = out_valid & ~rst;
    assign resp_data = out_data;
    assign resp_slot_valid = out_slots;

    // accepted beat: released tags and record counts
    reg [63:0] release_tags;
    reg [3:0]  records;
    reg [3:0]  coarse;
    reg [1:0]  kind;
    reg [7:0]  done_slots;

    always @* begin
        release_tags = 64'd0;
        records = 4'd0;
        coarse = 4'd0;
        for (s = 0; s < 8; s = s + 1) begin
            kind = out_data[32 * s + 10 +: 2];
            done_slots[s] = out_slots[s] & (kind == 2'd2);
            for (k = 0; k < 64; k = k + 1) begin
                release_tags[k] = release_tags[k] | (out_slots[s] & (kind == 2'd2) & (out_data[32 * s + 26 +: 6] == k[5:0]));
            end
            records = records + {3'd0, out_slots[s] & (kind != 2'd2)};
            coarse = coarse + {3'd0, out_slots[s] & (kind == 2'd1)};
        end
    end

    assign tag_release = {64{pop}} & release_tags;
    assign done_at_head = out_valid & (|done_slots);
    assign count_records = {4{pop}} & records;
    assign count_coarse = {4{pop}} & coarse;

`ifdef DMM_ASSERTIONS
    // occupancy never passes twelve and no beat is dropped
    always @(posedge clk) begin
        if (!rst) begin
            assert (reserved <= BEATS);
            assert ({3'd0, out_valid} + ring_count <= reserved);
            assert (!(ring_write && ring_count == RING && !ring_read));
            assert (!(issue && !credit));
            assert (!(in_valid && {3'd0, out_valid} + ring_count == reserved));
        end
    end
`endif

endmodule
