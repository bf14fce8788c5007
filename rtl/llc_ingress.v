// The ingress queues request headers, sends write data to the banks at acceptance and
// decodes configuration requests. A header stays in the queue until it commits at T2. A
// request cancelled at T2 is always the oldest one, so the issue pointer returns to the
// head, which then waits until the resource that it lacked has been freed.
module llc_ingress (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         port_open,

    input  wire         req_valid,
    output wire         req_ready,
    input  wire [1:0]   req_op,
    input  wire [47:0]  req_addr,
    input  wire [7:0]   req_id,
    input  wire [255:0] req_data,
    input  wire         req_last,

    output reg  [3:0]   wr_valid,
    output reg  [255:0] wr_data,
    input  wire [3:0]   wr_credit,

    output wire         issue_pending_next,
    output wire         issue_allowed_next,
    output wire         header_offered,
    output wire         header_room,
    output reg  [7:0]   issue_set,
    output wire [1:0]   issue_op,
    output wire [41:0]  issue_line,
    output wire [7:0]   issue_id,
    output wire [1:0]   issue_config_kind,
    output wire         issue_config_refused,
    output wire [7:0]   issue_config_value,
    input  wire         issue_taken,

    input  wire         commit,
    input  wire         cancel,
    input  wire [3:0]   park_banks,
    input  wire         park_slot,
    input  wire         park_ack,
    input  wire [3:0]   bank_credit_free,
    input  wire         slot_free,
    input  wire         ack_free,
    input  wire         flush_busy,
    input  wire         flush_busy_next
);

    localparam [1:0] OP_WRITE = 2'd1;
    localparam [1:0] OP_CONFIG = 2'd2;
    localparam [1:0] CONFIG_FLUSH = 2'd2;

    reg  [62:0]  headers [0:7];
    reg  [3:0]   tail;
    reg  [3:0]   head;
    reg  [3:0]   issue;
    reg          ready;
    reg  [11:0]  write_credit;
    reg          parked;
    reg  [3:0]   parked_banks;
    reg          parked_slot;
    reg          parked_ack;
    reg          flush_issued;
    genvar       g;

    wire         accept;
    wire         header_accept;
    wire         write_beat;
    wire [3:0]   write_bank;
    wire [11:0]  credit_needed;
    (* keep *) wire [3:0] credit_short_plain;
    (* keep *) wire [3:0] credit_short_returned;
    wire [3:0]   credit_short;
    wire [3:0]   occupancy;
    wire         queue_room;
    wire [3:0]   select;
    wire [7:0]   value;
    wire         select_unknown;
    wire         header_clk;
    wire         data_clk;
    wire [62:0]  issue_entry;
    wire [1:0]   head_op;
    wire [2:0]   head_config;
    wire         head_is_flush;
    wire         issue_is_flush;
    wire         resource_back;
    wire [3:0]   tail_next;
    wire [3:0]   issue_next;
    wire         parked_next;
    wire         flush_issued_next;
    wire [62:0]  issue_next_entry;
    (* keep *) wire [7:0] issue_set_queued;
    (* keep *) wire [7:0] issue_set_arriving;

    assign accept = req_valid & req_ready;
    assign header_accept = accept & req_last;
    assign write_beat = accept & (req_op == OP_WRITE);
    assign write_bank = 4'b0001 << req_addr[7:6];

    // Write credits per bank. A counter takes an accepted beat one cycle late, from the
    // registered bank of wr_valid, so that no request input reaches it. A credit coming back
    // now crosses the spine, so it only selects between two compares, which are kept as nets
    // for synthesis.
    generate
        for (g = 0; g < 4; g = g + 1) begin : write_credit_bank
            assign credit_needed[3*g +: 3] = 3'd1 + {2'd0, wr_valid[g]} + {2'd0, ready};
            assign credit_short_plain[g] = write_credit[3*g +: 3] < credit_needed[3*g +: 3];
            assign credit_short_returned[g] = (write_credit[3*g +: 3] + 3'd1) < credit_needed[3*g +: 3];
            assign credit_short[g] = wr_credit[g] ? credit_short_returned[g] : credit_short_plain[g];

            always @(posedge clk) begin
                if (reset)
                    write_credit[3*g +: 3] <= 3'd4;
                else
                    write_credit[3*g +: 3] <= write_credit[3*g +: 3] - {2'd0, wr_valid[g]} + {2'd0, wr_credit[g]};
            end
        end
    endgenerate

    // Ready from state alone. The request inputs arrive too late to be looked at, so while
    // ready is high we assume that a header is taken now and that a beat goes to every bank.
    assign occupancy = tail - head;
    assign queue_room = ready ? (occupancy < 4'd7) : (occupancy < 4'd8);

    always @(posedge clk) begin
        if (reset)
            ready <= 1'b0;
        else
            ready <= queue_room & ~(|credit_short);
    end

    assign req_ready = ready & port_open;

    // Write data to the banks at acceptance
    always @(posedge clk) begin
        if (reset)
            wr_valid <= 4'd0;
        else
            wr_valid <= write_bank & {4{write_beat}};
    end

    llc_clock_gate u_data_gate (
        .clk       (clk),
        .enable    (write_beat),
        .scan_en   (scan_en),
        .gated_clk (data_clk)
    );

    always @(posedge data_clk) begin
        wr_data <= req_data;
    end

    // Configuration decode. A header keeps only whether its select is unknown, and a mask of
    // zero is found when the header issues, which keeps the request port short.
    assign select = req_addr[3:0];
    assign value = req_data[7:0];
    assign select_unknown = |select[3:2];

    // Header queue
    llc_clock_gate u_header_gate (
        .clk       (clk),
        .enable    (header_accept),
        .scan_en   (scan_en),
        .gated_clk (header_clk)
    );

    always @(posedge header_clk) begin
        headers[tail[2:0]] <= {req_op, req_addr[47:6], req_id, select[1:0], select_unknown, value};
    end

    assign issue_entry = headers[issue[2:0]];
    assign head_op = headers[head[2:0]][62:61];
    assign head_config = headers[head[2:0]][10:8];
    assign issue_op = issue_entry[62:61];
    assign issue_line = issue_entry[60:19];
    assign issue_id = issue_entry[18:11];
    assign issue_config_kind = issue_entry[10:9];
    assign issue_config_refused = issue_entry[8] | (~issue_entry[10] & (issue_entry[7:0] == 8'd0));
    assign issue_config_value = issue_entry[7:0];
    assign issue_is_flush = (issue_op == OP_CONFIG) & (issue_config_kind == CONFIG_FLUSH) & ~issue_entry[8];
    assign head_is_flush = (head_op == OP_CONFIG) & (head_config == {CONFIG_FLUSH, 1'b0});

    // Issue, replay and parking
    assign resource_back = ((parked_banks & ~bank_credit_free) == 4'd0) & (slot_free | ~parked_slot) & (ack_free | ~parked_ack);

    // Requests behind a flush are not issued until it has been acknowledged
    assign tail_next = header_accept ? tail + 4'd1 : tail;
    assign issue_next = cancel ? head : issue_taken ? issue + 4'd1 : issue;
    assign parked_next = cancel | (parked & ~resource_back);
    assign flush_issued_next = (cancel | (commit & head_is_flush)) ? 1'b0 : (issue_taken & issue_is_flush) | flush_issued;
    assign issue_pending_next = issue_next != tail;
    assign issue_allowed_next = ~parked_next & ~flush_issued_next & ~flush_busy_next;

    // The tag pipeline makes the next T0 choice with and without the header offered now, which
    // selects last. A header taken now can always issue when issue is allowed, because the
    // queue never holds more than 8.
    assign header_offered = req_valid & req_last;
    assign header_room = req_ready;

    always @(posedge clk) begin
        if (reset) begin
            tail <= 4'd0;
            head <= 4'd0;
            issue <= 4'd0;
            parked <= 1'b0;
            parked_banks <= 4'd0;
            parked_slot <= 1'b0;
            parked_ack <= 1'b0;
            flush_issued <= 1'b0;
        end else begin
            tail <= tail_next;
            issue <= issue_next;
            parked <= parked_next;
            flush_issued <= flush_issued_next;
            if (commit)
                head <= head + 4'd1;

            if (cancel) begin
                parked_banks <= park_banks;
                parked_slot <= park_slot;
                parked_ack <= park_ack;
            end
        end
    end

    // Tag set of the next issue, for the tag macro address in T0. Both candidates are kept as
    // nets, because synthesis sees no input delays and would otherwise move the arriving
    // header deeper into the logic.
    assign issue_next_entry = headers[issue_next[2:0]];
    assign issue_set_queued = issue_next_entry[28:21];
    assign issue_set_arriving = (req_ready & (tail == issue_next)) ? req_addr[15:8] : issue_set_queued;

    always @(posedge clk) begin
        issue_set <= header_offered ? issue_set_arriving : issue_set_queued;
    end

endmodule
