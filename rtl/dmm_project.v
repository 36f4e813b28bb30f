// Ray projection: shell crossings, line, segment bounds and widening of one ray
// every 7 cycles on two pipelined 24x24 multipliers. Rays start only at phase 0
// of a 7-cycle frame, so every shared unit (operand muxes, aligners, adders,
// normalizers) serves one fixed step of one ray in each phase, and a ray moves
// through four windows of 7 cycles (A to D) holding its long-lived values in
// one register set per window. The row is written in cycle 24 after admission.
// When that row finds the output register still full, the whole pipeline holds.
module dmm_project (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    output wire         start_ready,
    input  wire         start,
    output wire         offset_load,

    input  wire [33:0]  head_inverse,
    input  wire [33:0]  head_direction_u,
    input  wire [33:0]  head_direction_v,
    input  wire [47:0]  ray_origin_u,
    input  wire [47:0]  ray_origin_v,
    input  wire [23:0]  ray_line_u,
    input  wire [23:0]  ray_line_v,
    input  wire [33:0]  ray_slope,
    input  wire [33:0]  ray_height,
    input  wire         ray_conservative,
    input  wire [31:0]  ray_triangle,
    input  wire [5:0]   ray_tag,
    input  wire [2:0]   ray_level,
    input  wire [47:0]  offset_high,
    input  wire [47:0]  offset_low,
    input  wire         offset_out_of_range,

    output reg          row_valid,
    input  wire         row_ready,
    output reg  [5:0]   row_tag,
    output wire [255:0] row_data,
    output wire         row_conservative_event
);

    // integer part of the magnitude of an X48 value
    function [25:0] whole_part;
        input [47:0] value;
        begin
            if (value[47])
                whole_part = ~value[47:22] + {25'd0, ~|value[21:0]};
            else
                whole_part = value[47:22];
        end
    endfunction

    // frame control
    reg [2:0] phase;
    reg       window_a;
    reg       window_b;
    reg       window_c;
    reg       window_d;

    wire phase0 = phase == 3'd0;
    wire phase1 = phase == 3'd1;
    wire phase2 = phase == 3'd2;
    wire phase3 = phase == 3'd3;
    wire phase4 = phase == 3'd4;
    wire phase5 = phase == 3'd5;
    wire phase6 = phase == 3'd6;

    wire empty = ~(window_a | window_b | window_c | window_d);
    wire row_due = window_d & phase3;
    wire advance = ~(row_due & row_valid & ~row_ready);
    wire row_load = row_due & advance;
    wire boundary = advance & phase6;

    assign start_ready = advance & phase0;
    assign offset_load = advance & window_a & phase1;

    // An idle pipeline waits at phase 0, so a ray can start at once.
    always @(posedge clk) begin
        if (rst) begin
            phase <= 3'd0;
            window_a <= 1'b0;
            window_b <= 1'b0;
            window_c <= 1'b0;
            window_d <= 1'b0;
        end else if (advance) begin
            if (phase6 | (phase0 & empty & ~start))
                phase <= 3'd0;
            else
                phase <= phase + 3'd1;
            window_a <= start | (window_a & ~phase6);
            if (phase6) begin
                window_b <= window_a;
                window_c <= window_b;
                window_d <= window_c;
            end
        end
    end

    // clock gates
    wire pipe_clock;
    wire phase2_clock;
    wire phase3_clock;
    wire phase4_clock;
    wire phase5_clock;
    wire phase6_clock;
    wire row_clock;

    dmm_clock_gate pipe_gate (
        .clk(clk),
        .enable((advance & (start | ~empty)) | rst),
        .scan_en(scan_en),
        .gated_clk(pipe_clock)
    );

    dmm_clock_gate phase2_gate (
        .clk(clk),
        .enable((advance & phase2 & (window_b | window_c)) | rst),
        .scan_en(scan_en),
        .gated_clk(phase2_clock)
    );

    dmm_clock_gate phase3_gate (
        .clk(clk),
        .enable((advance & phase3 & window_c) | rst),
        .scan_en(scan_en),
        .gated_clk(phase3_clock)
    );

    dmm_clock_gate phase4_gate (
        .clk(clk),
        .enable((advance & phase4 & (window_b | window_c)) | rst),
        .scan_en(scan_en),
        .gated_clk(phase4_clock)
    );

    dmm_clock_gate phase5_gate (
        .clk(clk),
        .enable((advance & phase5 & window_b) | rst),
        .scan_en(scan_en),
        .gated_clk(phase5_clock)
    );

    dmm_clock_gate phase6_gate (
        .clk(clk),
        .enable((advance & phase6 & (window_a | window_b | window_c)) | rst),
        .scan_en(scan_en),
        .gated_clk(phase6_clock)
    );

    dmm_clock_gate row_gate (
        .clk(clk),
        .enable(row_load | rst),
        .scan_en(scan_en),
        .gated_clk(row_clock)
    );

    // window registers
    reg [47:0] origin_u_b;
    reg [47:0] origin_v_b;
    reg [47:0] line_b;
    reg [47:0] line_c;
    reg [47:0] line_d;
    reg [40:0] info_b;
    reg [40:0] info_c;
    reg [40:0] info_d;

    always @(posedge phase6_clock) begin
        origin_u_b <= ray_origin_u;
        origin_v_b <= ray_origin_v;
        line_b <= {ray_line_v, ray_line_u};
        line_c <= line_b;
        line_d <= line_c;
        info_b <= {ray_triangle, ray_tag, ray_level};
        info_c <= info_b;
        info_d <= info_c;
    end

    wire [23:0] line_u_b = line_b[23:0];
    wire [23:0] line_v_b = line_b[47:24];
    wire [23:0] line_u_c = line_c[23:0];
    wire [23:0] line_v_c = line_c[47:24];

    // height offsets to M24
    // dh_hi is normalized in cycle 2 and dh_lo in cycle 3 on one unit.
    wire [23:0] offset_mantissa;
    wire        offset_inexact;
    wire [9:0]  offset_exponent;

    dmm_project_normalize offset_normalize (
        .clk(pipe_clock),
        .value(phase2 ? offset_high : offset_low),
        .mantissa(offset_mantissa),
        .inexact(offset_inexact),
        .exponent(offset_exponent)
    );

    reg [23:0] offset_m24;
    reg        offset_m24_inexact;
    reg [9:0]  offset_m24_exponent;

    always @(posedge pipe_clock) begin
        offset_m24 <= offset_mantissa;
        offset_m24_inexact <= offset_inexact;
        offset_m24_exponent <= offset_exponent;
    end

    // dh_hi rounds up
    wire        high_carry = offset_m24_inexact & (offset_m24 == 24'h7FFFFF);
    wire [23:0] high_mantissa = high_carry ? 24'h400000 : offset_m24 + {23'd0, offset_m24_inexact};
    wire [9:0]  high_exponent = offset_m24_exponent + {9'd0, high_carry};

    // products p1, p2 to M24
    wire [47:0] product0;
    wire [47:0] product1;
    reg  [10:0] sum0_stage3;
    reg  [10:0] sum1_stage3;
    reg         zero0_stage3;
    reg         zero1_stage3;

    function [33:0] product_m24;
        input [47:0] product;
        input [10:0] sum;
        input        zero;
        reg   [10:0] exponent;
        begin
            if (product[47] ^ product[46]) begin
                product_m24[23:0] = product[47:24];
                exponent = sum + 11'd2;
            end else if (product[46] ^ product[45]) begin
                product_m24[23:0] = product[46:23];
                exponent = sum + 11'd1;
            end else if (product[45] ^ product[44]) begin
                product_m24[23:0] = product[45:22];
                exponent = sum;
            end else begin
                product_m24[23:0] = product[44:21];
                exponent = sum - 11'd1;
            end
            product_m24[33:24] = exponent[9:0];
            if (zero)
                product_m24 = 34'd0;
        end
    endfunction

    wire [33:0] scale_u = product_m24(product0, sum0_stage3, zero0_stage3);
    wire [33:0] scale_v = product_m24(product1, sum1_stage3, zero1_stage3);

    reg [33:0] scale_u_held;
    reg [33:0] scale_v_held;

    always @(posedge pipe_clock) begin
        scale_u_held <= scale_u;
        scale_v_held <= scale_v;
    end

    // crossing coordinates to M24
    reg  [47:0] crossing_u;
    reg  [47:0] crossing_v;
    wire [23:0] crossing_u_mantissa;
    wire [23:0] crossing_v_mantissa;
    wire [9:0]  crossing_u_exponent;
    wire [9:0]  crossing_v_exponent;

    dmm_project_normalize crossing_u_normalize (
        .clk(pipe_clock),
        .value(crossing_u),
        .mantissa(crossing_u_mantissa),
        .inexact(),
        .exponent(crossing_u_exponent)
    );

    dmm_project_normalize crossing_v_normalize (
        .clk(pipe_clock),
        .value(crossing_v),
        .mantissa(crossing_v_mantissa),
        .inexact(),
        .exponent(crossing_v_exponent)
    );

    reg [33:0] near_u;
    reg [33:0] near_v;
    reg [33:0] far_u;
    reg [33:0] far_v;

    always @(posedge phase4_clock) begin
        near_u <= {crossing_u_exponent, crossing_u_mantissa};
        near_v <= {crossing_v_exponent, crossing_v_mantissa};
    end

    always @(posedge phase5_clock) begin
        far_u <= {crossing_u_exponent, crossing_u_mantissa};
        far_v <= {crossing_v_exponent, crossing_v_mantissa};
    end

    // operand schedule
    // phase 0: p1, p2    phase 3: p13    phase 4: p3, p4    phase 5: p5, p6
    // phase 6: p7, p8    phase 1: p9, p10    phase 2: p11, p12
    reg [33:0] next_a0;
    reg [33:0] next_b0;
    reg [33:0] next_a1;
    reg [33:0] next_b1;

    always @* begin
        case (phase)
            3'd0: begin
                next_a0 = head_inverse;
                next_b0 = head_direction_u;
                next_a1 = head_inverse;
                next_b1 = head_direction_v;
            end
            3'd1: begin
                next_a0 = {10'd0, line_u_c};
                next_b0 = near_u;
                next_a1 = {10'd0, line_v_c};
                next_b1 = near_v;
            end
            3'd2: begin
                next_a0 = {10'd0, line_u_c};
                next_b0 = far_u;
                next_a1 = {10'd0, line_v_c};
                next_b1 = far_v;
            end
            3'd3: begin
                next_a0 = ray_slope;
                next_b0 = ray_height;
                next_a1 = ray_slope;
                next_b1 = ray_height;
            end
            3'd4: begin
                next_a0 = {high_exponent, high_mantissa};
                next_b0 = scale_u;
                next_a1 = {high_exponent, high_mantissa};
                next_b1 = scale_v;
            end
            3'd5: begin
                next_a0 = {offset_m24_exponent, offset_m24};
                next_b0 = scale_u_held;
                next_a1 = {offset_m24_exponent, offset_m24};
                next_b1 = scale_v_held;
            end
            default: begin
                next_a0 = {10'd0, line_v_b};
                next_b0 = near_u;
                next_a1 = {10'd0, line_u_b};
                next_b1 = near_v;
            end
        endcase
    end

    reg [33:0] operand_a0;
    reg [33:0] operand_b0;
    reg [33:0] operand_a1;
    reg [33:0] operand_b1;

    always @(posedge pipe_clock) begin
        operand_a0 <= next_a0;
        operand_b0 <= next_b0;
        operand_a1 <= next_a1;
        operand_b1 <= next_b1;
    end

    // multipliers
    dmm_mul24 multiplier0 (
        .clk(pipe_clock),
        .multiplicand(operand_a0[23:0]),
        .multiplier(operand_b0[23:0]),
        .product(product0)
    );

    dmm_mul24 multiplier1 (
        .clk(pipe_clock),
        .multiplicand(operand_a1[23:0]),
        .multiplier(operand_b1[23:0]),
        .product(product1)
    );

    // exponents beside the multipliers
    // The X48 shift of a product is sum - 22, decoded one stage ahead.
    reg  [10:0] sum0_stage1;
    reg  [10:0] sum1_stage1;
    reg         zero0_stage1;
    reg         zero1_stage1;
    reg  [10:0] sum0_stage2;
    reg  [10:0] sum1_stage2;
    reg         zero0_stage2;
    reg         zero1_stage2;
    reg  [9:0]  control0_stage2;
    reg  [9:0]  control1_stage2;
    reg  [9:0]  control0_stage3;
    reg  [9:0]  control1_stage3;

    // {left, beyond 3, left amount, right amount}
    function [9:0] shift_control;
        input [10:0] sum;
        reg   [11:0] shift;
        reg   [11:0] right;
        begin
            shift = {sum[10], sum} - 12'd22;
            right = 12'd0 - shift;
            shift_control[9] = ~shift[11];
            shift_control[8] = ~shift[11] & (|shift[10:2]);
            shift_control[7:6] = shift[1:0];
            shift_control[5:0] = (right > 12'd47) ? 6'd47 : right[5:0];
        end
    endfunction

    always @(posedge pipe_clock) begin
        sum0_stage1 <= {operand_a0[33], operand_a0[33:24]} + {operand_b0[33], operand_b0[33:24]};
        sum1_stage1 <= {operand_a1[33], operand_a1[33:24]} + {operand_b1[33], operand_b1[33:24]};
        zero0_stage1 <= (operand_a0[23:0] == 24'd0) | (operand_b0[23:0] == 24'd0);
        zero1_stage1 <= (operand_a1[23:0] == 24'd0) | (operand_b1[23:0] == 24'd0);
        sum0_stage2 <= sum0_stage1;
        sum1_stage2 <= sum1_stage1;
        zero0_stage2 <= zero0_stage1;
        zero1_stage2 <= zero1_stage1;
        control0_stage2 <= shift_control(sum0_stage1);
        control1_stage2 <= shift_control(sum1_stage1);
        sum0_stage3 <= sum0_stage2;
        sum1_stage3 <= sum1_stage2;
        zero0_stage3 <= zero0_stage2;
        zero1_stage3 <= zero1_stage2;
        control0_stage3 <= control0_stage2;
        control1_stage3 <= control1_stage2;
    end

    // alignment into X48
    // Only p13 (phase 0) rounds up.
    wire [47:0] aligned0;
    wire [47:0] aligned1;
    wire        round_up0;
    wire        saturated0;
    wire        saturated1;

    dmm_project_align align0 (
        .product(product0),
        .nonzero(~zero0_stage3),
        .shift_left(control0_stage3[9]),
        .overflow_shift(control0_stage3[8]),
        .left_amount(control0_stage3[7:6]),
        .right_amount(control0_stage3[5:0]),
        .ceiling(phase0),
        .aligned(aligned0),
        .round_up(round_up0),
        .saturated(saturated0)
    );

    dmm_project_align align1 (
        .product(product1),
        .nonzero(~zero1_stage3),
        .shift_left(control1_stage3[9]),
        .overflow_shift(control1_stage3[8]),
        .left_amount(control1_stage3[7:6]),
        .right_amount(control1_stage3[5:0]),
        .ceiling(1'b0),
        .aligned(aligned1),
        .round_up(),
        .saturated(saturated1)
    );

    reg [47:0] aligned0_held;
    reg [47:0] aligned1_held;
    reg        round_up0_held;
    reg        saturated0_held;
    reg        saturated1_held;

    always @(posedge pipe_clock) begin
        aligned0_held <= aligned0;
        aligned1_held <= aligned1;
        round_up0_held <= round_up0;
        saturated0_held <= saturated0;
        saturated1_held <= saturated1;
    end

    // displacement and widening
    // widen = disp + ceil(disp / 2), with disp = aligned p13 rounded up.
    wire [48:0] displacement = {aligned0_held[47], aligned0_held} + {48'd0, round_up0_held};
    wire [48:0] displacement_next = {aligned0_held[47], aligned0_held} + {47'd0, round_up0_held, ~round_up0_held};

    reg [48:0] displacement_held;
    reg [48:0] displacement_half;

    always @(posedge pipe_clock) begin
        displacement_held <= displacement;
        displacement_half <= {displacement_next[48], displacement_next[48:1]};
    end

    reg [48:0] widen;

    always @(posedge phase2_clock) begin
        widen <= displacement_held + displacement_half;
    end

    // crossings
    // u = o + floor(p). A crossing of magnitude 2^25 or more makes the ray
    // conservative, and its wrapped value is not used.
    wire [48:0] crossing_u_sum = {origin_u_b[47], origin_u_b} + {aligned0_held[47], aligned0_held};
    wire [48:0] crossing_v_sum = {origin_v_b[47], origin_v_b} + {aligned1_held[47], aligned1_held};
    wire        crossing_u_outside = (crossing_u_sum[48] != crossing_u_sum[47]) | (crossing_u_sum[48] & ~|crossing_u_sum[46:0]);
    wire        crossing_v_outside = (crossing_v_sum[48] != crossing_v_sum[47]) | (crossing_v_sum[48] & ~|crossing_v_sum[46:0]);

    reg crossing_u_saturated;
    reg crossing_v_saturated;

    always @(posedge pipe_clock) begin
        crossing_u <= crossing_u_sum[47:0];
        crossing_v <= crossing_v_sum[47:0];
        crossing_u_saturated <= crossing_u_outside;
        crossing_v_saturated <= crossing_v_outside;
    end

    // error term
    // T = 1 + the largest integer part, e = 16 * T + 32 = (T_max + 3) * 16
    wire [25:0] whole_origin_u = whole_part(ray_origin_u);
    wire [25:0] whole_origin_v = whole_part(ray_origin_v);
    wire [25:0] whole_crossing_u = whole_part(crossing_u);
    wire [25:0] whole_crossing_v = whole_part(crossing_v);

    reg [25:0] whole_origin;
    reg [25:0] whole_crossing;
    reg [25:0] whole_near;
    reg [25:0] whole_top;
    reg [29:0] error_term;

    always @(posedge phase6_clock) begin
        whole_origin <= (whole_origin_u > whole_origin_v) ? whole_origin_u : whole_origin_v;
        error_term <= {whole_top + 26'd3, 4'd0};
    end

    always @(posedge pipe_clock) begin
        whole_crossing <= (whole_crossing_u > whole_crossing_v) ? whole_crossing_u : whole_crossing_v;
        whole_near <= (whole_origin > whole_crossing) ? whole_origin : whole_crossing;
        whole_top <= (whole_near > whole_crossing) ? whole_near : whole_crossing;
    end

    reg [49:0] widen_total;
    reg [25:0] width;

    always @(posedge phase2_clock) begin
        widen_total <= {widen[48], widen} + {20'd0, error_term};
    end

    // w saturates at the largest F26 value
    // widen + e is positive for every ray that is not conservative.
    always @(posedge phase3_clock) begin
        if (|widen_total[49:25])
            width <= 26'h1FFFFFF;
        else
            width <= widen_total[25:0];
    end

    // c, g0 and g1 on one adder
    wire        pair_subtract = phase4;
    wire [48:0] pair_sum = {aligned0_held[47], aligned0_held} + ({aligned1_held[47], aligned1_held} ^ {49{pair_subtract}}) + {48'd0, pair_subtract};

    reg [48:0] line_offset;
    reg [48:0] along_near;
    reg [48:0] along_far;

    always @(posedge phase4_clock) begin
        line_offset <= pair_sum;
    end

    always @(posedge phase6_clock) begin
        along_near <= pair_sum;
    end

    always @(posedge pipe_clock) begin
        along_far <= pair_sum;
    end

    // segment bounds
    wire signed [48:0] along_near_signed = along_near;
    wire signed [48:0] along_far_signed = along_far;
    wire               near_lower = along_near_signed < along_far_signed;

    reg [48:0] along_min;
    reg [48:0] along_max;
    reg [50:0] bound_low;
    reg [50:0] bound_high;

    always @(posedge pipe_clock) begin
        along_min <= near_lower ? along_near : along_far;
        along_max <= near_lower ? along_far : along_near;
        bound_low <= {{2{along_min[48]}}, along_min} - {widen_total[49], widen_total};
        bound_high <= {{2{along_max[48]}}, along_max} + {widen_total[49], widen_total};
    end

    // clipping to [-4, 4]
    function [25:0] clip;
        input [50:0] value;
        begin
            if (~value[50] & ((|value[49:25]) | (value[24] & (|value[23:0]))))
                clip = 26'h1000000;
            else if (value[50] & ~&value[49:24])
                clip = 26'h3000000;
            else
                clip = value[25:0];
        end
    endfunction

    // conservative flag
    // Saturation of p3 to p6 and p13 and a crossing out of range set it.
    // p7 to p12 saturate silently.
    reg conservative_b;
    reg conservative_c;
    reg conservative_d;

    wire aligned_saturated = saturated0_held | saturated1_held;
    wire crossing_saturated = crossing_u_saturated | crossing_v_saturated;

    always @(posedge clk) begin
        if (boundary) begin
            conservative_b <= ray_conservative | offset_out_of_range;
            conservative_c <= conservative_b;
            conservative_d <= conservative_c;
        end else if (advance) begin
            conservative_b <= conservative_b | (phase1 & saturated0_held) | ((phase2 | phase3) & aligned_saturated) | ((phase3 | phase4) & crossing_saturated);
        end
    end

    // row
    reg [191:0] row_fields;

    wire [25:0] line_a = 26'd0 - {{2{line_d[47]}}, line_d[47:24]};
    wire [25:0] line_b_coefficient = {{2{line_d[23]}}, line_d[23:0]};

    // A conservative row carries zero coefficients.
    wire keep = ~conservative_d;

    always @(posedge row_clock) begin
        row_fields[25:0] <= line_a & {26{keep}};
        row_fields[51:26] <= line_b_coefficient & {26{keep}};
        row_fields[77:52] <= clip({{2{line_offset[48]}}, line_offset}) & {26{keep}};
        row_fields[103:78] <= width & {26{keep}};
        row_fields[129:104] <= clip(bound_low) & {26{keep}};
        row_fields[155:130] <= clip(bound_high) & {26{keep}};
        row_fields[158:156] <= info_d[2:0];
        row_fields[159] <= conservative_d;
        row_fields[191:160] <= info_d[40:9];
        row_tag <= info_d[8:3];
    end

    always @(posedge clk) begin
        if (rst)
            row_valid <= 1'b0;
        else
            row_valid <= row_load | (row_valid & ~row_ready);
    end

    assign row_data = {64'd0, row_fields};
    assign row_conservative_event = row_valid & row_ready & row_fields[159];

endmodule
