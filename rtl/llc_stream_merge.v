// Merges two beat streams into one, never splitting a message.
// A message may start only while its input shows start, and once its first
// beat has left it keeps the output until its last beat. The other input wins
// the next free choice.
module llc_stream_merge #(
    parameter WIDTH = 256
) (
    input  wire             clk,
    input  wire             reset,
    input  wire             a_valid,
    input  wire             a_start,
    input  wire             a_last,
    input  wire [WIDTH-1:0] a_data,
    output wire             a_pop,
    input  wire             b_valid,
    input  wire             b_start,
    input  wire             b_last,
    input  wire [WIDTH-1:0] b_data,
    output wire             b_pop,
    output wire             out_valid,
    input  wire             out_ready,
    output wire             out_from_b,
    output wire [WIDTH-1:0] out_data
);

    reg locked;
    reg locked_b;
    reg prefer_b;

    // Input choice
    wire select_b = locked ? locked_b : (b_start & (~a_start | prefer_b));
    wire offered = locked ? (locked_b ? b_valid : a_valid) : (a_start | b_start);
    wire send = offered & out_ready;
    wire out_last = select_b ? b_last : a_last;

    assign out_valid = offered;
    assign out_from_b = select_b;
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

endmodule
