// Request ingest: a two-entry buffer and the conversion of each FP32 field.
// A request enters the raw register, then moves to the head register while its
// fields are converted to fixed point. The head is admitted when its tag is
// free and the projection can start a ray. Admission copies the head for the
// projection, and one cycle later the two height offsets are formed.
module dmm_ingest (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         req_valid,
    output wire         req_ready,
    input  wire [383:0] req_data,
    input  wire [2:0]   level_limit,

    input  wire [63:0]  tag_busy,
    output wire         admit_valid,
    output wire [5:0]   admit_tag,
    output wire         admit_request,

    input  wire         start_ready,
    input  wire         offset_load,

    output wire [33:0]  head_inverse,
    output wire [33:0]  head_direction_u,
    output wire [33:0]  head_direction_v,

    output reg  [47:0]  ray_origin_u,
    output reg  [47:0]  ray_origin_v,
    output reg  [23:0]  ray_line_u,
    output reg  [23:0]  ray_line_v,
    output reg  [33:0]  ray_slope,
    output reg  [33:0]  ray_height,
    output reg          ray_conservative,
    output reg  [31:0]  ray_triangle,
    output reg  [5:0]   ray_tag,
    output reg  [2:0]   ray_level,

    output reg  [47:0]  offset_high,
    output reg  [47:0]  offset_low,
    output reg          offset_out_of_range
);

    // signed significand of a flushed FP32 field, negated when flip is set
    function [24:0] signed_significand;
        input [31:0] field;
        input        flip;
        begin
            if (field[30:23] == 8'd0)
                signed_significand = 25'd0;
            else if (field[31] ^ flip)
                signed_significand = ~{2'b01, field[22:0]} + 25'd1;
            else
                signed_significand = {2'b01, field[22:0]};
        end
    endfunction

    // FP32 to X48 with floor
    // Shifting the signed significand arithmetically rounds toward minus
    // infinity by itself. Out-of-range values are never used, because their
    // ray is conservative.
    function [47:0] to_fixed;
        input [24:0] significand;
        input [7:0]  biased;
        reg   [7:0]  amount;
        reg   [95:0] placed;
        begin
            amount = biased - 8'd104;
            placed = {{71{significand[24]}}, significand} << amount[5:0];
            if (biased < 8'd104)
                to_fixed = {48{significand[24]}};
            else
                to_fixed = placed[71:24];
        end
    endfunction

    // magnitude of an FP32 field to M24 with ceiling, returns {exponent, mantissa}
    // The displacement operands round up so that disp stays an upper bound.
    function [33:0] to_bound_operand;
        input [31:0] field;
        reg   [24:0] rounded;
        begin
            rounded = {2'b01, field[22:0]} + 25'd1;
            if (field[30:23] == 8'd0)
                to_bound_operand = 34'd0;
            else if (rounded[24])
                to_bound_operand = {{2'b00, field[30:23]} - 10'd126, 24'h400000};
            else
                to_bound_operand = {{2'b00, field[30:23]} - 10'd127, rounded[24:1]};
        end
    endfunction

    // direction component times 2^-shift, floor
    function [23:0] to_line;
        input [24:0] significand;
        input [8:0]  shift;
        reg   [56:0] placed;
        reg   [4:0]  amount;
        begin
            amount = (shift > 9'd31) ? 5'd31 : shift[4:0];
            placed = {{32{significand[24]}}, significand} >> amount;
            to_line = placed[23:0];
        end
    endfunction

    // ordering key of a flushed FP32 value
    function [31:0] order_key;
        input [31:0] field;
        reg   [31:0] magnitude;
        begin
            magnitude = (field[30:23] == 8'd0) ? 32'd0 : {1'b0, field[30:0]};
            order_key = field[31] ? ~magnitude + 32'd1 : magnitude;
        end
    endfunction

    // raw register
    reg         raw_valid;
    reg         head_valid;
    reg [287:0] raw_fields;
    reg         raw_height_nonfinite;
    reg [31:0]  raw_triangle;
    reg [5:0]   raw_tag;
    reg [2:0]   raw_level;

    wire accept = req_valid & req_ready;
    wire move = raw_valid & ~head_valid;
    wire admit;

    assign req_ready = ~rst & ~(raw_valid & head_valid);

    always @(posedge clk) begin
        if (rst) begin
            raw_valid <= 1'b0;
            head_valid <= 1'b0;
        end else begin
            raw_valid <= accept | (raw_valid & ~move);
            head_valid <= move | (head_valid & ~admit);
        end
    end

    wire raw_clock;

    dmm_clock_gate raw_gate (
        .clk(clk),
        .enable(accept | rst),
        .scan_en(scan_en),
        .gated_clk(raw_clock)
    );

    always @(posedge raw_clock) begin
        raw_fields <= {req_data[319:192], req_data[159:0]};
        raw_height_nonfinite <= &req_data[190:183];
        raw_triangle <= req_data[351:320];
        raw_tag <= req_data[357:352];
        raw_level <= level_limit;
    end

    // raw fields
    wire [31:0] origin_u = raw_fields[31:0];
    wire [31:0] origin_v = raw_fields[63:32];
    wire [31:0] origin_h = raw_fields[95:64];
    wire [31:0] direction_u = raw_fields[127:96];
    wire [31:0] direction_v = raw_fields[159:128];
    wire [31:0] inverse = raw_fields[191:160];
    wire [31:0] height_min = raw_fields[223:192];
    wire [31:0] height_max = raw_fields[255:224];
    wire [31:0] slope = raw_fields[287:256];

    // shell height magnitude
    wire [30:0] magnitude_min = (height_min[30:23] == 8'd0) ? 31'd0 : height_min[30:0];
    wire [30:0] magnitude_max = (height_max[30:23] == 8'd0) ? 31'd0 : height_max[30:0];
    wire [31:0] height_abs = {1'b0, (magnitude_min > magnitude_max) ? magnitude_min : magnitude_max};

    // direction scaling
    wire [7:0] exponent_u = direction_u[30:23];
    wire [7:0] exponent_v = direction_v[30:23];
    wire [7:0] exponent_top = (exponent_u > exponent_v) ? exponent_u : exponent_v;
    wire [8:0] shift_u = {1'b0, exponent_top} - {1'b0, exponent_u} + 9'd2;
    wire [8:0] shift_v = {1'b0, exponent_top} - {1'b0, exponent_v} + 9'd2;
    wire       point = (exponent_u == 8'd0) & (exponent_v == 8'd0);

    // checks
    wire nonfinite = raw_height_nonfinite | (&origin_u[30:23]) | (&origin_v[30:23]) | (&origin_h[30:23]) | (&direction_u[30:23]) | (&direction_v[30:23]) | (&inverse[30:23]) | (&height_min[30:23]) | (&height_max[30:23]) | (&slope[30:23]);
    wire negative_slope = slope[31] & (slope[30:23] != 8'd0);
    wire [31:0] key_min = order_key(height_min);
    wire [31:0] key_max = order_key(height_max);
    wire        swapped = {~key_min[31], key_min[30:0]} > {~key_max[31], key_max[30:0]};

    // signed significands, h_max negated: ceil(h_max) = -floor(-h_max)
    wire [24:0] significand_origin_u = signed_significand(origin_u, 1'b0);
    wire [24:0] significand_origin_v = signed_significand(origin_v, 1'b0);
    wire [24:0] significand_origin_h = signed_significand(origin_h, 1'b0);
    wire [24:0] significand_min = signed_significand(height_min, 1'b0);
    wire [24:0] significand_max = signed_significand(height_max, 1'b1);
    wire [24:0] significand_u = signed_significand(direction_u, 1'b0);
    wire [24:0] significand_v = signed_significand(direction_v, 1'b0);
    wire [24:0] significand_inverse = signed_significand(inverse, 1'b0);

    wire out_of_range = (origin_u[30:23] >= 8'd152) | (origin_v[30:23] >= 8'd152) | (origin_h[30:23] >= 8'd152) | (height_min[30:23] >= 8'd152) | (height_max[30:23] >= 8'd152);

    // FP32 to M24 with floor, {exponent, mantissa}
    wire [33:0] operand_inverse = (inverse[30:23] == 8'd0) ? 34'd0 : {{2'b00, inverse[30:23]} - 10'd127, significand_inverse[24:1]};
    wire [33:0] operand_u = (exponent_u == 8'd0) ? 34'd0 : {{2'b00, exponent_u} - 10'd127, significand_u[24:1]};
    wire [33:0] operand_v = (exponent_v == 8'd0) ? 34'd0 : {{2'b00, exponent_v} - 10'd127, significand_v[24:1]};

    // head register
    reg [47:0] head_origin_u;
    reg [47:0] head_origin_v;
    reg [47:0] head_origin_h;
    reg [47:0] head_min;
    reg [47:0] head_max_negated;
    reg [23:0] head_line_u;
    reg [23:0] head_line_v;
    reg [33:0] head_inverse_operand;
    reg [33:0] head_direction_u_operand;
    reg [33:0] head_direction_v_operand;
    reg [33:0] head_slope;
    reg [33:0] head_height;
    reg        head_conservative;
    reg [31:0] head_triangle;
    reg [5:0]  head_tag;
    reg [2:0]  head_level;

    wire head_clock;

    dmm_clock_gate head_gate (
        .clk(clk),
        .enable(move | rst),
        .scan_en(scan_en),
        .gated_clk(head_clock)
    );

    // A ray with no in-plane direction gets the line (0, -1).
    always @(posedge head_clock) begin
        head_origin_u <= to_fixed(significand_origin_u, origin_u[30:23]);
        head_origin_v <= to_fixed(significand_origin_v, origin_v[30:23]);
        head_origin_h <= to_fixed(significand_origin_h, origin_h[30:23]);
        head_min <= to_fixed(significand_min, height_min[30:23]);
        head_max_negated <= to_fixed(significand_max, height_max[30:23]);
        head_line_u <= point ? 24'd0 : to_line(significand_u, shift_u);
        head_line_v <= point ? 24'hC00000 : to_line(significand_v, shift_v);
        head_inverse_operand <= operand_inverse;
        head_direction_u_operand <= operand_u;
        head_direction_v_operand <= operand_v;
        head_slope <= to_bound_operand(slope);
        head_height <= to_bound_operand(height_abs);
        head_conservative <= nonfinite | negative_slope | swapped | out_of_range;
        head_triangle <= raw_triangle;
        head_tag <= raw_tag;
        head_level <= raw_level;
    end

    assign admit = head_valid & start_ready & ~tag_busy[head_tag];

    assign admit_valid = admit;
    assign admit_tag = head_tag;
    assign admit_request = head_valid & start_ready;
    assign head_inverse = head_inverse_operand;
    assign head_direction_u = head_direction_u_operand;
    assign head_direction_v = head_direction_v_operand;

    // admitted ray
    reg [47:0] ray_origin_h;
    reg [47:0] ray_min;
    reg [47:0] ray_max_negated;

    wire ray_clock;

    dmm_clock_gate ray_gate (
        .clk(clk),
        .enable(admit | rst),
        .scan_en(scan_en),
        .gated_clk(ray_clock)
    );

    always @(posedge ray_clock) begin
        ray_origin_u <= head_origin_u;
        ray_origin_v <= head_origin_v;
        ray_origin_h <= head_origin_h;
        ray_min <= head_min;
        ray_max_negated <= head_max_negated;
        ray_line_u <= head_line_u;
        ray_line_v <= head_line_v;
        ray_slope <= head_slope;
        ray_height <= head_height;
        ray_conservative <= head_conservative;
        ray_triangle <= head_triangle;
        ray_tag <= head_tag;
        ray_level <= head_level;
    end

    // height offsets
    // dh_hi = h_max - o_h = ~(-h_max) + ~o_h + 2 and dh_lo = h_min - o_h - 1 = h_min + ~o_h
    wire [48:0] high = ~{ray_max_negated[47], ray_max_negated} + ~{ray_origin_h[47], ray_origin_h} + 49'd2;
    wire [48:0] low = {ray_min[47], ray_min} + ~{ray_origin_h[47], ray_origin_h};
    wire        high_outside = (high[48] != high[47]) | (high[48] & ~|high[46:0]);
    wire        low_outside = (low[48] != low[47]) | (low[48] & ~|low[46:0]);

    wire offset_clock;

    dmm_clock_gate offset_gate (
        .clk(clk),
        .enable(offset_load | rst),
        .scan_en(scan_en),
        .gated_clk(offset_clock)
    );

    always @(posedge offset_clock) begin
        offset_high <= high[47:0];
        offset_low <= low[47:0];
        offset_out_of_range <= high_outside | low_outside;
    end

endmodule
