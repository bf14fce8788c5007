// Data-way victim of a line allocation. An invalid allowed way is taken first,
// else the first allowed way at or after the set's round-robin pointer. The
// pointer is read in B1 from the set's flops, which the previous pass has
// always updated by then, because passes are at least two cycles apart.
module llc_bank_victim (
    input  wire       clk,
    input  wire       reset,

    // B1 choice
    input  wire [5:0] set,
    input  wire [7:0] set_high,
    input  wire [7:0] set_low,
    input  wire [7:0] allowed,
    input  wire [7:0] valid,
    input  wire [7:0] dirty,
    input  wire       store,
    input  wire       advance,
    output wire       any_allowed,
    output wire [7:0] round_robin,
    output wire [2:0] round_robin_way,
    output wire       use_invalid,
    output wire [7:0] victim,
    output wire [2:0] victim_way,
    output wire       victim_dirty
);

    reg  [191:0] pointers;
    reg  [2:0]   start;
    reg          pending;
    reg  [5:0]   pending_set;
    reg  [2:0]   pending_value;
    wire [7:0]   from_start;
    wire [7:0]   invalid;
    integer      s;
    integer      p;

    function [7:0] lowest;
        input [7:0] vector;
        integer k;
        begin
            lowest = 8'd0;
            for (k = 7; k >= 0; k = k - 1) begin
                if (vector[k])
                    lowest = 8'd1 << k;
            end
        end
    endfunction

    function [2:0] encode;
        input [7:0] one_hot;
        begin
            encode = {|one_hot[7:4], one_hot[7] | one_hot[6] | one_hot[3] | one_hot[2],
                      one_hot[7] | one_hot[5] | one_hot[3] | one_hot[1]};
        end
    endfunction

    // Pointer read. The set comes as two one-hot halves from B0, so the read
    // is an AND-OR of the 64 pointers and not a mux tree on the six set flops.
    always @* begin
        start = 3'd0;
        for (s = 0; s < 64; s = s + 1)
            start = start | (pointers[3*s +: 3] & {3{set_high[s / 8] & set_low[s % 8]}});
    end

    // Round-robin choice
    assign from_start = allowed & (8'hff << start);
    assign any_allowed = |allowed;
    assign round_robin = (|from_start) ? lowest(from_start) : lowest(allowed);
    assign round_robin_way = encode(round_robin);

    // Invalid ways first
    assign invalid = allowed & ~valid;
    assign use_invalid = |invalid;
    assign victim = use_invalid ? lowest(invalid) : round_robin;
    assign victim_way = encode(victim);
    assign victim_dirty = ~use_invalid & |(dirty & round_robin);

    // Pointer update, one cycle after B1. Only an allocation into a valid way
    // moves the pointer, and the late decision drives the one pending flop.
    always @(posedge clk) begin
        if (reset)
            pending <= 1'b0;
        else
            pending <= store & advance;
    end

    always @(posedge clk) begin
        if (store) begin
            pending_set <= set;
            pending_value <= round_robin_way + 3'd1;
        end
    end

    always @(posedge clk) begin
        if (reset)
            pointers <= 192'd0;
        else if (pending) begin
            // One write per set, because Verilator misreads the shifted part-select that Yosys
            // writes back for an indexed write, and the mutant runs simulate that form.
            for (p = 0; p < 64; p = p + 1) begin
                if (pending_set == p)
                    pointers[3*p +: 3] <= pending_value;
            end
        end
    end

endmodule
