// The tag pipeline takes one operation per cycle (a request, a note or a flush step). T0
// reads its tag set from the eight tag macros and both replacement macros, T1 compares
// tags, checks parity and registers what the operation could commit, and T2 forwards the
// two previous T2 results of the same set, runs the replacement loop and commits or
// cancels. Counts and PLRU are written at the end of T2, while a tag write goes to its
// macro in the next cycle and takes that cycle's lookup slot. The forwarding muxes sit at
// the end of T1, so T2 starts from registers that already hold the forwarded state.
module llc_tag_pipeline (
    input  wire         clk,
    input  wire         reset,
    input  wire         sweep_active,
    input  wire [7:0]   sweep_index,
    input  wire         scan_en,

    input  wire         issue_pending_next,
    input  wire         issue_allowed_next,
    input  wire         header_offered,
    input  wire         header_room,
    input  wire [7:0]   issue_set,
    input  wire [1:0]   issue_op,
    input  wire [41:0]  issue_line,
    input  wire [7:0]   issue_id,
    input  wire [1:0]   issue_config_kind,
    input  wire         issue_config_refused,
    input  wire [7:0]   issue_config_value,
    output wire         issue_taken,
    output wire         request_commit,
    output wire         request_cancel,
    output wire [3:0]   park_banks,
    output wire         park_slot,
    output wire         park_ack,
    output wire [3:0]   bank_credit_free,
    output wire         ack_free,
    output wire         flush_busy,
    output wire         flush_busy_next,

    input  wire [3:0]   note_head_valid,
    input  wire [3:0]   note_head_valid_next,
    input  wire [31:0]  note_head_address,
    input  wire [7:0]   note_head_kind,
    input  wire [19:0]  note_head_owner,
    input  wire [3:0]   note_head_dirty,
    input  wire [3:0]   note_head_first,
    input  wire [7:0]   note_head_buffer,
    input  wire [167:0] note_head_line,
    output wire [3:0]   note_pop,

    input  wire         walk_valid_next,
    input  wire [7:0]   walk_set,
    output wire         walk_taken,
    output wire         walk_finished,
    output wire         walk_advance,
    output wire         flush_start,
    input  wire         flush_done,

    output wire         slot_allocate,
    output wire [7:0]   slot_set,
    output wire [2:0]   slot_way,
    output wire [31:0]  slot_tag,
    output wire         slot_discard,
    input  wire         slot_free_one,
    input  wire         slot_free_two,

    output wire         lookup_valid,
    output wire [1:0]   lookup_bank,
    output wire [7:0]   lookup_set,
    output wire [2:0]   lookup_way,
    output wire         lookup_answer,
    input  wire         lookup_hit,
    input  wire [31:0]  lookup_tag,
    input  wire         lookup_discard,

    output reg  [3:0]   cmd_valid,
    output reg  [11:0]  cmd_op,
    output reg  [23:0]  cmd_set,
    output reg  [19:0]  cmd_owner,
    output reg  [31:0]  cmd_id,
    output reg  [167:0] cmd_line,
    output reg  [3:0]   cmd_error,
    input  wire [3:0]   cmd_credit,

    output reg          config_valid,
    input  wire         config_ready,
    output reg  [7:0]   config_id,
    output reg          config_error,

    output reg          miss_valid,
    output reg  [41:0]  miss_line,
    output reg  [3:0]   miss_id,
    output reg          writeback_valid,
    output reg  [1:0]   writeback_bank,
    output reg  [41:0]  writeback_line,
    output reg          writeback_discard
);

    localparam [1:0] OP_WRITE = 2'd1;
    localparam [1:0] OP_CONFIG = 2'd2;
    localparam [1:0] CONFIG_TAG_MASK = 2'd0;
    localparam [1:0] CONFIG_DATA_MASK = 2'd1;
    localparam [1:0] CONFIG_FLUSH = 2'd2;
    localparam [1:0] CONFIG_PARITY = 2'd3;
    localparam [1:0] NOTE_MISS = 2'd0;
    localparam [1:0] NOTE_INSTALLED = 2'd1;
    localparam [1:0] NOTE_EVICTED = 2'd2;
    localparam [1:0] NOTE_INVALIDATED = 2'd3;
    localparam [2:0] COMMAND_READ = 3'd0;
    localparam [2:0] COMMAND_WRITE = 3'd1;
    localparam [2:0] COMMAND_REPLACE_READ = 3'd2;
    localparam [2:0] COMMAND_REPLACE_WRITE = 3'd3;
    localparam [2:0] COMMAND_INVALIDATE = 3'd4;
    localparam [2:0] COMMAND_INVALIDATE_DISCARD = 3'd5;
    localparam [2:0] COMMAND_CONFIG = 3'd6;

    integer w;
    integer v;
    genvar  g;

    // T0 stage

    reg  [1:0]   note_pointer;
    reg  [2:0]   note_wait;
    reg  [1:0]   note_bank;
    reg  [3:0]   choose_note;
    reg          choose_request;
    reg          choose_walk;
    reg          choose_read;
    wire         note_waiting;
    wire         note_aged;
    wire         note_wins;
    wire         request_wins;
    wire         walk_wins;
    wire         t0_read;
    wire [4:0]   note_owner_selected;
    wire [7:0]   t0_set;
    wire         tag_write_pending;
    wire [1:0]   note_pointer_next;
    wire [2:0]   note_wait_next;
    wire [3:0]   note_upper_next;
    wire [3:0]   note_candidates_next;
    wire         note_waiting_next;
    reg  [1:0]   note_bank_next;
    (* keep *) wire request_queued;
    (* keep *) wire request_arriving;
    (* keep *) wire request_next;
    wire         note_wins_next;
    wire         request_wins_next;
    wire         walk_wins_next;

    // The choice was made in the cycle before, from the next state of every source (see
    // Next T0 choice), so that only a one-hot mux stands in front of the macro address.
    // A sweep can still take the cycle.
    assign note_wins = (|choose_note) & ~sweep_active;
    assign request_wins = choose_request & ~sweep_active;
    assign walk_wins = choose_walk & ~sweep_active;
    assign t0_read = choose_read & ~sweep_active;

    assign issue_taken = request_wins;
    assign walk_taken = walk_wins;
    assign note_pop = choose_note & {4{~sweep_active}};

    // Round robin over the banks' note queues
    assign note_waiting = |note_head_valid;
    assign note_aged = note_wait == 3'd3;

    always @(posedge clk) begin
        if (reset) begin
            note_pointer <= 2'd0;
            note_wait <= 3'd0;
        end else begin
            note_pointer <= note_pointer_next;
            note_wait <= note_wait_next;
        end
    end

    assign note_owner_selected = note_head_owner[5*note_bank +: 5];

    // One-hot set mux
    assign t0_set = ({8{choose_note[0]}} & note_head_address[7:0]) |
                    ({8{choose_note[1]}} & note_head_address[15:8]) |
                    ({8{choose_note[2]}} & note_head_address[23:16]) |
                    ({8{choose_note[3]}} & note_head_address[31:24]) |
                    ({8{choose_request}} & issue_set) |
                    ({8{choose_walk}} & walk_set);

    // Macros

    reg          f1_state_write;
    reg  [7:0]   f1_set;
    reg  [31:0]  f1_counts;
    reg  [6:0]   f1_plru;
    reg          f1_tag_write;
    reg  [2:0]   f1_way;
    reg  [31:0]  f1_tag;
    reg          f1_tag_valid;
    reg          f1_tag_poison;

    wire [33:0]  tag_read [0:7];
    wire [33:0]  tag_write_word;
    wire [7:0]   tag_address;
    wire [63:0]  counts_read;
    wire [63:0]  plru_read;
    wire         state_write;
    wire [6:0]   state_write_address;
    wire [63:0]  counts_write_data;
    wire [63:0]  plru_write_data;
    wire [63:0]  state_write_mask;
    wire [31:0]  counts_next;
    reg  [23:0]  counts_write;
    reg  [7:0]   t2_set;
    wire [6:0]   plru_next;
    wire         state_commit;

    // The tag write of the last T2 goes to its macro now, in place of a lookup
    assign tag_write_pending = f1_tag_write;
    assign tag_write_word = {^{f1_tag_poison, f1_tag_valid, f1_tag}, f1_tag_valid, f1_tag};
    assign tag_address = sweep_active ? sweep_index : (t0_set | ({8{tag_write_pending}} & f1_set));

    generate
        for (g = 0; g < 8; g = g + 1) begin : tag_way
            llc_tag_ram u_tag_ram (
                .clk        (clk),
                .enable     (sweep_active | t0_read | (tag_write_pending & (f1_way == g))),
                .write      (sweep_active | (tag_write_pending & (f1_way == g))),
                .address    (tag_address),
                .write_data (sweep_active ? 34'd0 : tag_write_word),
                .read_data  (tag_read[g])
            );
        end
    endgenerate

    // Counts and PLRU of the T2 set are written at the end of T2 itself
    assign state_write = sweep_active | state_commit;
    assign state_write_address = sweep_active ? sweep_index[6:0] : t2_set[7:1];
    assign counts_write_data = sweep_active ? 64'd0 : {8'd0, counts_write, 8'd0, counts_write};
    assign plru_write_data = sweep_active ? 64'd0 : {25'd0, plru_next, 25'd0, plru_next};
    assign state_write_mask = sweep_active ? {64{1'b1}} : t2_set[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

    llc_state_ram u_count_ram (
        .clk           (clk),
        .read_enable   (t0_read),
        .read_address  (t0_set[7:1]),
        .read_data     (counts_read),
        .write_enable  (state_write),
        .write_address (state_write_address),
        .write_data    (counts_write_data),
        .write_mask    (state_write_mask)
    );

    llc_state_ram u_plru_ram (
        .clk           (clk),
        .read_enable   (t0_read),
        .read_address  (t0_set[7:1]),
        .read_data     (plru_read),
        .write_enable  (state_write),
        .write_address (state_write_address),
        .write_data    (plru_write_data),
        .write_mask    (state_write_mask)
    );

    // T1 stage

    reg          t1_valid;
    reg          t1_request;
    reg          t1_note;
    reg          t1_walk;
    reg  [1:0]   t1_op;
    reg  [41:0]  t1_line;
    reg  [7:0]   t1_id;
    reg  [1:0]   t1_config_kind;
    reg          t1_config_refused;
    reg  [7:0]   t1_config_value;
    reg  [7:0]   t1_set;
    reg  [1:0]   t1_bank;
    reg  [2:0]   t1_way;
    reg  [1:0]   t1_note_kind;
    reg          t1_note_dirty;
    reg          t1_note_first;
    reg  [1:0]   t1_note_buffer;

    reg          t2_valid;
    reg          t2_request;
    reg          t2_walk;
    reg  [1:0]   t2_op;
    reg  [41:0]  t2_line;
    reg  [1:0]   t2_bank;
    reg  [1:0]   t2_config_kind;
    reg          t2_config_refused;
    reg          t2_ok_config;
    reg  [7:0]   t2_config_value;
    reg  [7:0]   tag_mask;

    reg  [11:0]  credit;
    wire         cancel;

    wire [31:0]  t1_tag;
    wire [255:0] t1_tags;
    wire [7:0]   t1_tag_valid;
    wire [7:0]   t1_poison;
    wire [7:0]   t1_match;
    wire [23:0]  t1_counts;
    reg  [31:0]  t1_level;
    wire [7:0]   t1_tag_mask;
    wire [7:0]   t1_allowed_clean;
    wire [7:0]   t1_allowed;
    wire [6:0]   t1_plru;
    wire         t1_near_set;
    wire         t1_near_tag;
    wire         t1_far_set;
    wire         t1_far_tag;
    wire         near_tag_write;
    wire [7:0]   near_way;
    wire [7:0]   far_way;
    wire [7:0]   valid_forward;
    wire [7:0]   poison_forward;
    wire [7:0]   match_forward;
    wire [255:0] tags_forward;
    wire         state_near;
    wire         state_far;
    wire [31:0]  counts_forward;
    wire [6:0]   plru_forward;
    wire         miss_commit;
    wire         walk_evict;
    wire [2:0]   evict_way;
    wire         t1_config_sends;
    wire         t2_config_sends;
    wire         t2_is_rw;
    wire         t2_is_config;
    wire [3:0]   t2_takes_bank;
    wire         t2_takes_slot;
    wire         t2_takes_ack;
    wire [3:0]   bank_ok;
    wire         slot_ok;
    wire         t1_ok_hit;
    wire         t1_ok_miss;
    wire         t1_ok_config;

    always @(posedge clk) begin
        if (reset) begin
            t1_valid <= 1'b0;
            t1_request <= 1'b0;
            t1_note <= 1'b0;
            t1_walk <= 1'b0;
        end else begin
            t1_valid <= t0_read & ~(cancel & request_wins);
            t1_request <= request_wins;
            t1_note <= note_wins;
            t1_walk <= walk_wins;
        end
    end

    always @(posedge clk) begin
        if (t0_read) begin
            t1_op <= issue_op;
            t1_line <= note_wins ? note_head_line[42*note_bank +: 42] : issue_line;
            t1_id <= issue_id;
            t1_config_kind <= issue_config_kind;
            t1_config_refused <= issue_config_refused;
            t1_config_value <= issue_config_value;
            t1_set <= t0_set;
            t1_bank <= note_wins ? note_bank : issue_line[1:0];
            t1_way <= note_owner_selected[2:0];
            t1_note_kind <= note_head_kind[2*note_bank +: 2];
            t1_note_dirty <= note_head_dirty[note_bank];
            t1_note_first <= note_head_first[note_bank];
            t1_note_buffer <= note_head_buffer[2*note_bank +: 2];
        end
    end

    // Tag compare and parity of every way
    assign t1_tag = t1_line[41:10];

    generate
        for (g = 0; g < 8; g = g + 1) begin : tag_check
            assign t1_tags[32*g +: 32] = tag_read[g][31:0];
            assign t1_tag_valid[g] = tag_read[g][32];
            assign t1_poison[g] = ^tag_read[g];
            assign t1_match[g] = (tag_read[g][31:0] == t1_tag) & tag_read[g][32] & ~t1_poison[g];
        end
    endgenerate

    assign t1_counts = t1_set[0] ? counts_read[55:32] : counts_read[23:0];
    assign t1_plru = t1_set[0] ? plru_read[38:32] : plru_read[6:0];

    // Counts go into T2 as thermometer codes, so that the emptiest-way compare is one gate
    always @* begin
        for (v = 0; v < 8; v = v + 1) begin
            t1_level[4*v] = |t1_counts[3*v +: 3];
            t1_level[4*v+1] = t1_counts[3*v+2] | t1_counts[3*v+1];
            t1_level[4*v+2] = t1_counts[3*v+2] | (t1_counts[3*v+1] & t1_counts[3*v]);
            t1_level[4*v+3] = t1_counts[3*v+2];
        end
    end

    // Allowed victims, with the tag-way mask that a configuration now in T2 will set.
    // When every allowed way is poisoned, one of them is replaced and its lines are dropped.
    assign t1_tag_mask = (t2_is_config & (t2_config_kind == CONFIG_TAG_MASK) & ~t2_config_refused & t2_ok_config) ? t2_config_value : tag_mask;
    assign t1_allowed_clean = t1_tag_mask & ~t1_poison;
    assign t1_allowed = (|t1_allowed_clean) ? t1_allowed_clean : t1_tag_mask;

    // Forwarding, the last result first. Near is the op now in T2, whose results reach
    // their registers at this edge, and far is the one before it, now in the f1 registers.
    // A forwarded tag counts as clean, because its parity is checked only when a later
    // lookup reads it from the macro.
    assign t1_near_set = t1_set == t2_set;
    assign t1_near_tag = t1_tag == t2_line[41:10];
    assign t1_far_set = t1_set == f1_set;
    assign t1_far_tag = t1_tag == f1_tag;
    assign near_tag_write = miss_commit | walk_evict;

    generate
        for (g = 0; g < 8; g = g + 1) begin : forward_way
            assign near_way[g] = near_tag_write & t1_near_set & (evict_way == g);
            assign far_way[g] = f1_tag_write & t1_far_set & (f1_way == g);
            assign valid_forward[g] = near_way[g] ? ~t2_walk : far_way[g] ? f1_tag_valid : t1_tag_valid[g];
            assign poison_forward[g] = ~near_way[g] & ~far_way[g] & t1_poison[g];
            assign match_forward[g] = near_way[g] ? (t1_near_tag & ~t2_walk) : far_way[g] ? (t1_far_tag & f1_tag_valid) : t1_match[g];
            assign tags_forward[32*g +: 32] = near_way[g] ? t2_line[41:10] : far_way[g] ? f1_tag : t1_tags[32*g +: 32];
        end
    endgenerate

    assign state_near = state_commit & t1_near_set;
    assign state_far = f1_state_write & t1_far_set;
    assign counts_forward = state_near ? counts_next : state_far ? f1_counts : t1_level;
    assign plru_forward = state_near ? plru_next : state_far ? f1_plru : t1_plru;

    // The credits and slots read here are the ones that T2 sees next cycle, less what the op
    // now in T2 takes. We subtract the most it may take, so two ops never share the last one.
    assign t1_config_sends = ~t1_config_refused & ((t1_config_kind == CONFIG_DATA_MASK) | (t1_config_kind == CONFIG_PARITY));
    assign t2_config_sends = ~t2_config_refused & ((t2_config_kind == CONFIG_DATA_MASK) | (t2_config_kind == CONFIG_PARITY));
    assign t2_is_rw = t2_valid & t2_request & (t2_op != OP_CONFIG);
    assign t2_is_config = t2_valid & t2_request & (t2_op == OP_CONFIG);

    generate
        for (g = 0; g < 4; g = g + 1) begin : bank_condition
            assign t2_takes_bank[g] = t2_is_rw | (t2_is_config & t2_config_sends) | (t2_valid & t2_walk);
            assign bank_ok[g] = t2_takes_bank[g] ? (credit[3*g +: 3] >= 3'd2) : (credit[3*g +: 3] != 3'd0);
            assign bank_credit_free[g] = credit[3*g +: 3] != 3'd0;
        end
    endgenerate

    assign t2_takes_slot = t2_is_rw | (t2_valid & t2_walk);
    assign t2_takes_ack = t2_is_config & ((t2_config_kind != CONFIG_FLUSH) | t2_config_refused);
    assign slot_ok = t2_takes_slot ? slot_free_two : slot_free_one;
    assign t1_ok_hit = bank_ok[t1_bank];
    assign t1_ok_miss = (&bank_ok) & slot_ok;
    assign t1_ok_config = ~config_valid & ~t2_takes_ack & (~t1_config_sends | (&bank_ok));

    // T2 stage

    reg          t2_note;
    reg  [7:0]   t2_id;
    reg  [2:0]   t2_way;
    reg  [1:0]   t2_note_kind;
    reg          t2_note_dirty;
    reg          t2_note_first;
    reg  [1:0]   t2_note_buffer;
    reg  [255:0] t2_tags;
    reg  [7:0]   t2_tag_valid;
    reg  [7:0]   t2_poison;
    reg  [7:0]   t2_match;
    reg  [31:0]  t2_counts;
    reg  [7:0]   t2_allowed;
    reg  [6:0]   t2_plru;
    reg          t2_ok_hit;
    reg          t2_ok_miss;

    reg  [7:0]   data_mask;
    reg          inject_tag;
    reg          flush_running;
    reg  [7:0]   flush_id;
    reg          config_is_flush;

    reg  [2:0]   hit_way;
    reg  [2:0]   walk_way;
    reg  [31:0]  counts_noted;
    reg  [3:0]   level_noted;
    integer      u;
    reg  [31:0]  counts_base;
    reg  [31:0]  counts_replaced;
    reg  [2:0]   count_binary;

    wire         wide_clk;
    wire [31:0]  way_tag [0:7];
    wire         hit;
    wire         set_error;
    wire         replace_case;
    wire [2:0]   victim;
    wire [7:0]   victim_onehot;
    wire [7:0]   walk_onehot;
    wire [7:0]   evict_onehot;
    wire [7:0]   walk_candidates;
    wire         walk_found;
    wire [31:0]  evict_tag;
    wire         evict_valid;
    wire         evict_poison;
    wire [2:0]   touch_way;
    wire [6:0]   plru_touched;
    wire         rw_commit;
    wire         hit_commit;
    wire         config_commit;
    wire         note_attributed;
    wire         note_counts_change;
    wire         rw_hit;
    wire [2:0]   command_way;
    wire [3:0]   own_command;
    wire [3:0]   command_load;
    wire [167:0] invalidate_line;
    wire [2:0]   own_op;
    wire [2:0]   other_op;
    wire [41:0]  config_line;

    always @(posedge clk) begin
        if (reset) begin
            t2_valid <= 1'b0;
            t2_request <= 1'b0;
            t2_note <= 1'b0;
            t2_walk <= 1'b0;
        end else begin
            t2_valid <= t1_valid & ~(cancel & t1_request);
            t2_request <= t1_request;
            t2_note <= t1_note;
            t2_walk <= t1_walk;
        end
    end

    always @(posedge clk) begin
        if (t1_valid) begin
            t2_op <= t1_op;
            t2_line <= t1_line;
            t2_id <= t1_id;
            t2_config_kind <= t1_config_kind;
            t2_config_refused <= t1_config_refused;
            t2_config_value <= t1_config_value;
            t2_set <= t1_set;
            t2_bank <= t1_bank;
            t2_way <= t1_way;
            t2_note_kind <= t1_note_kind;
            t2_note_dirty <= t1_note_dirty;
            t2_note_first <= t1_note_first;
            t2_note_buffer <= t1_note_buffer;
            t2_tag_valid <= valid_forward;
            t2_poison <= poison_forward;
            t2_match <= match_forward;
            t2_counts <= counts_forward;
            t2_allowed <= t1_allowed;
            t2_plru <= plru_forward;
            t2_ok_hit <= t1_ok_hit;
            t2_ok_miss <= t1_ok_miss;
            t2_ok_config <= t1_ok_config;
        end
    end

    llc_clock_gate u_wide_gate (
        .clk       (clk),
        .enable    (t1_valid),
        .scan_en   (scan_en),
        .gated_clk (wide_clk)
    );

    always @(posedge wide_clk) begin
        t2_tags <= tags_forward;
    end

    generate
        for (g = 0; g < 8; g = g + 1) begin : tag_word
            assign way_tag[g] = t2_tags[32*g +: 32];
        end
    endgenerate

    // Hit and parity error of the set
    assign hit = |t2_match;
    assign rw_hit = t2_request & hit;
    assign set_error = |t2_poison;

    always @* begin
        hit_way = 3'd0;
        for (w = 7; w >= 0; w = w - 1)
            if (t2_match[w])
                hit_way = w[2:0];
    end

    assign touch_way = rw_hit ? hit_way : victim;

    llc_replacement u_replacement (
        .counts        (t2_counts),
        .plru          (t2_plru),
        .allowed       (t2_allowed),
        .victim        (victim),
        .victim_onehot (victim_onehot),
        .touch_way     (touch_way),
        .plru_touched  (plru_touched)
    );

    // Lowest valid or poisoned way for a flush step
    assign walk_candidates = t2_tag_valid | t2_poison;
    assign walk_found = |walk_candidates;

    always @* begin
        walk_way = 3'd0;
        for (w = 7; w >= 0; w = w - 1)
            if (walk_candidates[w])
                walk_way = w[2:0];
    end

    assign walk_onehot = walk_candidates & ~(walk_candidates - 8'd1);
    assign evict_onehot = t2_walk ? walk_onehot : victim_onehot;
    assign evict_way = t2_walk ? walk_way : victim;
    assign evict_tag = way_tag[evict_way];
    assign evict_valid = t2_tag_valid[evict_way];
    assign evict_poison = t2_poison[evict_way];

    // Commit or cancel
    assign rw_commit = t2_is_rw & (hit ? t2_ok_hit : t2_ok_miss);
    assign hit_commit = rw_commit & hit;
    assign miss_commit = rw_commit & ~hit;
    assign config_commit = t2_is_config & (((t2_config_kind == CONFIG_FLUSH) & ~t2_config_refused) | t2_ok_config);
    assign walk_evict = t2_valid & t2_walk & walk_found & t2_ok_miss;

    assign request_commit = rw_commit | config_commit;
    assign cancel = t2_valid & t2_request & ~request_commit;
    assign request_cancel = cancel;

    assign park_banks = t2_is_config ? {4{t2_config_sends}} : rw_hit ? (4'b0001 << t2_bank) : 4'b1111;
    assign park_slot = ~t2_is_config & ~rw_hit;
    assign park_ack = t2_is_config;

    assign walk_finished = t2_valid & t2_walk;
    assign walk_advance = ~walk_found;

    // Note attribution and the count rules
    assign lookup_valid = t2_valid & t2_note;
    assign lookup_bank = t2_bank;
    assign lookup_set = t2_set;
    assign lookup_way = t2_way;
    assign lookup_answer = t2_note_kind == NOTE_INVALIDATED;
    assign note_attributed = lookup_hit;

    always @* begin
        level_noted = t2_counts[4*t2_way +: 4];
        counts_noted = t2_counts;
        if (t2_note_kind == NOTE_INSTALLED)
            level_noted = {level_noted[2:0], 1'b1};
        else
            level_noted = {1'b0, level_noted[3:1]};
        // One write per way, because Verilator misreads the shifted part-select that Yosys
        // writes back for an indexed write, and the mutant runs simulate that form.
        for (u = 0; u < 8; u = u + 1) begin
            if (t2_way == u)
                counts_noted[4*u +: 4] = level_noted;
        end
    end

    assign note_counts_change = ~note_attributed & ((t2_note_kind == NOTE_EVICTED) | (t2_note_kind == NOTE_INVALIDATED) | ((t2_note_kind == NOTE_INSTALLED) & ~t2_note_first));

    // A sector miss counts its own line at once, a flush step empties the way.
    // The victim selects between a constant and counts that are ready early.
    assign replace_case = ~t2_note & (t2_walk | ~rw_hit);
    assign state_commit = hit_commit | miss_commit | walk_evict | (lookup_valid & note_counts_change);

    always @* begin
        counts_base = t2_note ? counts_noted : t2_counts;
        counts_replaced = counts_base;
        for (v = 0; v < 8; v = v + 1) begin
            count_binary[2] = counts_base[4*v+3];
            count_binary[1] = counts_base[4*v+1] & ~counts_base[4*v+3];
            count_binary[0] = (counts_base[4*v] & ~counts_base[4*v+1]) | (counts_base[4*v+2] & ~counts_base[4*v+3]);
            counts_write[3*v +: 3] = count_binary;
            if (replace_case & evict_onehot[v]) begin
                counts_replaced[4*v +: 4] = {3'd0, ~t2_walk};
                counts_write[3*v +: 3] = {2'd0, ~t2_walk};
            end
        end
    end

    assign counts_next = counts_replaced;
    assign plru_next = t2_is_rw ? plru_touched : t2_plru;

    // Results for forwarding, and the tag write of the next cycle
    always @(posedge clk) begin
        if (reset) begin
            f1_state_write <= 1'b0;
            f1_tag_write <= 1'b0;
        end else begin
            f1_state_write <= state_commit;
            f1_tag_write <= near_tag_write;
        end
    end

    always @(posedge clk) begin
        if (state_commit) begin
            f1_set <= t2_set;
            f1_counts <= counts_next;
            f1_plru <= plru_next;
            f1_way <= evict_way;
            f1_tag <= t2_line[41:10];
            f1_tag_valid <= ~t2_walk;
            f1_tag_poison <= inject_tag;
        end
    end

    // Eviction slot for the old sector
    assign slot_allocate = miss_commit | walk_evict;
    assign slot_set = t2_set;
    assign slot_way = evict_way;
    assign slot_tag = evict_tag;
    assign slot_discard = evict_poison | ~evict_valid;

    // Commands, one per bank, registered at the end of T2
    assign command_way = rw_hit ? hit_way : evict_way;

    generate
        for (g = 0; g < 4; g = g + 1) begin : command_bank
            assign own_command[g] = (hit_commit | miss_commit) & (t2_bank == g);
            assign command_load[g] = own_command[g] | miss_commit | walk_evict | (config_commit & t2_config_sends);
            assign invalidate_line[42*g +: 42] = {evict_tag, t2_set, g[1:0]};
        end
    endgenerate

    assign own_op = (t2_op == OP_WRITE) ? (hit ? COMMAND_WRITE : COMMAND_REPLACE_WRITE) : (hit ? COMMAND_READ : COMMAND_REPLACE_READ);
    assign other_op = config_commit ? COMMAND_CONFIG : evict_poison ? COMMAND_INVALIDATE_DISCARD : COMMAND_INVALIDATE;
    assign config_line = {32'd0, t2_config_kind == CONFIG_PARITY, (t2_config_kind == CONFIG_PARITY) & t2_config_value[1], (t2_config_kind == CONFIG_DATA_MASK) ? t2_config_value : data_mask};

    generate
        for (g = 0; g < 4; g = g + 1) begin : command_register
            always @(posedge clk) begin
                if (reset) begin
                    cmd_valid[g] <= 1'b0;
                    cmd_op[3*g +: 3] <= COMMAND_READ;
                    credit[3*g +: 3] <= 3'd4;
                end else begin
                    cmd_valid[g] <= command_load[g];
                    if (command_load[g])
                        cmd_op[3*g +: 3] <= own_command[g] ? own_op : other_op;
                    credit[3*g +: 3] <= credit[3*g +: 3] - {2'd0, command_load[g]} + {2'd0, cmd_credit[g]};
                end
            end

            always @(posedge clk) begin
                if (command_load[g]) begin
                    cmd_set[6*g +: 6] <= t2_set[5:0];
                    cmd_owner[5*g +: 5] <= {t2_set[7:6], command_way};
                    cmd_id[8*g +: 8] <= own_command[g] ? t2_id : 8'd0;
                    cmd_error[g] <= own_command[g] & set_error;
                    if (own_command[g])
                        cmd_line[42*g +: 42] <= t2_line;
                    else if (config_commit)
                        cmd_line[42*g +: 42] <= config_line;
                    else
                        cmd_line[42*g +: 42] <= invalidate_line[42*g +: 42];
                end
            end
        end
    endgenerate

    // Configuration registers and acknowledgement
    assign flush_start = config_commit & (t2_config_kind == CONFIG_FLUSH) & ~t2_config_refused;
    assign ack_free = ~config_valid;
    assign flush_busy = flush_running;
    assign flush_busy_next = flush_start | (flush_running & ~(config_valid & config_ready & config_is_flush));

    always @(posedge clk) begin
        if (reset) begin
            tag_mask <= 8'hff;
            data_mask <= 8'hff;
            inject_tag <= 1'b0;
            flush_running <= 1'b0;
            config_valid <= 1'b0;
            config_is_flush <= 1'b0;
            config_error <= 1'b0;
        end else begin
            if (config_commit & ~t2_config_refused) begin
                if (t2_config_kind == CONFIG_TAG_MASK)
                    tag_mask <= t2_config_value;
                if (t2_config_kind == CONFIG_DATA_MASK)
                    data_mask <= t2_config_value;
            end

            if (config_commit & ~t2_config_refused & (t2_config_kind == CONFIG_PARITY))
                inject_tag <= t2_config_value[0];
            else if (miss_commit | walk_evict)
                inject_tag <= 1'b0;

            if (flush_start)
                flush_running <= 1'b1;
            else if (config_valid & config_ready & config_is_flush)
                flush_running <= 1'b0;

            if (config_commit & ~flush_start) begin
                config_valid <= 1'b1;
                config_is_flush <= 1'b0;
                config_error <= t2_config_refused;
            end else if (flush_done) begin
                config_valid <= 1'b1;
                config_is_flush <= 1'b1;
                config_error <= 1'b0;
            end else if (config_ready) begin
                config_valid <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (flush_start)
            flush_id <= t2_id;
        if (config_commit & ~flush_start)
            config_id <= t2_id;
        else if (flush_done)
            config_id <= flush_id;
    end

    // Miss and writeback events, in the order of each bank's notes
    always @(posedge clk) begin
        if (reset) begin
            miss_valid <= 1'b0;
            writeback_valid <= 1'b0;
        end else begin
            miss_valid <= lookup_valid & (t2_note_kind == NOTE_MISS);
            writeback_valid <= lookup_valid & t2_note_dirty & ((t2_note_kind == NOTE_EVICTED) | (t2_note_kind == NOTE_INVALIDATED));
        end
    end

    always @(posedge clk) begin
        if (lookup_valid) begin
            miss_line <= t2_line;
            miss_id <= {t2_bank, t2_note_buffer};
            writeback_bank <= t2_bank;
            writeback_line <= {note_attributed ? lookup_tag : way_tag[t2_way], t2_set, t2_bank};
            writeback_discard <= note_attributed ? lookup_discard : (t2_poison[t2_way] | ~t2_tag_valid[t2_way]);
        end
    end

    // Next T0 choice. Requests go first, but a note that has waited three cycles takes the
    // fourth, and nothing but the tag write takes T0 in the cycle after a tag write.
    assign note_pointer_next = note_wins ? note_bank + 2'd1 : note_pointer;
    assign note_wait_next = (note_wins | ~note_waiting) ? 3'd0 : note_aged ? note_wait : note_wait + 3'd1;
    assign note_upper_next = note_head_valid_next & (4'b1111 << note_pointer_next);
    assign note_candidates_next = (|note_upper_next) ? note_upper_next : note_head_valid_next;
    assign note_waiting_next = |note_head_valid_next;

    always @* begin
        note_bank_next = 2'd3;
        if (note_candidates_next[2])
            note_bank_next = 2'd2;
        if (note_candidates_next[1])
            note_bank_next = 2'd1;
        if (note_candidates_next[0])
            note_bank_next = 2'd0;
    end

    // A request can issue next if one is queued or if the header offered now is taken.
    // req_valid arrives late in the cycle, so it enters at the last gate. These nets are kept
    // because synthesis sees no input delays and would otherwise move the port deeper.
    assign request_queued = issue_pending_next & issue_allowed_next;
    assign request_arriving = header_room & issue_allowed_next;
    assign request_next = request_queued | (header_offered & request_arriving);

    assign note_wins_next = ~near_tag_write & note_waiting_next & ((note_wait_next == 3'd3) | ~request_next);
    assign request_wins_next = ~near_tag_write & request_next & ~note_wins_next;
    assign walk_wins_next = ~near_tag_write & walk_valid_next & ~note_waiting_next & ~request_next;

    always @(posedge clk) begin
        if (reset) begin
            choose_note <= 4'd0;
            choose_request <= 1'b0;
            choose_walk <= 1'b0;
            choose_read <= 1'b0;
        end else begin
            choose_note <= {4{note_wins_next}} & (4'b0001 << note_bank_next);
            choose_request <= request_wins_next;
            choose_walk <= walk_wins_next;
            choose_read <= note_wins_next | request_wins_next | walk_wins_next;
        end
    end

    always @(posedge clk) begin
        note_bank <= note_bank_next;
    end

endmodule
