// AXI4-Lite registers: the level limit, the status word and six core counters.
// The slave runs on axi_clk with axi_rst and holds one write and one read at a time. The counters
// and the sticky bits run on clk with the core reset, so an AXI reset leaves them alone. Reads sample
// them straight into the axi_clk read register, because the two clocks are synchronous and timed together.
module dmm_regs (
    input         clk,
    input         rst,
    input         axi_clk,
    input         axi_rst,
    input         scan_en,

    input  [7:0]  s_axi_awaddr,
    input         s_axi_awvalid,
    output        s_axi_awready,
    input  [31:0] s_axi_wdata,
    input  [3:0]  s_axi_wstrb,
    input         s_axi_wvalid,
    output        s_axi_wready,
    output [1:0]  s_axi_bresp,
    output        s_axi_bvalid,
    input         s_axi_bready,
    input  [7:0]  s_axi_araddr,
    input         s_axi_arvalid,
    output        s_axi_arready,
    output [31:0] s_axi_rdata,
    output [1:0]  s_axi_rresp,
    output        s_axi_rvalid,
    input         s_axi_rready,

    output [2:0]  level_limit,

    input         count_accepted,
    input  [1:0]  count_parents,
    input  [3:0]  count_records,
    input  [3:0]  count_coarse,
    input         count_conservative,
    input         active,
    input         overflow_event,
    input         conservative_event,
    input         busy,
    input  [6:0]  rays_in_flight,
    input         core_in_reset
);

    localparam LIMIT_RESET = 3'd5;
    localparam SLVERR = 2'b10;

    // write address and data, held until both are in
    reg       address_full;
    reg [5:0] write_word;
    reg       data_full;
    reg [2:0] write_value;
    reg       write_enable;
    reg       response_valid;
    reg       response_error;
    reg [2:0] limit;

    wire address_take = s_axi_awvalid & s_axi_awready;
    wire data_take = s_axi_wvalid & s_axi_wready;
    wire write_now = address_full & data_full;
    wire limit_address = write_word == 6'd0;
    wire limit_legal = (write_value != 3'd0) & (write_value <= 3'd5);

    assign s_axi_awready = ~address_full & ~response_valid & ~axi_rst;
    assign s_axi_wready = ~data_full & ~response_valid & ~axi_rst;

    always @(posedge axi_clk) begin
        if (axi_rst) begin
            address_full <= 1'b0;
            data_full <= 1'b0;
            response_valid <= 1'b0;
            response_error <= 1'b0;
            limit <= LIMIT_RESET;
        end else begin
            if (address_take) begin
                address_full <= 1'b1;
                write_word <= s_axi_awaddr[7:2];
            end
            if (data_take) begin
                data_full <= 1'b1;
                write_value <= s_axi_wdata[2:0];
                write_enable <= s_axi_wstrb[0];
            end

            if (write_now) begin
                address_full <= 1'b0;
                data_full <= 1'b0;
                response_valid <= 1'b1;
                response_error <= ~limit_address | (write_enable & ~limit_legal);
                if (limit_address & write_enable & limit_legal) begin
                    limit <= write_value;
                end
            end else if (s_axi_bready) begin
                response_valid <= 1'b0;
            end
        end
    end

    assign s_axi_bvalid = response_valid & ~axi_rst;
    assign s_axi_bresp = response_error ? SLVERR : 2'b00;
    assign level_limit = limit;

    // core counters, inputs registered first
    reg       accepted_event;
    reg [1:0] parents_event;
    reg [3:0] records_event;
    reg [3:0] coarse_event;
    reg       conservative_ray_event;
    reg       active_event;
    reg       overflow_seen;
    reg       conservative_seen;

    always @(posedge clk) begin
        if (rst) begin
            accepted_event <= 1'b0;
            parents_event <= 2'd0;
            records_event <= 4'd0;
            coarse_event <= 4'd0;
            conservative_ray_event <= 1'b0;
            active_event <= 1'b0;
            overflow_seen <= 1'b0;
            conservative_seen <= 1'b0;
        end else begin
            accepted_event <= count_accepted;
            parents_event <= count_parents;
            records_event <= count_records;
            coarse_event <= count_coarse;
            conservative_ray_event <= count_conservative;
            active_event <= active;
            overflow_seen <= overflow_seen | overflow_event;
            conservative_seen <= conservative_seen | conservative_event;
        end
    end

    // Each counter sits behind its own clock gate, opened by a nonzero increment or the reset.
    wire [23:0] increments = {{3'd0, active_event}, {3'd0, conservative_ray_event}, coarse_event, records_event,
                              {2'd0, parents_event}, {3'd0, accepted_event}};
    wire [191:0] counts;
    genvar i;

    generate
        for (i = 0; i < 6; i = i + 1) begin : counter
            wire [3:0] increment = increments[4 * i +: 4];
            wire       gated_clk;
            reg [31:0] count;

            dmm_clock_gate gate (
                .clk(clk),
                .enable((increment != 4'd0) | rst),
                .scan_en(scan_en),
                .gated_clk(gated_clk)
            );

            always @(posedge gated_clk) begin
                if (rst) begin
                    count <= 32'd0;
                end else begin
                    count <= count + {28'd0, increment};
                end
            end

            assign counts[32 * i +: 32] = count;
        end
    endgenerate

    wire [31:0] rays_accepted = counts[31:0];
    wire [31:0] parents_expanded = counts[63:32];
    wire [31:0] records_sent = counts[95:64];
    wire [31:0] coarse_records = counts[127:96];
    wire [31:0] conservative_rays = counts[159:128];
    wire [31:0] active_cycles = counts[191:160];

    // read mux and read register
    reg [31:0] read_value;
    reg        read_error;

    always @* begin
        read_error = 1'b0;
        case (s_axi_araddr[7:2])
            6'd0: read_value = {29'd0, limit};
            6'd1: read_value = {17'd0, rays_in_flight, 4'd0, conservative_seen, overflow_seen, core_in_reset, busy};
            6'd2: read_value = rays_accepted;
            6'd3: read_value = parents_expanded;
            6'd4: read_value = records_sent;
            6'd5: read_value = coarse_records;
            6'd6: read_value = conservative_rays;
            6'd7: read_value = active_cycles;
            default: begin
                read_value = 32'd0;
                read_error = 1'b1;
            end
        endcase
    end

    reg        read_valid;
    reg        read_response_error;
    reg [31:0] read_data;
    wire       read_take = s_axi_arvalid & s_axi_arready;
    wire       read_gated_clk;

    assign s_axi_arready = ~read_valid & ~axi_rst;

    always @(posedge axi_clk) begin
        if (axi_rst) begin
            read_valid <= 1'b0;
            read_response_error <= 1'b0;
        end else if (read_take) begin
            read_valid <= 1'b1;
            read_response_error <= read_error;
        end else if (s_axi_rready) begin
            read_valid <= 1'b0;
        end
    end

    dmm_clock_gate read_gate (
        .clk(axi_clk),
        .enable(read_take | axi_rst),
        .scan_en(scan_en),
        .gated_clk(read_gated_clk)
    );

    always @(posedge read_gated_clk) begin
        if (axi_rst) begin
            read_data <= 32'd0;
        end else begin
            read_data <= read_value;
        end
    end

    assign s_axi_rvalid = read_valid & ~axi_rst;
    assign s_axi_rresp = read_response_error ? SLVERR : 2'b00;
    assign s_axi_rdata = read_data;

endmodule
