// Data array of a bank: four pairs of 256x128 macros, one 256-bit beat per pair
module llc_bank_data_array (
    input  wire         clk,
    input  wire         reset,
    input  wire [3:0]   enable,
    input  wire [3:0]   write,
    input  wire [5:0]   set,
    input  wire [3:0]   odd,
    input  wire         beat,
    input  wire [255:0] write_data,
    output reg  [255:0] read_data
);

    reg  [3:0]    read_pair;
    wire [1023:0] pair_data;
    integer       p;

    // Each pair has its own write enable and way bit, so that B1 can drive
    // them from the hit vector of its own two ways
    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : pair
            llc_data_ram u_low (
                .clk        (clk),
                .enable     (enable[g]),
                .write      (write[g]),
                .address    ({set, odd[g], beat}),
                .write_data (write_data[127:0]),
                .read_data  (pair_data[256*g +: 128])
            );

            llc_data_ram u_high (
                .clk        (clk),
                .enable     (enable[g]),
                .write      (write[g]),
                .address    ({set, odd[g], beat}),
                .write_data (write_data[255:128]),
                .read_data  (pair_data[256*g+128 +: 128])
            );
        end
    endgenerate

    // Read data is valid only in the cycle after the read, so the pair is
    // selected by a one-hot register and an unread pair contributes zero
    always @(posedge clk) begin
        if (reset)
            read_pair <= 4'd0;
        else
            read_pair <= enable & ~write;
    end

    always @* begin
        read_data = 256'd0;
        for (p = 0; p < 4; p = p + 1)
            read_data = read_data | (pair_data[256*p +: 256] & {256{read_pair[p]}});
    end

endmodule
