// Queue bank, one fakeram_256x64 word of two candidate records per address
module dmm_queue_bank (
    input         clk,

    input         read,
    input  [7:0]  read_addr,
    output [63:0] read_data,

    input         write,
    input  [7:0]  write_addr,
    input  [63:0] write_data
);

    // The sequencer holds a read back while a row write takes the bank, so the write simply wins.
    wire [7:0] addr = write ? write_addr : read_addr;

    fakeram_256x64 ram (
        .rd_out(read_data),
        .addr_in(addr),
        .we_in(write),
        .wd_in(write_data),
        .clk(clk),
        .ce_in(read | write)
    );

endmodule
