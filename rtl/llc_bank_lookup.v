// Back-pointer row decode and owner match, one byte per data way
module llc_bank_lookup (
    input  wire [63:0] row,
    input  wire [4:0]  owner,
    output reg  [7:0]  valid,
    output reg  [7:0]  dirty,
    output reg  [7:0]  bad,
    output reg  [39:0] owners,
    output reg  [7:0]  hit,
    output wire        any_hit,
    output reg  [2:0]  hit_way,
    output wire        hit_dirty
);

    reg [7:0] entry;
    integer   w;

    // A byte is {tag way, C2, valid, dirty, parity}, and owner is {C2, tag way}
    always @* begin
        for (w = 0; w < 8; w = w + 1) begin
            entry = row[8*w +: 8];
            bad[w] = ^entry;
            valid[w] = entry[2] & ~bad[w];
            dirty[w] = entry[1] & valid[w];
            owners[5*w +: 5] = {entry[4:3], entry[7:5]};
            hit[w] = valid[w] & ({entry[4:3], entry[7:5]} == owner);
        end
    end

    always @* begin
        hit_way = 3'd0;
        for (w = 7; w >= 0; w = w - 1) begin
            if (hit[w])
                hit_way = w[2:0];
        end
    end

    assign any_hit = |hit;
    assign hit_dirty = |(hit & dirty);

endmodule
