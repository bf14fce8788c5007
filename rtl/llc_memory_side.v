// Memory side at the east edge: miss requests, writeback lines and fills.
// Misses wait in one queue per bank until every writeback that bank announced
// before them has left, which keeps the memory order rule. Writeback lines are
// popped from the two columns' landing queues, joined in order with the
// addresses that the control announced for their bank, and leave whole on
// mem_wb_*, or are dropped when the address was marked for discard. Fills are
// registered at the port and broadcast to both columns, which route them by id.
module llc_memory_side (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         port_open,

    // Miss and writeback events from the control
    input  wire         miss_valid,
    input  wire [41:0]  miss_line,
    input  wire [3:0]   miss_id,
    input  wire         writeback_valid,
    input  wire [1:0]   writeback_bank,
    input  wire [41:0]  writeback_line,
    input  wire         writeback_discard,
    output reg          writeback_idle,

    // Writeback streams of the columns
    input  wire         west_valid,
    input  wire [1:0]   west_bank,
    input  wire         west_last,
    input  wire [255:0] west_data,
    output wire         west_pop,
    input  wire         west_column_empty,
    input  wire         east_valid,
    input  wire [1:0]   east_bank,
    input  wire         east_last,
    input  wire [255:0] east_data,
    output wire         east_pop,
    input  wire         east_column_empty,

    // Fill bus to the columns
    output reg          fill_valid,
    output reg  [3:0]   fill_id,
    output reg  [255:0] fill_data,
    output reg          fill_last,

    // Memory ports
    output wire         mem_req_valid,
    input  wire         mem_req_ready,
    output reg  [41:0]  mem_req_addr,
    output reg  [3:0]   mem_req_id,
    input  wire         mem_fill_valid,
    output wire         mem_fill_ready,
    input  wire [3:0]   mem_fill_id,
    input  wire [255:0] mem_fill_data,
    input  wire         mem_fill_last,
    output wire         mem_wb_valid,
    input  wire         mem_wb_ready,
    output reg  [41:0]  mem_wb_addr,
    output reg  [255:0] mem_wb_data,
    output reg          mem_wb_last
);

    // Fill register
    wire fill_accept = mem_fill_valid & port_open;
    wire fill_clk;

    assign mem_fill_ready = port_open;

    llc_clock_gate u_fill_gate (
        .clk       (clk),
        .enable    (fill_accept),
        .scan_en   (scan_en),
        .gated_clk (fill_clk)
    );

    always @(posedge clk) begin
        if (reset)
            fill_valid <= 1'b0;
        else
            fill_valid <= fill_accept;
    end

    always @(posedge fill_clk) begin
        fill_id <= mem_fill_id;
        fill_data <= mem_fill_data;
        fill_last <= mem_fill_last;
    end

    // Writeback addresses, one queue per bank
    wire [3:0]   announce;
    wire [3:0]   address_valid;
    wire [3:0]   address_pop;
    wire [171:0] address_head;
    reg  [15:0]  pending;

    // Completions reach the pending counts and the miss queues one cycle late,
    // which can only delay a miss
    reg  [3:0]   writeback_done;

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : bank
            wire unused_empty;
            wire unused_full;
            wire unused_credit;

            // A bank's announced lines sit in its writeback buffers (at most 3)
            // or as beats in its column's landing and output queues (at most 4
            // beats, of which at most 2 are last beats). The address leaves
            // with the line's last beat, so 6 entries hold them.
            llc_landing_buffer #(
                .WIDTH  (43),
                .DEPTH  (6),
                .BYPASS (0)
            ) u_address (
                .clk       (clk),
                .reset     (reset),
                .scan_en   (scan_en),
                .in_valid  (announce[b]),
                .in_data   ({writeback_discard, writeback_line}),
                .out_valid (address_valid[b]),
                .out_data  (address_head[43*b +: 43]),
                .pop       (address_pop[b]),
                .empty     (unused_empty),
                .full      (unused_full),
                .credit    (unused_credit)
            );

            assign announce[b] = writeback_valid & (writeback_bank == b);

            always @(posedge clk) begin
                if (reset)
                    pending[4*b +: 4] <= 4'd0;
                else if (announce[b] & ~writeback_done[b])
                    pending[4*b +: 4] <= pending[4*b +: 4] + 4'd1;
                else if (writeback_done[b] & ~announce[b])
                    pending[4*b +: 4] <= pending[4*b +: 4] - 4'd1;
            end
        end
    endgenerate

    // Join of lines with their addresses. The column of the next cycle is
    // chosen a cycle ahead into from_east, so the wide data mux sees only flops
    // on its select. A column offers a first beat only when its second beat is
    // sure to follow in the next cycle, and the join stays with that column
    // until the line's last beat.
    localparam COPIES = 5;

    reg  [COPIES-1:0] from_east;
    reg               locked;
    reg               skid_full;
    wire              wb_space = ~skid_full;

    wire       west_discard = address_head[43*west_bank + 42];
    wire       east_discard = address_head[43*east_bank + 42];
    wire       west_can_move = west_valid & (locked | address_valid[west_bank]) & (west_discard | wb_space);
    wire       east_can_move = east_valid & (locked | address_valid[east_bank]) & (east_discard | wb_space);

    wire pick_west = ~from_east[0] & west_can_move;
    wire pick_east = from_east[0] & east_can_move;

    wire [1:0]   line_bank = from_east[0] ? east_bank : west_bank;
    wire         line_last = from_east[0] ? east_last : west_last;
    wire [42:0]  line_address = address_head[43*line_bank +: 43];
    wire         line_moves = pick_west | pick_east;
    wire         line_sent = line_moves & ~line_address[42];
    reg  [255:0] line_data;
    integer q;

    always @(*) begin
        for (q = 0; q < 4; q = q + 1)
            line_data[64*q +: 64] = from_east[q+1] ? east_data[64*q +: 64] : west_data[64*q +: 64];
    end

    assign west_pop = pick_west;
    assign east_pop = pick_east;

    generate
        for (b = 0; b < 4; b = b + 1) begin : completion
            assign address_pop[b] = line_moves & line_last & (line_bank == b);
        end
    endgenerate

    // The turn passes to the other column after each line, and also while the
    // column in turn offers nothing
    wire locked_next = line_moves ? ~line_last : locked;
    wire turn_idle = ~locked & (from_east[0] ? ~east_valid : ~west_valid);
    wire swap = (line_moves & line_last) | turn_idle;

    always @(posedge clk) begin
        if (reset) begin
            locked <= 1'b0;
            writeback_done <= 4'd0;
        end else begin
            locked <= locked_next;
            writeback_done <= address_pop;
        end
    end

    genvar c;
    generate
        for (c = 0; c < COPIES; c = c + 1) begin : copy
            (* keep *)
            always @(posedge clk) begin
                if (reset)
                    from_east[c] <= 1'b0;
                else if (swap)
                    from_east[c] <= ~from_east[c];
            end
        end
    endgenerate

    // Writeback port register with a skid entry. The join waits only for a free
    // skid entry, which keeps mem_wb_ready out of the join and the queues.
    reg          wb_full;
    reg  [1:0]   wb_bank;
    reg  [41:0]  skid_address;
    reg  [255:0] skid_data;
    reg          skid_last;
    reg  [1:0]   skid_bank;
    wire         wb_load = ~wb_full | (port_open & mem_wb_ready);
    wire         skid_clk;
    wire         wb_clk;

    assign mem_wb_valid = wb_full & port_open;

    llc_clock_gate u_skid_gate (
        .clk       (clk),
        .enable    (line_sent),
        .scan_en   (scan_en),
        .gated_clk (skid_clk)
    );

    llc_clock_gate u_wb_gate (
        .clk       (clk),
        .enable    (wb_load & (skid_full | line_sent)),
        .scan_en   (scan_en),
        .gated_clk (wb_clk)
    );

    always @(posedge clk) begin
        if (reset) begin
            wb_full <= 1'b0;
            skid_full <= 1'b0;
        end else if (wb_load) begin
            wb_full <= skid_full | line_sent;
            skid_full <= 1'b0;
        end else if (line_sent) begin
            skid_full <= 1'b1;
        end
    end

    always @(posedge skid_clk) begin
        skid_address <= line_address[41:0];
        skid_data <= line_data;
        skid_last <= line_last;
        skid_bank <= line_bank;
    end

    // Copies of skid_full select a quarter of the data each
    reg [3:0] skid_select;

    generate
        for (c = 0; c < 4; c = c + 1) begin : skid_copy
            (* keep *)
            always @(posedge clk) begin
                if (reset)
                    skid_select[c] <= 1'b0;
                else if (wb_load)
                    skid_select[c] <= 1'b0;
                else if (line_sent)
                    skid_select[c] <= 1'b1;
            end
        end
    endgenerate

    always @(posedge wb_clk) begin
        mem_wb_addr <= skid_full ? skid_address : line_address[41:0];
        mem_wb_last <= skid_full ? skid_last : line_last;
        wb_bank <= skid_full ? skid_bank : line_bank;
    end

    always @(posedge wb_clk) begin
        for (q = 0; q < 4; q = q + 1)
            mem_wb_data[64*q +: 64] <= skid_select[q] ? skid_data[64*q +: 64] : line_data[64*q +: 64];
    end

    // Miss queues
    wire [3:0]   miss_head_free;
    wire [167:0] miss_head_line;
    wire [7:0]   miss_head_buffer;
    wire [3:0]   miss_pop;
    wire [3:0]   miss_ready;

    generate
        for (b = 0; b < 4; b = b + 1) begin : miss
            // A writeback announced in the same cycle counts as an earlier one
            wire [3:0] wait_count = pending[4*b +: 4] + {3'd0, announce[b]} - {3'd0, writeback_done[b]};

            llc_miss_queue #(
                .DEPTH (3)
            ) u_queue (
                .clk            (clk),
                .reset          (reset),
                .push           (miss_valid & (miss_id[3:2] == b)),
                .push_line      (miss_line),
                .push_buffer    (miss_id[1:0]),
                .push_wait      (wait_count),
                .writeback_done (writeback_done[b]),
                .pop            (miss_pop[b]),
                .head_free      (miss_head_free[b]),
                .head_line      (miss_head_line[42*b +: 42]),
                .head_buffer    (miss_head_buffer[2*b +: 2])
            );

            // A line in the port register counts until the port accepts it. The
            // skid entry can hold a second beat only behind the first beat of
            // the same line, so it needs no check of its own.
            assign miss_ready[b] = miss_head_free[b] & ~(wb_full & (wb_bank == b));
        end
    endgenerate

    // Miss request register, banks in turn after the last one sent. The last
    // bank is kept one-hot in three bits, and bank 3 as zero, so that the turn
    // starts again at bank 0.
    reg  req_full;
    reg  [2:0] last_bank;
    wire req_load = ~req_full | (port_open & mem_req_ready);

    wire [3:0] after_last = {|last_bank[2:0], |last_bank[1:0], last_bank[0], 1'b0};
    wire [3:0] upper_ready = miss_ready & after_last;
    wire [3:0] choice = (|upper_ready) ? upper_ready : miss_ready;
    wire [3:0] pick_bank = choice & (~choice + 4'd1);
    wire [1:0] pick_index = {pick_bank[3] | pick_bank[2], pick_bank[3] | pick_bank[1]};
    wire       pick_any = |miss_ready;

    assign miss_pop = pick_bank & {4{req_load}};
    assign mem_req_valid = req_full & port_open;

    always @(posedge clk) begin
        if (reset) begin
            req_full <= 1'b0;
            last_bank <= 3'b000;
        end else if (req_load) begin
            req_full <= pick_any;
            if (pick_any)
                last_bank <= pick_bank[2:0];
        end
    end

    always @(posedge clk) begin
        if (req_load & pick_any) begin
            mem_req_addr <= miss_head_line[42*pick_index +: 42];
            mem_req_id <= {pick_index, miss_head_buffer[2*pick_index +: 2]};
        end
    end

    // Idle when no writeback address or line is held anywhere
    always @(posedge clk) begin
        if (reset)
            writeback_idle <= 1'b1;
        else
            writeback_idle <= ~writeback_valid & ~(|address_valid) & ~wb_full & ~skid_full & west_column_empty & east_column_empty;
    end

endmodule
