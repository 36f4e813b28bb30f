// Signed 24x24 multiplier with an exact 48-bit product in three stages.
// Stage 1 forms twelve radix-4 Booth partial products and a constant row and
// reduces them from 13 to 6 rows with two carry-save levels, stage 2 reduces
// them to 2 rows with three more levels, and stage 3 adds the two rows. We
// follow the Booth mantissa multiplier of "Efficient Multiple-Precision Posit
// Multiplier" (Sections III.B and III.C): carry-save partial products, then one
// carry-propagate adder. Operands must come straight from registers, and the
// product is visible three cycles after them.
module dmm_mul24 (
    input  wire        clk,
    input  wire [23:0] multiplicand,
    input  wire [23:0] multiplier,
    output reg  [47:0] product
);

    // carry-save adder on whole rows, returns {carry, sum}
    function [95:0] carry_save;
        input [47:0] x;
        input [47:0] y;
        input [47:0] z;
        reg   [47:0] majority;
        begin
            majority = (x & y) | (x & z) | (y & z);
            carry_save = {majority[46:0], 1'b0, x ^ y ^ z};
        end
    endfunction

    // Booth partial products
    // Each row holds the selected multiple in ones' complement with its sign
    // bit inverted; the +1 of each negated row and the sign corrections
    // (-2^24 per row, 0xAAAAAB000000 in all) go into one constant row.
    wire [24:0]     padded = {multiplier, 1'b0};
    wire [48*13-1:0] rows;
    wire [23:0]     negate_bits;

    genvar j;
    generate
        for (j = 0; j < 12; j = j + 1) begin : booth
            wire [2:0]  window = padded[2*j+2:2*j];
            wire        single = window[1] ^ window[0];
            wire        double = (window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]);
            wire        negate = window[2];
            wire [24:0] multiple = ({25{single}} & {multiplicand[23], multiplicand}) | ({25{double}} & {multiplicand, 1'b0});
            wire [24:0] selected = multiple ^ {25{negate}};
            wire [47:0] row = {23'd0, ~selected[24], selected[23:0]};

            assign rows[48*j+47:48*j] = row << (2*j);
            assign negate_bits[2*j] = negate;
            assign negate_bits[2*j+1] = 1'b0;
        end
    endgenerate

    assign rows[48*12+47:48*12] = {24'hAAAAAB, negate_bits};

    // stage 1: 13 rows to 9, then 9 to 6
    wire [95:0] level1_a = carry_save(rows[48*0+47:48*0], rows[48*1+47:48*1], rows[48*2+47:48*2]);
    wire [95:0] level1_b = carry_save(rows[48*3+47:48*3], rows[48*4+47:48*4], rows[48*5+47:48*5]);
    wire [95:0] level1_c = carry_save(rows[48*6+47:48*6], rows[48*7+47:48*7], rows[48*8+47:48*8]);
    wire [95:0] level1_d = carry_save(rows[48*9+47:48*9], rows[48*10+47:48*10], rows[48*11+47:48*11]);

    wire [95:0] level2_a = carry_save(level1_a[47:0], level1_a[95:48], level1_b[47:0]);
    wire [95:0] level2_b = carry_save(level1_b[95:48], level1_c[47:0], level1_c[95:48]);
    wire [95:0] level2_c = carry_save(level1_d[47:0], level1_d[95:48], rows[48*12+47:48*12]);

    reg [95:0] stage1_a;
    reg [95:0] stage1_b;
    reg [95:0] stage1_c;

    always @(posedge clk) begin
        stage1_a <= level2_a;
        stage1_b <= level2_b;
        stage1_c <= level2_c;
    end

    // stage 2: 6 rows to 4, 3 and 2
    wire [95:0] level3_a = carry_save(stage1_a[47:0], stage1_a[95:48], stage1_b[47:0]);
    wire [95:0] level3_b = carry_save(stage1_b[95:48], stage1_c[47:0], stage1_c[95:48]);
    wire [95:0] level4 = carry_save(level3_a[47:0], level3_a[95:48], level3_b[47:0]);
    wire [95:0] level5 = carry_save(level4[47:0], level4[95:48], level3_b[95:48]);

    reg [47:0] stage2_sum;
    reg [47:0] stage2_carry;

    always @(posedge clk) begin
        stage2_sum <= level5[47:0];
        stage2_carry <= level5[95:48];
    end

    // stage 3: carry-propagate adder
    always @(posedge clk) begin
        product <= stage2_sum + stage2_carry;
    end

endmodule
