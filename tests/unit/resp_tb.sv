// Unit testbench of dmm_resp
`timescale 1ns/1ps

module resp_tb;

    localparam IDLE = 0;
    localparam ACTIVE = 1;
    localparam FINISHING = 2;
    localparam PENDING = 3;
    localparam TAKEN = 4;

    reg clk = 1'b0;
    reg rst = 1'b1;
    reg scan_en = 1'b0;
    reg in_valid = 1'b0;
    reg [255:0] in_data = 256'd0;
    reg [7:0] in_slots = 8'd0;
    reg issue = 1'b0;
    reg [63:0] done_pending = 64'd0;
    reg resp_ready = 1'b0;

    wire credit;
    wire [63:0] done_taken;
    wire [63:0] tag_release;
    wire resp_valid;
    wire [255:0] resp_data;
    wire [7:0] resp_slot_valid;
    wire [3:0] count_records;
    wire [3:0] count_coarse;

    dmm_resp dut (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .in_valid(in_valid),
        .in_data(in_data),
        .in_slots(in_slots),
        .issue(issue),
        .credit(credit),
        .done_pending(done_pending),
        .done_taken(done_taken),
        .tag_release(tag_release),
        .resp_valid(resp_valid),
        .resp_ready(resp_ready),
        .resp_data(resp_data),
        .resp_slot_valid(resp_slot_valid),
        .count_records(count_records),
        .count_coarse(count_coarse)
    );

    always #0.5 clk = ~clk;

    // scenario knobs, driven by the stimulus below
    int issue_percent = 0;
    int ready_percent = 100;
    int slot_mode = 0;
    int activate_percent = 0;
    int finish_percent = 0;

    // model state
    int cycle = 0;
    int errors = 0;
    int state [0:63];
    int inflight_records [0:63];
    int fifo_records [0:63];
    int outstanding = 0;
    int stored = 0;
    int max_stored = 0;
    int done_only_beats = 0;
    int done_records = 0;
    int lane_beats = 0;
    int packed_beats = 0;

    reg        pipe_valid [0:15];
    reg [7:0]  pipe_slots [0:15];
    reg [255:0] pipe_data [0:15];

    reg [7:0]  expect_slots [0:63];
    reg [255:0] expect_data [0:63];
    int expect_head = 0;
    int expect_tail = 0;

    reg        hold_valid = 1'b0;
    reg [263:0] hold_beat;

    task automatic fail(input string message);
        errors = errors + 1;
        if (errors < 20) begin
            $display("ERROR cycle %0d: %s", cycle, message);
        end
    endtask

    task automatic model_reset();
        for (int t = 0; t < 64; t = t + 1) begin
            state[t] = IDLE;
            inflight_records[t] = 0;
            fifo_records[t] = 0;
        end
        for (int p = 0; p < 16; p = p + 1) begin
            pipe_valid[p] = 1'b0;
        end
        outstanding = 0;
        stored = 0;
        expect_head = 0;
        expect_tail = 0;
        hold_valid = 1'b0;
    endtask

    function automatic int popcount8(input [7:0] value);
        int total;
        total = 0;
        for (int b = 0; b < 8; b = b + 1) begin
            total = total + value[b];
        end
        return total;
    endfunction

    function automatic int popcount64(input [63:0] value);
        int total;
        total = 0;
        for (int b = 0; b < 64; b = b + 1) begin
            total = total + value[b];
        end
        return total;
    endfunction

    initial begin
        model_reset();
    end

    // monitor: everything that happens at the rising edge
    always @(posedge clk) begin
        reg [63:0] release_expected;
        reg [7:0] lane_mask;
        reg [7:0] done_mask;
        reg [63:0] new_pending;
        int records_expected;
        int coarse_expected;
        int last_tag;
        int tag;
        int write;

        cycle = cycle + 1;
        new_pending = 64'd0;

        // the first cycle is skipped, since combinational blocks have not run before any input changes
        if (rst && cycle > 1) begin
            if (resp_valid !== 1'b0) fail("resp_valid high in reset");
            if (credit !== 1'b0) fail("credit high in reset");
            if (done_taken !== 64'd0) fail($sformatf("done_taken in reset %h", done_taken));
            if (tag_release !== 64'd0) fail("tag_release in reset");
            if (count_records !== 4'd0 || count_coarse !== 4'd0) fail("counts in reset");
        end
        if (rst) begin
            model_reset();
            done_pending <= 64'd0;
        end else begin
            if (credit === 1'bx || resp_valid === 1'bx) fail("unknown control output");

            // credits
            if (issue) begin
                if (!credit) fail("issue without credit");
                outstanding = outstanding + 1;
            end
            if (in_valid) begin
                outstanding = outstanding - 1;
                if (outstanding < 0) fail("beat without a credit");
            end

            // done records taken
            if ((done_taken & ~done_pending) != 64'd0) fail("done_taken outside done_pending");
            if (popcount64(done_taken) > (in_valid ? 8 - popcount8(in_slots) : 8)) fail("more done records than free slots");
            for (int t = 0; t < 64; t = t + 1) begin
                if (done_taken[t]) begin
                    if (state[t] != PENDING) fail($sformatf("tag %0d taken while not pending", t));
                    state[t] = TAKEN;
                    done_records = done_records + 1;
                end
            end
            if (done_taken != 64'd0 && !in_valid) done_only_beats = done_only_beats + 1;
            if (done_taken != 64'd0 && in_valid && in_slots != 8'd0) packed_beats = packed_beats + 1;

            // lane beat enters
            if (in_valid && in_slots != 8'd0) begin
                expect_slots[expect_tail % 64] = in_slots;
                expect_data[expect_tail % 64] = in_data;
                expect_tail = expect_tail + 1;
                lane_beats = lane_beats + 1;
                for (int s = 0; s < 8; s = s + 1) begin
                    if (in_slots[s]) begin
                        tag = in_data[32 * s + 26 +: 6];
                        inflight_records[tag] = inflight_records[tag] - 1;
                        fifo_records[tag] = fifo_records[tag] + 1;
                    end
                end
            end
            write = (in_valid && in_slots != 8'd0) || done_taken != 64'd0;

            // stable while stalled
            if (hold_valid) begin
                if (!resp_valid) fail("resp_valid dropped without acceptance");
                if ({resp_slot_valid, resp_data} !== hold_beat) fail("beat changed while stalled");
            end
            hold_valid = resp_valid && !resp_ready;
            hold_beat = {resp_slot_valid, resp_data};

            // accepted beat
            release_expected = 64'd0;
            records_expected = 0;
            coarse_expected = 0;
            if (resp_valid && resp_ready) begin
                stored = stored - 1;
                lane_mask = 8'd0;
                done_mask = 8'd0;
                last_tag = -1;
                if (resp_slot_valid == 8'd0) fail("empty beat offered");
                for (int s = 0; s < 8; s = s + 1) begin
                    if (resp_slot_valid[s]) begin
                        tag = resp_data[32 * s + 26 +: 6];
                        if (resp_data[32 * s + 10 +: 2] == 2'd2) begin
                            done_mask[s] = 1'b1;
                            if (resp_data[32 * s +: 26] !== 26'h800) fail("malformed done record");
                            if (state[tag] != TAKEN) fail($sformatf("done record of tag %0d not taken", tag));
                            if (fifo_records[tag] != 0 || inflight_records[tag] != 0) fail($sformatf("done record of tag %0d ahead of its records", tag));
                            if (tag <= last_tag) fail("done records out of tag order in a beat");
                            last_tag = tag;
                            state[tag] = IDLE;
                            release_expected[tag] = 1'b1;
                        end else begin
                            lane_mask[s] = 1'b1;
                            fifo_records[tag] = fifo_records[tag] - 1;
                            records_expected = records_expected + 1;
                            if (resp_data[32 * s + 10 +: 2] == 2'd1) coarse_expected = coarse_expected + 1;
                        end
                    end
                end
                if (lane_mask != 8'd0) begin
                    if (expect_head == expect_tail) begin
                        fail("unexpected lane records");
                    end else begin
                        if (lane_mask != expect_slots[expect_head % 64]) fail("lane slots differ");
                        for (int s = 0; s < 8; s = s + 1) begin
                            if (lane_mask[s] && resp_data[32 * s +: 32] !== expect_data[expect_head % 64][32 * s +: 32]) fail("lane record differs");
                        end
                        expect_head = expect_head + 1;
                    end
                end
                // free slots are filled from the lowest up
                for (int s = 0; s < 8; s = s + 1) begin
                    if (done_mask[s]) begin
                        for (int b = 0; b < s; b = b + 1) begin
                            if (!resp_slot_valid[b]) fail("done record above a free slot");
                        end
                    end
                end
            end
            if (tag_release !== release_expected) fail("tag_release differs from the accepted done records");
            if (count_records !== records_expected[3:0]) fail("count_records differs");
            if (count_coarse !== coarse_expected[3:0]) fail("count_coarse differs");

            // occupancy
            if (write) stored = stored + 1;
            if (stored > max_stored) max_stored = stored;
            if (stored > 12) fail("more than twelve beats stored");
            if (stored + outstanding > 12) fail("stored beats and credits exceed twelve");

            // ray lifecycle, as the sequencer would run it
            for (int t = 0; t < 64; t = t + 1) begin
                if (state[t] == FINISHING && inflight_records[t] == 0) begin
                    state[t] = PENDING;
                    new_pending[t] = 1'b1;
                end else if (state[t] == ACTIVE && $urandom_range(999, 0) < finish_percent) begin
                    state[t] = FINISHING;
                end else if (state[t] == IDLE && $urandom_range(999, 0) < activate_percent) begin
                    state[t] = ACTIVE;
                end
            end
            done_pending <= (done_pending & ~done_taken) | new_pending;
        end
    end

    // driver: inputs for the next cycle
    always @(negedge clk) begin
        reg [7:0] slots;
        reg [255:0] data;
        int active_count;
        int active_tags [0:63];
        int index;

        resp_ready = ($urandom_range(99, 0) < ready_percent);
        issue = 1'b0;
        if (!rst && credit && $urandom_range(99, 0) < issue_percent) begin
            issue = 1'b1;
            active_count = 0;
            for (int t = 0; t < 64; t = t + 1) begin
                if (state[t] == ACTIVE) begin
                    active_tags[active_count] = t;
                    active_count = active_count + 1;
                end
            end
            case (slot_mode)
                0: slots = $urandom_range(255, 0);
                1: slots = 8'hff;
                2: slots = 8'h00;
                default: slots = ($urandom_range(3, 0) == 0) ? $urandom_range(255, 0) : 8'h00;
            endcase
            if (active_count == 0) slots = 8'h00;
            data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
            for (int s = 0; s < 8; s = s + 1) begin
                if (slots[s]) begin
                    index = active_tags[$urandom_range(active_count - 1, 0)];
                    data[32 * s + 26 +: 6] = index;
                    data[32 * s + 10 +: 2] = $urandom_range(1, 0);
                    inflight_records[index] = inflight_records[index] + 1;
                end
            end
            pipe_valid[(cycle + 8) % 16] = 1'b1;
            pipe_slots[(cycle + 8) % 16] = slots;
            pipe_data[(cycle + 8) % 16] = data;
        end

        in_valid = pipe_valid[cycle % 16];
        in_slots = pipe_slots[cycle % 16];
        in_data = pipe_data[cycle % 16];
        pipe_valid[cycle % 16] = 1'b0;
        if (!in_valid) begin
            in_slots = $urandom;
            in_data = {8{$urandom}};
        end
    end

    // directed checks drive the ports themselves
    task automatic wait_cycles(input int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic drain();
        issue_percent = 0;
        activate_percent = 0;
        finish_percent = 1000;
        ready_percent = 100;
        for (int n = 0; n < 4000; n = n + 1) begin
            @(posedge clk);
            if (stored == 0 && outstanding == 0 && done_pending == 64'd0 && !resp_valid && expect_head == expect_tail) begin
                int busy;
                busy = 0;
                for (int t = 0; t < 64; t = t + 1) begin
                    if (state[t] != IDLE) busy = 1;
                end
                if (!busy) begin
                    finish_percent = 0;
                    return;
                end
            end
        end
        fail("did not drain");
        finish_percent = 0;
    endtask

    // issue in the current cycle, called just after a falling edge
    task automatic issue_now(input [7:0] slots, input [255:0] data, input int tag);
        force issue = 1'b1;
        pipe_valid[(cycle + 8) % 16] = 1'b1;
        pipe_slots[(cycle + 8) % 16] = slots;
        pipe_data[(cycle + 8) % 16] = data;
        inflight_records[tag] = inflight_records[tag] + popcount8(slots);
        @(negedge clk);
        #0.1;
        release issue;
        issue = 1'b0;
    endtask

    task automatic set_pending(input [63:0] tags);
        @(negedge clk);
        for (int t = 0; t < 64; t = t + 1) begin
            if (tags[t]) state[t] = PENDING;
        end
        done_pending = done_pending | tags;
    endtask

    initial begin
        int seed;
        int ready_low;
        int stalled_full;
        int credit_high_while_full;

        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));

        // reset, then a lane cycle issued in the first cycle after it
        rst = 1'b1;
        wait_cycles(4);
        @(negedge clk);
        rst = 1'b0;
        #0.1;
        if (credit !== 1'b1) fail("no credit in the first cycle after reset");
        state[2] = ACTIVE;
        issue_now(8'b1000_0001, {8{6'd2, 26'd7}}, 2);
        ready_percent = 100;
        wait_cycles(9);
        if (lane_beats != 1) fail("beat issued after reset not written");
        drain();
        $display("first cycle after reset: done");

        // mixed random traffic
        issue_percent = 70;
        ready_percent = 60;
        slot_mode = 3;
        activate_percent = 20;
        finish_percent = 8;
        wait_cycles(5000);
        drain();
        $display("random traffic: lane beats %0d, done records %0d, done-only beats %0d, packed beats %0d, max stored %0d",
                 lane_beats, done_records, done_only_beats, packed_beats, max_stored);

        // full, resp_ready low for 1,000 cycles
        for (int t = 0; t < 64; t = t + 1) state[t] = ACTIVE;
        issue_percent = 100;
        slot_mode = 0;
        activate_percent = 0;
        finish_percent = 0;
        ready_percent = 0;
        wait_cycles(40);
        stalled_full = 0;
        credit_high_while_full = 0;
        for (int n = 0; n < 1000; n = n + 1) begin
            @(posedge clk);
            if (stored == 12) stalled_full = stalled_full + 1;
            if (credit) credit_high_while_full = credit_high_while_full + 1;
        end
        if (stalled_full != 1000) fail($sformatf("FIFO full in %0d of 1000 stalled cycles", stalled_full));
        if (credit_high_while_full != 0) fail("credit high while full");
        $display("full for 1000 cycles: held %0d beats, credit high %0d cycles", max_stored, credit_high_while_full);
        finish_percent = 50;
        ready_percent = 30;
        wait_cycles(2000);
        drain();

        // done-only beats under full credit load, full lane beats
        for (int t = 0; t < 32; t = t + 1) state[t] = ACTIVE;
        slot_mode = 1;
        issue_percent = 100;
        ready_percent = 0;
        wait_cycles(30);
        set_pending(64'hffffffff_00000000);
        done_only_beats = 0;
        ready_percent = 50;
        wait_cycles(3000);
        $display("full credit load: done-only beats %0d, pending left %0d", done_only_beats, popcount64(done_pending));
        if (done_only_beats == 0 || done_pending != 64'd0) fail("done records held back under full credit load");
        issue_percent = 60;
        wait_cycles(3000);
        $display("partial credit load: done-only beats %0d, pending left %0d", done_only_beats, popcount64(done_pending));
        if (done_only_beats == 0) fail("no done-only beat formed");
        drain();

        // 4 beats stored, 8 credits in flight with gaps, then done records pending
        for (int t = 0; t < 8; t = t + 1) state[t] = ACTIVE;
        slot_mode = 1;
        ready_percent = 0;
        issue_percent = 100;
        wait_cycles(1);
        while (stored + outstanding < 4) @(posedge clk);
        issue_percent = 0;
        wait_cycles(12);
        for (int n = 0; n < 8; n = n + 1) begin
            issue_percent = 100;
            wait_cycles(1);
            issue_percent = 0;
            wait_cycles(1);
        end
        set_pending(64'hffff0000_00000000);
        wait_cycles(40);
        if (stored != 12) fail($sformatf("expected twelve beats stored, have %0d", stored));
        $display("credit hole: stored %0d, pending left %0d", stored, popcount64(done_pending));
        drain();

        // slot packing: tags 3, 5, 9 and 17 against lane slots 0, 2 and 5
        @(negedge clk);
        ready_percent = 0;
        issue = 1'b0;
        begin
            int issue_cycle;
            reg [7:0] out_slots;
            reg [255:0] out_data;
            for (int t = 0; t < 64; t = t + 1) state[t] = IDLE;
            state[40] = ACTIVE;
            wait_cycles(1);
            @(negedge clk);
            #0.1;
            issue_cycle = cycle;
            issue_now(8'b0010_0101, {8{6'd40, 26'd5}}, 40);
            while (cycle < issue_cycle + 7) @(negedge clk);
            state[40] = FINISHING;
            // pending in the cycle before the beat arrives
            for (int t = 0; t < 64; t = t + 1) state[t] = (t == 3 || t == 5 || t == 9 || t == 17) ? PENDING : state[t];
            done_pending = 64'h0000_0000_0002_0228;
            wait_cycles(6);
            ready_percent = 100;
            @(negedge clk);
            out_slots = resp_slot_valid;
            out_data = resp_data;
            if (out_slots !== 8'b0011_1111) fail($sformatf("packed slots %b", out_slots));
            if (out_data[32 * 1 + 26 +: 6] != 3 || out_data[32 * 3 + 26 +: 6] != 5 || out_data[32 * 4 + 26 +: 6] != 9) fail("packed tags differ");
            $display("slot packing: slots %b, done tags in slots 1, 3, 4: %0d %0d %0d", out_slots,
                     out_data[32 * 1 + 26 +: 6], out_data[32 * 3 + 26 +: 6], out_data[32 * 4 + 26 +: 6]);
            wait_cycles(1);
            @(negedge clk);
            if (resp_slot_valid !== 8'b0000_0001 || resp_data[31:26] != 17) fail("tag 17 not in the next beat");
        end
        drain();

        // ten pending tags leave in tag order
        for (int t = 0; t < 10; t = t + 1) state[t] = PENDING;
        for (int t = 10; t < 64; t = t + 1) state[t] = IDLE;
        done_pending = 64'h3ff;
        wait_cycles(20);
        drain();

        // core reset in mid-traffic
        for (int t = 0; t < 64; t = t + 1) state[t] = ACTIVE;
        issue_percent = 80;
        ready_percent = 20;
        slot_mode = 0;
        finish_percent = 20;
        wait_cycles(300);
        @(negedge clk);
        rst = 1'b1;
        #0.1;
        if (resp_valid !== 1'b0 || credit !== 1'b0) fail("outputs not low in the first reset cycle");
        issue_percent = 0;
        wait_cycles(3);
        @(negedge clk);
        rst = 1'b0;
        #0.1;
        for (int t = 0; t < 64; t = t + 1) state[t] = IDLE;
        if (credit !== 1'b1 || resp_valid !== 1'b0) fail("state after reset");
        state[5] = ACTIVE;
        lane_beats = 0;
        issue_now(8'b0001_0000, {8{6'd5, 26'd9}}, 5);
        ready_percent = 100;
        wait_cycles(9);
        if (lane_beats != 1) fail("beat issued after reset not written");
        drain();
        $display("reset in mid-traffic: done");

        // One-cycle core reset with sixteen tags pending: tags 0 to 7 are staged before it, the stage
        // loads tags 48 to 55 during it, and must be cleared in the first cycle after it.
        issue_percent = 0;
        ready_percent = 0;
        for (int t = 0; t < 64; t = t + 1) state[t] = (t < 8 || (t >= 48 && t < 56)) ? PENDING : IDLE;
        @(negedge clk);
        done_pending = 64'h00ff_0000_0000_00ff;
        @(negedge clk);
        rst = 1'b1;
        @(negedge clk);
        rst = 1'b0;
        #0.1;
        if (credit !== 1'b1 || resp_valid !== 1'b0) fail("state after a one-cycle reset");
        @(negedge clk);
        #0.1;
        if (dut.stage_valid !== 8'd0 || dut.stage_high !== 24'd0 || dut.stage_rank !== 24'd0) fail("stage not cleared after a one-cycle reset");
        state[9] = ACTIVE;
        lane_beats = 0;
        issue_now(8'b0000_0011, {8{6'd9, 26'd3}}, 9);
        ready_percent = 100;
        wait_cycles(9);
        if (lane_beats != 1) fail("beat issued after a one-cycle reset not written");
        drain();
        $display("one-cycle reset with tags pending: done");

        // random traffic with several seeds of resp_ready
        issue_percent = 90;
        ready_percent = 85;
        slot_mode = 0;
        activate_percent = 30;
        finish_percent = 20;
        wait_cycles(5000);
        drain();
        $display("busy traffic: lane beats %0d, done records %0d, done-only beats %0d, packed beats %0d, max stored %0d",
                 lane_beats, done_records, done_only_beats, packed_beats, max_stored);

        if (errors == 0) begin
            $display("PASS resp_tb");
        end else begin
            $display("FAIL resp_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
