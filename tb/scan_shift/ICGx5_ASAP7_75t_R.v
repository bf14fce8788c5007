// Model of the kit's clock gate cell, whose Liberty gives no function
module ICGx5_ASAP7_75t_R (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enable_latch;

    // Enable latch, open while the clock is low
    always @(CLK or ENA or SE)
        if (!CLK)
            enable_latch = ENA | SE;

    assign GCLK = CLK & enable_latch;

endmodule
