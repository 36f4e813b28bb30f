// Level sequencer. Passes alternate between queue set A (banks 0 to 3) and set B (banks 4 to 7):
// a pass reads one set a word at a time, only below that set's committed count, and its lane
// cycles write their survivors into the other set. Reading moves on to the next pass as soon as the
// last word is read, while the lanes finish the old pass from a three-record buffer, and an end
// marker then follows the last lane cycle of every pass down the pipe. The sequencer also starts
// root lane cycles, takes a response credit for every lane cycle, and keeps the tag state.
module dmm_sequencer #(
    parameter LANES = 2
) (
    input          clk,
    input          rst,
    input          scan_en,

    input          admit_valid,
    input  [5:0]   admit_tag,
    input          admit_request,
    output [63:0]  tag_busy,
    output [6:0]   rays_in_flight,
    output         busy,
    input  [63:0]  done_taken,
    input  [63:0]  tag_release,
    input          done_at_head,
    output [63:0]  done_pending,

    input          credit,
    output         issue,

    input          root_ready,
    input  [5:0]   root_tag,
    input  [2:0]   root_limit,
    input          root_conservative,
    output         root_issue,

    output [7:0]   bank_read,
    output [7:0]   read_addr,
    input  [511:0] bank_data,

    input  [10:0]  commit_words_a,
    input          commit_odd_a,
    input          commit_final_a,
    input  [10:0]  commit_words_b,
    input          commit_odd_b,
    input          commit_final_b,
    input          write_a,
    input          write_b,
    input          pass_complete,
    output         clear_a,
    output         clear_b,

    output         lane0_valid,
    output [31:0]  lane0_record,
    output         lane0_root,
    output         lane_set,
    output         lane1_valid,
    output [31:0]  lane1_record,
    input  [5:0]   lane1_cached_tag,
    input          lane1_cached_valid,

    output         side_cycle,
    output         side_set,
    output         side_end,
    output         side_end_set
);

    integer i;
    integer t;
    genvar b;

    // record buffer, and the set each record was read from
    reg [19:0] buffer0;
    reg [19:0] buffer1;
    reg [19:0] buffer2;
    reg [2:0]  buffer_from;
    reg [1:0]  buffer_count;

    // word arriving from the banks
    reg       word_valid;
    reg       word_from;
    reg       word_pair;
    reg [7:0] word_bank;

    // lane cycle in c1
    reg       cycle_read;
    reg       cycle_root;
    reg       cycle_from;
    reg [5:0] cycle_root_tag;

    // passes
    reg [2:0] lane_pass;
    reg       lane_from;
    reg [2:0] complete_pass;

    // reader
    reg       read_from;
    reg [9:0] head;
    reg [10:0] head_plus;
    reg       clear_a_reg;
    reg       clear_b_reg;

    // c1: word from the read bank
    reg [63:0] word;

    always @* begin
        word = 64'd0;
        for (i = 0; i < 8; i = i + 1) begin
            word = word | ({64{word_bank[i]}} & bank_data[64 * i +: 64]);
        end
    end

    // Records leave the banks with bits 11:0 zero, so the buffer keeps bits 31:12.
    wire [19:0] word0 = word[31:12];
    wire [19:0] word1 = word[63:44];
    wire [1:0]  word_count = word_valid ? (word_pair ? 2'd2 : 2'd1) : 2'd0;
    wire [2:0]  total = {1'b0, buffer_count} + {1'b0, word_count};

    // c1: the buffered records followed by the arriving word, oldest first
    reg [19:0] stream0;
    reg [19:0] stream1;
    reg [19:0] stream2;
    reg [19:0] stream3;
    reg [19:0] stream4;
    reg [4:0]  stream_from;

    always @* begin
        stream0 = word0;
        stream1 = word1;
        stream2 = word1;
        stream3 = word1;
        stream4 = word1;
        stream_from = {5{word_from}};
        case (buffer_count)
            2'd1: begin
                stream0 = buffer0;
                stream1 = word0;
                stream_from[0] = buffer_from[0];
            end
            2'd2: begin
                stream0 = buffer0;
                stream1 = buffer1;
                stream2 = word0;
                stream_from[1:0] = buffer_from[1:0];
            end
            2'd3: begin
                stream0 = buffer0;
                stream1 = buffer1;
                stream2 = buffer2;
                stream3 = word0;
                stream_from[2:0] = buffer_from;
            end
            default: begin
            end
        endcase
    end

    // c1: lane inputs. In a root cycle lane 1 may take the first buffered parent if it holds that
    // ray's row, because the table port is busy with the root's write in c2. It leaves the last
    // parent of a pass whose reads are done, so the end marker never waits on the tag compare.
    wire pair_read = (total >= 3'd2) & (stream_from[1] == stream_from[0]);
    wire candidate = (LANES > 1) & cycle_root & (buffer_count != 2'd0) & (buffer_from[0] == cycle_from);
    wire last_parent = (read_from != cycle_from) & ((total == 3'd1) | (stream_from[1] != cycle_from));
    wire root_hit = candidate & ~last_parent & lane1_cached_valid & (lane1_cached_tag == buffer0[19:14]);
    wire second = ((LANES > 1) & cycle_read & pair_read) | root_hit;
    wire [1:0] taken = {1'b0, cycle_read} + {1'b0, second};

    assign lane0_valid = cycle_read | cycle_root;
    assign lane0_record = cycle_root ? {cycle_root_tag, 26'd0} : {stream0, 12'd0};
    assign lane0_root = cycle_root;
    assign lane_set = ~cycle_from;
    assign lane1_valid = second;
    assign lane1_record = cycle_root ? {buffer0, 12'd0} : {stream1, 12'd0};

    // c1: what stays in the buffer
    reg [19:0] next0;
    reg [19:0] next1;
    reg [19:0] next2;
    reg [2:0]  next_from;

    always @* begin
        case (taken)
            2'd1: begin
                next0 = stream1;
                next1 = stream2;
                next2 = stream3;
                next_from = stream_from[3:1];
            end
            2'd2: begin
                next0 = stream2;
                next1 = stream3;
                next2 = stream4;
                next_from = stream_from[4:2];
            end
            default: begin
                next0 = stream0;
                next1 = stream1;
                next2 = stream2;
                next_from = stream_from[2:0];
            end
        endcase
    end

    wire [2:0] next_count = total - {1'b0, taken};

    always @(posedge clk) begin
        if (rst) begin
            buffer_count <= 2'd0;
        end else begin
            buffer_count <= next_count[1:0];
        end
        buffer0 <= next0;
        buffer1 <= next1;
        buffer2 <= next2;
        buffer_from <= next_from;
    end

    // c0 works on the buffer as if the root cycle's lane 1 took nothing (count_high, early_from),
    // and on one record less where availability matters (count_low), which keeps the tag compare
    // off the bank read path. A lane-1 hit takes a parent only where another of its pass follows.
    wire       certain_pair = (LANES > 1) & cycle_read & pair_read;
    wire [2:0] count_high = total - {2'd0, cycle_read} - {2'd0, certain_pair};
    wire [2:0] count_low = count_high - {2'd0, candidate};
    wire [2:0] early_from = certain_pair ? stream_from[4:2] : (cycle_read ? stream_from[3:1] : stream_from[2:0]);

    // c0: end of the lane pass once its reads are done and none of its records is left
    wire old_left = (count_high != 3'd0) & (early_from[0] == lane_from);
    wire marker = (read_from != lane_from) & ~old_left;
    wire from_after = lane_from ^ marker;
    wire [2:0] pass_after = lane_pass + {2'd0, marker};

    // c0: reader state of the read set
    wire [10:0] words = read_from ? commit_words_b : commit_words_a;
    wire        odd = read_from ? commit_odd_b : commit_odd_a;
    wire        set_final = read_from ? commit_final_b : commit_final_a;
    wire        blocked = read_from ? write_b : write_a;
    wire        readable = {1'b0, head} != words;
    wire        open = readable & ~blocked;
    wire        last_word = head_plus == words;
    wire        pair = ~(set_final & odd & last_word);
    wire [2:0]  read_count = pair ? 3'd2 : 3'd1;

    // c0: next lane cycle, roots first
    wire root_go = root_ready & credit;
    wire read_cycle = ~root_go & credit & ((count_low != 3'd0) | open);
    wire first_from = (count_high != 3'd0) ? early_from[0] : read_from;
    wire second_from = (count_high >= 3'd2) ? early_from[1] : read_from;
    wire next_two = (LANES > 1) & (count_high + read_count >= 3'd2) & (second_from == first_from);
    wire [2:0] next_taken = read_cycle ? (next_two ? 3'd2 : 3'd1) : 3'd0;

    // The buffer holds three records after the next lane cycle has taken its share. A root cycle
    // counts as taking none, since its lane-1 hit is only known in c1.
    wire read_go = open & (count_high + read_count <= 3'd3 + next_taken);
    wire switch_pass = set_final & (~readable | (read_go & last_word));

    assign issue = root_go | read_cycle;
    assign root_issue = root_go;

    always @(posedge clk) begin
        if (rst) begin
            word_valid <= 1'b0;
            word_bank <= 8'd0;
            cycle_read <= 1'b0;
            cycle_root <= 1'b0;
            lane_pass <= 3'd0;
            lane_from <= 1'b0;
            complete_pass <= 3'd0;
            read_from <= 1'b0;
            head <= 10'd0;
            head_plus <= 11'd1;
            clear_a_reg <= 1'b0;
            clear_b_reg <= 1'b0;
        end else begin
            word_valid <= read_go;
            for (i = 0; i < 8; i = i + 1) begin
                word_bank[i] <= read_go & ({read_from, head[1:0]} == i[2:0]);
            end
            cycle_read <= read_cycle;
            cycle_root <= root_go;
            lane_pass <= pass_after;
            lane_from <= from_after;
            complete_pass <= complete_pass + {2'd0, pass_complete};
            if (switch_pass) begin
                read_from <= ~read_from;
                head <= 10'd0;
                head_plus <= 11'd1;
            end else if (read_go) begin
                head <= head + 10'd1;
                head_plus <= head_plus + 11'd1;
            end
            clear_a_reg <= switch_pass & ~read_from;
            clear_b_reg <= switch_pass & read_from;
        end
        word_from <= read_from;
        word_pair <= pair;
        cycle_from <= from_after;
        cycle_root_tag <= root_tag;
    end

    assign clear_a = clear_a_reg;
    assign clear_b = clear_b_reg;

    // c0: bank read, one word of the read set
    generate
        for (b = 0; b < 8; b = b + 1) begin : read_select
            localparam [2:0] BANK = b;
            assign bank_read[b] = read_go & ({read_from, head[1:0]} == BANK);
        end
    endgenerate

    assign read_addr = head[9:2];

    // side band from c1 to c6: lane cycle and its write set, end marker and the ending pass's set
    reg [5:0] side_cycle_pipe;
    reg [5:0] side_set_pipe;
    reg [5:0] side_end_pipe;
    reg [5:0] side_end_set_pipe;

    always @(posedge clk) begin
        if (rst) begin
            side_cycle_pipe <= 6'd0;
            side_end_pipe <= 6'd0;
        end else begin
            side_cycle_pipe <= {side_cycle_pipe[4:0], issue};
            side_end_pipe <= {side_end_pipe[4:0], marker};
        end
        side_set_pipe <= {side_set_pipe[4:0], ~from_after};
        side_end_set_pipe <= {side_end_set_pipe[4:0], ~lane_from};
    end

    assign side_cycle = side_cycle_pipe[5];
    assign side_set = side_set_pipe[5];
    assign side_end = side_end_pipe[5];
    assign side_end_set = side_end_set_pipe[5];

    // tags: busy from admission to the done record's acceptance
    reg [63:0] busy_reg;
    reg [63:0] waiting;
    reg [2:0]  done_pass [0:63];
    reg [63:0] pending;
    reg [63:0] finished;
    reg [63:0] busy_next;
    reg [63:0] waiting_next;
    reg [63:0] pending_next;
    reg [6:0]  in_flight;
    reg [6:0]  busy_count;

    wire [2:0] root_done_pass = root_conservative ? pass_after : pass_after + root_limit - 3'd1;

    always @* begin
        for (t = 0; t < 64; t = t + 1) begin
            finished[t] = pass_complete & waiting[t] & (done_pass[t] == complete_pass);
            busy_next[t] = (busy_reg[t] | (admit_valid & (admit_tag == t[5:0]))) & ~tag_release[t];
            waiting_next[t] = (waiting[t] & ~finished[t]) | (root_go & (root_tag == t[5:0]));
            pending_next[t] = (pending[t] | finished[t]) & ~done_taken[t];
        end
    end

    // A busy bit changes only while a request is offered to the projection or a done record waits
    // in the response's output register, a waiting bit or a done pass only in a root cycle or at a
    // pass end, and a pending bit only at a pass end or while some tag is pending. The busy gate
    // takes the offer without its tag check and the done record without resp_ready, which keeps
    // the tag mux and the port out of its enable.
    wire busy_clock;
    wire root_clock;
    wire pending_clock;

    dmm_clock_gate busy_gate (
        .clk(clk),
        .enable(admit_request | done_at_head | rst),
        .scan_en(scan_en),
        .gated_clk(busy_clock)
    );

    dmm_clock_gate root_gate (
        .clk(clk),
        .enable(root_go | pass_complete | rst),
        .scan_en(scan_en),
        .gated_clk(root_clock)
    );

    dmm_clock_gate pending_gate (
        .clk(clk),
        .enable(pass_complete | (|pending) | rst),
        .scan_en(scan_en),
        .gated_clk(pending_clock)
    );

    always @(posedge busy_clock) begin
        if (rst) begin
            busy_reg <= 64'd0;
        end else begin
            busy_reg <= busy_next;
        end
    end

    always @(posedge root_clock) begin
        if (rst) begin
            waiting <= 64'd0;
        end else begin
            waiting <= waiting_next;
        end
        for (t = 0; t < 64; t = t + 1) begin
            if (root_go && root_tag == t[5:0]) begin
                done_pass[t] <= root_done_pass;
            end
        end
    end

    always @(posedge pending_clock) begin
        if (rst) begin
            pending <= 64'd0;
        end else begin
            pending <= pending_next;
        end
    end

    always @* begin
        busy_count = 7'd0;
        for (t = 0; t < 64; t = t + 1) begin
            busy_count = busy_count + {6'd0, busy_reg[t]};
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            in_flight <= 7'd0;
        end else begin
            in_flight <= busy_count;
        end
    end

    assign tag_busy = busy_reg;
    assign done_pending = pending;
    assign rays_in_flight = in_flight;
    assign busy = in_flight != 7'd0;

`ifdef DMM_ASSERTIONS
    // The buffer never holds more than three records, a read never reaches past the committed
    // count of its set, never meets a row write, and the next pass starts only on a final count.
    always @(posedge clk) begin
        if (!rst) begin
            assert (next_count <= 3'd3);
            assert (!(cycle_read && total == 3'd0));
            assert (!(read_cycle && count_high == 3'd0 && !read_go));
            assert (!(read_go && ({1'b0, head} >= words)));
            assert (!(read_go && blocked));
            assert (!(switch_pass && !set_final));
            assert (!(read_cycle && first_from != from_after));
            assert (!(issue && !credit));
            assert (!(root_go && busy_reg[root_tag] == 1'b0));
            assert (!(root_go && waiting[root_tag]));
        end
    end
`endif

endmodule
