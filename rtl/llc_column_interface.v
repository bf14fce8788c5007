// Interface under one bank column: write data and fill taps toward the two
// banks, and the landing queues for their rd_ beats. Response beats may bypass
// an empty landing queue, so a hit beat reaches the return mux in the cycle it
// leaves the bank. Responses and writeback lines of the two banks are merged
// into one stream each, whole, under credit from the receiving unit.
module llc_column_interface #(
    parameter COLUMN = 0
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    // Write data from the ingress
    input  wire [1:0]   wr_valid_in,
    input  wire [255:0] wr_data_in,
    output reg  [1:0]   wr_valid,
    output reg  [255:0] wr_data,

    // Fill bus from the memory side
    input  wire         fill_valid_in,
    input  wire [3:0]   fill_id_in,
    input  wire [255:0] fill_data_in,
    input  wire         fill_last_in,
    output reg  [1:0]   fill_valid,
    output reg  [1:0]   fill_buffer,
    output reg  [255:0] fill_data,
    output reg          fill_last,

    // Bank read ports, bank k in the k-th field
    input  wire [1:0]   rd_valid,
    input  wire [3:0]   rd_kind,
    input  wire [15:0]  rd_id,
    input  wire [1:0]   rd_last,
    input  wire [1:0]   rd_error,
    input  wire [511:0] rd_data,
    output wire [1:0]   rd_credit_response,
    output wire [1:0]   rd_credit_writeback,

    // Response stream toward the return mux
    output wire         response_valid,
    output wire         response_acknowledge,
    output wire [7:0]   response_id,
    output wire         response_last,
    output wire         response_error,
    output wire [255:0] response_data,
    input  wire         response_credit,

    // Writeback stream toward the memory side
    output wire         writeback_valid,
    output wire [1:0]   writeback_bank,
    output wire         writeback_last,
    output wire [255:0] writeback_data,
    input  wire         writeback_credit,
    output wire         writeback_empty
);

    localparam RESPONSE_WIDTH = 267;
    localparam WRITEBACK_WIDTH = 257;

    // Write data tap
    wire write_clk;

    llc_clock_gate u_write_gate (
        .clk       (clk),
        .enable    (|wr_valid_in),
        .scan_en   (scan_en),
        .gated_clk (write_clk)
    );

    always @(posedge clk) begin
        if (reset)
            wr_valid <= 2'b00;
        else
            wr_valid <= wr_valid_in;
    end

    always @(posedge write_clk)
        wr_data <= wr_data_in;

    // Fill tap
    wire fill_here = fill_valid_in & (fill_id_in[3] == COLUMN[0]);
    wire fill_clk;

    llc_clock_gate u_fill_gate (
        .clk       (clk),
        .enable    (fill_here),
        .scan_en   (scan_en),
        .gated_clk (fill_clk)
    );

    always @(posedge clk) begin
        if (reset)
            fill_valid <= 2'b00;
        else begin
            fill_valid[0] <= fill_here & ~fill_id_in[2];
            fill_valid[1] <= fill_here & fill_id_in[2];
        end
    end

    always @(posedge fill_clk) begin
        fill_buffer <= fill_id_in[1:0];
        fill_data <= fill_data_in;
        fill_last <= fill_last_in;
    end

    // Landing queues, one pair per bank
    wire [1:0]                   response_ready;
    wire [1:0]                   response_last_bank;
    wire [2*RESPONSE_WIDTH-1:0]  response_head;
    wire [1:0]                   response_pop;
    wire [1:0]                   writeback_ready;
    wire [1:0]                   writeback_last_bank;
    wire [2*WRITEBACK_WIDTH-1:0] writeback_head;
    wire [1:0]                   writeback_pop;
    wire [1:0]                   writeback_bank_empty;

    genvar k;
    generate
        for (k = 0; k < 2; k = k + 1) begin : bank
            wire                       is_writeback = rd_kind[2*k+1];
            wire [RESPONSE_WIDTH-1:0]  response_in = {rd_kind[2*k], rd_id[8*k +: 8], rd_error[k], rd_last[k], rd_data[256*k +: 256]};
            wire [WRITEBACK_WIDTH-1:0] writeback_in = {rd_last[k], rd_data[256*k +: 256]};
            wire [RESPONSE_WIDTH-1:0]  response_out;
            wire [WRITEBACK_WIDTH-1:0] writeback_out;
            wire                       unused_response_empty;
            wire                       unused_response_full;
            wire                       unused_writeback_full;

            llc_landing_buffer #(
                .WIDTH  (RESPONSE_WIDTH),
                .DEPTH  (6),
                .BYPASS (1)
            ) u_response (
                .clk       (clk),
                .reset     (reset),
                .scan_en   (scan_en),
                .in_valid  (rd_valid[k] & ~is_writeback),
                .in_data   (response_in),
                .out_valid (response_ready[k]),
                .out_data  (response_out),
                .pop       (response_pop[k]),
                .empty     (unused_response_empty),
                .full      (unused_response_full),
                .credit    (rd_credit_response[k])
            );

            llc_landing_buffer #(
                .WIDTH  (WRITEBACK_WIDTH),
                .DEPTH  (2),
                .BYPASS (0)
            ) u_writeback (
                .clk       (clk),
                .reset     (reset),
                .scan_en   (scan_en),
                .in_valid  (rd_valid[k] & is_writeback),
                .in_data   (writeback_in),
                .out_valid (writeback_ready[k]),
                .out_data  (writeback_out),
                .pop       (writeback_pop[k]),
                .empty     (writeback_bank_empty[k]),
                .full      (unused_writeback_full),
                .credit    (rd_credit_writeback[k])
            );

            assign response_head[RESPONSE_WIDTH*k +: RESPONSE_WIDTH] = response_out;
            assign response_last_bank[k] = response_out[256];
            assign writeback_head[WRITEBACK_WIDTH*k +: WRITEBACK_WIDTH] = writeback_out;
            assign writeback_last_bank[k] = writeback_out[256];
        end
    endgenerate

    // First return mux stage
    wire [RESPONSE_WIDTH-1:0] response_out;

    llc_stream_merge #(
        .WIDTH   (RESPONSE_WIDTH),
        .CREDITS (2)
    ) u_response_merge (
        .clk        (clk),
        .reset      (reset),
        .a_valid    (response_ready[0]),
        .a_last     (response_last_bank[0]),
        .a_data     (response_head[0 +: RESPONSE_WIDTH]),
        .a_pop      (response_pop[0]),
        .b_valid    (response_ready[1]),
        .b_last     (response_last_bank[1]),
        .b_data     (response_head[RESPONSE_WIDTH +: RESPONSE_WIDTH]),
        .b_pop      (response_pop[1]),
        .out_valid  (response_valid),
        .out_data   (response_out),
        .credit     (response_credit)
    );

    assign response_acknowledge = response_out[266];
    assign response_id = response_out[265:258];
    assign response_error = response_out[257];
    assign response_last = response_out[256];
    assign response_data = response_out[255:0];

    // First writeback mux stage
    wire [WRITEBACK_WIDTH-1:0] writeback_out;

    llc_stream_merge #(
        .WIDTH   (WRITEBACK_WIDTH),
        .CREDITS (2)
    ) u_writeback_merge (
        .clk        (clk),
        .reset      (reset),
        .a_valid    (writeback_ready[0]),
        .a_last     (writeback_last_bank[0]),
        .a_data     (writeback_head[0 +: WRITEBACK_WIDTH]),
        .a_pop      (writeback_pop[0]),
        .b_valid    (writeback_ready[1]),
        .b_last     (writeback_last_bank[1]),
        .b_data     (writeback_head[WRITEBACK_WIDTH +: WRITEBACK_WIDTH]),
        .b_pop      (writeback_pop[1]),
        .out_valid  (writeback_valid),
        .out_data   (writeback_out),
        .credit     (writeback_credit)
    );

    // The pop of bank b marks its beat whenever the stream is valid
    assign writeback_bank = {COLUMN[0], writeback_pop[1]};
    assign writeback_last = writeback_out[256];
    assign writeback_data = writeback_out[255:0];
    assign writeback_empty = &writeback_bank_empty;

endmodule
