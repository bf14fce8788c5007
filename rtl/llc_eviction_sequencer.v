// A slot keeps the old tag of an evicted sector until every bank has answered its
// invalidate or replace with an invalidated note. A note about an owner that a slot holds,
// from a bank that has not answered that slot yet, belongs to the old sector, and the
// oldest such slot gives the tag for its writeback. The flush walks every tag set through
// T0 and evicts each valid or poisoned way through the same slots.
module llc_eviction_sequencer #(
    parameter EVICTION_SLOTS = 4
) (
    input  wire        clk,
    input  wire        reset,

    input  wire        allocate,
    input  wire [7:0]  allocate_set,
    input  wire [2:0]  allocate_way,
    input  wire [31:0] allocate_tag,
    input  wire        allocate_discard,
    output wire        slot_free_one,
    output wire        slot_free_two,

    input  wire        lookup_valid,
    input  wire [1:0]  lookup_bank,
    input  wire [7:0]  lookup_set,
    input  wire [2:0]  lookup_way,
    input  wire        lookup_answer,
    output wire        lookup_hit,
    output reg  [31:0] lookup_tag,
    output wire        lookup_discard,

    input  wire        flush_start,
    output wire        walk_valid_next,
    output wire [7:0]  walk_set,
    input  wire        walk_taken,
    input  wire        walk_finished,
    input  wire        walk_advance,
    input  wire        writeback_valid,
    input  wire        writeback_idle,
    input  wire        ack_free,
    output wire        flush_done
);

    localparam QUIET_CYCLES = 3'd4;

    reg  [EVICTION_SLOTS-1:0] slot_valid;
    wire [EVICTION_SLOTS-1:0] match;
    wire [EVICTION_SLOTS-1:0] oldest;
    wire [EVICTION_SLOTS-1:0] first_free;
    wire [EVICTION_SLOTS-1:0] discard;
    wire [32*EVICTION_SLOTS-1:0] tag;
    reg  [EVICTION_SLOTS-1:0] free_seen;
    integer                   free_count;
    integer                   i;
    genvar                    s;

    reg                       flush_active;
    reg  [7:0]                walk_position;
    reg                       walk_done;
    reg                       walk_busy;
    reg  [2:0]                quiet;

    wire [3:0]                answer_bank;
    wire                      flush_active_next;
    wire                      walk_done_next;
    wire                      walk_busy_next;
    wire                      answer;

    assign answer_bank = 4'b0001 << lookup_bank;
    assign answer = lookup_valid & lookup_answer;

    // Free slots, lowest first
    always @* begin
        free_count = 0;
        for (i = 0; i < EVICTION_SLOTS; i = i + 1) begin
            if (!slot_valid[i])
                free_count = free_count + 1;
        end
    end

    always @* begin
        free_seen[0] = 1'b0;
        for (i = 1; i < EVICTION_SLOTS; i = i + 1)
            free_seen[i] = free_seen[i-1] | ~slot_valid[i-1];
    end

    assign first_free = ~slot_valid & ~free_seen;
    assign slot_free_one = free_count >= 1;
    assign slot_free_two = free_count >= 2;

    generate
        for (s = 0; s < EVICTION_SLOTS; s = s + 1) begin : slot
            reg  [7:0]                set;
            reg  [2:0]                way;
            reg  [31:0]               old_tag;
            reg                       old_discard;
            reg  [3:0]                answered;
            reg  [EVICTION_SLOTS-1:0] older;

            // Attribution by the oldest unanswered slot of the owner
            assign match[s] = slot_valid[s] & (set == lookup_set) & (way == lookup_way) & ~answered[lookup_bank];
            assign oldest[s] = match[s] & ~(|(match & older));
            assign tag[32*s +: 32] = oldest[s] ? old_tag : 32'd0;
            assign discard[s] = oldest[s] & old_discard;

            always @(posedge clk) begin
                if (reset) begin
                    slot_valid[s] <= 1'b0;
                end else if (allocate & first_free[s]) begin
                    slot_valid[s] <= 1'b1;
                    answered <= 4'd0;
                    older <= slot_valid;
                end else begin
                    if (allocate)
                        older <= older & ~first_free;
                    if (answer & oldest[s]) begin
                        answered <= answered | answer_bank;
                        if ((answered | answer_bank) == 4'hf)
                            slot_valid[s] <= 1'b0;
                    end
                end
            end

            always @(posedge clk) begin
                if (allocate & first_free[s]) begin
                    set <= allocate_set;
                    way <= allocate_way;
                    old_tag <= allocate_tag;
                    old_discard <= allocate_discard;
                end
            end
        end
    endgenerate

    assign lookup_hit = |match;
    assign lookup_discard = |discard;

    always @* begin
        lookup_tag = 32'd0;
        for (i = 0; i < EVICTION_SLOTS; i = i + 1)
            lookup_tag = lookup_tag | tag[32*i +: 32];
    end

    // Flush walk, one tag set in flight at a time
    assign walk_set = walk_position;
    assign flush_active_next = flush_start | (flush_active & ~flush_done);
    assign walk_done_next = ~flush_start & (walk_done | (walk_finished & walk_advance & (walk_position == 8'd255)));
    assign walk_busy_next = walk_taken | (walk_busy & ~walk_finished);
    assign walk_valid_next = flush_active_next & ~walk_done_next & ~walk_busy_next;

    always @(posedge clk) begin
        if (reset) begin
            flush_active <= 1'b0;
            walk_position <= 8'd0;
            walk_done <= 1'b0;
            walk_busy <= 1'b0;
        end else begin
            flush_active <= flush_active_next;
            walk_done <= walk_done_next;
            walk_busy <= walk_busy_next;
            if (flush_start)
                walk_position <= 8'd0;
            else if (walk_finished & walk_advance)
                walk_position <= walk_position + 8'd1;
        end
    end

    // The memory side shows a writeback on writeback_idle only a cycle or two after our
    // event register, so the acknowledgement waits for four quiet cycles in a row.
    always @(posedge clk) begin
        if (reset)
            quiet <= 3'd0;
        else if (!(flush_active & walk_done & (slot_valid == {EVICTION_SLOTS{1'b0}}) & ~writeback_valid & writeback_idle))
            quiet <= 3'd0;
        else if (quiet != QUIET_CYCLES)
            quiet <= quiet + 3'd1;
    end

    assign flush_done = flush_active & (quiet == QUIET_CYCLES) & ack_free;

endmodule
