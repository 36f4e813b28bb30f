// Expansion lane. It takes one parent a cycle, finds its ray's row in a one-row cache that reads the
// ray table only on a change of tag, and tests the parent's four children against the footprint.
// E and G are evaluated exactly on the grid of level L + 1, where the six points are (2U + n, 2V + m),
// so we scale the bounds by 2^(L+1) rather than the products. A down parent is mirrored through its far
// corner (base (2U + 2, 2V + 2), offsets negated), so both orientations share one set of point offsets
// and only children 0 and 2 trade places.
module dmm_lane #(
    parameter ROOT_BYPASS = 0
) (
    input          clk,
    input          rst,
    input          scan_en,

    input          in_valid,
    input  [31:0]  in_record,
    input          in_set,
    input          in_root,
    input  [255:0] in_root_row,

    output         table_read,
    output [5:0]   table_addr,
    input  [255:0] table_data,

    input          write_valid,
    input  [5:0]   write_tag,
    output [5:0]   cached_tag,
    output         cached_valid,

    output         out_valid,
    output         out_set,
    output [31:0]  out_parent,
    output         out_root,
    output         out_coarse,
    output [3:0]   out_survive,
    output [127:0] out_children,
    output         out_at_limit
);

    // parent fields kept along the pipe: tag, level, orientation, u, v
    localparam PARENT = 20;

    // row bits the lane uses: coefficients, level limit and conservative flag
    localparam ROW = 160;

    // row cache state
    reg [5:0] cached_tag_reg;
    reg       cached_valid_reg;

    // c2
    reg              c2_valid;
    reg [PARENT-1:0] c2_parent;
    reg              c2_set;
    reg              c2_root;
    reg              c2_fetch;

    // c3
    reg              c3_valid;
    reg [PARENT-1:0] c3_parent;
    reg              c3_set;
    reg              c3_root;
    reg              c3_fetch;

    // c4
    reg              c4_valid;
    reg [PARENT-1:0] c4_parent;
    reg              c4_set;
    reg              c4_root;
    reg [4:0]        c4_base_u;
    reg [4:0]        c4_base_v;
    reg [ROW-1:0]    row;

    // c5
    reg              c5_valid;
    reg [PARENT-1:0] c5_parent;
    reg              c5_set;
    reg              c5_root;
    reg              c5_conservative;
    reg [2:0]        c5_limit;
    reg [25:0]       c5_a;
    reg [25:0]       c5_b;
    reg [33:0]       c5_above_sum;
    reg [33:0]       c5_above_carry;
    reg [33:0]       c5_below_sum;
    reg [33:0]       c5_below_carry;
    reg [33:0]       c5_low_sum;
    reg [33:0]       c5_low_carry;
    reg [33:0]       c5_high_sum;
    reg [33:0]       c5_high_carry;

    // c6
    reg              c6_valid;
    reg [PARENT-1:0] c6_parent;
    reg              c6_set;
    reg              c6_root;
    reg              c6_conservative;
    reg [2:0]        c6_limit;
    reg [25:0]       c6_a;
    reg [25:0]       c6_b;
    reg [26:0]       c6_a_plus_b;
    reg [26:0]       c6_b_minus_a;
    reg [33:0]       c6_above;
    reg [33:0]       c6_below;
    reg [33:0]       c6_low;
    reg [33:0]       c6_high;

    // results
    reg              result_valid;
    reg [PARENT-1:0] result_parent;
    reg              result_set;
    reg              result_root;
    reg              result_coarse;
    reg [3:0]        result_survive;
    reg [2:0]        result_level;
    reg              result_at_limit;

    // partial product row: coefficient times 2^shift when the position bit is set
    function automatic [33:0] product_row(input [25:0] coefficient, input select, input [2:0] shift);
        begin
            product_row = select ? {{8{coefficient[25]}}, coefficient} << shift : 34'd0;
        end
    endfunction

    // bound shifted left by level + 1, with the vacated bits set to fill
    function automatic [33:0] scaled(input [25:0] value, input [2:0] level, input fill);
        begin
            case (level)
                3'd0: scaled = {{7{value[25]}}, value, fill};
                3'd1: scaled = {{6{value[25]}}, value, {2{fill}}};
                3'd2: scaled = {{5{value[25]}}, value, {3{fill}}};
                3'd3: scaled = {{4{value[25]}}, value, {4{fill}}};
                default: scaled = {{3{value[25]}}, value, {5{fill}}};
            endcase
        end
    endfunction

    // carry-save level
    function automatic [33:0] save_sum(input [33:0] first, input [33:0] second, input [33:0] third);
        begin
            save_sum = first ^ second ^ third;
        end
    endfunction

    function automatic [33:0] save_carry(input [33:0] first, input [33:0] second, input [33:0] third);
        reg [33:0] majority;
        begin
            majority = (first & second) | (first & third) | (second & third);
            save_carry = {majority[32:0], 1'b0};
        end
    endfunction

    // eleven rows to two in five carry-save levels, returned as {sum, carry}
    function automatic [67:0] reduce(input [33:0] r0, input [33:0] r1, input [33:0] r2, input [33:0] r3,
                                     input [33:0] r4, input [33:0] r5, input [33:0] r6, input [33:0] r7,
                                     input [33:0] r8, input [33:0] r9, input [33:0] r10);
        reg [33:0] sum1a, carry1a, sum1b, carry1b, sum1c, carry1c;
        reg [33:0] sum2a, carry2a, sum2b, carry2b;
        reg [33:0] sum3a, carry3a, sum3b, carry3b;
        reg [33:0] sum4, carry4;
        begin
            sum1a = save_sum(r0, r1, r2);
            carry1a = save_carry(r0, r1, r2);
            sum1b = save_sum(r3, r4, r5);
            carry1b = save_carry(r3, r4, r5);
            sum1c = save_sum(r6, r7, r8);
            carry1c = save_carry(r6, r7, r8);

            sum2a = save_sum(sum1a, carry1a, sum1b);
            carry2a = save_carry(sum1a, carry1a, sum1b);
            sum2b = save_sum(carry1b, sum1c, carry1c);
            carry2b = save_carry(carry1b, sum1c, carry1c);

            sum3a = save_sum(sum2a, carry2a, sum2b);
            carry3a = save_carry(sum2a, carry2a, sum2b);
            sum3b = save_sum(carry2b, r9, r10);
            carry3b = save_carry(carry2b, r9, r10);

            sum4 = save_sum(sum3a, carry3a, sum3b);
            carry4 = save_carry(sum3a, carry3a, sum3b);

            reduce = {save_sum(sum4, carry4, carry3b), save_carry(sum4, carry4, carry3b)};
        end
    endfunction

    // sign of base + addend + carry
    function automatic below_zero(input [33:0] base, input [33:0] addend, input carry);
        reg [33:0] total;
        begin
            total = base + addend + {33'd0, carry};
            below_zero = total[33];
        end
    endfunction

    // c1: tag compare
    wire [5:0] in_tag = in_record[31:26];
    wire       take_root = (ROOT_BYPASS != 0) & in_valid & in_root;

    // In lane 0 the table write made while a root sits in c2 is that root's own row, which the lane
    // already holds from in_root_row, so we ignore it rather than drop the row we just took.
    wire own_write = (ROOT_BYPASS != 0) & c2_valid & c2_root;
    wire write_live = write_valid & ~own_write;

    // A write to the parent's tag in its own c1 lands before our read in c2, so we treat the parent
    // as a miss and fetch the new row.
    wire hit = cached_valid_reg & (cached_tag_reg == in_tag) & ~(write_live & (write_tag == in_tag));
    wire fetch = in_valid & ~take_root & ~hit;
    wire invalidate = write_live & (write_tag == cached_tag_reg);

    always @(posedge clk) begin
        if (rst) begin
            cached_valid_reg <= 1'b0;
            cached_tag_reg <= 6'd0;
        end else if (in_valid) begin
            cached_valid_reg <= 1'b1;
            cached_tag_reg <= in_tag;
        end else if (invalidate) begin
            cached_valid_reg <= 1'b0;
        end
    end

    assign cached_tag = cached_tag_reg;
    assign cached_valid = cached_valid_reg;

    // parent register
    always @(posedge clk) begin
        if (rst) begin
            c2_valid <= 1'b0;
            c2_fetch <= 1'b0;
        end else begin
            c2_valid <= in_valid;
            c2_fetch <= fetch;
        end
        c2_parent <= in_record[31:12];
        c2_set <= in_set;
        c2_root <= take_root;
    end

    // c2: table read
    assign table_read = c2_fetch;
    assign table_addr = c2_parent[19:14];

    always @(posedge clk) begin
        if (rst) begin
            c3_valid <= 1'b0;
        end else begin
            c3_valid <= c2_valid;
        end
        c3_parent <= c2_parent;
        c3_set <= c2_set;
        c3_root <= c2_root;
        c3_fetch <= c2_fetch;
    end

    // c3: row register, and the mirrored base point of the parent
    wire [ROW-1:0] row_next;
    wire           row_load = c3_valid & (c3_fetch | c3_root);
    wire           row_clock;

    dmm_clock_gate row_gate (
        .clk(clk),
        .enable(row_load | rst),
        .scan_en(scan_en),
        .gated_clk(row_clock)
    );

    always @(posedge row_clock) begin
        row <= row_next;
    end

    generate
        if (ROOT_BYPASS != 0) begin : bypass
            // root row, carried to c3 alongside the root
            reg [ROW-1:0] c2_root_row;
            reg [ROW-1:0] c3_root_row;
            wire          c2_root_clock;
            wire          c3_root_clock;

            dmm_clock_gate c2_root_gate (
                .clk(clk),
                .enable(take_root | rst),
                .scan_en(scan_en),
                .gated_clk(c2_root_clock)
            );

            dmm_clock_gate c3_root_gate (
                .clk(clk),
                .enable(c2_root | rst),
                .scan_en(scan_en),
                .gated_clk(c3_root_clock)
            );

            always @(posedge c2_root_clock) begin
                c2_root_row <= in_root_row[ROW-1:0];
            end

            always @(posedge c3_root_clock) begin
                c3_root_row <= c2_root_row;
            end

            assign row_next = c3_root ? c3_root_row : table_data[ROW-1:0];
        end else begin : no_bypass
            assign row_next = table_data[ROW-1:0];
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            c4_valid <= 1'b0;
        end else begin
            c4_valid <= c3_valid;
        end
        c4_parent <= c3_parent;
        c4_set <= c3_set;
        c4_root <= c3_root;
        c4_base_u <= {1'b0, c3_parent[8:5]} + {4'd0, c3_parent[10]};
        c4_base_v <= {1'b0, c3_parent[3:0]} + {4'd0, c3_parent[10]};
    end

    // c4: E and G at the base point against each bound, in carry-save form
    wire [25:0] row_a = row[25:0];
    wire [25:0] row_b = row[51:26];
    wire [25:0] row_c = row[77:52];
    wire [25:0] row_w = row[103:78];
    wire [25:0] row_low = row[129:104];
    wire [25:0] row_high = row[155:130];
    wire [2:0]  c4_level = c4_parent[13:11];

    // E > 32w is tested as 2aU' + 2bV' + (c - w) * 2^(L+1) - 1 >= 0, with (U', V') the base point
    wire [67:0] line_tree = reduce(
        product_row(row_a, c4_base_u[0], 3'd1), product_row(row_a, c4_base_u[1], 3'd2),
        product_row(row_a, c4_base_u[2], 3'd3), product_row(row_a, c4_base_u[3], 3'd4),
        product_row(row_a, c4_base_u[4], 3'd5), product_row(row_b, c4_base_v[0], 3'd1),
        product_row(row_b, c4_base_v[1], 3'd2), product_row(row_b, c4_base_v[2], 3'd3),
        product_row(row_b, c4_base_v[3], 3'd4), product_row(row_b, c4_base_v[4], 3'd5),
        scaled(row_c, c4_level, 1'b0));

    // G = 2bU' - 2aV', with -aV' taken as ~a * V' + V'
    wire [67:0] along_tree = reduce(
        product_row(row_b, c4_base_u[0], 3'd1), product_row(row_b, c4_base_u[1], 3'd2),
        product_row(row_b, c4_base_u[2], 3'd3), product_row(row_b, c4_base_u[3], 3'd4),
        product_row(row_b, c4_base_u[4], 3'd5), product_row(~row_a, c4_base_v[0], 3'd1),
        product_row(~row_a, c4_base_v[1], 3'd2), product_row(~row_a, c4_base_v[2], 3'd3),
        product_row(~row_a, c4_base_v[3], 3'd4), product_row(~row_a, c4_base_v[4], 3'd5),
        {28'd0, c4_base_v, 1'b0});

    wire [33:0] line_sum = line_tree[67:34];
    wire [33:0] line_carry = line_tree[33:0];
    wire [33:0] along_sum = along_tree[67:34];
    wire [33:0] along_carry = along_tree[33:0];
    wire [33:0] above_row = scaled(~row_w, c4_level, 1'b1);
    wire [33:0] below_row = scaled(row_w, c4_level, 1'b0);
    wire [33:0] low_row = scaled(~row_low, c4_level, 1'b1);
    wire [33:0] high_row = scaled(~row_high, c4_level, 1'b1);
    wire [33:0] low_carry = save_carry(along_sum, along_carry, low_row);

    wire c5_clock;

    dmm_clock_gate c5_gate (
        .clk(clk),
        .enable(c4_valid | rst),
        .scan_en(scan_en),
        .gated_clk(c5_clock)
    );

    always @(posedge clk) begin
        if (rst) begin
            c5_valid <= 1'b0;
        end else begin
            c5_valid <= c4_valid;
        end
    end

    // the +1 of -g_lo goes into the free low bit of its carry row
    always @(posedge c5_clock) begin
        c5_parent <= c4_parent;
        c5_set <= c4_set;
        c5_root <= c4_root;
        c5_conservative <= row[159];
        c5_limit <= row[158:156];
        c5_a <= row_a;
        c5_b <= row_b;
        c5_above_sum <= save_sum(line_sum, line_carry, above_row);
        c5_above_carry <= save_carry(line_sum, line_carry, above_row);
        c5_below_sum <= save_sum(line_sum, line_carry, below_row);
        c5_below_carry <= save_carry(line_sum, line_carry, below_row);
        c5_low_sum <= save_sum(along_sum, along_carry, low_row);
        c5_low_carry <= {low_carry[33:1], 1'b1};
        c5_high_sum <= save_sum(along_sum, along_carry, high_row);
        c5_high_carry <= save_carry(along_sum, along_carry, high_row);
    end

    // c5: carry-propagate adds, and the offsets inverted for a down parent
    wire c5_down = c5_parent[10];
    wire c6_clock;

    dmm_clock_gate c6_gate (
        .clk(clk),
        .enable(c5_valid | rst),
        .scan_en(scan_en),
        .gated_clk(c6_clock)
    );

    always @(posedge clk) begin
        if (rst) begin
            c6_valid <= 1'b0;
        end else begin
            c6_valid <= c5_valid;
        end
    end

    always @(posedge c6_clock) begin
        c6_parent <= c5_parent;
        c6_set <= c5_set;
        c6_root <= c5_root;
        c6_conservative <= c5_conservative;
        c6_limit <= c5_limit;
        c6_a <= c5_a ^ {26{c5_down}};
        c6_b <= c5_b ^ {26{c5_down}};
        c6_a_plus_b <= ({c5_a[25], c5_a} + {c5_b[25], c5_b}) ^ {27{c5_down}};
        c6_b_minus_a <= ({c5_b[25], c5_b} - {c5_a[25], c5_a}) ^ {27{c5_down}};
        c6_above <= c5_above_sum + c5_above_carry;
        c6_below <= c5_below_sum + c5_below_carry;
        c6_low <= c5_low_sum + c5_low_carry;
        c6_high <= c5_high_sum + c5_high_carry;
    end

    // c6: point offsets, in the order (0, 0), (2, 0), (0, 2), (1, 0), (0, 1), (1, 1). The offsets
    // arrive inverted for a down parent, so the carry in completes the negation.
    wire        down = c6_parent[10];
    wire        up = ~down;
    wire [33:0] offset_a = {{8{c6_a[25]}}, c6_a};
    wire [33:0] offset_b = {{8{c6_b[25]}}, c6_b};
    wire [33:0] offset_twice_a = {{7{c6_a[25]}}, c6_a, down};
    wire [33:0] offset_twice_b = {{7{c6_b[25]}}, c6_b, down};
    wire [33:0] offset_a_plus_b = {{7{c6_a_plus_b[26]}}, c6_a_plus_b};
    wire [33:0] offset_b_minus_a = {{7{c6_b_minus_a[26]}}, c6_b_minus_a};

    wire [5:0] above_sign;
    wire [5:0] below_sign;
    wire [5:0] low_sign;
    wire [5:0] high_sign;

    // E offsets a*n + b*m, G offsets b*n - a*m
    assign above_sign[0] = c6_above[33];
    assign above_sign[1] = below_zero(c6_above, offset_twice_a, down);
    assign above_sign[2] = below_zero(c6_above, offset_twice_b, down);
    assign above_sign[3] = below_zero(c6_above, offset_a, down);
    assign above_sign[4] = below_zero(c6_above, offset_b, down);
    assign above_sign[5] = below_zero(c6_above, offset_a_plus_b, down);

    assign below_sign[0] = c6_below[33];
    assign below_sign[1] = below_zero(c6_below, offset_twice_a, down);
    assign below_sign[2] = below_zero(c6_below, offset_twice_b, down);
    assign below_sign[3] = below_zero(c6_below, offset_a, down);
    assign below_sign[4] = below_zero(c6_below, offset_b, down);
    assign below_sign[5] = below_zero(c6_below, offset_a_plus_b, down);

    assign low_sign[0] = c6_low[33];
    assign low_sign[1] = below_zero(c6_low, offset_twice_b, down);
    assign low_sign[2] = below_zero(c6_low, ~offset_twice_a, up);
    assign low_sign[3] = below_zero(c6_low, offset_b, down);
    assign low_sign[4] = below_zero(c6_low, ~offset_a, up);
    assign low_sign[5] = below_zero(c6_low, offset_b_minus_a, down);

    assign high_sign[0] = c6_high[33];
    assign high_sign[1] = below_zero(c6_high, offset_twice_b, down);
    assign high_sign[2] = below_zero(c6_high, ~offset_twice_a, up);
    assign high_sign[3] = below_zero(c6_high, offset_b, down);
    assign high_sign[4] = below_zero(c6_high, ~offset_a, up);
    assign high_sign[5] = below_zero(c6_high, offset_b_minus_a, down);

    // per point: beyond +w, beyond -w, below g_lo, above g_hi
    wire [5:0] beyond_above = ~above_sign;
    wire [5:0] beyond_below = below_sign;
    wire [5:0] beyond_low = low_sign;
    wire [5:0] beyond_high = ~high_sign;
    wire [5:0] beyond [0:3];

    assign beyond[0] = beyond_above;
    assign beyond[1] = beyond_below;
    assign beyond[2] = beyond_low;
    assign beyond[3] = beyond_high;

    // child tests, vertex sets {0, 3, 4}, {3, 1, 5}, {4, 5, 2}, {3, 4, 5}
    wire [3:0] culled_side [0:3];
    wire [3:0] culled;

    genvar side;
    generate
        for (side = 0; side < 4; side = side + 1) begin : test
            assign culled_side[side][0] = beyond[side][0] & beyond[side][3] & beyond[side][4];
            assign culled_side[side][1] = beyond[side][3] & beyond[side][1] & beyond[side][5];
            assign culled_side[side][2] = beyond[side][4] & beyond[side][5] & beyond[side][2];
            assign culled_side[side][3] = beyond[side][3] & beyond[side][4] & beyond[side][5];
        end
    endgenerate

    assign culled = culled_side[0] | culled_side[1] | culled_side[2] | culled_side[3];

    wire [3:0] survive_mirrored = ~culled;
    wire [3:0] survive = down ? {survive_mirrored[3], survive_mirrored[0], survive_mirrored[1], survive_mirrored[2]} : survive_mirrored;
    wire [2:0] child_level = c6_parent[13:11] + 3'd1;
    wire       expand = c6_valid & ~c6_conservative;

    always @(posedge clk) begin
        if (rst) begin
            result_valid <= 1'b0;
            result_set <= 1'b0;
            result_root <= 1'b0;
            result_coarse <= 1'b0;
            result_survive <= 4'd0;
            result_at_limit <= 1'b0;
        end else begin
            result_valid <= c6_valid;
            result_set <= c6_valid & c6_set;
            result_root <= c6_valid & c6_root;
            result_coarse <= c6_valid & c6_conservative;
            result_survive <= {4{expand}} & survive;
            result_at_limit <= c6_valid & (child_level == c6_limit);
        end
        result_parent <= c6_parent;
        result_level <= child_level;
    end

    // child records: tag, level, orientation, u, v, kind 0
    wire [5:0] parent_tag = result_parent[19:14];
    wire       parent_down = result_parent[10];
    wire [3:0] parent_u = result_parent[8:5];
    wire [3:0] parent_v = result_parent[3:0];

    assign out_children[31:0] = {parent_tag, result_level, parent_down, parent_u, parent_down, parent_v, 1'b0, 12'd0};
    assign out_children[63:32] = {parent_tag, result_level, parent_down, parent_u, ~parent_down, parent_v, parent_down, 12'd0};
    assign out_children[95:64] = {parent_tag, result_level, parent_down, parent_u, parent_down, parent_v, 1'b1, 12'd0};
    assign out_children[127:96] = {parent_tag, result_level, ~parent_down, parent_u, parent_down, parent_v, parent_down, 12'd0};

    assign out_valid = result_valid;
    assign out_set = result_set;
    assign out_parent = {result_parent, 12'd0};
    assign out_root = result_root;
    assign out_coarse = result_coarse;
    assign out_survive = result_survive;
    assign out_at_limit = result_at_limit;

endmodule
