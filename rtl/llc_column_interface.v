// Interface under one bank column: write data and fill taps toward the two
// banks, and the landing queues for their rd_ beats, which are the only storage
// that the banks' response and writeback credits cover. Response beats may
// bypass an empty landing queue, and the two banks' responses and writeback
// lines are merged into one stream each, which the receiving unit pops. The
// stream that crosses the spine is registered once before it leaves, the
// responses in the east column and the writebacks in the west column.
module llc_column_interface #(
    parameter COLUMN             = 0,
    parameter RESPONSE_REGISTER  = 0,
    parameter WRITEBACK_REGISTER = 0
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
    output wire         response_pending,
    output wire         response_stage_full,
    output wire         response_acknowledge,
    output wire [7:0]   response_id,
    output wire         response_last,
    output wire         response_error,
    output wire [255:0] response_data,
    input  wire         response_pop,

    // Writeback stream toward the memory side
    output wire         writeback_valid,
    output wire [1:0]   writeback_bank,
    output wire         writeback_last,
    output wire [255:0] writeback_data,
    input  wire         writeback_pop,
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
    wire [1:0]                   response_bank_pop;
    wire [1:0]                   response_bank_empty;
    wire [1:0]                   response_arriving;
    wire [1:0]                   writeback_ready;
    wire [1:0]                   writeback_line_ready;
    wire [1:0]                   writeback_last_bank;
    wire [2*WRITEBACK_WIDTH-1:0] writeback_head;
    wire [1:0]                   writeback_bank_pop;
    wire [1:0]                   writeback_bank_empty;

    genvar k;
    generate
        for (k = 0; k < 2; k = k + 1) begin : bank
            wire                       is_writeback = rd_kind[2*k+1];
            wire [RESPONSE_WIDTH-1:0]  response_in = {rd_kind[2*k], rd_id[8*k +: 8], rd_error[k], rd_last[k], rd_data[256*k +: 256]};
            wire [WRITEBACK_WIDTH-1:0] writeback_in = {rd_last[k], rd_data[256*k +: 256]};
            wire [RESPONSE_WIDTH-1:0]  response_out;
            wire [WRITEBACK_WIDTH-1:0] writeback_out;
            wire                       unused_response_full;

            llc_landing_buffer #(
                .WIDTH  (RESPONSE_WIDTH),
                .DEPTH  (6),
                .BYPASS (1)
            ) u_response (
                .clk           (clk),
                .reset         (reset),
                .scan_en       (scan_en),
                .in_valid  (response_arriving[k]),
                .in_data   (response_in),
                .out_valid (response_ready[k]),
                .out_data  (response_out),
                .pop       (response_bank_pop[k]),
                .empty     (response_bank_empty[k]),
                .full      (unused_response_full),
                .credit    (rd_credit_response[k])
            );

            assign response_arriving[k] = rd_valid[k] & ~is_writeback;

            // A writeback line is offered only when both its beats have landed,
            // so that its beats can leave back to back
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
                .pop       (writeback_bank_pop[k]),
                .empty     (writeback_bank_empty[k]),
                .full      (writeback_line_ready[k]),
                .credit    (rd_credit_writeback[k])
            );

            assign response_head[RESPONSE_WIDTH*k +: RESPONSE_WIDTH] = response_out;
            assign response_last_bank[k] = response_out[256];
            assign writeback_head[WRITEBACK_WIDTH*k +: WRITEBACK_WIDTH] = writeback_out;
            assign writeback_last_bank[k] = writeback_out[256];
        end
    endgenerate

    // A beat is held or arriving, which is all that the return mux needs to
    // choose its source a cycle ahead
    assign response_pending = ~(&response_bank_empty) | (|response_arriving);

    // First return mux stage
    wire                      merged_valid;
    wire                      merged_ready;
    wire [RESPONSE_WIDTH-1:0] merged_data;
    wire [RESPONSE_WIDTH-1:0] response_out;
    wire                      unused_merged_from_b;

    llc_stream_merge #(
        .WIDTH (RESPONSE_WIDTH)
    ) u_response_merge (
        .clk       (clk),
        .reset     (reset),
        .a_valid   (response_ready[0]),
        .a_start   (response_ready[0]),
        .a_last    (response_last_bank[0]),
        .a_data    (response_head[0 +: RESPONSE_WIDTH]),
        .a_pop     (response_bank_pop[0]),
        .b_valid   (response_ready[1]),
        .b_start   (response_ready[1]),
        .b_last    (response_last_bank[1]),
        .b_data    (response_head[RESPONSE_WIDTH +: RESPONSE_WIDTH]),
        .b_pop     (response_bank_pop[1]),
        .out_valid  (merged_valid),
        .out_ready  (merged_ready),
        .out_from_b (unused_merged_from_b),
        .out_data   (merged_data)
    );

    generate
        if (RESPONSE_REGISTER != 0) begin : stage
            // Output queue of two beats, so that the spine wires start at a
            // flop. It takes a beat only while it has room before the pop, so
            // the pop that comes back across the spine reaches only its pointers.
            wire unused_empty;
            wire unused_credit;

            wire entering = merged_valid & ~response_stage_full;

            assign merged_ready = ~response_stage_full;

            llc_landing_buffer #(
                .WIDTH  (RESPONSE_WIDTH),
                .DEPTH  (2),
                .BYPASS (0)
            ) u_output (
                .clk       (clk),
                .reset     (reset),
                .scan_en   (scan_en),
                .in_valid  (entering),
                .in_data   (merged_data),
                .out_valid (response_valid),
                .out_data  (response_out),
                .pop       (response_pop),
                .empty     (unused_empty),
                .full      (response_stage_full),
                .credit    (unused_credit)
            );
        end else begin : direct
            assign merged_ready = response_pop;
            assign response_stage_full = 1'b0;
            assign response_valid = merged_valid;
            assign response_out = merged_data;
        end
    endgenerate

    assign response_acknowledge = response_out[266];
    assign response_id = response_out[265:258];
    assign response_error = response_out[257];
    assign response_last = response_out[256];
    assign response_data = response_out[255:0];

    // First writeback mux stage
    wire                       writeback_merged_valid;
    wire                       writeback_merged_ready;
    wire [WRITEBACK_WIDTH-1:0] writeback_merged_data;
    wire                       writeback_merged_from_b;
    wire [WRITEBACK_WIDTH-1:0] writeback_out;
    wire                       writeback_from_b;
    wire                       writeback_stage_empty;

    llc_stream_merge #(
        .WIDTH (WRITEBACK_WIDTH)
    ) u_writeback_merge (
        .clk       (clk),
        .reset     (reset),
        .a_valid   (writeback_ready[0]),
        .a_start   (writeback_line_ready[0]),
        .a_last    (writeback_last_bank[0]),
        .a_data    (writeback_head[0 +: WRITEBACK_WIDTH]),
        .a_pop     (writeback_bank_pop[0]),
        .b_valid   (writeback_ready[1]),
        .b_start   (writeback_line_ready[1]),
        .b_last    (writeback_last_bank[1]),
        .b_data    (writeback_head[WRITEBACK_WIDTH +: WRITEBACK_WIDTH]),
        .b_pop     (writeback_bank_pop[1]),
        .out_valid  (writeback_merged_valid),
        .out_ready  (writeback_merged_ready),
        .out_from_b (writeback_merged_from_b),
        .out_data   (writeback_merged_data)
    );

    generate
        if (WRITEBACK_REGISTER != 0) begin : writeback_stage
            // Output queue of two beats, like the response queue above. The
            // merge sends a line only when both its beats have landed, and it
            // always has room for the second beat, so a first beat at the head
            // is followed by its second one in the next cycle. The memory side
            // can therefore start a line on any beat at the head, and the beats
            // still leave back to back.
            wire writeback_stage_full;
            wire unused_credit;

            llc_landing_buffer #(
                .WIDTH        (WRITEBACK_WIDTH + 1),
                .DEPTH        (2),
                .BYPASS       (0),
                .HEAD_CONTROL (2)
            ) u_writeback_output (
                .clk       (clk),
                .reset     (reset),
                .scan_en   (scan_en),
                .in_valid  (writeback_merged_valid & ~writeback_stage_full),
                .in_data   ({writeback_merged_from_b, writeback_merged_data}),
                .out_valid (writeback_valid),
                .out_data  ({writeback_from_b, writeback_out}),
                .pop       (writeback_pop),
                .empty     (writeback_stage_empty),
                .full      (writeback_stage_full),
                .credit    (unused_credit)
            );

            assign writeback_merged_ready = ~writeback_stage_full;
        end else begin : writeback_direct
            assign writeback_merged_ready = writeback_pop;
            assign writeback_valid = writeback_merged_valid;
            assign writeback_from_b = writeback_merged_from_b;
            assign writeback_out = writeback_merged_data;
            assign writeback_stage_empty = 1'b1;
        end
    endgenerate

    assign writeback_bank = {COLUMN[0], writeback_from_b};
    assign writeback_last = writeback_out[256];
    assign writeback_data = writeback_out[255:0];
    assign writeback_empty = (&writeback_bank_empty) & writeback_stage_empty;

endmodule
