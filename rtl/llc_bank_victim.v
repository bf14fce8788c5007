// Data-way victim of a line allocation. An invalid allowed way is taken first,
// else the first allowed way at or after the set's round-robin pointer. The
// pointer is read in B1 from the set's flops, which the previous pass has
// always updated by then, because passes are at least two cycles apart.
module llc_bank_victim (
    input  wire       clk,
    input  wire       reset,

    // B1 choice
    input  wire [5:0] set,
    input  wire [7:0] allowed,
    input  wire [7:0] valid,
    input  wire [7:0] dirty,
    input  wire       store,
    input  wire       advance,
    output wire       any_allowed,
    output wire [2:0] round_robin_way,
    output wire       use_invalid,
    output wire [2:0] victim_way,
    output wire       victim_dirty
);

    reg  [191:0] pointers;
    reg          pending;
    reg  [5:0]   pending_set;
    reg  [2:0]   pending_value;
    wire [2:0]   start;
    wire [7:0]   from_start;
    wire [7:0]   invalid;

    function [2:0] lowest;
        input [7:0] vector;
        integer k;
        begin
            lowest = 3'd0;
            for (k = 7; k >= 0; k = k - 1) begin
                if (vector[k])
                    lowest = k[2:0];
            end
        end
    endfunction

    // Round-robin choice
    assign start = pointers[3*set +: 3];
    assign from_start = allowed & (8'hff << start);
    assign any_allowed = |allowed;
    assign round_robin_way = (|from_start) ? lowest(from_start) : lowest(allowed);

    // Invalid ways first
    assign invalid = allowed & ~valid;
    assign use_invalid = |invalid;
    assign victim_way = use_invalid ? lowest(invalid) : round_robin_way;
    assign victim_dirty = ~use_invalid & dirty[round_robin_way];

    // Pointer update, one cycle after B1 so that the late decision drives
    // only the three bits of the pending value
    always @(posedge clk) begin
        if (reset) begin
            pending <= 1'b0;
            pending_set <= 6'd0;
            pending_value <= 3'd0;
        end else begin
            pending <= store;
            if (store) begin
                pending_set <= set;
                pending_value <= advance ? round_robin_way + 3'd1 : start;
            end
        end
    end

    always @(posedge clk) begin
        if (reset)
            pointers <= 192'd0;
        else if (pending)
            pointers[3*pending_set +: 3] <= pending_value;
    end

endmodule
