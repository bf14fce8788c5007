// Write data queue of a bank: two line slots of two beats. Every beat is first
// captured in a port register. Write data and write commands arrive in the same
// order but either may come first, so the side that comes first takes the
// lowest free slot and queues its number for the other side. Waiting writes can
// be passed, so slots free out of order, and both credits of a slot go back
// only once the slot is free.
module llc_bank_write_queue (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire         wr_valid,
    input  wire [255:0] wr_data,
    output reg          credit,

    // First pass of a write command
    input  wire         attach,
    output wire         attach_slot,

    input  wire         query_slot,
    output wire         query_ready,

    input  wire         read_slot,
    input  wire         read_beat,
    output reg  [255:0] read_data,

    input  wire         release_slot,
    input  wire         release_index,
    output wire         line_done
);

    reg          beat_valid;
    reg  [255:0] beat_data;
    wire         beat_clk;
    reg          zero_busy;
    reg  [1:0]   low_present;
    reg  [1:0]   high_present;
    reg          data_slot;
    reg          data_beat;
    reg  [1:0]   order;
    reg  [1:0]   order_count;
    reg          data_ahead;
    reg  [2:0]   credits_owed;
    reg  [1:0]   order_after_pop;
    reg  [1:0]   count_after_pop;
    wire         lowest_free;
    wire         first_beat;
    wire         data_takes_order;
    wire         attach_takes_order;
    wire         data_target;
    wire         push_data;
    wire         push_attach;
    wire         push;
    wire         push_value;
    wire         pop;
    wire         write_slot;
    wire [1023:0] lines;
    genvar       g;

    // Port register
    always @(posedge clk) begin
        beat_valid <= wr_valid;
    end

    llc_clock_gate u_beat_gate (
        .clk       (clk),
        .enable    (wr_valid),
        .scan_en   (scan_en),
        .gated_clk (beat_clk)
    );

    always @(posedge beat_clk) begin
        beat_data <= wr_data;
    end

    // Credits never allow a third line, so when slot 0 is busy slot 1 is free
    assign lowest_free = zero_busy;
    assign first_beat = beat_valid & ~data_beat;

    // Pairing of data lines and write commands
    assign data_takes_order = (order_count != 2'd0) & ~data_ahead;
    assign attach_takes_order = (order_count != 2'd0) & data_ahead;
    assign data_target = data_takes_order ? order[0] : lowest_free;
    assign attach_slot = attach_takes_order ? order[0] : lowest_free;
    assign pop = (first_beat & data_takes_order) | (attach & attach_takes_order);
    assign push_data = first_beat & ~data_takes_order & ~(attach & (order_count == 2'd0));
    assign push_attach = attach & ~attach_takes_order & ~(first_beat & (order_count == 2'd0));
    assign push = push_data | push_attach;
    assign push_value = push_data ? data_target : attach_slot;

    always @* begin
        order_after_pop = pop ? {1'b0, order[1]} : order;
        count_after_pop = order_count - {1'b0, pop};
    end

    always @(posedge clk) begin
        if (reset) begin
            order <= 2'd0;
            order_count <= 2'd0;
            data_ahead <= 1'b0;
        end else begin
            order <= order_after_pop;
            if (push)
                order[count_after_pop[0]] <= push_value;
            order_count <= count_after_pop + {1'b0, push};
            if (push)
                data_ahead <= push_data;
        end
    end

    // Slot state
    always @(posedge clk) begin
        if (reset) begin
            zero_busy <= 1'b0;
            low_present <= 2'd0;
            high_present <= 2'd0;
            data_slot <= 1'b0;
            data_beat <= 1'b0;
        end else begin
            if (release_slot && !release_index)
                zero_busy <= 1'b0;
            if (release_slot) begin
                low_present[release_index] <= 1'b0;
                high_present[release_index] <= 1'b0;
            end
            if (attach && !attach_takes_order && !attach_slot)
                zero_busy <= 1'b1;
            if (first_beat && !data_target)
                zero_busy <= 1'b1;
            if (first_beat) begin
                low_present[data_target] <= 1'b1;
                data_slot <= data_target;
            end
            if (beat_valid && data_beat)
                high_present[data_slot] <= 1'b1;
            if (beat_valid)
                data_beat <= ~data_beat;
        end
    end

    assign line_done = beat_valid & data_beat;

    // Beat storage
    assign write_slot = data_beat ? data_slot : data_target;

    generate
        for (g = 0; g < 2; g = g + 1) begin : slot
            reg  [255:0] low;
            reg  [255:0] high;
            wire         low_clk;
            wire         high_clk;

            llc_clock_gate u_low_gate (
                .clk       (clk),
                .enable    (beat_valid & ~data_beat & (write_slot == g)),
                .scan_en   (scan_en),
                .gated_clk (low_clk)
            );

            llc_clock_gate u_high_gate (
                .clk       (clk),
                .enable    (beat_valid & data_beat & (write_slot == g)),
                .scan_en   (scan_en),
                .gated_clk (high_clk)
            );

            always @(posedge low_clk) begin
                low <= beat_data;
            end

            always @(posedge high_clk) begin
                high <= beat_data;
            end

            assign lines[512*g +: 512] = {high, low};
        end
    endgenerate

    assign query_ready = low_present[query_slot] & high_present[query_slot];
    always @* begin
        case ({read_slot, read_beat})
            2'b00: read_data = lines[255:0];
            2'b01: read_data = lines[511:256];
            2'b10: read_data = lines[767:512];
            default: read_data = lines[1023:768];
        endcase
    end

    // Two credits per freed slot, one pulse a cycle
    always @(posedge clk) begin
        if (reset) begin
            credits_owed <= 3'd0;
            credit <= 1'b0;
        end else begin
            credits_owed <= credits_owed + (release_slot ? 3'd2 : 3'd0) - {2'd0, credits_owed != 3'd0};
            credit <= (credits_owed != 3'd0);
        end
    end

endmodule
