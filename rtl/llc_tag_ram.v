// One sector tag way: 256 sets of {parity, valid, tag}
module llc_tag_ram (
    input  wire        clk,
    input  wire        enable,
    input  wire        write,
    input  wire [7:0]  address,
    input  wire [33:0] write_data,
    output wire [33:0] read_data
);

    fakeram7_256x34 u_macro (
        .clk     (clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
