// Top control of the slice: ingress, tag pipeline, eviction sequencer and note queues
module llc_control #(
    parameter EVICTION_SLOTS = 4
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         sweep_active,
    input  wire [7:0]   sweep_index,
    input  wire         scan_en,
    input  wire         port_open,

    input  wire         req_valid,
    output wire         req_ready,
    input  wire [1:0]   req_op,
    input  wire [47:0]  req_addr,
    input  wire [7:0]   req_id,
    input  wire [255:0] req_data,
    input  wire         req_last,

    output wire [3:0]   wr_valid,
    output wire [255:0] wr_data,
    input  wire [3:0]   wr_credit,

    output wire [3:0]   cmd_valid,
    output wire [11:0]  cmd_op,
    output wire [23:0]  cmd_set,
    output wire [19:0]  cmd_owner,
    output wire [31:0]  cmd_id,
    output wire [167:0] cmd_line,
    output wire [3:0]   cmd_error,
    input  wire [3:0]   cmd_credit,

    input  wire [3:0]   note_valid,
    input  wire [7:0]   note_kind,
    input  wire [23:0]  note_set,
    input  wire [19:0]  note_owner,
    input  wire [3:0]   note_dirty,
    input  wire [3:0]   note_first,
    input  wire [7:0]   note_buffer,
    input  wire [167:0] note_line,
    output wire [3:0]   note_credit,

    output wire         config_valid,
    input  wire         config_ready,
    output wire [7:0]   config_id,
    output wire         config_error,

    output wire         miss_valid,
    output wire [41:0]  miss_line,
    output wire [3:0]   miss_id,
    output wire         writeback_valid,
    output wire [1:0]   writeback_bank,
    output wire [41:0]  writeback_line,
    output wire         writeback_discard,
    input  wire         writeback_idle
);

    wire         issue_pending_next;
    wire         issue_allowed_next;
    wire         header_offered;
    wire         header_room;
    wire [7:0]   issue_set;
    wire [1:0]   issue_op;
    wire [41:0]  issue_line;
    wire [7:0]   issue_id;
    wire [1:0]   issue_config_kind;
    wire         issue_config_refused;
    wire [7:0]   issue_config_value;
    wire         issue_taken;
    wire         request_commit;
    wire         request_cancel;
    wire [3:0]   park_banks;
    wire         park_slot;
    wire         park_ack;
    wire [3:0]   bank_credit_free;
    wire         ack_free;
    wire         flush_busy;
    wire         flush_busy_next;

    wire [3:0]   note_head_valid;
    wire [3:0]   note_head_valid_next;
    wire [31:0]  note_head_address;
    wire [7:0]   note_head_kind;
    wire [19:0]  note_head_owner;
    wire [3:0]   note_head_dirty;
    wire [3:0]   note_head_first;
    wire [7:0]   note_head_buffer;
    wire [167:0] note_head_line;
    wire [3:0]   note_pop;

    wire         walk_valid_next;
    wire [7:0]   walk_set;
    wire         walk_taken;
    wire         walk_finished;
    wire         walk_advance;
    wire         flush_start;
    wire         flush_done;

    wire         slot_allocate;
    wire [7:0]   slot_set;
    wire [2:0]   slot_way;
    wire [31:0]  slot_tag;
    wire         slot_discard;
    wire         slot_free_one;
    wire         slot_free_two;

    wire         lookup_valid;
    wire [1:0]   lookup_bank;
    wire [7:0]   lookup_set;
    wire [2:0]   lookup_way;
    wire         lookup_answer;
    wire         lookup_hit;
    wire [31:0]  lookup_tag;
    wire         lookup_discard;

    llc_ingress u_ingress (
        .clk                  (clk),
        .reset                (reset),
        .scan_en              (scan_en),
        .port_open            (port_open),
        .req_valid            (req_valid),
        .req_ready            (req_ready),
        .req_op               (req_op),
        .req_addr             (req_addr),
        .req_id               (req_id),
        .req_data             (req_data),
        .req_last             (req_last),
        .wr_valid             (wr_valid),
        .wr_data              (wr_data),
        .wr_credit            (wr_credit),
        .issue_pending_next   (issue_pending_next),
        .issue_allowed_next   (issue_allowed_next),
        .header_offered       (header_offered),
        .header_room          (header_room),
        .issue_set            (issue_set),
        .issue_op             (issue_op),
        .issue_line           (issue_line),
        .issue_id             (issue_id),
        .issue_config_kind    (issue_config_kind),
        .issue_config_refused (issue_config_refused),
        .issue_config_value   (issue_config_value),
        .issue_taken          (issue_taken),
        .commit               (request_commit),
        .cancel               (request_cancel),
        .park_banks           (park_banks),
        .park_slot            (park_slot),
        .park_ack             (park_ack),
        .bank_credit_free     (bank_credit_free),
        .slot_free            (slot_free_one),
        .ack_free             (ack_free),
        .flush_busy           (flush_busy),
        .flush_busy_next      (flush_busy_next)
    );

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : note_bank
            llc_note_queue u_note_queue (
                .clk             (clk),
                .reset           (reset),
                .scan_en         (scan_en),
                .note_valid      (note_valid[b]),
                .note_kind       (note_kind[2*b +: 2]),
                .note_set        (note_set[6*b +: 6]),
                .note_owner      (note_owner[5*b +: 5]),
                .note_dirty      (note_dirty[b]),
                .note_first      (note_first[b]),
                .note_buffer     (note_buffer[2*b +: 2]),
                .note_line       (note_line[42*b +: 42]),
                .note_credit     (note_credit[b]),
                .head_valid      (note_head_valid[b]),
                .head_valid_next (note_head_valid_next[b]),
                .head_address    (note_head_address[8*b +: 8]),
                .head_kind       (note_head_kind[2*b +: 2]),
                .head_owner      (note_head_owner[5*b +: 5]),
                .head_dirty      (note_head_dirty[b]),
                .head_first      (note_head_first[b]),
                .head_buffer     (note_head_buffer[2*b +: 2]),
                .head_line       (note_head_line[42*b +: 42]),
                .pop             (note_pop[b])
            );
        end
    endgenerate

    llc_tag_pipeline u_tag_pipeline (
        .clk                  (clk),
        .reset                (reset),
        .sweep_active         (sweep_active),
        .sweep_index          (sweep_index),
        .scan_en              (scan_en),
        .issue_pending_next   (issue_pending_next),
        .issue_allowed_next   (issue_allowed_next),
        .header_offered       (header_offered),
        .header_room          (header_room),
        .issue_set            (issue_set),
        .issue_op             (issue_op),
        .issue_line           (issue_line),
        .issue_id             (issue_id),
        .issue_config_kind    (issue_config_kind),
        .issue_config_refused (issue_config_refused),
        .issue_config_value   (issue_config_value),
        .issue_taken          (issue_taken),
        .request_commit       (request_commit),
        .request_cancel       (request_cancel),
        .park_banks           (park_banks),
        .park_slot            (park_slot),
        .park_ack             (park_ack),
        .bank_credit_free     (bank_credit_free),
        .ack_free             (ack_free),
        .flush_busy           (flush_busy),
        .flush_busy_next      (flush_busy_next),
        .note_head_valid      (note_head_valid),
        .note_head_valid_next (note_head_valid_next),
        .note_head_address    (note_head_address),
        .note_head_kind       (note_head_kind),
        .note_head_owner      (note_head_owner),
        .note_head_dirty      (note_head_dirty),
        .note_head_first      (note_head_first),
        .note_head_buffer     (note_head_buffer),
        .note_head_line       (note_head_line),
        .note_pop             (note_pop),
        .walk_valid_next      (walk_valid_next),
        .walk_set             (walk_set),
        .walk_taken           (walk_taken),
        .walk_finished        (walk_finished),
        .walk_advance         (walk_advance),
        .flush_start          (flush_start),
        .flush_done           (flush_done),
        .slot_allocate        (slot_allocate),
        .slot_set             (slot_set),
        .slot_way             (slot_way),
        .slot_tag             (slot_tag),
        .slot_discard         (slot_discard),
        .slot_free_one        (slot_free_one),
        .slot_free_two        (slot_free_two),
        .lookup_valid         (lookup_valid),
        .lookup_bank          (lookup_bank),
        .lookup_set           (lookup_set),
        .lookup_way           (lookup_way),
        .lookup_answer        (lookup_answer),
        .lookup_hit           (lookup_hit),
        .lookup_tag           (lookup_tag),
        .lookup_discard       (lookup_discard),
        .cmd_valid            (cmd_valid),
        .cmd_op               (cmd_op),
        .cmd_set              (cmd_set),
        .cmd_owner            (cmd_owner),
        .cmd_id               (cmd_id),
        .cmd_line             (cmd_line),
        .cmd_error            (cmd_error),
        .cmd_credit           (cmd_credit),
        .config_valid         (config_valid),
        .config_ready         (config_ready),
        .config_id            (config_id),
        .config_error         (config_error),
        .miss_valid           (miss_valid),
        .miss_line            (miss_line),
        .miss_id              (miss_id),
        .writeback_valid      (writeback_valid),
        .writeback_bank       (writeback_bank),
        .writeback_line       (writeback_line),
        .writeback_discard    (writeback_discard)
    );

    llc_eviction_sequencer #(
        .EVICTION_SLOTS (EVICTION_SLOTS)
    ) u_eviction_sequencer (
        .clk              (clk),
        .reset            (reset),
        .allocate         (slot_allocate),
        .allocate_set     (slot_set),
        .allocate_way     (slot_way),
        .allocate_tag     (slot_tag),
        .allocate_discard (slot_discard),
        .slot_free_one    (slot_free_one),
        .slot_free_two    (slot_free_two),
        .lookup_valid     (lookup_valid),
        .lookup_bank      (lookup_bank),
        .lookup_set       (lookup_set),
        .lookup_way       (lookup_way),
        .lookup_answer    (lookup_answer),
        .lookup_hit       (lookup_hit),
        .lookup_tag       (lookup_tag),
        .lookup_discard   (lookup_discard),
        .flush_start      (flush_start),
        .walk_valid_next  (walk_valid_next),
        .walk_set         (walk_set),
        .walk_taken       (walk_taken),
        .walk_finished    (walk_finished),
        .walk_advance     (walk_advance),
        .writeback_valid  (writeback_valid),
        .writeback_idle   (writeback_idle),
        .ack_free         (ack_free),
        .flush_done       (flush_done)
    );

endmodule
