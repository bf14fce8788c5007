// Merges two beat streams into one under credit, never splitting a message.
// A message that has sent its first beat keeps the output until its last beat,
// and the other input wins the next free choice.
module llc_stream_merge #(
    parameter WIDTH   = 256,
    parameter CREDITS = 2
) (
    input  wire             clk,
    input  wire             reset,
    input  wire             a_valid,
    input  wire             a_last,
    input  wire [WIDTH-1:0] a_data,
    output wire             a_pop,
    input  wire             b_valid,
    input  wire             b_last,
    input  wire [WIDTH-1:0] b_data,
    output wire             b_pop,
    output wire             out_valid,
    output wire [WIDTH-1:0] out_data,
    input  wire             credit
);

    reg               locked;
    reg               locked_b;
    reg               prefer_b;
    reg [CREDITS-1:0] credits;

    // Input choice
    wire select_b = locked ? locked_b : (b_valid & (~a_valid | prefer_b));
    wire chosen_valid = select_b ? b_valid : a_valid;
    wire send = chosen_valid & credits[0];

    wire out_last = select_b ? b_last : a_last;

    assign out_valid = send;
    assign out_data = select_b ? b_data : a_data;
    assign a_pop = send & ~select_b;
    assign b_pop = send & select_b;

    // Message lock and turn
    always @(posedge clk) begin
        if (reset) begin
            locked <= 1'b0;
            locked_b <= 1'b0;
            prefer_b <= 1'b0;
        end else if (send) begin
            locked <= ~out_last;
            locked_b <= select_b;
            if (out_last)
                prefer_b <= ~select_b;
        end
    end

    // Credits of the receiving queue, as a fill level
    always @(posedge clk) begin
        if (reset)
            credits <= {CREDITS{1'b1}};
        else if (send & ~credit)
            credits <= {1'b0, credits[CREDITS-1:1]};
        else if (credit & ~send)
            credits <= {credits[CREDITS-2:0], 1'b1};
    end

endmodule
