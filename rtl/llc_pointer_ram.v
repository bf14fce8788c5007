// Back-pointers of one bank: a row per data set, a byte per data way
module llc_pointer_ram (
    input  wire        clk,
    input  wire        read_enable,
    input  wire [5:0]  read_address,
    output wire [63:0] read_data,
    input  wire        write_enable,
    input  wire [5:0]  write_address,
    input  wire [63:0] write_data,
    input  wire [63:0] write_mask
);

    fakeregfile_64x64 u_macro (
        .rclk      (clk),
        .ren_in    (read_enable),
        .raddr_in  (read_address),
        .rdata_out (read_data),
        .wclk      (clk),
        .wen_in    (write_enable),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  (write_mask)
    );

endmodule
