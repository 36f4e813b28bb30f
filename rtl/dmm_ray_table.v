// Ray table of one lane, 64 rows of 256 bits on one single-port macro
module dmm_ray_table (
    input          clk,
    input          rst,

    input          read,
    input  [5:0]   read_addr,
    output [255:0] read_data,

    input          write,
    input  [5:0]   write_addr,
    input  [255:0] write_data
);

    // The control never reads and writes in one cycle, so the write simply takes the port.
    wire       enable = (read | write) & ~rst;
    wire [5:0] addr = write ? write_addr : read_addr;

    fakeram7_64x256 ram (
        .rd_out(read_data),
        .addr_in(addr),
        .we_in(write),
        .wd_in(write_data),
        .clk(clk),
        .ce_in(enable)
    );

endmodule
