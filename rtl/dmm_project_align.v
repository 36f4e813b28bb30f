// Product to X48 alignment with floor or ceiling and saturation
module dmm_project_align (
    input  wire [47:0] product,
    input  wire        nonzero,
    input  wire        shift_left,
    input  wire        overflow_shift,
    input  wire [1:0]  left_amount,
    input  wire [5:0]  right_amount,
    input  wire        ceiling,
    output wire [47:0] aligned,
    output wire        round_up,
    output wire        saturated
);

    // left shift of 0 to 3 places, exact unless the top bits are lost
    wire [47:0] left = product << left_amount;
    wire        keep1 = product[47] == product[46];
    wire        keep2 = keep1 & (product[46] == product[45]);
    wire        keep3 = keep2 & (product[45] == product[44]);
    wire        lost = (left_amount == 2'd1 & ~keep1) | (left_amount == 2'd2 & ~keep2) | (left_amount == 2'd3 & ~keep3);

    // right shift with the discarded bits
    wire [95:0] extended = {{48{product[47]}}, product} >> right_amount;
    wire [47:0] right = extended[47:0];
    wire [47:0] discarded = product & ~({48{1'b1}} << right_amount);

    assign saturated = nonzero & shift_left & (overflow_shift | lost);
    assign aligned = saturated ? {product[47], {47{~product[47]}}} : shift_left ? left : right;
    assign round_up = ceiling & ~shift_left & (|discarded);

endmodule
