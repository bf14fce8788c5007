// Retry queue of a bank: four waiting commands in age order, kept by a matrix.
// An entry is tried again only after a resource has been freed since its last
// pass, and it leaves when a pass completes it. The order check tells the
// command in B1 whether an older waiting command names its owner or its line
// address, and then it must wait behind it. A replace whose invalidate part is
// done stays as a read or write with the first-line flag, marked by a bit.
module llc_bank_retry_queue (
    input  wire        clk,
    input  wire        reset,

    // New waiting command from B1
    input  wire        insert_store,
    input  wire        insert,
    input  wire [2:0]  insert_op,
    input  wire [5:0]  insert_set,
    input  wire [4:0]  insert_owner,
    input  wire [7:0]  insert_id,
    input  wire [41:0] insert_line,
    input  wire        insert_error,
    input  wire        insert_first,
    input  wire        insert_second,
    input  wire        insert_slot,
    input  wire        insert_ready,
    output wire        has_free,

    // Outcome of a pass of a waiting command
    input  wire        update,
    input  wire [1:0]  update_index,
    input  wire        update_remove,
    input  wire        update_convert,
    input  wire        convert_error,

    input  wire        wake,

    // Oldest entry that may be tried again
    input  wire        take,
    output wire        pick_valid,
    output reg  [1:0]  pick_index,
    output wire [2:0]  pick_op,
    output wire [5:0]  pick_set,
    output wire [4:0]  pick_owner,
    output wire [7:0]  pick_id,
    output wire [41:0] pick_line,
    output wire        pick_error,
    output wire        pick_first,
    output wire        pick_slot,

    // Order check of the command in B1
    input  wire [5:0]  check_set,
    input  wire [4:0]  check_owner,
    input  wire [41:0] check_line,
    input  wire        check_from_retry,
    input  wire [1:0]  check_index,
    output wire        order_wait
);

    reg  [65:0] entries [0:3];
    reg  [3:0]  valid;
    reg  [3:0]  ready;
    reg  [3:0]  second;
    reg  [3:0]  error;
    reg  [3:0]  older [0:3];
    reg  [1:0]  free_index;
    reg  [3:0]  pick_vector;
    reg  [3:0]  match;
    reg  [3:0]  removes_sector;
    reg  [3:0]  same_tag_set;
    reg  [3:0]  ahead;
    wire [65:0] pick_entry;
    integer     i;
    integer     n;
    integer     m;
    integer     j;

    // Lowest free entry
    always @* begin
        free_index = 2'd0;
        for (i = 3; i >= 0; i = i - 1) begin
            if (!valid[i])
                free_index = i[1:0];
        end
    end

    assign has_free = ~&valid;

    // Entry state
    always @(posedge clk) begin
        if (reset) begin
            valid <= 4'd0;
            ready <= 4'd0;
            second <= 4'd0;
            error <= 4'd0;
        end else begin
            for (n = 0; n < 4; n = n + 1) begin
                if (take && pick_index == n[1:0])
                    ready[n] <= 1'b0;
                if (wake)
                    ready[n] <= 1'b1;
                if (update && update_index == n[1:0]) begin
                    if (update_remove)
                        valid[n] <= 1'b0;
                    if (update_convert) begin
                        ready[n] <= 1'b1;
                        second[n] <= 1'b1;
                        error[n] <= convert_error;
                    end
                end
                if (insert && free_index == n[1:0]) begin
                    valid[n] <= 1'b1;
                    ready[n] <= insert_ready | wake;
                    second[n] <= insert_second;
                end
                if (insert_store && has_free && free_index == n[1:0])
                    error[n] <= insert_error;
            end
        end
    end

    // Age matrix: older[i][j] means entry i arrived before entry j
    always @(posedge clk) begin
        if (insert_store && has_free) begin
            for (m = 0; m < 4; m = m + 1) begin
                older[m][free_index] <= valid[m];
                older[free_index][m] <= 1'b0;
            end
        end
    end

    // Payload, written into the free entry on every first pass
    always @(posedge clk) begin
        if (insert_store && has_free)
            entries[free_index] <= {insert_op, insert_set, insert_owner, insert_id, insert_line, insert_first, insert_slot};
    end

    // Oldest ready entry
    always @* begin
        pick_index = 2'd0;
        for (i = 0; i < 4; i = i + 1) begin
            pick_vector[i] = valid[i] & ready[i];
            for (j = 0; j < 4; j = j + 1) begin
                if (j != i && valid[j] && ready[j] && older[j][i])
                    pick_vector[i] = 1'b0;
            end
        end
        for (i = 3; i >= 0; i = i - 1) begin
            if (pick_vector[i])
                pick_index = i[1:0];
        end
    end

    assign pick_valid = |pick_vector;
    assign pick_entry = entries[pick_index];
    assign pick_op = second[pick_index] ? {2'd0, pick_entry[63]} : pick_entry[65:63];
    assign pick_set = pick_entry[62:57];
    assign pick_owner = pick_entry[56:52];
    assign pick_id = pick_entry[51:44];
    assign pick_line = pick_entry[43:2];
    assign pick_error = error[pick_index];
    assign pick_first = pick_entry[1] | second[pick_index];
    assign pick_slot = pick_entry[0];

    // Older waiting commands of the same owner or line
    // A waiting invalidate also holds back every command of its tag set, because
    // the sector it removes may come back in another way before it has run, and
    // that copy must not miss past the old dirty line.
    always @* begin
        for (i = 0; i < 4; i = i + 1) begin
            removes_sector[i] = ~second[i] & ((entries[i][65:63] == 3'd2) | (entries[i][65:63] == 3'd3) | (entries[i][65:63] == 3'd4) | (entries[i][65:63] == 3'd5));
            same_tag_set[i] = (entries[i][62:57] == check_set) & (entries[i][56:55] == check_owner[4:3]);
            match[i] = (same_tag_set[i] & (entries[i][56:52] == check_owner)) | (entries[i][43:2] == check_line) | (same_tag_set[i] & removes_sector[i]);
            if (check_from_retry)
                ahead[i] = older[i][check_index];
            else
                ahead[i] = 1'b1;
        end
    end

    assign order_wait = |(valid & ahead & match);

endmodule
