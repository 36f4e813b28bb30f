// X48 to M24 normalization, leading sign count registered, left shift after it
module dmm_project_normalize (
    input  wire        clk,
    input  wire [47:0] value,
    output wire [23:0] mantissa,
    output wire        inexact,
    output wire [9:0]  exponent
);

    // leading zero count of an 8-bit group
    function [2:0] group_count;
        input [7:0] bits;
        begin
            casez (bits)
                8'b1???????: group_count = 3'd0;
                8'b01??????: group_count = 3'd1;
                8'b001?????: group_count = 3'd2;
                8'b0001????: group_count = 3'd3;
                8'b00001???: group_count = 3'd4;
                8'b000001??: group_count = 3'd5;
                8'b0000001?: group_count = 3'd6;
                default:     group_count = 3'd7;
            endcase
        end
    endfunction

    // leading sign count minus one
    // Bit i of the difference vector is set where bits i+1 and i of the value
    // differ. A 1 is appended so that 0 and -1 count 47.
    wire [47:0] difference = {value[47:1] ^ value[46:0], 1'b1};
    wire [5:0]  group_zero;
    wire [17:0] group_counts;

    genvar g;
    generate
        for (g = 0; g < 6; g = g + 1) begin : group
            assign group_zero[g] = ~|difference[8*g+7:8*g];
            assign group_counts[3*g+2:3*g] = group_count(difference[8*g+7:8*g]);
        end
    endgenerate

    reg [5:0] count;

    always @* begin
        if (!group_zero[5])
            count = {3'd0, group_counts[17:15]};
        else if (!group_zero[4])
            count = {3'd1, group_counts[14:12]};
        else if (!group_zero[3])
            count = {3'd2, group_counts[11:9]};
        else if (!group_zero[2])
            count = {3'd3, group_counts[8:6]};
        else if (!group_zero[1])
            count = {3'd4, group_counts[5:3]};
        else
            count = {3'd5, group_counts[2:0]};
    end

    reg [47:0] value_held;
    reg [5:0]  count_held;

    always @(posedge clk) begin
        value_held <= value;
        count_held <= count;
    end

    // shift
    wire [47:0] shifted = value_held << count_held;
    wire        zero = (count_held == 6'd47) & ~value_held[47];

    assign mantissa = shifted[47:24];
    assign inexact = |shifted[23:0];
    assign exponent = zero ? 10'd0 : 10'd24 - {4'd0, count_held};

endmodule
