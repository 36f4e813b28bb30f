// Projected-ray buffer and root issue. Rows from the projection wait in four entries until the
// sequencer starts a root lane cycle (c0). In c1 lane 0 takes the oldest row as its root, and in c2
// the row is written into both ray tables, which also drops any stale copy of that tag in the lanes.
module dmm_ray_stage (
    input          clk,
    input          rst,
    input          scan_en,

    input          row_valid,
    output         row_ready,
    input  [5:0]   row_tag,
    input  [255:0] row_data,

    output         root_ready,
    output [5:0]   root_tag,
    output [2:0]   root_limit,
    output         root_conservative,
    input          root_issue,

    output [255:0] root_row,

    output         table_write,
    output [5:0]   table_write_tag,
    output [255:0] table_write_data,

    output         conservative_event
);

    // Bits 255:192 of a row are zero by format, so an entry keeps the tag and the low 192 bits.
    localparam KEPT = 192;

    integer k;
    genvar i;

    // pointers and counts
    reg [1:0] write_ptr;
    reg [1:0] issue_ptr;
    reg [2:0] pending;
    reg [2:0] occupied;
    reg       c1_valid;
    reg [1:0] c1_ptr;
    reg       c2_valid;

    wire accept = row_valid & row_ready;
    wire issue = root_issue & root_ready;

    assign row_ready = ~occupied[2] & ~rst;
    assign root_ready = pending != 3'd0;

    always @(posedge clk) begin
        if (rst) begin
            write_ptr <= 2'd0;
            issue_ptr <= 2'd0;
            pending <= 3'd0;
            occupied <= 3'd0;
            c1_valid <= 1'b0;
            c2_valid <= 1'b0;
        end else begin
            write_ptr <= write_ptr + {1'b0, accept};
            issue_ptr <= issue_ptr + {1'b0, issue};
            pending <= pending + {2'd0, accept} - {2'd0, issue};
            occupied <= occupied + {2'd0, accept} - {2'd0, c1_valid};
            c1_valid <= issue;
            c2_valid <= c1_valid;
        end
        c1_ptr <= issue_ptr;
    end

    // entries, each behind its own gate
    wire [KEPT+5:0] entry [0:3];

    generate
        for (i = 0; i < 4; i = i + 1) begin : slot
            wire           gated_clk;
            reg [KEPT+5:0] stored;

            dmm_clock_gate gate (
                .clk(clk),
                .enable((accept & (write_ptr == i)) | rst),
                .scan_en(scan_en),
                .gated_clk(gated_clk)
            );

            always @(posedge gated_clk) begin
                stored <= {row_tag, row_data[KEPT-1:0]};
            end

            assign entry[i] = stored;
        end
    endgenerate

    // c0: fields of the next root
    reg [KEPT+5:0] next_entry;
    reg [KEPT+5:0] c1_entry;

    always @* begin
        next_entry = {(KEPT + 6){1'b0}};
        c1_entry = {(KEPT + 6){1'b0}};
        for (k = 0; k < 4; k = k + 1) begin
            next_entry = next_entry | ({(KEPT + 6){issue_ptr == k[1:0]}} & entry[k]);
            c1_entry = c1_entry | ({(KEPT + 6){c1_ptr == k[1:0]}} & entry[k]);
        end
    end

    assign root_tag = next_entry[KEPT+5:KEPT];
    assign root_limit = next_entry[158:156];
    assign root_conservative = next_entry[159];

    // c1: row to lane 0
    assign root_row = {{(256 - KEPT){1'b0}}, c1_entry[KEPT-1:0]};

    // c2: table write register
    wire           write_clock;
    reg  [KEPT+5:0] write_entry;

    dmm_clock_gate write_gate (
        .clk(clk),
        .enable(c1_valid | rst),
        .scan_en(scan_en),
        .gated_clk(write_clock)
    );

    always @(posedge write_clock) begin
        write_entry <= c1_entry;
    end

    assign table_write = c2_valid;
    assign table_write_tag = write_entry[KEPT+5:KEPT];
    assign table_write_data = {{(256 - KEPT){1'b0}}, write_entry[KEPT-1:0]};

    assign conservative_event = accept & row_data[159];

endmodule
