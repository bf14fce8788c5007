// Output register of rd_. Response beats come on fixed cycles of the pipeline
// and always win, and writeback beats fill the free cycles under their own
// credits, so a writeback never waits for response credits.
module llc_bank_read_port (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire         response_load,
    input  wire [1:0]   response_source,
    input  wire [1:0]   response_kind,
    input  wire [7:0]   response_id,
    input  wire         response_last,
    input  wire         response_error,
    input  wire [255:0] array_data,
    input  wire [255:0] fill_data,

    input  wire         writeback_ready,
    input  wire         writeback_beat,
    input  wire [255:0] writeback_data,
    output wire         writeback_send,
    input  wire         credit_writeback,

    output reg          rd_valid,
    output reg  [1:0]   rd_kind,
    output reg  [7:0]   rd_id,
    output reg          rd_last,
    output reg          rd_error,
    output reg  [255:0] rd_data
);

    localparam SOURCE_ARRAY = 2'd0;
    localparam SOURCE_FILL = 2'd1;

    reg  [2:0]   credits;
    reg          credit_back;
    reg  [255:0] next_data;
    wire         data_clk;

    // Writeback credits
    assign writeback_send = ~response_load & writeback_ready & (credits != 3'd0);

    always @(posedge clk) begin
        credit_back <= credit_writeback;
    end

    always @(posedge clk) begin
        if (reset)
            credits <= 3'd2;
        else
            credits <= credits + {2'd0, credit_back} - {2'd0, writeback_send};
    end

    // Beat header
    always @(posedge clk) begin
        if (reset) begin
            rd_valid <= 1'b0;
            rd_kind <= 2'd0;
            rd_id <= 8'd0;
            rd_last <= 1'b0;
            rd_error <= 1'b0;
        end else begin
            rd_valid <= response_load | writeback_send;
            if (response_load) begin
                rd_kind <= response_kind;
                rd_id <= response_id;
                rd_last <= response_last;
                rd_error <= response_error;
            end else if (writeback_send) begin
                rd_kind <= 2'd2;
                rd_id <= 8'd0;
                rd_last <= writeback_beat;
                rd_error <= 1'b0;
            end
        end
    end

    // Beat data
    always @* begin
        if (!response_load)
            next_data = writeback_data;
        else if (response_source == SOURCE_ARRAY)
            next_data = array_data;
        else if (response_source == SOURCE_FILL)
            next_data = fill_data;
        else
            next_data = 256'd0;
    end

    llc_clock_gate u_data_gate (
        .clk       (clk),
        .enable    (response_load | writeback_send),
        .scan_en   (scan_en),
        .gated_clk (data_clk)
    );

    always @(posedge data_clk) begin
        rd_data <= next_data;
    end

endmodule
