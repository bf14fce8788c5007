// Command pipeline of a bank. B0 issues one operation at most every two
// cycles, a complete fill first, then a waiting command, then the command
// queue, then the command in the port register. While nothing waits, the next
// B0 slot is reserved for the port, and a command arriving in it sends its set
// straight to the back-pointer macro. B1 matches the back-pointer row against
// the owner, and the command then completes, waits in the retry queue, or for a
// replace does its invalidate part and waits for its second pass. The data pair
// is used in B1 and B2, and a write miss also takes the two cycles after.
module llc_bank_control (
    input  wire        clk,
    input  wire        reset,
    input  wire        sweep_active,
    input  wire [5:0]  sweep_row,

    // Command port
    input  wire        cmd_valid,
    input  wire [2:0]  cmd_op,
    input  wire [5:0]  cmd_set,
    input  wire [4:0]  cmd_owner,
    input  wire [7:0]  cmd_id,
    input  wire [41:0] cmd_line,
    input  wire        cmd_error,
    output reg         cmd_credit,
    input  wire        rd_credit_response,

    // Back-pointer macro
    output wire        pointer_read_enable,
    output wire [5:0]  pointer_read_address,
    input  wire [63:0] pointer_read_data,
    output wire        pointer_write_enable,
    output wire [5:0]  pointer_write_address,
    output wire [63:0] pointer_write_data,
    output wire [63:0] pointer_write_mask,

    // Data pairs
    output reg  [3:0]  array_enable,
    output reg  [3:0]  array_write,
    output reg  [5:0]  array_set,
    output reg  [3:0]  array_odd,
    output reg         array_beat,
    output wire        array_from_fill,

    // Fill buffers
    output wire        fill_allocate_store,
    output wire        fill_allocate,
    output wire [2:0]  fill_allocate_way,
    output wire        fill_allocate_error,
    input  wire        fill_any_free,
    input  wire [1:0]  fill_free_index,
    output wire        fill_mark,
    input  wire        fill_install_valid,
    input  wire [1:0]  fill_install_index,
    output wire        fill_install_take,
    output wire        fill_release,
    output wire [1:0]  fill_release_index,
    output wire [5:0]  check_set,
    output wire [4:0]  check_owner,
    output wire [41:0] check_line,
    output wire [7:0]  check_id,
    input  wire        fill_line_match,
    input  wire        fill_line_match_marked,
    input  wire        fill_owner_open,
    input  wire [7:0]  fill_reserved,
    output wire [1:0]  fill_info_index,
    input  wire [5:0]  fill_info_set,
    input  wire [2:0]  fill_info_way,
    input  wire        fill_info_marked,
    input  wire [7:0]  fill_info_id,
    input  wire        fill_info_error,
    output wire [1:0]  fill_array_index,
    output wire        fill_array_beat,
    output wire [1:0]  fill_response_index,
    output wire        fill_response_beat,

    // Writeback buffers
    output wire        writeback_allocate,
    input  wire        writeback_any_free,
    input  wire [1:0]  writeback_allocate_index,
    output wire        writeback_load,
    output wire [1:0]  writeback_load_index,
    output wire        writeback_load_beat,
    input  wire        writeback_freed,

    // Write data queue
    output wire        write_attach,
    input  wire        write_attach_slot,
    output wire        write_query_slot,
    input  wire        write_query_ready,
    output wire        write_read_slot,
    output wire        write_read_beat,
    output wire        write_release,
    output wire        write_release_index,
    input  wire        write_line_done,

    // Notes
    output wire        note_store,
    output wire [1:0]  note_count,
    output wire [58:0] note_first,
    output wire [58:0] note_second,
    output wire [58:0] note_third,
    input  wire        note_room,

    // Response beats toward rd_
    output wire        response_load,
    output wire [1:0]  response_source,
    output wire [1:0]  response_kind,
    output wire [7:0]  response_id,
    output wire        response_last,
    output wire        response_error
);

    localparam OP_READ = 3'd0;
    localparam OP_WRITE = 3'd1;
    localparam OP_REPLACE_WRITE = 3'd3;
    localparam OP_DISCARD = 3'd5;
    localparam OP_CONFIG = 3'd6;

    localparam NOTE_MISS = 2'd0;
    localparam NOTE_INSTALLED = 2'd1;
    localparam NOTE_EVICTED = 2'd2;
    localparam NOTE_INVALIDATED = 2'd3;

    localparam SOURCE_ARRAY = 2'd0;
    localparam SOURCE_FILL = 2'd1;
    localparam SOURCE_ZERO = 2'd2;

    // Port register
    reg         port_valid;
    reg  [2:0]  port_op;
    reg  [5:0]  port_set;
    reg  [4:0]  port_owner;
    reg  [7:0]  port_id;
    reg  [41:0] port_line;
    reg         port_error;
    reg         response_returned;

    // Issue state
    reg  [1:0]  hold;
    reg         bypass_reserved;
    reg         bypass_offered;
    reg  [2:0]  response_credits;
    reg  [1:0]  response_pending;
    wire [2:0]  response_available;
    reg  [7:0]  way_mask;
    reg         inject_parity;

    // B1 register
    reg         b1_issued;
    reg         b1_install;
    reg  [1:0]  b1_buffer;
    reg         b1_from_retry;
    reg  [1:0]  b1_index;
    reg  [2:0]  b1_op;
    reg  [5:0]  b1_set;
    reg  [7:0]  b1_set_high;
    reg  [7:0]  b1_set_low;
    reg         b1_forward;
    reg  [4:0]  b1_owner;
    reg  [7:0]  b1_id;
    reg  [41:0] b1_line;
    reg         b1_error;
    reg         b1_first;
    reg         b1_slot;

    // Back-pointer write, registered one cycle and forwarded to the next B1
    reg         pointer_pending;
    reg         pointer_live;
    reg         pointer_target_live;
    reg  [5:0]  pointer_set;
    reg  [7:0]  pointer_bad;
    reg  [7:0]  pointer_target;
    reg  [7:0]  pointer_new;
    reg  [7:0]  pointer_clear;
    wire [7:0]  pointer_ways;
    wire        pointer_write;
    reg  [63:0] pointer_data;
    reg  [63:0] pointer_mask;

    // B2, second cycle of a data pair access
    reg         b2_access;
    reg         b2_write;
    reg         b2_from_fill;
    reg  [2:0]  b2_way;
    reg  [5:0]  b2_set;
    reg         b2_slot;
    reg  [1:0]  b2_buffer;
    reg         b2_read_response;
    reg         b2_read_writeback;
    reg         b2_fill_response;
    reg         b2_acknowledge;
    reg  [1:0]  b2_writeback_index;
    reg  [7:0]  b2_id;
    reg         b2_error;

    // B3
    reg         b3_read_response;
    reg         b3_read_writeback;
    reg         b3_fill_response;
    reg         b3_acknowledge;
    reg  [1:0]  b3_writeback_index;
    reg  [1:0]  b3_buffer;
    reg  [7:0]  b3_id;
    reg         b3_error;

    // Deferred write of a write miss
    reg  [3:0]  deferred_stage;
    reg  [2:0]  deferred_way;
    reg  [5:0]  deferred_set;
    reg         deferred_slot;
    reg  [7:0]  deferred_id;
    reg         deferred_error;

    wire        queue_valid;
    wire [2:0]  queue_op;
    wire [5:0]  queue_set;
    wire [4:0]  queue_owner;
    wire [7:0]  queue_id;
    wire [41:0] queue_line;
    wire        queue_error;
    wire        retry_has_free;
    wire        retry_pick_valid;
    wire [1:0]  retry_pick_index;
    wire [2:0]  retry_op;
    wire [5:0]  retry_set;
    wire [4:0]  retry_owner;
    wire [7:0]  retry_id;
    wire [41:0] retry_line;
    wire        retry_error;
    wire        retry_first;
    wire        retry_slot;
    wire        order_wait;

    wire        bypass_taken;
    wire        port_waiting;
    wire        slot_free;
    wire        slot_internal;
    wire        response_room;
    wire        command_room;
    wire        pick_install;
    wire        pick_retry;
    wire        pick_queue;
    wire        pick_port;
    wire        bypass_open;
    wire        anything_waiting;
    wire        issue;
    wire [5:0]  issue_set;

    wire        b1_valid;
    wire [5:0]  next_set;

    wire [63:0] row;
    wire [7:0]  way_valid;
    wire [7:0]  way_dirty;
    wire [7:0]  way_bad;
    wire [39:0] way_owners;
    wire [7:0]  hit;
    wire        any_hit;
    wire [2:0]  hit_way;
    wire        hit_dirty;
    wire        any_bad;
    wire        any_allowed;
    wire [7:0]  round_robin;
    wire [2:0]  round_robin_way;
    wire        use_invalid;
    wire [7:0]  victim;
    wire [2:0]  victim_way;
    wire        victim_dirty;
    wire        victim_valid;
    reg  [4:0]  victim_owner;
    wire        array_op;
    wire        write_allowed;
    reg  [3:0]  pair_hit;
    reg  [3:0]  pair_round_robin;

    wire        install_pass;
    wire        command;
    wire        line_op;
    wire        read_pass;
    wire        write_pass;
    wire        invalidate_op;
    wire        replace;
    wire        discard;
    wire        config_op;
    wire        slot;
    wire        data_ready;
    wire        line_wait_early;
    wire        line_wait;
    wire        invalidate_writeback;
    wire        invalidate_wait;
    wire        wait_retry;
    wire        go;
    wire        read_hit;
    wire        write_hit;
    wire        allocate;
    wire        defer_write;
    wire        invalidate_hit;
    wire        invalidate_copy;
    wire        config_go;
    wire        response_error_now;
    wire        retry_insert;
    wire        retry_update;
    reg         retry_wake;
    wire [2:0]  access_way;
    wire [2:0]  target_way;
    wire [6:0]  new_fields;
    wire [1:0]  response_used;
    wire [58:0] note_evicted;
    wire [58:0] note_installed;
    wire [58:0] note_miss;
    wire [58:0] note_invalidated;

    integer     w;

    function [3:0] pair_of;
        input [1:0] pair;
        begin
            pair_of = 4'b0001 << pair;
        end
    endfunction

    // Every command is captured here first. One that arrived in a slot open for
    // the port issued there, and any other goes to the command queue or issues
    // from this register.
    always @(posedge clk) begin
        port_valid <= cmd_valid;
        port_op <= cmd_op;
        port_set <= cmd_set;
        port_owner <= cmd_owner;
        port_id <= cmd_id;
        port_line <= cmd_line;
        port_error <= cmd_error;
        response_returned <= rd_credit_response;
    end

    assign bypass_taken = bypass_offered & port_valid;
    assign port_waiting = port_valid & ~bypass_taken;

    // Queues
    llc_bank_command_queue u_command_queue (
        .clk        (clk),
        .reset      (reset),
        .push       (port_waiting & ~pick_port),
        .push_op    (port_op),
        .push_set   (port_set),
        .push_owner (port_owner),
        .push_id    (port_id),
        .push_line  (port_line),
        .push_error (port_error),
        .pop        (pick_queue),
        .head_valid (queue_valid),
        .head_op    (queue_op),
        .head_set   (queue_set),
        .head_owner (queue_owner),
        .head_id    (queue_id),
        .head_line  (queue_line),
        .head_error (queue_error)
    );

    llc_bank_retry_queue u_retry_queue (
        .clk              (clk),
        .reset            (reset),
        .insert_store     (command & ~b1_from_retry),
        .insert           (retry_insert),
        .insert_op        (b1_op),
        .insert_set       (b1_set),
        .insert_owner     (b1_owner),
        .insert_id        (b1_id),
        .insert_line      (b1_line),
        .insert_error     (response_error_now),
        .insert_first     (b1_first),
        .insert_second    (go),
        .insert_slot      (slot),
        .insert_ready     (go),
        .has_free         (retry_has_free),
        .update           (retry_update),
        .update_index     (b1_index),
        .update_remove    (go & ~replace),
        .update_convert   (go & replace),
        .convert_error    (response_error_now),
        .wake             (retry_wake),
        .take             (pick_retry),
        .pick_valid       (retry_pick_valid),
        .pick_index       (retry_pick_index),
        .pick_op          (retry_op),
        .pick_set         (retry_set),
        .pick_owner       (retry_owner),
        .pick_id          (retry_id),
        .pick_line        (retry_line),
        .pick_error       (retry_error),
        .pick_first       (retry_first),
        .pick_slot        (retry_slot),
        .check_set        (b1_set),
        .check_owner      (b1_owner),
        .check_line       (b1_line),
        .check_from_retry (b1_from_retry),
        .check_index      (b1_index),
        .order_wait       (order_wait)
    );

    // B0 issue choice. A slot reserved for the port goes to the port alone, so
    // the other sources wait one cycle when they become ready in it.
    assign slot_free = (hold == 2'd0) & ~bypass_taken & ~reset & ~sweep_active;
    assign slot_internal = slot_free & ~bypass_reserved;
    assign response_available = response_credits - {1'b0, response_pending};
    assign response_room = (response_available >= 3'd2) | ((response_available == 3'd1) & response_returned);
    assign command_room = response_room & note_room;
    assign pick_install = slot_internal & fill_install_valid & response_room;
    assign pick_retry = slot_internal & ~fill_install_valid & retry_pick_valid & command_room;
    assign pick_queue = slot_internal & ~fill_install_valid & ~retry_pick_valid & queue_valid & command_room & retry_has_free;
    assign pick_port = slot_internal & ~fill_install_valid & ~retry_pick_valid & ~queue_valid & port_waiting & command_room & retry_has_free;
    assign bypass_open = slot_free & bypass_reserved & ~queue_valid & ~port_waiting & command_room & retry_has_free;
    assign issue = pick_install | pick_retry | pick_queue | pick_port;
    assign fill_install_take = pick_install;

    // The next slot is reserved while nothing waits. A command that arrives
    // while B1 is busy then finds the following slot reserved and waits one
    // more cycle, which we accept so that the macro's address select is a flop.
    assign anything_waiting = fill_install_valid | retry_pick_valid | queue_valid | port_waiting;

    // The command is chosen by where one waits and not by whether it may
    // issue, which keeps the wide selects off the issue decision. In a slot
    // reserved for the port the set goes from the port straight to the macro.
    assign issue_set = retry_pick_valid ? retry_set : (queue_valid ? queue_set : port_set);
    assign next_set = bypass_reserved ? cmd_set : issue_set;
    assign pointer_read_enable = slot_free;
    assign pointer_read_address = next_set;

    always @(posedge clk) begin
        if (reset) begin
            b1_issued <= 1'b0;
            b1_install <= 1'b0;
            b1_from_retry <= 1'b0;
            bypass_reserved <= 1'b0;
            bypass_offered <= 1'b0;
            cmd_credit <= 1'b0;
        end else begin
            b1_issued <= issue;
            b1_install <= pick_install;
            b1_from_retry <= pick_retry;
            bypass_reserved <= ~anything_waiting;
            bypass_offered <= bypass_open;
            cmd_credit <= pick_queue | pick_port | bypass_taken;
        end
    end

    // A command taken from the port is known only in B1, from the port register
    assign b1_valid = b1_issued | bypass_taken;

    // The B1 register is read only in B1. In a slot reserved for the port it
    // takes the port's fields, with the reservation flop as its enable, also
    // when no command issues. Otherwise it is loaded in every cycle but B1.
    always @(posedge clk) begin
        if (bypass_reserved) begin
            b1_op <= cmd_op;
            b1_set <= cmd_set;
            b1_owner <= cmd_owner;
            b1_id <= cmd_id;
            b1_line <= cmd_line;
            b1_error <= cmd_error;
            b1_first <= 1'b0;
            b1_slot <= 1'b0;
        end else if (!b1_valid) begin
            b1_buffer <= fill_install_index;
            b1_index <= retry_pick_index;
            if (retry_pick_valid) begin
                b1_op <= retry_op;
                b1_set <= retry_set;
                b1_owner <= retry_owner;
                b1_id <= retry_id;
                b1_line <= retry_line;
                b1_error <= retry_error;
                b1_first <= retry_first;
                b1_slot <= retry_slot;
            end else if (queue_valid) begin
                b1_op <= queue_op;
                b1_set <= queue_set;
                b1_owner <= queue_owner;
                b1_id <= queue_id;
                b1_line <= queue_line;
                b1_error <= queue_error;
                b1_first <= 1'b0;
                b1_slot <= 1'b0;
            end else begin
                b1_op <= port_op;
                b1_set <= port_set;
                b1_owner <= port_owner;
                b1_id <= port_id;
                b1_line <= port_line;
                b1_error <= port_error;
                b1_first <= 1'b0;
                b1_slot <= 1'b0;
            end
        end
    end

    // Set decode and forward compare for B1, loaded with the B1 register.
    // The back-pointer write of the previous pass is already registered in
    // B0, and no pass changes it before this one reaches B1. The port's set
    // is decoded apart from the macro's address select, which keeps these
    // loads off the macro's address path.
    always @(posedge clk) begin
        if (bypass_reserved) begin
            b1_set_high <= 8'd1 << cmd_set[5:3];
            b1_set_low <= 8'd1 << cmd_set[2:0];
            b1_forward <= (cmd_set == pointer_set);
        end else if (!b1_valid) begin
            b1_set_high <= 8'd1 << issue_set[5:3];
            b1_set_low <= 8'd1 << issue_set[2:0];
            b1_forward <= (issue_set == pointer_set);
        end
    end

    // One idle cycle after each issue, two more after a write miss
    always @(posedge clk) begin
        if (reset)
            hold <= 2'd0;
        else if (issue)
            hold <= 2'd1;
        else if (defer_write)
            hold <= 2'd2;
        else if (hold != 2'd0)
            hold <= hold - 2'd1;
    end

    // Response credits are taken in B1, which never shares a cycle with B0. Six
    // credits stream one bank at a beat per cycle only if the port register
    // adds no cycle to the loop, so B0 counts a returned credit already while it
    // sits in that register.
    // The B1 outcome goes into the counter one cycle late, through the pending
    // register, and B0 subtracts the pending use itself, so it sees the same
    // count as if the counter had been updated in B1.
    assign response_used = (read_hit | install_pass) ? 2'd2 : ((write_hit | defer_write) ? 2'd1 : 2'd0);

    always @(posedge clk) begin
        if (reset) begin
            response_credits <= 3'd6;
            response_pending <= 2'd0;
        end else begin
            response_credits <= response_credits + {2'd0, response_returned} - {1'b0, response_pending};
            response_pending <= response_used;
        end
    end

    // B1 back-pointer row with the previous pass's write forwarded, because
    // that write reaches the macro on the edge that captures this read address
    assign row = b1_forward ? ((pointer_read_data & ~pointer_mask) | (pointer_data & pointer_mask)) : pointer_read_data;

    llc_bank_lookup u_lookup (
        .row       (row),
        .owner     (b1_owner),
        .valid     (way_valid),
        .dirty     (way_dirty),
        .bad       (way_bad),
        .owners    (way_owners),
        .hit       (hit),
        .any_hit   (any_hit),
        .hit_way   (hit_way),
        .hit_dirty (hit_dirty)
    );

    assign any_bad = |way_bad;

    llc_bank_victim u_victim (
        .clk             (clk),
        .reset           (reset),
        .set             (b1_set),
        .set_high        (b1_set_high),
        .set_low         (b1_set_low),
        .allowed         (way_mask & ~fill_reserved),
        .valid           (way_valid),
        .dirty           (way_dirty),
        .store           (command),
        .advance         (allocate & ~use_invalid),
        .any_allowed     (any_allowed),
        .round_robin     (round_robin),
        .round_robin_way (round_robin_way),
        .use_invalid     (use_invalid),
        .victim          (victim),
        .victim_way      (victim_way),
        .victim_dirty    (victim_dirty)
    );

    assign victim_valid = ~use_invalid;

    always @* begin
        victim_owner = 5'd0;
        for (w = 0; w < 8; w = w + 1)
            victim_owner = victim_owner | (way_owners[5*w +: 5] & {5{victim[w]}});
    end

    // Operation classes
    assign install_pass = b1_valid & b1_install;
    assign command = b1_valid & ~b1_install;
    assign line_op = (b1_op == OP_READ) | (b1_op == OP_WRITE);
    assign read_pass = (b1_op == OP_READ);
    assign write_pass = (b1_op == OP_WRITE);
    assign invalidate_op = (b1_op[2:1] == 2'b01) | (b1_op[2:1] == 2'b10);
    assign replace = (b1_op[2:1] == 2'b01);
    assign discard = (b1_op == OP_DISCARD);
    assign config_op = (b1_op == OP_CONFIG);

    // Write data slot, attached on the first pass
    assign write_attach = command & ~b1_from_retry & ((b1_op == OP_WRITE) | (b1_op == OP_REPLACE_WRITE));
    assign slot = b1_from_retry ? b1_slot : write_attach_slot;
    assign write_query_slot = slot;
    assign data_ready = write_query_ready;

    // Reasons to wait
    assign line_wait_early = order_wait | fill_line_match | fill_owner_open | (write_pass & ~data_ready);
    assign line_wait = line_wait_early | (~any_hit & ((read_pass & ~fill_any_free) | ~any_allowed | (victim_dirty & ~writeback_any_free)));
    assign invalidate_writeback = any_hit & hit_dirty & ~discard;
    assign invalidate_wait = order_wait | fill_line_match_marked | (invalidate_writeback & ~writeback_any_free);
    assign wait_retry = command & ((line_op & line_wait) | (invalidate_op & invalidate_wait));
    assign go = command & ~wait_retry;

    // Outcome
    assign read_hit = go & read_pass & any_hit;
    assign write_hit = command & write_pass & any_hit & ~line_wait_early;
    assign allocate = go & line_op & ~any_hit;
    assign defer_write = allocate & write_pass;
    assign invalidate_hit = go & invalidate_op & any_hit;
    assign invalidate_copy = go & invalidate_op & invalidate_writeback;
    assign config_go = command & config_op;
    assign response_error_now = b1_error | any_bad;

    // The back-pointer write covers the target way and every way whose parity
    // failed. The B1 outcome is registered as the target way and a few enables,
    // and the write mask and bytes are formed from them in the next cycle.
    assign target_way = ((write_pass | invalidate_op) & any_hit) ? hit_way : victim_way;
    assign new_fields = invalidate_op ? 7'd0 : {b1_owner[2:0], b1_owner[4:3], 1'b1, write_pass};

    always @(posedge clk) begin
        if (reset) begin
            pointer_pending <= 1'b0;
            pointer_live <= 1'b0;
            pointer_set <= 6'd0;
        end else begin
            pointer_pending <= command;
            if (command) begin
                pointer_live <= go & (line_op | invalidate_op);
                pointer_set <= b1_set;
            end
        end
    end

    always @(posedge clk) begin
        if (command) begin
            pointer_target_live <= write_hit | invalidate_hit | allocate;
            pointer_target <= 8'd1 << target_way;
            pointer_bad <= way_bad;
            pointer_new <= {new_fields, ^new_fields ^ inject_parity};
            pointer_clear <= {7'd0, inject_parity};
        end
    end

    assign pointer_ways = {8{pointer_live}} & (pointer_bad | (pointer_target & {8{pointer_target_live}}));
    assign pointer_write = pointer_pending & (|pointer_ways);

    always @* begin
        for (w = 0; w < 8; w = w + 1) begin
            pointer_data[8*w +: 8] = (pointer_target[w] & pointer_target_live) ? pointer_new : pointer_clear;
            pointer_mask[8*w +: 8] = {8{pointer_ways[w]}};
        end
    end

    // The sweep clears one row a cycle
    assign pointer_write_enable = sweep_active | pointer_write;
    assign pointer_write_address = sweep_active ? sweep_row : pointer_set;
    assign pointer_write_data = sweep_active ? 64'd0 : pointer_data;
    assign pointer_write_mask = sweep_active ? {64{1'b1}} : pointer_mask;

    // Configuration. A mask of zero is ignored, so that a line miss always has
    // a way to take.
    always @(posedge clk) begin
        if (reset) begin
            way_mask <= 8'hff;
            inject_parity <= 1'b0;
        end else begin
            if (config_go && b1_line[7:0] != 8'd0)
                way_mask <= b1_line[7:0];
            if (config_go && b1_line[9])
                inject_parity <= b1_line[8];
            else if (pointer_write)
                inject_parity <= 1'b0;
        end
    end

    // Fill buffers
    assign fill_allocate_store = command & fill_any_free;
    assign fill_allocate = allocate & read_pass;
    assign fill_allocate_way = victim_way;
    assign fill_allocate_error = response_error_now;
    assign fill_mark = go & invalidate_op & fill_owner_open;
    assign check_set = b1_set;
    assign check_owner = b1_owner;
    assign check_line = b1_line;
    assign check_id = b1_id;
    assign fill_info_index = b1_buffer;

    // Writeback buffers
    assign writeback_allocate = (allocate & victim_dirty) | invalidate_copy;

    // Retry queue
    assign retry_insert = command & ~b1_from_retry & (wait_retry | (go & replace));
    assign retry_update = command & b1_from_retry;
    always @(posedge clk) begin
        if (reset)
            retry_wake <= 1'b0;
        else
            retry_wake <= fill_release | writeback_freed | write_line_done | fill_mark | config_go | (retry_update & go & ~replace);
    end

    // Notes in the order evicted, installed, miss
    assign note_evicted = {NOTE_EVICTED, b1_set, victim_owner, victim_dirty, 1'b0, fill_free_index, b1_line};
    assign note_installed = {NOTE_INSTALLED, b1_set, b1_owner, 1'b0, b1_first, fill_free_index, b1_line};
    assign note_miss = {NOTE_MISS, b1_set, b1_owner, 1'b0, 1'b0, fill_free_index, b1_line};
    assign note_invalidated = {NOTE_INVALIDATED, b1_set, b1_owner, invalidate_writeback, 1'b0, fill_free_index, b1_line};

    assign note_store = command;
    assign note_count = allocate ? (2'd1 + {1'b0, victim_valid} + {1'b0, read_pass}) : ((go & invalidate_op) ? 2'd1 : 2'd0);
    assign note_first = invalidate_op ? note_invalidated : (victim_valid ? note_evicted : note_installed);
    assign note_second = victim_valid ? note_installed : note_miss;
    assign note_third = note_miss;

    // First beat of the data pair access in B1. Each pair's enable, write and
    // way bit come from the hit bits of its own two ways, so the macro inputs
    // wait for the owner match but not for the encoded hit way or the outcome.
    assign access_way = any_hit ? hit_way : round_robin_way;
    assign array_op = line_op | invalidate_op;
    assign write_allowed = command & write_pass & ~line_wait_early;

    always @* begin
        for (w = 0; w < 4; w = w + 1) begin
            pair_hit[w] = hit[2*w] | hit[2*w+1];
            pair_round_robin[w] = round_robin[2*w] | round_robin[2*w+1];
        end
    end

    always @* begin
        if (b1_valid && b1_install) begin
            array_enable = pair_of(fill_info_way[2:1]) & {4{~fill_info_marked}};
            array_write = 4'b1111;
            array_set = fill_info_set;
            array_odd = {4{fill_info_way[0]}};
            array_beat = 1'b0;
        end else if (b1_valid) begin
            array_enable = (pair_hit | (pair_round_robin & {4{~any_hit}})) & {4{array_op}};
            array_write = pair_hit & {4{write_allowed}};
            array_set = b1_set;
            array_odd = {hit[7], hit[5], hit[3], hit[1]} | (~pair_hit & {4{round_robin_way[0]}});
            array_beat = 1'b0;
        end else if (b2_access) begin
            array_enable = pair_of(b2_way[2:1]);
            array_write = {4{b2_write}};
            array_set = b2_set;
            array_odd = {4{b2_way[0]}};
            array_beat = 1'b1;
        end else begin
            array_enable = pair_of(deferred_way[2:1]) & {4{deferred_stage[1] | deferred_stage[2]}};
            array_write = 4'b1111;
            array_set = deferred_set;
            array_odd = {4{deferred_way[0]}};
            array_beat = deferred_stage[2];
        end
    end

    // Write data selects for all 256 bits. They come from flops of the second
    // beat's cycles and not from the B1 valid, which is late since the port
    // register. A write miss's slot is still in b2_slot, since no pass runs
    // between its B1 and its data write.
    assign array_from_fill = b1_install | b2_from_fill;
    assign fill_array_index = b2_from_fill ? b2_buffer : b1_buffer;
    assign fill_array_beat = b2_from_fill;
    assign write_read_slot = (b2_access | deferred_stage[1] | deferred_stage[2]) ? b2_slot : slot;
    assign write_read_beat = b2_access | deferred_stage[2];

    // B2 and B3
    always @(posedge clk) begin
        if (reset) begin
            b2_access <= 1'b0;
            b2_write <= 1'b0;
            b2_from_fill <= 1'b0;
            b2_read_response <= 1'b0;
            b2_read_writeback <= 1'b0;
            b2_fill_response <= 1'b0;
            b2_acknowledge <= 1'b0;
            b3_read_response <= 1'b0;
            b3_read_writeback <= 1'b0;
            b3_fill_response <= 1'b0;
            b3_acknowledge <= 1'b0;
        end else begin
            b2_access <= read_hit | write_hit | (allocate & victim_dirty) | invalidate_copy | (install_pass & ~fill_info_marked);
            b2_write <= write_hit | (install_pass & ~fill_info_marked);
            b2_from_fill <= install_pass;
            b2_read_response <= read_hit;
            b2_read_writeback <= (allocate & victim_dirty) | invalidate_copy;
            b2_fill_response <= install_pass;
            b2_acknowledge <= write_hit;
            b3_read_response <= b2_read_response;
            b3_read_writeback <= b2_read_writeback;
            b3_fill_response <= b2_fill_response;
            b3_acknowledge <= b2_acknowledge;
        end
    end

    always @(posedge clk) begin
        if (b1_valid) begin
            b2_way <= b1_install ? fill_info_way : access_way;
            b2_set <= b1_install ? fill_info_set : b1_set;
            b2_slot <= slot;
            b2_buffer <= b1_buffer;
            b2_writeback_index <= writeback_allocate_index;
            b2_id <= b1_install ? fill_info_id : b1_id;
            b2_error <= b1_install ? fill_info_error : response_error_now;
        end
        b3_writeback_index <= b2_writeback_index;
        b3_buffer <= b2_buffer;
        b3_id <= b2_id;
        b3_error <= b2_error;
    end

    // A write miss reads its victim before it writes the line
    always @(posedge clk) begin
        if (reset)
            deferred_stage <= 4'd0;
        else
            deferred_stage <= {deferred_stage[2:0], defer_write};
    end

    always @(posedge clk) begin
        if (command) begin
            deferred_way <= victim_way;
            deferred_set <= b1_set;
            deferred_slot <= slot;
            deferred_id <= b1_id;
            deferred_error <= response_error_now;
        end
    end

    // Data pair results
    assign writeback_load = b2_read_writeback | b3_read_writeback;
    assign writeback_load_index = b2_read_writeback ? b2_writeback_index : b3_writeback_index;
    assign writeback_load_beat = ~b2_read_writeback;
    assign fill_release = b3_fill_response;
    assign fill_release_index = b3_buffer;
    assign fill_response_index = b2_fill_response ? b2_buffer : b3_buffer;
    assign fill_response_beat = ~b2_fill_response;
    assign write_release = (b2_write & ~b2_from_fill) | deferred_stage[2];
    assign write_release_index = deferred_stage[2] ? deferred_slot : b2_slot;

    // Response beats
    assign response_load = b2_read_response | b2_fill_response | b3_read_response | b3_fill_response | b3_acknowledge | deferred_stage[3];
    assign response_source = (b2_read_response | b3_read_response) ? SOURCE_ARRAY : ((b2_fill_response | b3_fill_response) ? SOURCE_FILL : SOURCE_ZERO);
    assign response_kind = (b3_acknowledge | deferred_stage[3]) ? 2'd1 : 2'd0;
    assign response_last = ~(b2_read_response | b2_fill_response);
    assign response_id = deferred_stage[3] ? deferred_id : ((b2_read_response | b2_fill_response) ? b2_id : b3_id);
    assign response_error = deferred_stage[3] ? deferred_error : ((b2_read_response | b2_fill_response) ? b2_error : b3_error);

endmodule
