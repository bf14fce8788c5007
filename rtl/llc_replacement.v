// Sector victim choice and PLRU touch for one tag set.
// The victim is the allowed way with the lowest line count, given per way as a thermometer
// code (count 2 is 4'b0011). Ties are broken by descending
// the PLRU tree, taking the branch that the node points to unless only the other branch
// holds tied ways. A node bit of 1 points to the half with the higher way numbers.
module llc_replacement (
    input  wire [31:0] counts,
    input  wire [6:0]  plru,
    input  wire [7:0]  allowed,
    output wire [2:0]  victim,
    output wire [7:0]  victim_onehot,
    input  wire [2:0]  touch_way,
    output wire [6:0]  plru_touched
);

    reg  [7:0] at_most_zero;
    reg  [7:0] at_most_one;
    reg  [7:0] at_most_two;
    reg  [7:0] at_most_three;
    integer    w;

    wire [7:0] tied;
    wire       left_any;
    wire       right_any;
    wire       upper;
    wire       left_upper;
    wire       right_upper;
    wire       middle;
    wire [3:0] pair_upper;
    wire       lower;

    // Emptiest allowed ways
    always @* begin
        for (w = 0; w < 8; w = w + 1) begin
            at_most_zero[w] = allowed[w] & ~counts[4*w];
            at_most_one[w] = allowed[w] & ~counts[4*w+1];
            at_most_two[w] = allowed[w] & ~counts[4*w+2];
            at_most_three[w] = allowed[w] & ~counts[4*w+3];
        end
    end

    assign tied = (|at_most_zero) ? at_most_zero :
                  (|at_most_one) ? at_most_one :
                  (|at_most_two) ? at_most_two :
                  (|at_most_three) ? at_most_three :
                  allowed;

    // Tree descent towards the tied ways
    assign left_any = |tied[3:0];
    assign right_any = |tied[7:4];
    assign upper = right_any & (plru[0] | ~left_any);

    assign left_upper = (|tied[3:2]) & (plru[1] | ~(|tied[1:0]));
    assign right_upper = (|tied[7:6]) & (plru[2] | ~(|tied[5:4]));
    assign middle = upper ? right_upper : left_upper;

    assign pair_upper[0] = tied[1] & (plru[3] | ~tied[0]);
    assign pair_upper[1] = tied[3] & (plru[4] | ~tied[2]);
    assign pair_upper[2] = tied[5] & (plru[5] | ~tied[4]);
    assign pair_upper[3] = tied[7] & (plru[6] | ~tied[6]);
    assign lower = pair_upper[{upper, middle}];

    assign victim = {upper, middle, lower};

    // The one-hot form skips the encoder, for the count update in the loop
    assign victim_onehot[0] = tied[0] & ~upper & ~middle & ~pair_upper[0];
    assign victim_onehot[1] = tied[1] & ~upper & ~middle & pair_upper[0];
    assign victim_onehot[2] = tied[2] & ~upper & middle & ~pair_upper[1];
    assign victim_onehot[3] = tied[3] & ~upper & middle & pair_upper[1];
    assign victim_onehot[4] = tied[4] & upper & ~middle & ~pair_upper[2];
    assign victim_onehot[5] = tied[5] & upper & ~middle & pair_upper[2];
    assign victim_onehot[6] = tied[6] & upper & middle & ~pair_upper[3];
    assign victim_onehot[7] = tied[7] & upper & middle & pair_upper[3];

    // Touch: every node on the path points away from the way
    assign plru_touched[0] = ~touch_way[2];
    assign plru_touched[1] = touch_way[2] ? plru[1] : ~touch_way[1];
    assign plru_touched[2] = touch_way[2] ? ~touch_way[1] : plru[2];
    assign plru_touched[3] = (touch_way[2:1] == 2'd0) ? ~touch_way[0] : plru[3];
    assign plru_touched[4] = (touch_way[2:1] == 2'd1) ? ~touch_way[0] : plru[4];
    assign plru_touched[5] = (touch_way[2:1] == 2'd2) ? ~touch_way[0] : plru[5];
    assign plru_touched[6] = (touch_way[2:1] == 2'd3) ? ~touch_way[0] : plru[6];

endmodule
